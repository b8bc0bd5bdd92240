r22: first whole sign-off of release 3.0, three cost budgets missed
===================================================================

Commit 11d5312 was built from synthesis to GDS in the development build, signed off at both levels with ``--record``, and checked by ``make signoff-own`` (62 minutes at 8 threads).

Result
------

Both levels gave SIGNOFF PASS with 28 checks, and the record was written for both. Setup at SS was +25.9 ps at 800 ps and +89.9 ps at 889 ps, hold at FF +6.1 ps, and the static drop 1.71% at 1.25 GHz against the locked 1.8%. Every rank from 10 to 32 measured exactly ``8 r`` cycles. The first trial had failed ``electrical`` on ``core_rst_n``, which the tree stage's repair had left driving the reset synchronizer directly, and the flow now puts a buffer back after every repair (commit e672ddc).

``make signoff-own`` passed 16 of its 18 checks:

.. code-block:: text

   idle-power-889: FAIL, workload standard-cell power 27.69 mW, limit at most 26.7 mW
   idle-power-800: FAIL, workload standard-cell power 30.75 mW, limit at most 29.7 mW
   cell-census: FAIL, routed_cells 50567 over 50000
   check_handoff_sdc: no port delay of build/handoff_sdc/bilby_m2l_func.sdc counts from core_clk with a reference pin

Causes
------

- Hold padding. 2,271 hold cells, against 822 in release 2.0. 857 of them pad the D pins of the holding buffer and 764 those of the operand buffer. Each of the two buffers sat behind one clock gate of 1,024 flops, whose branch of the tree reached its flops later than the staging buffer's gates by entry, so every direct copy between them missed hold.
- Power. Against release 2.0's 24.75 mW at 889 ps, the operand registers of the lanes added 1.04 mW (0.53 in the scale unit and 0.51 in the array), because members 1 to 3 loaded the group's value in every pass and their buses toggled with it, and the clock tree 0.54 mW. The B sum's adder and the A sum's adder took the accumulators' changes in every cycle.
- The self-test of the hand-off SDC planted its renamed reference pin with a pattern that expected ``[get_pins {`` on one line, and the writer breaks the line there for the longer pin name of this layout.

Fixes and the runs that followed
--------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Routed cells
     - Area (um2)
     - Hold cells
     - Workload power, 889 / 800 ps (mW)
   * - r22
     - as committed in 11d5312
     - 50,567
     - 8,263.7
     - 2,271
     - 27.69 / 30.75
   * - 1
     - members 1 to 3 load only in eighth and sixteenth passes, taps gated to the take cycles, holding and operand buffers gated by entry
     - 49,575
     - 8,213.7
     - 638
     - 26.94 / not measured
   * - 2
     - trial 1 with ``repair_timing -recover_power 100`` at global route
     - 49,581
     - 8,214.0
     -
     - not measured (the repair took itself back: "it saved no area")
   * - 3
     - trial 1 with the members' registers gated and a multiplexer after them
     - 51,568
     - 8,437.5
     - 659
     - not measured (setup repair added about 2,000 cells and the ECO 58)
   * - 4
     - trial 1 with the holding and operand buffers gated by four entries (commit dad24a2)
     - 49,234
     - 8,260.9
     - 960
     - 26.11 / 29.00

Trial 1 cut the hold cells but added 126 clock gates, and the clock tree's power rose by 0.34 mW. Trial 4 keeps the gates of the two buffers at 16 each, which meets both power budgets and the cell budget, with 39 um2 of area budget left. Trials 2 and 3 were dropped. The self-test's pattern now allows the line break (commit 7b63e54).

Not checked in the trials: the whole sign-off, which run r23 repeats on trial 4.
