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
