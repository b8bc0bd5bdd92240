# BILBY-M2L

BILBY-M2L is the multipole-to-local translation engine of an FMM accelerator for molecular dynamics, hardened as an ASAP7 macro for 1.125 GHz (889 ps) at the SS corner. One engine turns a source cell's 64 Chebyshev-node charges into a target cell's 64 local-expansion contributions through a factorization of rank up to 32, with 16 MAC lanes, eight factor banks in two buffers, a charge queue and a register port. The accelerator places it 64 times, in rows of eight that share one factor stream from west to east.

![Routed layout](doc/layout.png)

The picture is the routed design of run r10: the factor banks of buffer 0 along the north edge and of buffer 1 along the south edge, the lanes in the middle band, the charge and scale memories in the centre column, the factor stream pins on the west and east edges.

## Release 1.0

This is release 1.0 of the block, built from commit efe7e13. In run r11 a clean clone of that commit, with an empty build folder and HOME, rebuilt every stage with `make signoff`, which gave SIGNOFF PASS with 28 checks in func and shift at SS, TT and FF and passed all twelve own checks in 26 minutes, and `signoff run --release` on the same build gave SIGNOFF PASS too. Its figures equal those of run r10 (commit 4d21719, recorded with `--record`). The figures marked as estimates rest on the memories' typical-only timing views and on 3 mW for each active memory. `signoff/pending` is empty, so nothing stands open against the sign-off.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, every mode and corner | SIGNOFF PASS | SIGNOFF PASS, 28 checks, release bars too | r11 |
| Cycles per pair at rank 32 | 4,096 / LANES = 256 | 256 | r10, bench `workload` |
| Cycles per pair at rank 12 | 1,536 / LANES = 96 | 96 | r10, bench `ranks` |
| Cycles per pair at rank 16 | 2,048 / LANES = 128 | 128 | r10, bench `ranks` |
| Cycles per pair at rank 20 | 2,560 / LANES = 160 | 160 | r10, bench `ranks` |
| Cycles per pair at rank 24 | 3,072 / LANES = 192 | 192 | r10, bench `ranks` |
| Cycles per pair at rank 28 | 3,584 / LANES = 224 | 224 | r10, bench `ranks` |
| Lanes | 8 to 16 | 16 | r10, bench `workload` |
| Die | 264.222 x 131.760 um, the outline of the RTL freeze | 34,814 um2 | r10 |
| Setup slack, func at SS | 0 ps at least | +22.9 ps (estimate through memories) | r10 |
| Hold slack, func at FF | 0 ps at least | +6.2 ps | r10 |
| Insertion delay and skew of core_clk at SS | 350 ps and 80 ps | 259.6 ps and 38.0 ps | r10, `make clock-latency` |
| Idle standard-cell power | 15% of the workload's | 9.2% (2.25 mW) | r10, `make idle-power` |
| Flops behind clock gates | 85% | 98.0% (9,623 of 9,816) | r10, `make gated-share` |
| SLVT share of cells | 35% | 5.6% | r10, `make slvt-share` |
| Static IR drop | 3% per rail | 1.94% (estimate) | r10 |
| Utilization at the floorplan | about 55% at the frozen outline | 56.0% | r10, `make utilization` |
| Liberty against extracted timing, func and shift | 10 ps | 1.85 ps at worst (setup) | r10, `make views-check` |
| Two abutted engines from the views | no negative slack at SS and FF | setup +481.0 ps, hold +75.8 ps at worst | r10, `make abut` |
| Scan chains that shift | 16 of 16 | 16 of 16 (9,808 flops) | r10, `make scan-shift` |
| Synthesized cells | about 32,000 (ceiling 64,000) | 36,052 | r10 |
| Coverage, lines and branches | 90% | 100% and 100% | r10 |
| Mutants caught | 85% overall, 70% in control | 29 of 30, 19 of 20 | r10 |

Below rank 9 the next pair's weighting binds the interval instead of the MAC array (76 to 87 cycles at ranks 1 to 8), and a rank that is not a multiple of 4 takes as long as the next multiple of 4. The specification gives the interval and the pairs per offset that hide a load for every rank, and the bench `ranks` checks every rank against it.

## Building and testing

The test command is `make ci`. It runs the reference model's self-test, the lane-count check, the sign-off command on the testbench, coverage and mutants, the flow through placement, the equivalence check of the placed netlist, the floorplan check with its self-test and the early sign-off run, and closes with a count of passed and failed steps. It takes about 5 minutes on 8 cores.

`make signoff` rebuilds every stage from a clean checkout to GDS, runs the whole sign-off (about 15 minutes on 8 cores, after about 2 minutes of layout) and then the project's own checks of what the sign-off command leaves out: scan shift, clock latency, idle power, gated flops, SLVT share, utilization, the four-state reset check, the views against extracted timing and the abutted pair. `make handoff` collects GDS, LEF, Liberty for func and shift at SS, TT and FF, netlist, SPEF, SDC for each mode and the scan description in `build/handoff/`, with the commit in `COMMIT.txt`, and fails if any view is missing or empty. After routing, the ECO stage (`flow/eco.tcl`) times the routed block on extracted wires and repairs only what misses a margin or a limit, and reports what it changed in `build/eco/reports/eco.rpt`. Each layout stage keeps a database under `build/` and reruns only when the content of its inputs changes.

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
- Hold at FF has 6.2 ps of margin in the block alone; a top timed flat may read a few ps less.
- The sign-off RTL check settles 802 of 32,070 compare points by random cycles, not by proof.
- Two mutants survive, both judged equivalent by reasoning (runs r05 and r10).
- `scan_mode` must not change while a reset is asserted, since the reset bypass can then pulse the asynchronous clears of `chg_ready` and `ctl_ack`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench, memory models and the clock-gate cell model for simulation |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | generated test cases, and sequential cell models for the scan shift simulation |
| `constraints/` | one SDC for each mode, and those of the views and the abutted pair |
| `flow/` | one layout script per stage, with the settings of every stage in `flow/settings.tcl` |
| `tools/` | command lines of the tools, the synthesis script and the tool notes |
| `scripts/` | the project's own checks and measurements |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `runs/` | the table of runs, their records and the recorded sign-off figures |
