# BILBY-M2L

BILBY-M2L is the multipole-to-local translation engine of an FMM accelerator for molecular dynamics, hardened as an ASAP7 macro for 1.25 GHz (800 ps) at the SS corner, and signed off on the same layout at 1.125 GHz (889 ps) too. One engine turns a source cell's 64 Chebyshev-node charges into a target cell's 64 local-expansion contributions through a factorization of rank up to 32, with 16 MAC lanes, eight factor banks in two buffers, a charge queue and a register port. The accelerator places it 64 times, in rows of eight that share one factor stream from west to east.

![Routed layout](doc/layout.png)

The picture is the routed design of run r19: the factor banks of buffer 0 along the north edge and of buffer 1 along the south edge, the lanes in the middle band, the charge and scale memories in the centre column, the factor stream pins on the west and east edges.

## Release 2.0

Release 2.0 is a new implementation from RTL for the 1.25 GHz speed grade. It keeps the outline (264.222 x 131.760 um), the pin places and layers and the supply straps of release 1.2, so that the engine drops into the array's floorplan unchanged. The one layout is signed off at two levels: `bilby_m2l` at 889 ps, with its locked limits, and `bilby_m2l_1250` at 800 ps, whose design file `design_1250.json` runs every bench run at `+period_ns=0.800`.

The forward-off control of release 1.2 (CONTROL.FWD_OFF at 0x005) is now part of the RTL, and its register is synthesized, reset and scanned like its neighbours. The patch, the ECO configuration and the spare-mapping scripts of release 1.2 have left main, and commit b82c9c9 holds them.

Timed at 800 ps, the layout of release 1.2 failed 451 ends by up to 49 ps, in the event counters, the lanes' partial products, the scale unit, the operand broadcast, the drain and the accumulation loop (run r17). Each class was logic depth and threshold in a netlist synthesized for 889 ps. Synthesized and laid out against the 800 ps constraints, the same RTL meets every class with at least +23 ps, so no RTL module changed for timing. `make seq-equiv` confirms that none of the 16 modules differs from release 1.2, and would prove any that did cycle-equivalent at its ports. The static drop at 1.25 GHz first read 2.15% at the charge memory, against 1.8%, and the memories' own M5 straps at twice the core's density brought it to 1.71% (run r18).

Release 2.0 is built from commit 305a107. In run r20 a clean clone of that commit, with the lock folder beside it and an empty build folder and HOME, ran `make signoff` in 70 minutes: both levels gave SIGNOFF PASS with 29 checks, the record among them, and all 16 own checks passed. `signoff run --release` then passed on both configurations, and `make handoff` delivered the views of release 2.0 from a clean tree. Every figure equals those of run r19. Commit d52978e, after it, names the 800 ps SDC in the design files' flow entry, which changes no built file.

| Release | Commit | What changed |
|---|---|---|
| 1.0 | efe7e13 | sliced V passes: 8 cycles a pair per unit of rank at ranks 12 to 32, views for func and shift, M9 supply pins |
| 1.1 | 6800d40 | layout only: scan chains on the clock tree, hold padding only at misses, a designed scan enable tree, 416 spare cells, ECO on the sign-off extraction |
| 1.2 | 5168f3e | CONTROL.FWD_OFF, as a metal-only change on 14 spare cells of release 1.1 |
| 2.0 | 305a107 | 1.25 GHz grade from RTL, FWD_OFF in the RTL and scanned, one layout signed off at 800 and 889 ps |

Each release rebuilds from its commit with `make signoff`.

## Targets and results

Figures are from run r19 (commit d6c7e66), the layout built for 800 ps from a clean build folder, and the last column gives release 1.2's (runs r13 and r15). Where a figure does not depend on the clock, it stands once.

| Target | Limit | 1.25 GHz (800 ps) | 1.125 GHz (889 ps) | Release 1.2 | Source |
|---|---|---|---|---|---|
| Sign-off, func and shift at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 29 checks with the record, --release too (r20) | SIGNOFF PASS, 29 checks with the record, --release too (r20) | SIGNOFF PASS at 889 ps | `signoff run` |
| Cycles per pair at rank 32 | 4,096 / LANES = 256 | 256 | | 256 | bench `workload` |
| Cycles per pair at ranks 12, 16, 20, 24, 28 | 8 per unit of rank | 96, 128, 160, 192, 224 | | the same | bench `ranks` |
| Lanes | 8 to 16 | 16 | | 16 | bench `workload` |
| Die | 264.222 x 131.760 um | 34,814 um2, pins of release 1.2 (824 pins) | | the same | sign-off goals, `make pins-check` |
| Setup slack, func at SS | 0 ps | +31.0 ps | +82.6 ps | +40.5 ps at 889, -49.0 at 800 | sign-off `slack` |
| Hold slack, func at FF | the flow's 5 ps margin | +6.0 ps | | +6.1 ps | sign-off `slack` |
| Workload standard-cell power | 29.7 mW at 800 ps, 26.7 mW at 889 ps | 27.49 mW | 24.75 mW | 24.28 mW at 889 | `make idle-power` |
| Idle standard-cell power | 15% of the workload's | 9.0% (2.48 mW) | 9.1% (2.25 mW) | 10.2% | `make idle-power` |
| Power saved with FWD_OFF at 1 | 0.40 mW | 0.68 mW | 0.61 mW | 0.61 mW | `make idle-power` |
| Static IR drop per rail | 1.8% at 800 ps (3.34 mW a memory), 3% at 889 ps (3 mW) | 1.71% | 1.54% | 1.94% at 889 | sign-off `ir`, `make ir-drop-1250` |
| Standard-cell area | 7,826 um2 | 7,263.5 um2 with taps (7,171.8 without) | | 7,114.6 um2 without taps | `make cell-census`, sign-off |
| Routed standard cells, spares included | 46,000 | 43,664 | | 42,421 | `make cell-census` |
| Hold cells | 2,500, 400 before scan inputs | 822, 70 before scan inputs | | 709, 68 | `make cell-census` |
| Cells changed by the ECO stage | 50 | 29 | | 44 | `make cell-census` |
| Spare cells placed, in use | 416 in 16 full clusters, 40 in use | 416, 0 | | 416, 14 | `make cell-census` |
| Floorplan utilization | 65% of the fixed core | 56.1% at the floorplan, 60.1% routed | | 56.0%, 60.0% | `make utilization` |
| Insertion delay and skew of core_clk at SS | 350 ps and 80 ps | 241.0 ps and 31.9 ps | | 244.6 ps and 36.3 ps | `make clock-latency` |
| Flops behind clock gates | 85% | 97.7% (9,623 of 9,849) | | 97.7% | `make gated-share` |
| SLVT share of cells | 35% | 17.2% | | 7.3% | `make slvt-share` |
| Liberty against extracted timing, func and shift | 10 ps | 2.83 ps at worst (setup) | | 1.91 ps | `make views-check` |
| Two abutted engines from the views, setup and hold at SS and FF | no negative slack | +381.2 / +104.6 ps at SS, +546.8 / +61.1 ps at FF | +470.2 / +104.6 ps at SS, +635.8 / +61.1 ps at FF | +427.3 / +63.1 ps at worst | `make abut` |
| Scan chains that shift | 16 of 16 | 16 of 16 (9,809 flops, CONTROL among them) | | 16 of 16 (9,808 flops) | `make scan-shift` |
| Modules that differ from release 1.2, proved equal | every one | 0 of 16 differ | | | `make seq-equiv` |
| Synthesized cells | about 32,000 (ceiling 64,000) | 36,605 | | 35,545 | sign-off `size` |
| Coverage, lines and branches | 90% | 100% and 100% | | 100% and 100% | sign-off `coverage` |
| Mutants caught | 85% overall, 70% in control | 29 of 30, 19 of 20 | | the same | sign-off `mutants` |

The four-state reset check (`make xcheck`, which must fail with the core reset left out in `make xcheck-bad`) passes. Below rank 9 the next pair's weighting binds the interval instead of the MAC array (76 to 87 cycles at ranks 1 to 8), and a rank that is not a multiple of 4 takes as long as the next multiple of 4. The specification gives the interval and the pairs per offset that hide a load for every rank, and the bench `ranks` checks every rank against it.

## Building and testing

The test command is `make ci`. It runs the reference model's self-test, the lane-count check, the sequential equivalence check against release 1.2 with its self-test, the sign-off command on the lock, design and testbench of both levels with coverage and mutants, the flow through placement at 800 ps, the equivalence check of the placed netlist, the floorplan check with its self-test and the early sign-off run of `bilby_m2l_1250`, and closes with a count of passed and failed steps. It takes about 7 minutes on 8 cores.

`make signoff` rebuilds every stage from a clean checkout to GDS (about 6 minutes on 8 cores), runs the whole sign-off of `bilby_m2l` and of `bilby_m2l_1250` on that layout (about 15 minutes each), and then `make signoff-own`, the project's own checks of what the sign-off command leaves out. They run once where a figure does not depend on the clock (scan shift, clock latency, gated flops, SLVT share, utilization, the cell census, the pins against release 1.2, the four-state reset check, the views against extracted timing, sequential equivalence, the delivered SDC of each grade and mode in a session without the sign-off installation) and at both clocks where it does (workload, idle and FWD_OFF power, and the abutted pair). `make ir-drop-1250` holds the drop of level `bilby_m2l_1250` to 1.8%, because the sign-off command refuses a tighter limit than the locked file's 3% (`tb/pending` lists this). `make handoff` collects GDS, LEF, Liberty for func and shift at SS, TT and FF, netlist, SPEF, the SDC of both clocks and both modes, and the scan description in `build/handoff/`, with the commit in `COMMIT.txt`, and fails if any view is missing or empty. The SDCs are written flat from the routed netlist (`make handoff-sdc`), so they load without the sign-off installation, and `make handoff-sdc-check` times each of them in OpenSTA with that installation hidden (integration notes, Deliverables).

Every stage reads the 800 ps constraints. After routing, the ECO stage (`flow/eco.tcl`) times the routed block on wires extracted as the sign-off extracts them (`flow/extract.tcl`), repairs only the ends and nets that miss a margin or a limit, and lists them and every change in `build/eco/reports/eco.rpt`. Each layout stage keeps a database under `build/` and reruns only when the content of its inputs changes. `make timing-ends` sorts the failing setup ends of a routed layout into path classes.

The project needs the installed sign-off command `signoff`, which judges every check of the release, and the tools named in `tools/README.rst` (synthesis, place and route, simulation and equivalence), with OpenROAD, Yosys, Verilator and KLayout. `.ci/run` installs the system packages that it uses.

## Documents

- `doc/plan.rst`: the specification of the block, with the arithmetic, schedule, memories, floorplan and clocking.
- `doc/interface.rst`: ports, stream formats, register map, buffer rules, errors and resets.
- `doc/integration.rst`: what chip integration receives, abutment, clocks, resets and scan.
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them.
- `runs/runs.rst`: the table of runs, with a record of each.

## Known limitations

- The sign-off command cannot tighten `ir_drop_pct` below the included locked limits file, so its `ir` check holds level `bilby_m2l_1250` to 3%. The own check `make ir-drop-1250` holds the same figure to 1.8%, and `tb/pending` lists the item with a reason that starts with "tool:". The margin is small (1.71% against 1.8%), and the memories' power in the drop analysis is the locked estimate of 3.34 mW each.
- Ranks 1 to 8 take 76 to 87 cycles a pair, more than 8 cycles per unit of rank, because the one scale macro's read slots bind the next pair's weighting. No lock goal covers these ranks.
- Only 16 lanes elaborate. The sliced V passes are built on four groups of four lanes.
- The memories are the platform's fakeram7 macros with a typical-only Liberty view and no layout, so their timing, power and drop are estimates, and LVS takes them as black boxes.
- Hold at FF has 6.0 ps of margin in the block alone; a top timed flat may read a few ps less.
- The ECO stage changes 29 cells for hold at FF, of its 50, most of them on the charge queue's entry registers, whose hold the router's extraction reads up to 6 ps better than the sign-off's. Padding hold at routing 8 ps past the margin cut the ECO to 16 cells but raised the hold cells from 759 to 2,005, so it was not adopted (run r18).
- The sign-off RTL check settles 801 of 32,073 compare points by random cycles, not by proof.
- The sequential equivalence check compares each changed module after a common reset of all its reset inputs, with clock crossings unchecked, and it compares the synthesis tool's reference of the release module with a netlist of the working one, whose steps the synthesis tool proves itself (`tools/README.rst`). With no module changed, it has only run on the planted cases of its self-test.
- The spare flops are plain flops on the core_clk tree and on no scan chain.
- FWD_OFF set on an engine that is not the east-most of its row hangs the row until a row reset, with no error bit (interface specification, Forward-off control). The bench sees the cycle in which a CONTROL write is carried out only at the pins, so it accepts the switch of the forward path at any point between `ctl_req` rising and `ctl_ack` rising.
- Two mutants survive, both in logic older than release 2.0 and judged equivalent by reasoning (runs r05 and r10).
- `scan_mode` must not change while a reset is asserted, since the reset bypass can then pulse the asynchronous clears of `chg_ready` and `ctl_ack`.
- Chain-to-chain shift timing between abutted engines is only estimated from the shift views; no check of this project times it.
- M9 signal routing over the abstract's openings between the supply straps is not checked.
- The delivered SDC counts each port delay from one register clock pin per clock, picked at SS, TT and FF together, where the sign-off picks one at each corner. Its hold slack at FF in OpenSTA is 3.7 ps against the sign-off's 6.0 ps, on a path from `chg_desc[18]` (integration notes, Deliverables).
- OpenSTA with the kit's sequential libraries unchanged leaves 18,724 ends unconstrained in shift mode, because it turns off the clock gates' rising clock arc under the case analysis of `scan_en`. The sign-off and `make handoff-sdc-check` remove the arc's `when` condition in copies of the libraries, and an integration team that times shift mode in OpenSTA must do the same (integration notes, Deliverables).
- One clock gate of the scale unit stays RVT, so the abstract blocks RVTN and RVTP as well, layers that release 1.2's abstract did not name.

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
