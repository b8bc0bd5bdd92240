r05: whole sign-off run after the scan fix
==========================================

The layout was rebuilt from synthesis with the clock gates' test enables joined to ``scan_en`` (commit 134de65), and the whole sign-off run was made with ``signoff run signoff/bilby_m2l.toml -j 8 --record``. It took 16.6 minutes and ended:

.. code-block:: text

   SIGNOFF PASS bilby_m2l: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record item wrote the run's figures into ``runs/signoff.csv``, against which later runs are compared. The N/A checks are those that the design does not use: no ECO is frozen, the kit has no antenna rules, no view is committed, no block is hardened inside this one, no fault is planted.

.. list-table:: Worst slack by mode and corner (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Mean core_clk arrival
   * - func
     - SS
     - +22.0
     - +20.2
     - 208.5
   * - func
     - TT
     - +173.2
     - +12.0
     - 154.2
   * - func
     - FF
     - +221.5
     - +5.6
     - 124.2
   * - shift
     - SS
     - +4,207.1
     - +20.2
     - 208.5
   * - shift
     - FF
     - +4,568.2
     - +5.6
     - 124.2

.. list-table:: Other figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells, cell area
     - 38,578, 6,158 um2 (fill excluded)
   * - Utilization, cells and macros over the core
     - 57.2%
   * - Die
     - 264.222 x 131.76 um
   * - core_clk skew, port skew, clock pin slew at TT
     - 35.6 ps, 18.1 ps, 28.6 ps
   * - Power on the workload, of which memories
     - 84.3 mW, 61.7 mW (estimate: typical-only memory views and 3 mW a macro)
   * - Static IR drop
     - 1.94% (13.6 mV)
   * - DRC markers, router markers
     - 0, 0
   * - Wire length
     - 425,570 um
   * - Coverage, lines and branches
     - 100%, 99.6%
   * - Mutants caught, all and control
     - 30 of 30, 19 of 20

The notes of the run say what it left out: timing and power through the memories rest on their typical-only views and are estimates; LVS traced metal and vias to the cells' pins without extracting devices, since the kit has no LVS deck; the DRC deck ran on a sample of the die's windows; the RTL check settled 776 of 26,082 compare points by 20,000 random cycles rather than by proof; equivalence was proved with ``scan_en`` and ``scan_mode`` at 0 only, and shift mode is covered by the scan shift simulation. The one mutant that survived, the reset opening of lane 0's accumulator clock gate, changes no port in functional operation, because every pass restarts the accumulator before it is drained.

Hold at FF, +5.6 ps, is the thinnest margin. The closing notes of the sign-off command report 4 to 6 ps worse hold inside a block when it is timed flat in a larger design, so a top that times the engines flat may need the hold margin raised in the clock tree stage.

Project's own checks on the same layout
---------------------------------------

Every step of ``make signoff`` after the sign-off command passed on this layout, each in its own make call with its log under ``build/own/``.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - ``clock-latency``: core_clk over 7,733 register clock pins at SS, nominal
     - 232.5 ps at most, 213.7 ps mean, 39.9 ps skew; memory clocks 22.8 to 56.7 ps ahead of the register mean
     - 350 ps, 80 ps
   * - ``idle-power``: standard-cell power of the idle run against the workload's, by the sign-off command's power check on each run
     - 1.84 mW against 22.64 mW, 8.14%
     - 15%
   * - ``gated-share``: flops whose clock comes from a clock gate
     - 7,664 of 7,820, 98.0%
     - 85%
   * - ``slvt-share``: SLVT among 38,578 placed logic cells, fill and taps excluded
     - 6.2%
     - 35%
   * - ``utilization``: cells, taps and macros over the core
     - 53.3% at the floorplan, 57.2% routed
     - 53% at the floorplan
   * - ``scan-shift``: a pattern flushed through every chain of the final netlist in shift mode
     - 16 of 16 chains, 7,812 flops
     - every chain
   * - ``xcheck``: four-state run, no control output unknown after reset
     - passed, and ``xcheck-bad`` (core reset never asserted) failed as it must
     -
   * - ``views-check``: Liberty views against the extracted block, 6,568 items a corner
     - worst 1.81 ps (SS setup), 1.74 ps (TT), 1.80 ps (FF)
     - 10 ps
   * - ``abut``: two engines abutted west to east, from the views alone, 267 links
     - setup +429.9 ps and hold +131.0 ps at SS, setup +625.3 ps and hold +66.1 ps at FF
     - no negative slack

Each of these checks was also seen to fail on a bad input made by script (``metrics-selftest``, ``views-selftest``, ``scandef-selftest``, ``flowcheck-selftest``, ``xcheck-bad``).
