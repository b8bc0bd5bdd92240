r13: sign-off of the layout of release 1.1
==========================================

Commit c738f93 was built with ``make THREADS=8 gds scandef`` (about 5 minutes from a placed database of the same commit's earlier stages) and signed off with ``signoff run signoff/bilby_m2l.toml -j 8 --record`` in 15 minutes. The twelve own steps of ``make signoff`` then ran on the same build. Between r12 and this run, 416 spare cells were added at placement and the routing stage pads hold 3 ps past the margin.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 802 of 32070 compare points rest on 20000 random cycles
   PASS  goals        10 of 10 items passed
   N/A   record       31 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bilby_m2l: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   FIGURE routed_cells 42421
   FIGURE hold_buffers 709
   FIGURE hold_buffers_scan_in 68
   FIGURE spare_cells 416
   FIGURE eco_changed_cells 44
   FIGURE workload_cell_power_mw 24.2820
   12 passed, 0 failed

The worst hold path at FF in sign-off is a scan path, ``u_factor_loader.g_forward[0].west_slice[55]`` to ``g_staging[2].staging_slice[6]/SI``, at +6.1 ps. The ECO stage found 47 ends under its 6 ps target at FF on the sign-off extraction, all but a few of them registers that take ``fac_in``, ``chg`` or control port inputs, and mended them with 43 inserted cells and 1 resized cell, rerouting 85 nets with no router marker. The structure and equivalence checks took the spares without an ``[[allow]]`` entry.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (release 1.0)
     - r13
   * - Routed standard cells
     - 48,374
     - 42,421 (416 spares)
   * - Hold cells, before scan inputs
     - 7,293, 4,106 driving an SI pin
     - 709, 68
   * - Cells changed by the ECO stage
     - 1,849 (1,610 inserted, 239 resized)
     - 44 (43 inserted, 1 resized)
   * - Shift hops between clock leaves
     - 6,509
     - 490
   * - Setup func SS, hold func FF (ps)
     - +22.9, +6.2
     - +40.5, +6.1
   * - Standard-cell power of the workload, idle share
     - 24.56 mW, 9.2%
     - 24.28 mW, 10.2%
   * - core_clk insertion max and mean, skew at SS (ps)
     - 259.6, 234.9, 38.0
     - 244.6, 223.3, 36.3
   * - Cell area, wire length
     - 7,580.7 um2, 486.1 mm
     - 7,114.6 um2, 490.9 mm
   * - Utilization routed, SLVT share, gated flops
     - 61.3%, 5.6%, 98.0%
     - 60.0%, 7.3%, 97.7%
   * - Views against the block, abutted pair setup and hold at worst (ps)
     - 1.85, +481.0, +75.8
     - 1.91, +431.0, +62.3
   * - scan_en insertion at SS (tree check before routing)
     - about 1,170 ps
     - 319 ps

The idle standard-cell power rose from 2.25 to 2.48 mW and the workload's fell from 24.56 to 24.28 mW. The cause of the idle rise was not analysed. The spare flops and the 9 leaf buffers that drive them alone are clocked in the idle test too, and they sit on ungated leaves, which also lowers the gated share by their 32 flops.

Not checked in this run: the chain-to-chain hold between two abutted engines in shift mode (77.4 ps at FF from the views, before wires and skew), and routing of signals on M9 over the openings of the abstract.
