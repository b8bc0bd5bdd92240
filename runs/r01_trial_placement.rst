r01: first synthesis and placement
==================================

This run took the complete RTL at 16 lanes through synthesis, floorplan, scan flop swap, power grid and global and detailed placement with timing repair, with ``make place`` in a clean checkout of commit bed09fc. It decided the lane count and whether the RTL needed changes for timing before the clock tree.

Size
----

Synthesis at SS gave 30,448 cells, of which 7,820 are registers, with 4,840 um2 of cells and 13,161 um2 of macros. The same synthesis with LANES = 8 (``make synth`` on a copy of that commit with ``top_parameters {LANES 8}``) gave 21,272 cells, so 16 lanes is nearer the 50,000 of the requirements, and the build keeps 16. The cell count is below the estimate because the factor and charge storage sit in the macros, and only the lanes' arithmetic and the control logic are cells.

.. list-table:: Synthesized cells by unit (``build/synth/cells_by_unit.rpt``)
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - m2l_mac_array
     - 17,989
     - 2,523.0
   * - m2l_scale_unit
     - 4,575
     - 886.7
   * - m2l_output_formatter
     - 2,994
     - 596.6
   * - m2l_factor_loader
     - 1,929
     - 416.5
   * - m2l_control_port
     - 818
     - 131.5
   * - bilby_m2l (own logic)
     - 810
     - 38.9
   * - m2l_charge_queue
     - 738
     - 502.8
   * - m2l_sequencer
     - 466
     - 76.6
   * - m2l_sram_bank (8), m2l_sram_scale, m2l_reset_sync (2)
     - 129
     - 12,494.9 (macros included)
   * - total
     - 30,448
     - 17,667.5

Floorplan and placement
-----------------------

The die is 264.22 x 131.76 um and the core 262.06 x 129.60 um, which gives 53.00% utilization of cells and macros at the floorplan. After scan swap, repair and taps it is 55.9%, with 34,214 placed cells (3,145 taps, 1,633 buffers, 7,812 scan flops, 248 clock gates). SLVT is 15.5% of cells.

Timing
------

Worst setup slack in func at SS is +41.5 ps with TNS 0, against the goal of no worse than -44 ps, so the RTL needed no change for timing at this stage. The ten worst core_clk endpoints lie between +41.5 and +44.3 ps:

.. code-block:: text

   u_control_port.g_counter[2].count[31]$_DFF_P_/D        833.1  791.6   41.5 (MET)
   u_control_port.g_counter[1].count[31]$_DFF_P_/D        837.8  795.5   42.4 (MET)
   u_mac_array.lanes[1].u_lane.product_low_q[23]$_DFF_P_/D 839.0  796.3   42.7 (MET)
   u_mac_array.lanes[11].u_lane.product_low_q[22]$_DFF_P_/D 832.8 789.9   42.8 (MET)

They are the carry chains of the 32-bit event counters and the top bits of the lanes' 16 x 8 partial products. Worst hold is -7.4 ps on port-to-flop paths with ideal clocks, which hold repair after the clock tree is expected to fix.

Checks of this run
------------------

The placed netlist was proved equivalent to the RTL with scan_en held at 0. The floorplan check found no miss, and failed as it must on a copy of the DEF with ``fac_out_data[0]`` moved by 0.48 um. The early sign-off run passed lock, placement taps, sdc, constrained and exceptions in both modes.

Not checked here: clock tree, routing, parasitics, hold with a real tree, power and IR drop.
