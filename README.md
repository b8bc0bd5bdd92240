# BILBY-M2L

BILBY-M2L is the multipole-to-local translation engine of an FMM accelerator for molecular dynamics, hardened as an ASAP7 macro for 1.25 GHz (800 ps) at the SS corner, and signed off on the same layout at 1.125 GHz (889 ps) too. One engine turns a source cell's 64 Chebyshev-node charges into a target cell's 64 local-expansion contributions through a factorization of rank up to 32, with 16 MAC lanes, eight factor banks in two buffers, a charge queue and a register port. From release 3.0 it takes one pair every 8 cycles per unit of rank at every rank from 10 to 32. The accelerator places it 64 times, in rows of eight that share one factor stream from west to east.

![Routed layout](doc/layout.png)

The picture is the routed design of run r26: the factor banks of buffer 0 along the north edge and of buffer 1 along the south edge, the lanes in the middle band, the charge and scale memories in the centre column, the factor stream pins on the west and east edges.

## Release 3.1

Release 3.1 has the function, intervals, ports, pins, outline and macro places of release 3.0, and draws less standard-cell power on the workload than release 2.0 did. A power report of both releases by unit and group, from the same stage and the same workload activity (run r25), found where release 3.0's extra 1.5 mW went and one larger source that both releases share:

- the loader's 256-bit write data reached all eight factor banks in every beat, through a buffer tree of 3.46 mW, although a beat writes one bank;
- the scale unit's wq and s buffer multiplexers followed the operand index in the passes whose operand they do not supply;
- the clock tree stage's setup repair left 27% of the cells in SLVT, which routing kept;
- the ten memory clock pins, 25 fF each, hung on BUFx16f cells.

The top now holds the write data of the buffer that a beat is not for at zero, the scale unit holds each read index at 0 in the other stage's passes, the flow swaps every SLVT cell back to LVT before routing where its paths keep 20 ps of setup slack, and the memory clock buffers are BUFx8 (block plan, Power of release 3.1). Giving members 1 to 3 of each lane group their operand registers only in the passes that need them was tried twice and dropped, since the selection after the registers costs as much power as it saves and 1,300 to 2,200 cells (run r25). `make seq-equiv` proves the changed scale unit and sequencer equal to release 3.0 at their ports (commit 53e01c1), finds every other module but the top equal in text, and names the top, whose memories' write data differ only in cycles where they are not written. The sequencer gained an assertion of pass rule 4, which every bench run checks, and `make rule4-selftest` shows it failing on a copy with a weakened FIFO credit.

In run r26 the flow built the layout from a clean build folder and both levels gave SIGNOFF PASS, and `--record` wrote their figures to `runs/signoff.csv`. On the workload the standard cells draw 26.39 mW at 1.25 GHz and 23.76 mW at 1.125 GHz, against release 3.0's 29.00 and 26.11 mW and release 2.0's 27.49 and 24.75 mW, and 2.65 and 2.40 mW with no traffic. The layout has 48,298 routed cells and 8,177.0 um2 of standard cells, and setup at SS is +23.2 ps at 800 ps. Every interval at ranks 1 to 32 equals release 3.0's. Release 3.1 is built from commit 019545b. In run r27 a clean clone of that commit, with the lock folder beside it and an empty build folder and HOME, ran `make signoff` in 81 minutes: both levels gave SIGNOFF PASS with 29 checks, the lock and the record among them, and all 19 own checks passed. `signoff run --release` then passed on both configurations, and `make handoff` delivered the views from a clean tree. The layout's input hash and every own-check figure equal those of run r26.

## Release 3.0

Release 2.0 met 8 cycles per unit of rank only at the ranks that are multiples of 4 from 12, because a bank word served four ranks at a time. Release 3.0 splits the ranks left over after the blocks of four over more lanes (eighth and sixteenth V passes, with an operand register for each lane and a second set of reduction taps), packs the four U passes back to back with pass boundaries inside a bank word, and lets the weighting run up to two pairs ahead through a holding buffer, which ranks 10 and 11 need (block plan, Lanes and schedule). Every rank from 10 to 32 now takes exactly `8 r` cycles a pair, and ranks 1 to 9 take 66 to 78 cycles, against release 2.0's 76 to 96. The bank word format changed: a row must be loaded in the release 3.0 format, engines of releases 2.x and 3.0 cannot share a row, and software tells the format from the new FORMAT register at 0x006, which reads 1 (interface specification, Bank words). The ports, pins, outline, forward path and FWD_OFF are those of release 2.0, and at release 3.0 `make seq-equiv` named the five modules that changed and checked that the other eleven equal release 2.0's (commit 305a107).

The first whole sign-off (run r22) passed both levels but missed three budgets of the plan: workload power 27.69 mW at 889 ps, 2,271 hold cells behind two 1,024-flop clock gates, and 50,567 routed cells. Operands loaded only where the leftover passes need them, reduction adders fed only when they take, and the holding and operand buffers gated by four entries brought them to 26.11 mW, 960 hold cells and 49,234 cells (runs r22 and r23). Release 3.0 is built from commit 53e01c1. In run r24 a clean clone of that commit, with the lock folder beside it and an empty build folder and HOME, ran `make signoff` in 61 minutes: both levels gave SIGNOFF PASS with 29 checks, the lock and the record among them, and all 18 own checks passed. `signoff run --release` then passed on both configurations, and `make handoff` delivered the views from a clean tree. Every figure equals those of run r23. The delivered SDC is now written flat from the routed netlist and loads in a timer without the sign-off installation, and the 1.8% drop limit at 1.25 GHz is in the locked limits, so the sign-off checks it itself.

| Release | Commit | What changed |
|---|---|---|
| 1.0 | efe7e13 | sliced V passes: 8 cycles a pair per unit of rank at ranks 12 to 32, views for func and shift, M9 supply pins |
| 1.1 | 6800d40 | layout only: scan chains on the clock tree, hold padding only at misses, a designed scan enable tree, 416 spare cells, ECO on the sign-off extraction |
| 1.2 | 5168f3e | CONTROL.FWD_OFF, as a metal-only change on 14 spare cells of release 1.1 |
| 2.0 | 305a107 | 1.25 GHz grade from RTL, FWD_OFF in the RTL and scanned, one layout signed off at 800 and 889 ps |
| 3.0 | 53e01c1 | 8 cycles a pair per unit of rank at every rank from 10, new bank word format and FORMAT register, flat hand-off SDC |
| 3.1 | 019545b | workload power below release 2.0's at the function of release 3.0: bank write data held per buffer, operand index holds, SLVT cells swapped back to LVT, smaller memory clock buffers |

Each release rebuilds from its commit with `make signoff`.

## Targets and results

Figures are from run r26, the layout of release 3.1 built from a clean build folder. The last two columns give release 3.0's (run r23) and release 2.0's (run r19). Where a figure does not depend on the clock, it stands once.

| Target | Limit | 1.25 GHz (800 ps) | 1.125 GHz (889 ps) | Release 3.0 | Release 2.0 | Source |
|---|---|---|---|---|---|---|
| Sign-off, func and shift at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 28 checks with the lock, recorded | SIGNOFF PASS, 28 checks with the lock, recorded | SIGNOFF PASS at both | SIGNOFF PASS at both | `signoff run` |
| Cycles per pair at rank 32 | 4,096 / LANES = 256 | 256 | | 256 | 256 | bench `workload` |
| Cycles per pair at ranks 10 to 31 | 8 per unit of rank | exactly `8 r` at every rank | | exactly `8 r` | `32 ceil(r / 4)` | bench `ranks`, locked goals |
| Lanes | 8 to 16 | 16 | | 16 | 16 | bench `workload` |
| Die | 264.222 x 131.760 um | 34,814 um2, pins of release 1.2 (824 pins) | | the same | the same | sign-off goals, `make pins-check` |
| Setup slack, func at SS | 0 ps | +23.2 ps | +77.1 ps | +27.1 / +90.3 ps | +31.0 / +82.6 ps | sign-off `slack` |
| Hold slack, func at FF | the flow's 5 ps margin | +6.1 ps | | +6.1 ps | +6.0 ps | sign-off `slack` |
| Workload standard-cell power | 27.7 mW at 800 ps, 24.9 mW at 889 ps | 26.39 mW | 23.76 mW | 29.00 / 26.11 mW | 27.49 / 24.75 mW | `make idle-power` |
| Idle standard-cell power | 2.71 mW at 800 ps, 2.46 mW at 889 ps, 15% of the workload's | 2.65 mW (10.1%) | 2.40 mW (10.1%) | 2.66 / 2.41 mW (9.2%) | 9.0% / 9.1% | `make idle-power` |
| Power saved with FWD_OFF at 1 | 0.40 mW | 0.63 mW | 0.56 mW | 0.68 / 0.61 mW | 0.68 / 0.61 mW | `make idle-power` |
| Static IR drop per rail | 1.8% at 800 ps (3.34 mW a memory), 3% at 889 ps (3 mW) | 1.71% | 1.54% | 1.71% / 1.54% | 1.71% / 1.54% | sign-off `ir` |
| Standard-cell area | 8,300 um2 | 8,177.0 um2 with taps (8,085.3 without) | | 8,260.9 um2 | 7,263.5 um2 | `make cell-census`, sign-off |
| Routed standard cells, spares included | 50,000 | 48,298 | | 49,234 | 43,664 | `make cell-census` |
| Hold cells | 2,500, 400 before scan inputs | 784, 110 before scan inputs | | 960, 120 | 822, 70 | `make cell-census` |
| Cells changed by the ECO stage | 50 | 26 | | 33 | 29 | `make cell-census` |
| Spare cells placed, in use | 416 in 16 full clusters, 40 in use | 416, 0 | | 416, 0 | 416, 0 | `make cell-census` |
| Insertion delay and skew of core_clk at SS | 350 ps and 80 ps | 231.3 ps and 34.3 ps (sign-off) | | 231.1 and 32.2 ps | 241.0 and 31.9 ps | sign-off `clocks`, `make clock-latency` |
| SLVT share of cells | 35% | 4.3% | | 11.7% | 17.2% | flow report, `make slvt-share` |
| Liberty against extracted timing, func and shift | 10 ps | 2.79 ps at worst | | 1.87 ps | 2.83 ps | `make views-check` |
| Two abutted engines from the views, setup and hold at SS and FF | no negative slack | +319.2 / +145.5 ps at SS, +519.2 / +83.5 ps at FF | +408.2 / +145.5 ps at SS, +608.2 / +83.5 ps at FF | +369.4 / +118.3, +561.4 / +53.7 ps (800) | +381.2 / +104.6, +546.8 / +61.1 | `make abut` |
| Delivered SDC in OpenSTA without the sign-off installation | loads, no negative slack | setup +15.1 ps, hold +4.4 ps | setup +79.1 ps, hold +4.4 ps | setup +21.0 / +87.9 ps, hold +2.9 ps | did not load | `make handoff-sdc-check` |
| Scan chains that shift | 16 of 16 | 11,342 scan flops in 16 chains | | 11,342 flops | 9,809 flops | `make flowcheck`, `make scan-shift` |
| Modules that differ from release 3.0 | only the top unproved, named | 1 named (the top), 2 proved at their ports, 13 equal | | | | `make seq-equiv` |
| Synthesized cells | about 32,000 (ceiling 64,000) | 42,280 | | 42,172 | 36,605 | sign-off `size` |
| Coverage, lines and branches | 90% | 100% and 100% | | 100% and 100% | 100% and 100% | sign-off `coverage` |
| Mutants caught | 85% overall, 70% in control | 29 of 30, 19 of 20 | | the same | the same | sign-off `mutants` |

Cycles between pairs of one offset at every rank (bench `ranks`, run r26, equal to release 3.0's; release 2.0's from its bench at commit 305a107):

| Rank | Target | Releases 3.0 and 3.1 | Release 2.0 |
|---|---|---|---|
| 1 | at most 76 | 66 | 76 |
| 2 | at most 76 | 68 | 76 |
| 3 | at most 80 | 70 | 80 |
| 4 | at most 80 | 72 | 80 |
| 5 | at most 84 | 74 | 84 |
| 6 | at most 85 | 76 | 84 |
| 7 | at most 86 | 76 | 86 |
| 8 | at most 87 | 78 | 86 |
| 9 | at most 96 | 78 | 96 |
| 10 | 80 (8r) | 80 | 96 |
| 11 | 88 (8r) | 88 | 96 |
| 12 | 96 (8r) | 96 | 96 |
| 13 | 104 (8r) | 104 | 128 |
| 14 | 112 (8r) | 112 | 128 |
| 15 | 120 (8r) | 120 | 128 |
| 16 | 128 (8r) | 128 | 128 |
| 17 | 136 (8r) | 136 | 160 |
| 18 | 144 (8r) | 144 | 160 |
| 19 | 152 (8r) | 152 | 160 |
| 20 | 160 (8r) | 160 | 160 |
| 21 | 168 (8r) | 168 | 192 |
| 22 | 176 (8r) | 176 | 192 |
| 23 | 184 (8r) | 184 | 192 |
| 24 | 192 (8r) | 192 | 192 |
| 25 | 200 (8r) | 200 | 224 |
| 26 | 208 (8r) | 208 | 224 |
| 27 | 216 (8r) | 216 | 224 |
| 28 | 224 (8r) | 224 | 224 |
| 29 | 232 (8r) | 232 | 256 |
| 30 | 240 (8r) | 240 | 256 |
| 31 | 248 (8r) | 248 | 256 |
| 32 | 256 (8r) | 256 | 256 |

Below rank 10 the one scale multiplier cannot reach 8 cycles per unit of rank: a pair needs 64 weightings and `r` scalings on it, and even spread over all 17 multipliers `(129 r + 64) / 17` exceeds `8 r` up to rank 9 (block plan, Pair interval). There the weighting binds at `64 + 2 r` cycles up to rank 6, and at 76, 78 and 78 cycles at ranks 7 to 9, where only the first three reads of singular values hold the weighting back. The specification gives the pairs per offset that hide a load at every rank, and the bench checks every rank against it. The four-state reset check (`make xcheck`, which must fail with the core reset left out in `make xcheck-bad`) passes.

## Building and testing

The test command is `make ci`. It runs the reference model's self-test, the lane-count check, the sequential equivalence check against release 3.0 with its self-test, the sign-off command on the lock, design and testbench of both levels with coverage and mutants, the flow through placement at 800 ps, the equivalence check of the placed netlist, the floorplan check with its self-test and the early sign-off run of `bilby_m2l_1250`, and closes with a count of passed and failed steps. It took 5.4 minutes at 4 threads on a clean clone.

`make signoff` rebuilds every stage from a clean checkout to GDS (about 6 minutes on 8 cores), runs the whole sign-off of `bilby_m2l` and of `bilby_m2l_1250` on that layout (about 15 minutes each), and then `make signoff-own`, the project's own checks of what the sign-off command leaves out. They run once where a figure does not depend on the clock (scan shift, clock latency, gated flops, SLVT share, utilization, the cell census, the pins against release 1.2, sequential equivalence with release 3.0, the four-state reset check, the pass rule 4 self-test, the views against extracted timing, the delivered SDC of each grade and mode in a session without the sign-off installation) and at both clocks where it does (workload, idle and FWD_OFF power, and the abutted pair). `make handoff` collects GDS, LEF, Liberty for func and shift at SS, TT and FF, netlist, SPEF, the SDC of both clocks and both modes, and the scan description in `build/handoff/`, with the commit in `COMMIT.txt`, and fails if any view is missing or empty. The SDCs are written flat from the routed netlist (`make handoff-sdc`), so they load without the sign-off installation, and `make handoff-sdc-check` times each of them in OpenSTA with that installation hidden (integration notes, Deliverables).

Every stage reads the 800 ps constraints. After routing, the ECO stage (`flow/eco.tcl`) times the routed block on wires extracted as the sign-off extracts them (`flow/extract.tcl`), repairs only the ends and nets that miss a margin or a limit, and lists them and every change in `build/eco/reports/eco.rpt`. Each layout stage keeps a database under `build/` and reruns only when the content of its inputs changes. `make timing-ends` sorts the setup ends of a routed layout, or of a placement with `ENDS_SPEF=` empty, into path classes.

The project needs the installed sign-off command `signoff`, which judges every check of the release, and the tools named in `tools/README.rst` (synthesis, place and route, simulation and equivalence), with OpenROAD, Yosys, Verilator and KLayout. `.ci/run` installs the system packages that it uses.

## Documents

- `doc/plan.rst`: the specification of the block, with the arithmetic, schedule, memories, floorplan and clocking.
- `doc/interface.rst`: ports, stream formats, register map, buffer rules, errors and resets.
- `doc/integration.rst`: what chip integration receives, abutment, clocks, resets and scan.
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them.
- `runs/runs.rst`: the table of runs, with a record of each.

## Known limitations

- Ranks 1 to 9 take 66 to 78 cycles a pair, more than 8 cycles per unit of rank, which the one scale multiplier cannot reach below rank 10 (block plan, Pair interval). No lock goal covers these ranks.
- A row must be loaded in the bank word format of release 3.0, so engines of release 3.0 and of releases 2.x cannot share a row (interface specification, Bank words).
- The idle power is close to its target: 2.65 of 2.71 mW at 1.25 GHz and 2.40 of 2.46 mW at 1.125 GHz (run r26). The clock tree above the gates moved the idle figure by up to 0.22 mW between layouts of nearly the same RTL in run r25, through the number of delay buffers that the tree builder puts in front of clock gates.
- Power moves from layout to layout: trials C and F of run r25, whose RTL differs by one gate, differ by 0.27 mW on the workload. The workload figures keep 1.3 and 1.1 mW of margin.
- The operand registers of members 1 to 3 of each lane group still load the group's operand in every pass, about 0.54 mW at 1.25 GHz that no result needs at rank 32. Loading them only in the passes that need them was tried twice and dropped, because the selection after them cost as much power and 1,300 to 2,200 cells (run r25).
- Setup at 800 ps keeps +23.2 ps, less than release 3.0's +27.1 ps, because the flow now swaps every SLVT cell whose paths keep 20 ps back to LVT before routing.
- The static drop at 1.25 GHz is 1.71% against 1.8%, and the memories' power in it is the locked estimate of 3.34 mW each.
- Only 16 lanes elaborate. The V pass shapes are built on four groups of four lanes.
- The memories are the platform's fakeram7 macros with a typical-only Liberty view and no layout, so their timing, power and drop are estimates, and LVS takes them as black boxes.
- Hold at FF has 6.1 ps of margin in the block alone; a top timed flat may read a few ps less. The delivered SDC, which counts each port delay from one register clock pin per clock picked at SS, TT and FF together, reads 4.4 ps of hold in OpenSTA, and 15.1 ps of setup at 800 ps against the sign-off's 23.2 ps (integration notes, Deliverables).
- OpenSTA with the kit's sequential libraries unchanged leaves the ends behind every clock gate unconstrained in shift mode, because it turns off the clock gates' rising clock arc under the case analysis of `scan_en`. The sign-off and `make handoff-sdc-check` remove the arc's `when` condition in copies of the libraries, and an integration team that times shift mode in OpenSTA must do the same (integration notes, Deliverables).
- The sign-off RTL check settles 871 of 36,672 compare points by random cycles, not by proof.
- The sequential equivalence check names the top as changed and does not compare it; the bench and the sign-off's RTL and equivalence checks cover it. It compares changed modules after a common reset of all their reset inputs, with the clock gates' test enable held low and clock crossings unchecked, through the synthesis tool's reference of the release module (`tools/README.rst`).
- The locked testbench prints `64 + 2 r` as the expected interval at ranks 7 to 9 (78, 80 and 82 cycles) and checks only the bound there. The specification now gives 76, 78 and 78, which the bench measures (block plan, Pair interval). The printed values stay as they are until the bench is next opened.
- The assertion of pass rule 4 in the sequencer cannot see the output formatter's output register, so it is one beat stricter than the rule. The credit-bound assertion beside it fails first on any fault of the credit, so `make rule4-selftest` lets its planted runs go on past failed assertions to reach the rule 4 check, which one case of the review run (T3) exercises.
- The spare flops are plain flops on the core_clk tree and on no scan chain.
- FWD_OFF set on an engine that is not the east-most of its row hangs the row until a row reset, with no error bit (interface specification, Forward-off control). The bench sees the cycle in which a CONTROL write is carried out only at the pins.
- Two mutants survive, both in logic older than release 3.0 (the sigma queue's write of its second entry, and the reset of `mac_last`), judged equivalent by reasoning in runs r05 and r10.
- `scan_mode` must not change while a reset is asserted, since the reset bypass can then pulse the asynchronous clears of `chg_ready` and `ctl_ack`.
- Chain-to-chain shift timing between abutted engines is only estimated from the shift views; no check of this project times it.
- M9 signal routing over the abstract's openings between the supply straps is not checked.
- Chain 15 (cfg_clk) has the smallest margin of the estimated chain-to-chain shift hold between abutted engines, 67.7 ps at FF against 115.5 ps in release 3.0 (integration notes, Scan).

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
