r12: hold repair at its cause
=============================

Release 1.0 (commit efe7e13) routed 48,374 standard cells for 36,052 synthesized, and 7,293 of them were hold cells. This run read the hold paths at FF before any hold repair, found the cause of each class, and changed the flow at that cause. The layout steps were rerun stage by stage with ``make eco`` (about 2 minutes each time), and each change was judged on the reports of the clock tree stage and of the ECO stage.

Hold before repair
------------------

The release 1.0 placement was taken through its clock tree again (commit 1e0b69e, the same layout as r10) and timed at FF with scan_en free and no hold repair. Ends under the flow's 5 ps margin:

.. list-table::
   :header-rows: 1

   * - Class
     - Ends under 5 ps
     - Worst (ps)
   * - Scan inputs (SI)
     - 2,094
     - -27.4 (from ``scan_in[7]``), -16.0 between flops
   * - Data inputs (D)
     - 404
     - -25.2
   * - Scan enables and memory inputs
     - 257
     - -28.8

Scan inputs. Of the 9,792 hops between flops, 3,283 stayed on one leaf net of the clock tree and none of those came under the margin (worst +8.7 ps). The other 6,509 crossed between leaves, and 2,192 of them came under it. The chains were stitched at placement in a U order by position, so neighbours sat under different clock gates and leaf buffers. Such a hop diverges high in the tree, where the 5% derates act on long clock paths, and it pays the skew between leaves in full. The worst hop between flops:

.. code-block:: text

   Startpoint: u_mac_array.lanes[0].u_lane.acc_q[13]$_DFF_P_
   Endpoint: u_mac_array.lanes[0].u_lane.product_low_q[3]$_DFF_P_
     12.5  111.9 ^ u_mac_array.lanes[0].u_lane.u_acc_gate.u_cell/GCLK (ICGx4_ASAP7_75t_SL)
      1.1  128.5 ^ u_mac_array.lanes[0].u_lane.acc_q[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
     25.3  153.8 v u_mac_array.lanes[0].u_lane.acc_q[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
     15.0  139.4 ^ u_mac_array.lanes[0].u_lane.u_product_gate.u_cell/GCLK (ICGx2_ASAP7_75t_L)
      2.5  163.3 ^ u_mac_array.lanes[0].u_lane.product_low_q[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      8.0  171.3   clock uncertainty
     -8.4  162.9   clock reconvergence pessimism
      6.9  169.8   library hold time
            -16.0   slack (VIOLATED)

The common point of the two clock paths is ``clkbuf_0_core_clk``. The capture clock comes 34.8 ps after the launch clock, and the clock-to-output time of 25 ps cannot cover that together with 8 ps of uncertainty and 7 ps of hold time. Within a leaf the same hop has about 13 ps of slack. The scan input's hold time (5.5 to 6.9 ps) and the margin are the same on every hop, so they do not explain why one hop needs a cell and its neighbour does not.

Data inputs. 436 of the ends under the margin were registers that take a port directly (256 on ``fac_in_data``, 121 on ``chg_data``, 45 on the control port), and 34 were paths between flops. The port budgets put the earliest input at the mean register clock arrival (0% of the period), while these registers are clocked 20 to 35 ps after the mean at SS, behind their clock gates and the buffers under them (``u_factor_loader.g_forward[1].west_slice[16]`` is clocked at 156.0 ps at FF against a mean reference of 122.7 ps). This class is set by the port budgets of the specification. It was left to hold cells, one or two delay cells an input.

Memory inputs. The memories' inputs need about 50 ps of hold. The flow already hangs the memory clocks about 40 ps ahead of the registers' mean, which leaves a few delay cells in front of their write data (96 ends before repair in this run).

Scan enables. With scan_en free, its input budget starts at the mean arrival too, and the repair inside global placement had built the net as a chain up to 18 levels deep, whose short branches came under the margin.

Padding. The hold repair also pads ends that meet the margin narrowly, unless it is told to pad only misses. On global routes it inserted 1,465 cells for 66 ends under the margin, most of them on the 1,024 bits of ``u_scale_unit.wq_buffer``, which all met hold on extracted wires by 6 ps or more. The ECO stage of release 1.0 did the same (1,607 cells for 5 ends).

Fixes
-----

- The chains are stitched again after the clock tree (``flow/scan_reorder.tcl``, commit 95af9db). Each chain takes whole leaves, in stripes of equal length by x, and visits them from the latest to the earliest mean clock arrival at FF. Within a leaf the flops follow the nearest neighbour. Shift paths now cross between leaves 467 times instead of 6,509, and the hops grew from 23.3 mm to 28.9 mm in all.
- Hold repair may use the HB delay cells, and pads only misses on global routes and in the ECO stage.
- The scan enable is a designed tree of six levels (commit 5eb3a8f), so its pins no longer need hold cells.
- The ECO stage extracts as sign-off does (commit 9772301). The router's own extraction gives vias no resistance, and read the hold slack of ``chg_data[36]`` 2.3 ps better than the sign-off extraction.
- The 5 ps margin is kept. The reports show no other basis for it: the scan inputs now come under it only where leaves change, and the port inputs are set by the budgets. The ECO stage aims 1 ps past it, because sign-off read hold at FF 0.4 ps lower than that stage on the same extraction.

Results
-------

Ends under the margin before repair, at the clock tree stage of commit 5eb3a8f (``build/cts/reports/hold_before_repair.rpt``):

.. code-block:: text

   hold endpoints under 5 ps at the fast corner, scan_input: 13
   hold endpoints under 5 ps at the fast corner, data: 406
   hold endpoints under 5 ps at the fast corner, memory: 96
   hold endpoints under 5 ps at the fast corner, other: 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r10)
     - Commit 5eb3a8f
   * - Scan inputs under the margin before repair
     - 2,094
     - 13
   * - Hold cells after the ECO stage
     - 7,293
     - 457
   * - Standard cells after the ECO stage
     - 48,374
     - 41,882
   * - ECO stage, cells changed
     - 1,849
     - 23
   * - core_clk skew at SS after the tree (flow's report)
     - 36.1 ps
     - 22.1 ps

A whole sign-off of commit 9772301 (``signoff run signoff/bilby_m2l.toml -j 8``, 15 minutes) passed every check but the record, whose cell area had fallen from 7,580.7 to 7,075.6 um2. It read hold at FF at +4.7 ps, which led to the ECO target of 6 ps. The sign-off of the release is recorded in r13.

Trial, not adopted: the clock gates of the port-input registers (the four west gates of the factor loader and the three entry gates of the charge queue) were moved to earlier tree nets, so that their input registers came 25 ps ahead of the register mean at SS, on commit 6800d40 in a build folder of its own. Before repair, data ends under the margin fell from 489 to 310, and the ECO stage changed 11 cells instead of 44. But the hold cells after the ECO stage rose from 709 to 1,363, most of them behind the moved registers, whose outputs now launch early into the forward path and the staging slices, and setup at SS fell from +39.9 to +23.4 ps in the ECO stage's timing. The port inputs therefore keep their delay cells. The script of the trial was not committed.

Not tried: a cost model that weighs the distance between leaves against their arrival when the chain order is chosen.
