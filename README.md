# BILBY-M2L

BILBY-M2L is the multipole-to-local translation engine of an FMM accelerator for molecular dynamics, hardened as an ASAP7 macro for 1.125 GHz (889 ps) at the SS corner. One engine turns a source cell's 64 Chebyshev-node charges into a target cell's 64 local-expansion contributions through a rank-32 factorization, with 16 MAC lanes, eight factor banks in two buffers, a charge queue and a register port. The accelerator places it 64 times, in rows of eight that share one factor stream from west to east.

![Placed layout](doc/layout_placed.png)

The picture is the placed design of run r01: the factor banks of buffer 0 along the north edge and of buffer 1 along the south edge, the lanes in the middle band, and the charge and scale memories in the centre column.

## Targets and results

The design is not signed off. Every open item is listed in `signoff/pending`.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Cycles per pair at rank 32 | 4,096 / LANES = 256 | 256 | bench `workload`, commit 6f08fc7, `signoff --only bench` |
| Lanes | 8 to 16 | 16 | bench `workload` |
| Cycles per pair at rank 20 | 260 at most (plan's table) | 208 | bench `ranks` |
| Synthesized cells | about 50,000 (ceiling 100,000) | 30,448 | run r01 |
| Utilization at floorplan | 53% | 53.0% | run r01 |
| Setup slack at placement, func, SS | -44 ps at worst | +41.5 ps | run r01 |
| Coverage, lines and branches | 90% | 100% and 99.6% | `signoff --only coverage`, commit 6f08fc7 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | `signoff --only mutants`, commit 6f08fc7 |
| Sign-off in every mode and corner | SIGNOFF PASS | not run yet | |
| Insertion delay and skew at SS | 350 ps, 80 ps | not measured yet | |
| Idle standard-cell power | 15% of the workload's | not measured yet | |
| Flops behind clock gates | 85% | not measured yet | |
| SLVT share of cells | 35% | 15.5% (placed) | run r01 |
| Static IR drop | 3% per rail | not measured yet | |

## Building and testing

The test command is `make ci`. It runs the reference model's self-test, the lane-count check, the sign-off command on the testbench, coverage and mutants, the flow through placement, the equivalence check of the placed netlist, the floorplan check with its self-test and the early sign-off run, and closes with a count of passed and failed steps. It takes about 5 minutes on 8 cores.

`make place` builds the layout through detailed placement. Each stage keeps a database under `build/` and reruns only when the content of its inputs changes. `make signoff` is to rebuild every stage and run the whole sign-off; it is not complete yet.

The project needs the installed sign-off command `signoff`, which judges every check of the release, and the tools named in `tools/README.rst` (synthesis, place and route, simulation and equivalence), with OpenROAD, Yosys, Verilator and KLayout. `.ci/run` installs the system packages that it uses.

## Documents

- `doc/plan.rst`: the specification of the block, with the arithmetic, schedule, memories, floorplan and clocking.
- `doc/interface.rst`: ports, stream formats, register map, buffer rules, errors and resets.
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them.
- `runs/runs.rst`: the table of runs, with a record of each.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench, memory models and the clock-gate cell model for simulation |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `constraints/` | one SDC for each mode, func and shift |
| `flow/` | one layout script per stage, with the settings of every stage in `flow/settings.tcl` |
| `tools/` | command lines of the tools, the synthesis script and the tool notes |
| `scripts/` | the project's own checks of the floorplan and measured targets |
| `signoff/` | sign-off configuration, the locked limits and the open items |
