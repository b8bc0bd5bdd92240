r10: sign-off pass of the sliced V passes
=========================================

Commit 4d21719, with the pending rows of the rank goals removed (committed as 38b435d), was built with ``make gds scandef`` in 2 minutes and signed off with ``signoff run signoff/bilby_m2l.toml -j 8 --record`` in 15 minutes: SIGNOFF PASS with 28 checks in func and shift at SS, TT and FF. The twelve own steps of ``make signoff`` passed on the same build.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  goals        10 of 10 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 28 (all): rtl/m2l_operand_queue.sv:37: 'push && 3'(index) == base' stuck at 0 ...
         note: survivor 97 (control): ... u_mac_array.lanes[0].u_lane.u_acc_gate.rst_n stuck at 1 ...
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 802 of 32070 compare points rest on 20000 random cycles
   SIGNOFF PASS bilby_m2l: 28 passed

ECO stage of this build (``build/eco/reports/eco.rpt``): 5 hold endpoints under the 5 ps margin at FF and 21 slew violations with scan_en free were repaired by 1,610 inserted and 239 resized cells, with 3,649 nets rerouted and no router markers. Setup at SS stayed at +14.2 ps and hold at FF rose from +2.2 to +5.9 ps in the stage's own timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 (first schedule)
     - r10 (sliced V passes)
   * - Cycles per pair at ranks 12, 16, 20, 24, 28, 32
     - 200 (bound), 200 (bound), 208, 270 (bound), 280 (bound), 256
     - 96, 128, 160, 192, 224, 256
   * - Synthesized cells
     - 30,438
     - 36,052
   * - Utilization at the floorplan, routed
     - 53.3%, 57.2%
     - 56.0%, 61.3%
   * - Setup slack func SS, hold slack func FF (ps)
     - +22.0, +5.6
     - +22.9, +6.2
   * - core_clk insertion max and mean, skew at SS (ps)
     - 232.5, 213.7, 39.9
     - 259.6, 234.9, 38.0
   * - Idle standard-cell power
     - 8.1%
     - 9.2% (2.25 mW)
   * - Flops behind clock gates, SLVT share
     - 98.0%, 6.2%
     - 98.0%, 5.6%
   * - Static drop (estimate)
     - 1.94%
     - 1.94%
   * - Views against the block
     - 1.8 ps, func only
     - 1.85 ps, func and shift
   * - Abutted pair, worst setup and hold (ps)
     - +429.9, +66.1
     - +481.0, +75.8
   * - RTL check compare points on random cycles
     - 776 of 26,082
     - 802 of 32,070

The RTL check settles 802 compare points by random cycles, against 776 in r05, so moving the two netlist edits ahead of the layout did not remove them. The points it names are upper bits of the lane accumulators (``acc_q[28]`` and above). The check gives no reason, and the cause was not established here; a likely one is that those bits depend on sums of many 32-bit products over a pass, which its proof does not reach within its bound.

Mutant survivor 28 is equivalent by reasoning: a push writes its first value at the queue's count, which never exceeds 4 in a queue of 6 (an assertion holds this), so the condition at index 5 is always 0. A copy of the RTL with the condition forced to 0 at index 5 alone passed workload, ranks, random and review. Survivor 97 is the one listed in r05.
