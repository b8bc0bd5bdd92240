# BILBY-M2L

BILBY-M2L is the multipole-to-local translation engine of an FMM accelerator for molecular dynamics, hardened as an ASAP7 macro for 1.125 GHz (889 ps) at the SS corner. One engine turns a source cell's 64 Chebyshev-node charges into a target cell's 64 local-expansion contributions through a factorization of rank up to 32, with 16 MAC lanes, eight factor banks in two buffers, a charge queue and a register port. The accelerator places it 64 times, in rows of eight that share one factor stream from west to east.

![Routed layout](doc/layout.png)

The picture is the routed design of run r05: the factor banks of buffer 0 along the north edge and of buffer 1 along the south edge, the lanes in the middle band, the charge and scale memories in the centre column, the factor stream pins on the west and east edges.

## Targets and results

Run r05 (commit 134de65) gave SIGNOFF PASS in both modes at SS, TT and FF, and the project's own checks passed on the same layout. Run r06 rebuilt everything with `make signoff` from a clean checkout of commit 0a31703 and gave the same figures, SIGNOFF PASS with 29 checks (the run record included), also under the release bars, and all twelve own steps passed. The figures marked as estimates rest on the memories' typical-only timing views and on 3 mW for each active memory.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, every mode and corner | SIGNOFF PASS | SIGNOFF PASS, 29 checks, release bars too | r06 |
| Cycles per pair at rank 32 | 4,096 / LANES = 256 | 256 | r05, bench `workload` |
| Lanes | 8 to 16 | 16 | r05, bench `workload` |
| Cycles per pair at rank 20 | 260 at most (plan's table) | 208 | r05, bench `ranks` |
| Setup slack, func at SS | 0 ps at least | +22.0 ps (estimate through memories) | r05 |
| Hold slack, func at FF | 0 ps at least | +5.6 ps | r05 |
| Insertion delay and skew of core_clk at SS | 350 ps and 80 ps | 232.5 ps and 39.9 ps | r05, `make clock-latency` |
| Idle standard-cell power | 15% of the workload's | 8.1% (1.84 of 22.64 mW) | r05, `make idle-power` |
| Flops behind clock gates | 85% | 98.0% (7,664 of 7,820) | r05, `make gated-share` |
| SLVT share of cells | 35% | 6.2% | r05, `make slvt-share` |
| Static IR drop | 3% per rail | 1.94% (estimate) | r05 |
| Utilization at the floorplan | 53% | 53.3% | r05, `make utilization` |
| Liberty against extracted timing | 10 ps | 1.8 ps at worst (setup, SS) | r05, `make views-check` |
| Two abutted engines from the views | no negative slack at SS and FF | setup +429.9 ps, hold +66.1 ps at worst | r05, `make abut` |
| Scan chains that shift | 16 of 16 | 16 of 16 (7,812 flops) | r05, `make scan-shift` |
| Synthesized cells | about 50,000 (ceiling 100,000) | 30,438 | r05 |
| Coverage, lines and branches | 90% | 100% and 99.6% | r05 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | r05 |

The cell count is below the estimate of the requirements, because the factors and charges sit in the ten memories and the lanes' arithmetic is all that scales with the lane count. At 8 lanes synthesis gave 21,272 cells (run r01), further from the estimate, so the build keeps 16.

## Building and testing

The test command is `make ci`. It runs the reference model's self-test, the lane-count check, the sign-off command on the testbench, coverage and mutants, the flow through placement, the equivalence check of the placed netlist, the floorplan check with its self-test and the early sign-off run, and closes with a count of passed and failed steps. It takes about 5 minutes on 8 cores.

`make signoff` rebuilds every stage from a clean checkout to GDS, runs the whole sign-off (about 17 minutes on 8 cores) and then the project's own checks of what the sign-off command leaves out: scan shift, clock latency, idle power, gated flops, SLVT share, utilization, the four-state reset check, the views against extracted timing and the abutted pair. `make handoff` collects GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and scan description in `build/handoff/`. Each layout stage keeps a database under `build/` and reruns only when the content of its inputs changes.

The project needs the installed sign-off command `signoff`, which judges every check of the release, and the tools named in `tools/README.rst` (synthesis, place and route, simulation and equivalence), with OpenROAD, Yosys, Verilator and KLayout. `.ci/run` installs the system packages that it uses.

## Documents

- `doc/plan.rst`: the specification of the block, with the arithmetic, schedule, memories, floorplan and clocking.
- `doc/interface.rst`: ports, stream formats, register map, buffer rules, errors and resets.
- `doc/integration.rst`: what chip integration receives, abutment, clocks, resets and scan.
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them.
- `runs/runs.rst`: the table of runs, with a record of each.

## Known limitations

- Ranks other than 16 and 32 take more than 8 cycles per unit of rank (208 cycles at rank 20, 106 at ranks 1 to 4), as the plan's table states.
- The memories are the platform's fakeram7 macros with a typical-only Liberty view and no layout, so their timing, power and drop are estimates, and LVS takes them as black boxes.
- Hold at FF has 5.6 ps of margin in the block alone.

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
