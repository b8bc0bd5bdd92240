# BILBY-M2L

BILBY-M2L is the multipole-to-local translation engine of an FMM accelerator for molecular dynamics, hardened as an ASAP7 macro for 1.125 GHz (889 ps) at the SS corner. One engine turns a source cell's 64 Chebyshev-node charges into a target cell's 64 local-expansion contributions through a factorization of rank up to 32, with 16 MAC lanes, eight factor banks in two buffers, a charge queue and a register port. The accelerator places it 64 times, in rows of eight that share one factor stream from west to east.

![Routed layout](doc/layout.png)

The picture is the routed design of run r13: the factor banks of buffer 0 along the north edge and of buffer 1 along the south edge, the lanes in the middle band, the charge and scale memories in the centre column, the factor stream pins on the west and east edges.

## Release 1.2

Release 1.2 adds the control register CONTROL at 0x005. Its bit FWD_OFF stops the east stage of the factor forward path, for the east-most engine of a row, whose `fac_out` ports lead to no neighbour. The change is metal-only. `eco/release_1_2.patch` changes the RTL and the bench of release 1.1 in a copy under `build/eco1/src`, the patched RTL is synthesized again, and the ECO stage (`flow/eco1.tcl`, with `scripts/spare_eco.py`) maps the changed logic onto 14 of the 416 spare cells of release 1.1 and routes only the touched nets of its routed database again. No cell is added, removed, moved or resized, and the level `bilby_m2l_eco1` (`signoff/bilby_m2l_eco1.toml`) signs the result off with a frozen table on the layout of release 1.1. With FWD_OFF at 1 the workload's standard-cell power is 0.61 mW lower (run r15). The interface specification describes the register, the cycle from which it takes effect, and why it must be set on the east-most engine of a row only. The RTL, bench and layout scripts of release 1.1 are unchanged, so `make` still rebuilds release 1.1 and its sign-off before the ECO is applied.

Release 1.2 is built from commit 5168f3e. In run r16 a clean clone of that commit, with the lock folder beside it and an empty build folder and HOME, ran `make signoff` in 51 minutes: release 1.1 gave SIGNOFF PASS with 29 checks and passed its twelve own checks, and the ECO of release 1.2 gave SIGNOFF PASS with 30 checks, its frozen table and goals among them, and passed its eleven own checks. `signoff run --release` then passed on both configurations, and `make handoff` delivered the views of release 1.2. Every figure equals those of runs r13 and r15.

## Release 1.1

Release 1.1 keeps the RTL, the reference model, the test cases and the testbench of release 1.0 and changes the layout only. Its hold cells sit at their cause: the scan chains are stitched again on the clock tree, leaf by leaf from later to earlier clock arrival, and hold repair pads only the ends that miss. The scan enable is a designed buffer tree, 416 spare cells are placed for a metal-only change, and the ECO stage times the routed block on the sign-off extraction and changes only what misses. It is built from commit 6800d40. In run r14 a clean clone of that commit, with the lock folder beside it and an empty build folder and HOME, rebuilt every stage with `make signoff`, which gave SIGNOFF PASS with 29 checks in func and shift at SS, TT and FF and passed all twelve own checks in 36 minutes, and `signoff run --release` on the same build gave SIGNOFF PASS too. Its figures equal those of run r13 (commit c738f93, the same layout, recorded with `--record`). The figures marked as estimates rest on the memories' typical-only timing views and on 3 mW for each active memory. `tb/pending` is empty, so nothing stands open against the sign-off.

| Release | Commit | What changed |
|---|---|---|
| 1.0 | efe7e13 | sliced V passes: 8 cycles a pair per unit of rank at ranks 12 to 32, views for func and shift, M9 supply pins |
| 1.1 | 6800d40 | layout only: scan chains on the clock tree, hold padding only at misses, a designed scan enable tree, 416 spare cells, ECO on the sign-off extraction |
| 1.2 | 5168f3e | CONTROL.FWD_OFF, as a metal-only change on 14 spare cells of release 1.1 |

The 402 spare cells that release 1.2 leaves free are the only cells of the layout that serve no function. `doc/integration.rst` gives their mix, their places, the 14 that release 1.2 uses and how a metal-only change uses them.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, every mode and corner | SIGNOFF PASS | SIGNOFF PASS, 29 checks for release 1.1 and 30 for release 1.2, release bars too | r16 |
| Cycles per pair at rank 32 | 4,096 / LANES = 256 | 256 | r13, bench `workload` |
| Cycles per pair at rank 12 | 1,536 / LANES = 96 | 96 | r13, bench `ranks` |
| Cycles per pair at rank 16 | 2,048 / LANES = 128 | 128 | r13, bench `ranks` |
| Cycles per pair at rank 20 | 2,560 / LANES = 160 | 160 | r13, bench `ranks` |
| Cycles per pair at rank 24 | 3,072 / LANES = 192 | 192 | r13, bench `ranks` |
| Cycles per pair at rank 28 | 3,584 / LANES = 224 | 224 | r13, bench `ranks` |
| Lanes | 8 to 16 | 16 | r13, bench `workload` |
| Die | 264.222 x 131.760 um, the outline of the RTL freeze | 34,814 um2 | r13 |
| Utilization | 53% at the RTL freeze, the outline then fixed | 53.3% at the freeze (r05); 56.0% at the floorplan and 60.0% routed after the sliced V passes | r13, `make utilization` |
| Setup slack, func at SS | 0 ps at least | +40.5 ps (estimate through memories) | r13 |
| Hold slack, func at FF | the flow's 5 ps margin | +6.1 ps | r13 |
| Hold cells | 2,500 at most, 400 before scan inputs | 709, 68 before scan inputs (7,293 and 4,106 in release 1.0) | r13, `make cell-census` |
| Routed standard cells, spares included | 44,000 | 42,421 (48,374 in release 1.0) | r13, `make cell-census` |
| Cells changed by the ECO stage | 50 | 44 (1,849 in release 1.0) | r13, `make cell-census` |
| Spare cells | about 1% of the cells | 416 | r13, `make cell-census` |
| Release 1.2: cells added, removed, moved or resized | 0 | 0 | r15, sign-off `frozen` |
| Release 1.2: nets routed again | 200 | 44 | r15, sign-off `frozen` |
| Release 1.2: spare cells in use | 40 | 14 | r15, `make cell-census` on the ECO's layout |
| Release 1.2: standard-cell power saved with FWD_OFF at 1 | at least 0.40 mW | 0.61 mW (23.68 against 24.28 mW) | r15, `make idle-power` on the ECO's layout |
| Standard-cell power of the workload | 24.59 mW, that of release 1.0 | 24.28 mW | r13, `make idle-power` |
| Insertion delay and skew of core_clk at SS | 350 ps and 80 ps | 244.6 ps and 36.3 ps | r13, `make clock-latency` |
| Idle standard-cell power | 15% of the workload's | 10.2% (2.48 mW) | r13, `make idle-power` |
| Flops behind clock gates | 85% | 97.7% (9,623 of 9,848, spares included) | r13, `make gated-share` |
| SLVT share of cells | 35% | 7.3% | r13, `make slvt-share` |
| Static IR drop | 3% per rail | 1.94% (estimate) | r13 |
| Liberty against extracted timing, func and shift | 10 ps | 1.91 ps at worst (setup) | r13, `make views-check` |
| Two abutted engines from the views | no negative slack at SS and FF | setup +431.0 ps, hold +62.3 ps at worst | r13, `make abut` |
| Scan chains that shift | 16 of 16 | 16 of 16 (9,808 flops) | r13, `make scan-shift` |
| Synthesized cells | about 32,000 (ceiling 64,000) | 36,052 | r13 |
| Coverage, lines and branches | 90% | 100% and 100% | r13 |
| Mutants caught | 85% overall, 70% in control | 29 of 30, 19 of 20 | r13 |

The rows of release 1.2 are that level's own goals. Every other target holds on the ECO's layout too, with the figures of run r15: setup and hold equal those of release 1.1, and the views, the abutted pair and the clock tree lie within 4 ps of them.

Below rank 9 the next pair's weighting binds the interval instead of the MAC array (76 to 87 cycles at ranks 1 to 8), and a rank that is not a multiple of 4 takes as long as the next multiple of 4. The specification gives the interval and the pairs per offset that hide a load for every rank, and the bench `ranks` checks every rank against it.

## Building and testing

The test command is `make ci`. It runs the reference model's self-test, the lane-count check, the sign-off command on the testbench, coverage and mutants of release 1.1 and of the patched copy of release 1.2, the flow through placement, the equivalence check of the placed netlist, the floorplan check with its self-test and the early sign-off run, and closes with a count of passed and failed steps. It takes about 9 minutes on 8 cores. The routed database is not committed, so CI runs no part of the ECO's layout.

`make signoff` rebuilds every stage from a clean checkout to GDS, runs the whole sign-off (about 15 minutes on 8 cores, after about 5 minutes of layout) and then the project's own checks of what the sign-off command leaves out: scan shift, clock latency, idle and workload power, gated flops, SLVT share, utilization, the cell census (routed cells, hold cells, spares and ECO changes), the four-state reset check, the views against extracted timing and the abutted pair. It then applies the ECO of release 1.2 to that layout (`make eco1-gds`, about 6 minutes) and runs the whole sign-off of level `bilby_m2l_eco1` and the same own checks on the ECO's layout (`make signoff-eco1`), where idle-power also measures the workload with FWD_OFF at 1 and the census counts the spares in use. The ECO's database, DEF, netlist, SPEF, GDS and views are kept in `build/eco1/`. `make handoff` collects the views of release 1.2, GDS, LEF, Liberty for func and shift at SS, TT and FF, netlist, SPEF, SDC for each mode and the scan description, in `build/handoff/`, with the commit in `COMMIT.txt`, and fails if any view is missing or empty. `make signoff` leaves the views of release 1.1 in `build/handoff_1.1/`. After routing, the ECO stage (`flow/eco.tcl`) times the routed block on wires extracted as the sign-off extracts them (`flow/extract.tcl`), repairs only the ends and nets that miss a margin or a limit, and lists those ends and every change in `build/eco/reports/eco.rpt`. Each layout stage keeps a database under `build/` and reruns only when the content of its inputs changes.

The project needs the installed sign-off command `signoff`, which judges every check of the release, and the tools named in `tools/README.rst` (synthesis, place and route, simulation and equivalence), with OpenROAD, Yosys, Verilator and KLayout. `.ci/run` installs the system packages that it uses.

## Documents

- `doc/plan.rst`: the specification of the block, with the arithmetic, schedule, memories, floorplan and clocking.
- `doc/interface.rst`: ports, stream formats, register map, buffer rules, errors and resets.
- `doc/integration.rst`: what chip integration receives, abutment, clocks, resets and scan.
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them.
- `runs/runs.rst`: the table of runs, with a record of each.

## Known limitations

- Ranks 1 to 8 take 76 to 87 cycles a pair, more than 8 cycles per unit of rank, because the one scale macro's read slots bind the next pair's weighting. No lock goal covers these ranks.
- Only 16 lanes elaborate. The sliced V passes are built on four groups of four lanes.
- The memories are the platform's fakeram7 macros with a typical-only Liberty view and no layout, so their timing, power and drop are estimates, and LVS takes them as black boxes.
- Hold at FF has 6.1 ps of margin in the block alone; a top timed flat may read a few ps less. The ECO stage aims at 6 ps, because the sign-off timer read up to 0.4 ps less than the flow's timer on the same wires.
- Most of the 709 hold cells (478 that drive data pins) sit behind the data input ports and the memory inputs. The input budgets start at the mean clock arrival, while the registers that take the ports are clocked 20 to 35 ps later behind their clock gates (run r12). Clocking their gates 25 ps ahead of the mean cut the ECO stage to 11 cells but raised the hold cells to 1,363, behind the registers that then launched early, so it was not adopted (run r12).
- The routing stage pads hold 3 ps past the margin, because its global routes read the port inputs' hold up to 7 ps better than the extraction. The ECO stage still changes 44 cells, close to its limit of 50.
- The sign-off RTL check settles 802 of 32,070 compare points by random cycles, not by proof.
- The spare flops are plain flops on the core_clk tree and on no scan chain. CONTROL of release 1.2 is one of them, so scan patterns can neither load nor observe FWD_OFF, its decode, write and read logic is not covered by them, and a capture into bit 0 of the held read data with the held address at 0x005 takes an unknown value. Its forward gating is forced off while `scan_mode` is 1.
- FWD_OFF set on an engine that is not the east-most of its row hangs the row until a row reset, with no error bit (interface specification, Forward-off control).
- The router moved 7 nets besides the 37 of the release 1.2 change, among them one leaf net of the core_clk tree and one of the scan enable tree (run r15). The clock tree's cells, places and sinks are unchanged.
- `make eco1-equiv`, the equivalence check of the ECO's netlist against the patched RTL with the project's equivalence tool, ends inconclusive (exit 2): it finds no relation between the registers without a named reset, and with the reset named it ran out of its budget after 38 minutes. It is not among the own checks. The sign-off equiv and rtl checks pass on the same netlist, and the ECO stage's own comparison with the synthesized netlist proves 7,904 points, the seven changed ones among them, on every value of their cones, and compares the 4,786 points with more than 22 inputs on 2,048 random values.
- The bench sees the cycle in which a CONTROL write is carried out only at the pins, so it accepts the switch of the forward path at any point between `ctl_req` rising and `ctl_ack` rising, and in its cases the switch fell at nearly the same point every time.
- Two mutants survive, both judged equivalent by reasoning (runs r05 and r10).
- `scan_mode` must not change while a reset is asserted, since the reset bypass can then pulse the asynchronous clears of `chg_ready` and `ctl_ack`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench, memory models and the clock-gate cell model for simulation |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | generated test cases, and sequential cell models for the scan shift simulation |
| `constraints/` | one SDC for each mode, those of the views and the abutted pair, and the pin plan of release 1.2 that the abstract must keep |
| `flow/` | one layout script per stage, with the settings of every stage in `flow/settings.tcl` |
| `tools/` | command lines of the tools, the synthesis script and the tool notes |
| `scripts/` | the project's own checks and measurements |
| `eco/` | the patch of release 1.2 to the RTL and bench of release 1.1 |
| `signoff/` | sign-off configurations of both levels, their shared settings and the locked limits |
| `runs/` | the table of runs, their records and the recorded sign-off figures |
