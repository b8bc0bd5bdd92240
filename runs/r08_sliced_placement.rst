r08: placement of the sliced V passes
=====================================

The RTL of the change after RTL freeze (commit 54c09d3: full, half and quarter V passes, four operand buses, the exact reduction, the staging buffer and the 24-beat result FIFO) was taken through placement with the flow of the first build, in a scratch worktree, before the flow changes of the same change landed. Its outline therefore still followed the synthesized area. The run decided that the new datapath needs no RTL change for timing.

Synthesis estimated the bypass from the multiplier to the operand registers worst, at -349 ps before any repair, on a net with a fanout of 97 (the staging and s buffer entries and the four operand registers). After placement and repair that path had slack, and the worst endpoints at SS were the lanes' partial products, as in the first build:

.. code-block:: text

   u_mac_array.lanes[8].u_lane.product_high_q[19]$_DFF_P_/D   824.3  783.3   41.1 (MET)
   u_mac_array.lanes[2].u_lane.product_high_q[19]$_DFF_P_/D   824.2  781.8   42.5 (MET)
   u_mac_array.lanes[12].u_lane.acc_q[31]$_DFF_P_/D           836.1  790.7   45.3 (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - first build (r05 placement)
     - sliced V passes (r08)
   * - Synthesized cells
     - 30,448
     - 35,442
   * - Placed setup slack, SS (ps)
     - +39.9
     - +41.1
   * - Placed hold slack, ideal clocks (ps)
     - +12.0
     - +12.1
   * - Placed cells
     - 34,257
     - 40,410

The scale unit's reduction, fed from the accumulators of lanes 0, 4, 8 and 12 and the drain of lanes 1, 5, 9 and 13, did not appear among the worst paths. Routing was not run on this build.
