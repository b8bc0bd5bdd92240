# BILBY-M2L

BILBY-M2L is the multipole-to-local translation engine of an FMM accelerator for molecular dynamics, hardened as an ASAP7 macro for 1.25 GHz (800 ps) at the SS corner, and signed off on the same layout at 1.125 GHz (889 ps) too. One engine turns a source cell's 64 Chebyshev-node charges into a target cell's 64 local-expansion contributions through a factorization of rank up to 32, with 16 MAC lanes, eight factor banks in two buffers, a charge queue and a register port. From release 3.0 it takes one pair every 8 cycles per unit of rank at every rank from 10 to 32. The accelerator places it 64 times, in rows of eight that share one factor stream from west to east. The current release is 3.4, built from commit 39fff82. It delivers the layout of releases 3.2 and 3.3 unchanged, with its parasitics, timing views and SDCs taken from the extraction with the platform's via resistances, the kind that the sign-off times. The release notes give the history.

![Routed layout](doc/layout.png)

The picture is the routed design of run r29: the factor banks of buffer 0 along the north edge and of buffer 1 along the south edge, the lanes in the middle band, the charge and scale memories in the centre column, the factor stream pins on the west and east edges.

## Targets and results

Figures are from run r29, the layout of releases 3.2 to 3.4 built from a clean build folder, from run r31 for the seam and DRC coverage, and from run r34, the release run of 3.4, for the figures that rest on the delivered parasitics: the views, the abutted pair and the delivered SDC. Power is at TT unless a corner is named. Where a figure does not depend on the clock, it stands once.

| Target | Limit | 1.25 GHz (800 ps) | 1.125 GHz (889 ps) | Source |
|---|---|---|---|---|
| Sign-off, func and shift at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 28 checks with the lock, recorded | SIGNOFF PASS, 28 checks with the lock, recorded | `signoff run` |
| Cycles per pair at rank 32 | 4,096 / LANES = 256 | 256 | | bench `workload` |
| Cycles per pair at ranks 10 to 31 | 8 per unit of rank | exactly `8 r` at every rank | | bench `ranks`, locked goals |
| Lanes | 8 to 16 | 16 | | bench `workload` |
| Die | 264.222 x 131.760 um | 34,814 um2, pins of release 1.2 (824 pins) | | sign-off goals, `make pins-check` |
| Setup slack, func at SS | 0 ps, and +18 ps at 800 ps | +19.9 ps | +70.3 ps | sign-off `slack` and `goals` |
| Hold slack, func at FF | the flow's 5 ps margin | +6.5 ps | | sign-off `slack` |
| Workload standard-cell power | 27.7 mW at 800 ps, 24.9 mW at 889 ps | 25.76 mW | 23.19 mW | `make idle-power` |
| Idle standard-cell power | 2.71 mW at 800 ps, 2.46 mW at 889 ps | 2.62 mW | 2.36 mW | `make idle-power` |
| Idle share of the workload's, at SS, TT and FF | 15% | 12.2%, 10.2%, 10.2% | 12.4%, 10.2%, 10.2% | `make idle-power` |
| Standard-cell leakage at SS, workload (idle) | 60% of release 3.1's: 0.452 (0.559) mW | 0.401 (0.544) mW, 53% (58%) | 0.401 (0.544) mW, 53% (58%) | `make idle-power` |
| Power saved with FWD_OFF at 1 | 0.40 mW | 0.61 mW | 0.55 mW | `make idle-power` |
| Static IR drop per rail | 1.8% at 800 ps (3.34 mW a memory), 3% at 889 ps (3 mW) | 1.71% | 1.54% | sign-off `ir` |
| Standard-cell area | 8,300 um2 | 8,169.8 um2 with taps | | `make cell-census`, sign-off |
| Routed standard cells, spares included | 50,000 | 48,171 | | `make cell-census` |
| Hold cells | 2,500, 400 before scan inputs | 657, 81 before scan inputs | | `make cell-census` |
| Cells changed by the ECO stage | 50 | 7 | | `make cell-census` |
| Spare cells placed, in use | 416 in 16 full clusters, 40 in use | 416, 0 | | `make cell-census` |
| Insertion delay and skew of core_clk at SS | 350 ps and 80 ps | 235.1 ps and 34.3 ps (sign-off) | | sign-off `clocks`, `make clock-latency` |
| SLVT share of cells, with LVT and RVT | 35% | 4.3% (LVT 32.3%, RVT 63.4%) | | flow report, `make slvt-share` |
| Gated share of flops | 85% | 97.9% | | `make gated-share` |
| Delivered SPEF and the views' source | the final layout's extraction with the platform's via resistances | 3 of 3 files equal to a fresh extraction | | `make spef-check` |
| Liberty against extracted timing, func and shift | 10 ps | 2.83 ps at worst | | `make views-check` |
| Two abutted engines from the views, setup and hold at SS and FF | no negative slack | +282.8 / +193.3 ps at SS, +512.3 / +101.2 ps at FF | +371.8 / +193.3 ps at SS, +601.3 / +101.2 ps at FF | `make abut` |
| Delivered SDC in OpenSTA without the sign-off installation | loads, no negative slack | setup +19.9 ps, hold +5.4 ps | setup +70.2 ps, hold +5.4 ps | `make handoff-sdc-check` |
| Scan chains that shift | 16 of 16 | 11,342 scan flops in 16 chains | | `make flowcheck`, `make scan-shift` |
| Shapes within spacing of the west and east edges | factor pins meeting their twins, or factor nets facing only their twins | 1,269 shapes on M4 and M6, 534 of them pins, no fault | | `make seam-check` |
| Markers of two abutted engines along the seam that neither shows alone | none | 0 of 3,784 | | `make seam-drc` |
| DRC windows of the die drawn by the sign-off | all 378, or those never drawn listed | 222 in 11 draws, none with a judged marker; 156 never drawn, listed | | sign-off `drc --seed`, `make drc-die` |
| Modules that differ from release 3.2 | none | 0 of 16 | | `make seq-equiv` |
| Synthesized cells | about 32,000 (ceiling 64,000) | 42,280 | | sign-off `size` |
| Coverage, lines and branches | 90% | 100% and 100% | | sign-off `coverage` |
| Mutants caught | 85% overall, 70% in control | 29 of 30, 19 of 20 | | sign-off `mutants` |

The power at every corner, with the memories' estimate, is in the integration notes (Power), and the leakage split by threshold voltage and class in the run record of r29.

The cycles between pairs at every rank from 1 to 32 are listed in the release notes (Cycles per pair at every rank).

## Building and testing

The test command is `make ci`. It runs the model's self-test, the lane-count check, sequential equivalence with release 3.2, the sign-off command on the lock, design and testbench of both levels, the flow through placement at 800 ps with its equivalence check, the floorplan check and the early sign-off of `bilby_m2l_1250` (10 minutes at 4 threads on a clean clone of commit 39fff82, beside a release run on 8 more threads).

`make signoff` rebuilds every stage from a clean checkout to GDS, signs the layout off at both levels and runs `make signoff-own`, the 24 own checks of what the sign-off command leaves out (85 minutes at 8 threads in run r30, and the seam and SPEF checks since add a few minutes). `make handoff` collects the views in `build/handoff/`. Its SDCs are written flat (`make handoff-sdc`), and `make handoff-sdc-check` times them in OpenSTA without the sign-off installation (integration notes, Deliverables).

`make seam-check` and `make seam-drc` check the seam that two abutted engines form, and run among the own checks (integration notes, Abutment seam). `make -j3 drc-die` runs the sign-off's DRC with ten more seeds and maps the windows that they drew, and `make handoff-compare` holds the hand-off to the checksums of run r33. `make spef-check` extracts the final DEF afresh and fails unless the final stage's SPEF, the views' source and the hand-off's SPEF equal that extraction.

Every stage reads the 800 ps constraints, and a layout stage reruns only when the content of its inputs changes. The ECO stage (`flow/eco.tcl`) repairs what misses on the sign-off's extraction (`flow/extract.tcl`) and lists its changes in `build/eco/reports/eco.rpt`, and the final stage extracts the finished layout with the same script into the SPEF that the views and the hand-off take. `make timing-ends` sorts setup ends into path classes and reports the worst path of each, and `make idle-power` runs the workload and the idle run at SS, TT and FF at both clocks and splits the standard cells' leakage by threshold voltage and class.

The project needs the installed sign-off command `signoff`, which judges every check of the release, and the tools named in `tools/`, with OpenROAD, Yosys, Verilator and KLayout. `.ci/run` installs the system packages that it uses.

## Documents

- `doc/plan.rst`: the specification of the block, with the arithmetic, schedule, memories, floorplan and clocking.
- `doc/interface.rst`: ports, stream formats, register map, buffer rules, errors and resets.
- `doc/integration.rst`: what chip integration receives, abutment, clocks, resets and scan.
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them.
- `doc/release_notes.rst`: what each release changed, and the cycles per pair at every rank.
- `runs/runs.rst`: the table of runs, with a record of each.

## Known limitations

- Ranks 1 to 9 take 66 to 78 cycles a pair, above `8 r`, and no lock goal covers them (block plan, Pair interval).
- Engines of releases 2.x cannot share a row with those of releases 3.0 to 3.2 (interface specification, Bank words).
- Power moves between layouts, by up to 0.22 mW idle through the clock tree and 0.27 mW on the workload for one gate of RTL (run r25). Idle at TT keeps 0.09 and 0.10 mW of margin, and SS leakage on the idle activity 0.015 mW (run r29).
- Members 1 to 3 of each lane group load their operand registers in every pass, about 0.54 mW at 1.25 GHz (block plan, Power of release 3.1).
- Setup at 800 ps is +19.9 ps, 1.9 ps over the release's floor, after the ECO stage repaired one accumulation end from +17.5 ps (release notes, Release 3.2). It was +27.1 ps in release 3.0 and +23.2 ps in release 3.1.
- The static drop at 1.25 GHz is 1.71% of 1.8%, with the memories at the locked estimate of 3.34 mW each (integration notes, Power).
- Only 16 lanes elaborate (block plan, Lanes and schedule).
- The fakeram7 memories' timing, power and drop are estimates, and LVS takes them as black boxes (integration notes, Deliverables). Their power at SS and FF is the TT estimate (integration notes, Power).
- Hold at FF is +6.5 ps in the block alone and may read a few ps less in a top timed flat (run r05). The delivered SDC reads +5.4 ps of hold in OpenSTA, and +19.9 ps of setup at 800 ps (integration notes, Deliverables). That check and `make handoff-sdc` read the SPEF once for all three corners, which the sign-off command's notes say can leave hold at the fast corner a few ps off; reading it for each corner was not tried.
- OpenSTA with the kit's libraries unchanged leaves the ends behind the clock gates unconstrained in shift mode (integration notes, Deliverables).
- The sign-off RTL check settles 876 of 36,672 compare points by random cycles, not by proof (run r29; run r10 describes such points).
- `make seq-equiv` finds every module equal to release 3.1 in text, so this release needed no proof; where it proves a changed module, it leaves clock crossings unchecked (release notes, Checks of the release).
- The locked testbench prints `64 + 2 r` as the expected interval at ranks 7 to 9 and checks only the bound (release notes, Checks of the release).
- The pass rule 4 assertion is one beat stricter than the rule (release notes, Checks of the release).
- The spare flops are on no scan chain (integration notes, Spare cells).
- FWD_OFF on any engine but the east-most hangs the row without an error bit (interface specification, Forward-off control). The bench does not see the cycle of a CONTROL write (release notes, Release 1.2).
- Two mutants survive, the sigma queue's write of its second entry and the reset of `mac_last`, judged equivalent by reasoning (runs r05 and r10).
- `scan_mode` must not change while a reset is asserted (release notes, Release 1.0).
- Shift hold from chain to chain between abutted engines is only estimated, 83.0 ps at FF on the core_clk chains and 103.1 ps on chain 15 (run r34), and no check of this project times it (integration notes, Scan).
- M9 signal routing over the abstract's openings is not checked (run r13).
- The router kept off the first and last M3, M5 and M7 tracks, which reach the seam, for a reason that was not found out, so the edges hold no blockage and `make seam-check` and `make seam-drc` hold each layout to the seam instead (run r31).
- The sign-off's DRC drew 222 of the die's 378 windows of this layout in 11 runs, and the other 156, mostly over the memories and along the edges, were never checked by it (run r31).
- The RVT swap's margin of 48 ps rests on the largest loss from the route stage's estimate to the sign-off extraction in two layouts, 29.8 ps. An end that loses more on a later layout would land under 18 ps at 800 ps, and the ECO stage would have to repair it (block plan, Leakage of release 3.2).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench, memory models and the clock-gate cell model for simulation |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | generated test cases, and sequential cell models for the scan shift simulation |
| `constraints/` | one SDC for each mode and clock grade with their common body, those of the views and the abutted pair, and the pin plan of release 1.2 that the abstract must keep; the hand-off carries flat copies written from them |
| `flow/` | one layout script per stage, with the settings of every stage in `flow/settings.tcl` |
| `tools/` | command lines of the tools, the synthesis script and the tool notes |
| `scripts/` | the project's own checks and measurements |
| `signoff/` | sign-off configurations of both levels, their shared settings and the locked limits of each |
| `runs/` | the table of runs, their records and the recorded sign-off figures |
