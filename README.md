# BILBY-M2L

BILBY-M2L is the multipole-to-local translation engine of an FMM accelerator for molecular dynamics, hardened as an ASAP7 macro for 1.25 GHz (800 ps) at the SS corner, and signed off on the same layout at 1.125 GHz (889 ps) too. One engine turns a source cell's 64 Chebyshev-node charges into a target cell's 64 local-expansion contributions through a factorization of rank up to 32, with 16 MAC lanes, eight factor banks in two buffers, a charge queue and a register port. From release 3.0 it takes one pair every 8 cycles per unit of rank at every rank from 10 to 32. The accelerator places it 64 times, in rows of eight that share one factor stream from west to east. The current release is 3.1, built from commit 019545b, and the release notes give its history.

![Routed layout](doc/layout.png)

The picture is the routed design of run r26: the factor banks of buffer 0 along the north edge and of buffer 1 along the south edge, the lanes in the middle band, the charge and scale memories in the centre column, the factor stream pins on the west and east edges.

## Targets and results

Figures are from run r26, the layout of release 3.1 built from a clean build folder. Where a figure does not depend on the clock, it stands once.

| Target | Limit | 1.25 GHz (800 ps) | 1.125 GHz (889 ps) | Source |
|---|---|---|---|---|
| Sign-off, func and shift at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 28 checks with the lock, recorded | SIGNOFF PASS, 28 checks with the lock, recorded | `signoff run` |
| Cycles per pair at rank 32 | 4,096 / LANES = 256 | 256 | | bench `workload` |
| Cycles per pair at ranks 10 to 31 | 8 per unit of rank | exactly `8 r` at every rank | | bench `ranks`, locked goals |
| Lanes | 8 to 16 | 16 | | bench `workload` |
| Die | 264.222 x 131.760 um | 34,814 um2, pins of release 1.2 (824 pins) | | sign-off goals, `make pins-check` |
| Setup slack, func at SS | 0 ps | +23.2 ps | +77.1 ps | sign-off `slack` |
| Hold slack, func at FF | the flow's 5 ps margin | +6.1 ps | | sign-off `slack` |
| Workload standard-cell power | 27.7 mW at 800 ps, 24.9 mW at 889 ps | 26.39 mW | 23.76 mW | `make idle-power` |
| Idle standard-cell power | 2.71 mW at 800 ps, 2.46 mW at 889 ps, 15% of the workload's | 2.65 mW (10.1%) | 2.40 mW (10.1%) | `make idle-power` |
| Power saved with FWD_OFF at 1 | 0.40 mW | 0.63 mW | 0.56 mW | `make idle-power` |
| Static IR drop per rail | 1.8% at 800 ps (3.34 mW a memory), 3% at 889 ps (3 mW) | 1.71% | 1.54% | sign-off `ir` |
| Standard-cell area | 8,300 um2 | 8,177.0 um2 with taps (8,085.3 without) | | `make cell-census`, sign-off |
| Routed standard cells, spares included | 50,000 | 48,298 | | `make cell-census` |
| Hold cells | 2,500, 400 before scan inputs | 784, 110 before scan inputs | | `make cell-census` |
| Cells changed by the ECO stage | 50 | 26 | | `make cell-census` |
| Spare cells placed, in use | 416 in 16 full clusters, 40 in use | 416, 0 | | `make cell-census` |
| Insertion delay and skew of core_clk at SS | 350 ps and 80 ps | 231.3 ps and 34.3 ps (sign-off) | | sign-off `clocks`, `make clock-latency` |
| SLVT share of cells | 35% | 4.3% | | flow report, `make slvt-share` |
| Liberty against extracted timing, func and shift | 10 ps | 2.79 ps at worst | | `make views-check` |
| Two abutted engines from the views, setup and hold at SS and FF | no negative slack | +319.2 / +145.5 ps at SS, +519.2 / +83.5 ps at FF | +408.2 / +145.5 ps at SS, +608.2 / +83.5 ps at FF | `make abut` |
| Delivered SDC in OpenSTA without the sign-off installation | loads, no negative slack | setup +15.1 ps, hold +4.4 ps | setup +79.1 ps, hold +4.4 ps | `make handoff-sdc-check` |
| Scan chains that shift | 16 of 16 | 11,342 scan flops in 16 chains | | `make flowcheck`, `make scan-shift` |
| Modules that differ from release 3.0 | only the top unproved, named | 1 named (the top), 2 proved at their ports, 13 equal | | `make seq-equiv` |
| Synthesized cells | about 32,000 (ceiling 64,000) | 42,280 | | sign-off `size` |
| Coverage, lines and branches | 90% | 100% and 100% | | sign-off `coverage` |
| Mutants caught | 85% overall, 70% in control | 29 of 30, 19 of 20 | | sign-off `mutants` |

The cycles between pairs at every rank from 1 to 32 are listed in the release notes (Cycles per pair at every rank).

## Building and testing

The test command is `make ci`. It runs the model's self-test, the lane-count check, sequential equivalence with release 3.0, the sign-off command on the lock, design and testbench of both levels, the flow through placement at 800 ps with its equivalence check, the floorplan check and the early sign-off of `bilby_m2l_1250` (5.4 minutes at 4 threads on a clean clone of release 3.0, run r23).

`make signoff` rebuilds every stage from a clean checkout to GDS, signs the layout off at both levels and runs `make signoff-own`, the own checks of what the sign-off command leaves out (81 minutes at 8 threads, run r27). `make handoff` collects the views in `build/handoff/`. Its SDCs are written flat (`make handoff-sdc`), and `make handoff-sdc-check` times them in OpenSTA without the sign-off installation (integration notes, Deliverables).

Every stage reads the 800 ps constraints, and a layout stage reruns only when the content of its inputs changes. The ECO stage (`flow/eco.tcl`) repairs what misses on the sign-off's extraction (`flow/extract.tcl`) and lists its changes in `build/eco/reports/eco.rpt`. `make timing-ends` sorts setup ends into path classes.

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
- Engines of releases 2.x cannot share a row with those of releases 3.0 and 3.1 (interface specification, Bank words).
- Power moves between layouts, by up to 0.22 mW idle through the clock tree and 0.27 mW on the workload for one gate of RTL (run r25). Idle keeps 0.06 mW of margin, the workload 1.3 and 1.1 mW.
- Members 1 to 3 of each lane group load their operand registers in every pass, about 0.54 mW at 1.25 GHz (block plan, Power of release 3.1).
- Setup at 800 ps fell from +27.1 ps in release 3.0 to +23.2 ps with the swap of SLVT cells back to LVT (release notes, Release 3.1).
- The static drop at 1.25 GHz is 1.71% of 1.8%, with the memories at the locked estimate of 3.34 mW each (integration notes, Power).
- Only 16 lanes elaborate (block plan, Lanes and schedule).
- The fakeram7 memories' timing, power and drop are estimates, and LVS takes them as black boxes (integration notes, Deliverables).
- Hold at FF is +6.1 ps in the block alone and may read a few ps less in a top timed flat (run r05). The delivered SDC reads +4.4 ps of hold, and +15.1 ps of setup at 800 ps (integration notes, Deliverables).
- OpenSTA with the kit's libraries unchanged leaves the ends behind the clock gates unconstrained in shift mode (integration notes, Deliverables).
- The sign-off RTL check settles 871 of 36,672 compare points by random cycles, not by proof (run r10 describes such points).
- `make seq-equiv` does not compare the top and leaves clock crossings unchecked (release notes, Checks of the release).
- The locked testbench prints `64 + 2 r` as the expected interval at ranks 7 to 9 and checks only the bound (release notes, Checks of the release).
- The pass rule 4 assertion is one beat stricter than the rule (release notes, Checks of the release).
- The spare flops are on no scan chain (integration notes, Spare cells).
- FWD_OFF on any engine but the east-most hangs the row without an error bit (interface specification, Forward-off control). The bench does not see the cycle of a CONTROL write (release notes, Release 1.2).
- Two mutants survive, the sigma queue's write of its second entry and the reset of `mac_last`, judged equivalent by reasoning (runs r05 and r10).
- `scan_mode` must not change while a reset is asserted (release notes, Release 1.0).
- Shift hold from chain to chain between abutted engines is only estimated, 65.5 ps at FF on the core_clk chains and 67.7 ps on chain 15 (115.5 ps in release 3.0), and no check of this project times it (integration notes, Scan).
- M9 signal routing over the abstract's openings is not checked (run r13).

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
