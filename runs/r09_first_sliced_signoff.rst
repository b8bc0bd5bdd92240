r09: first sign-off of the sliced V passes
==========================================

Commit d11f4f1 with the flow changes of the same change in the working tree (fixed outline, no inferred clock gates, the kept reset bypass, the ECO stage) was built from synthesis to GDS in 2 minutes and signed off in 15 minutes. SIGNOFF FAIL, with 26 checks passed. The project's own equivalence check and the shift-mode views failed as well.

Sign-off lines:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 5 pins over; worst u_mac_array.operand_q[33]$_DFF_P_/SE 0.3317 ns (at most 0.32)
   FAIL  goals        10 of 15 items passed
         fail pending/rank12_cycles_times_lanes: nothing fails under the pending row ...: remove the row
   FAIL  record       16 of 24 items passed

Causes and fixes:

- The slew misses were on the scan_en tree. The ECO stage counted transitions with scan_en held at 0 by case analysis, under which the timer gives the net no transition, while sign-off judges the scan enable pins. The ECO stage now counts and repairs electrical limits with scan_en free (21 violations found and repaired in r10).
- The rank goals passed, so their pending rows had to go, and the figures were recorded in r10.
- ``make equiv`` gave no answer (exit 2). The result FIFO's 5-bit read pointer indexed an array of 24 entries, so from a power-up state past the last entry the reference reads x. The formatter now selects the entry by comparison, and the check of the synthesized netlist is equivalent.
- The shift views missed the extracted block by 25 to 56 ps on scan_en setup. Its paths to cfg_clk flops fell under the crossing bound between the clocks, which ignores clock latency and has no Liberty counterpart. The shift views' SDC now gives scan_en an input delay on each clock, and each clock times its own paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - Setup slack, func SS (ps)
     - +22.7
     - +22.9
   * - Hold slack, func FF (ps)
     - +8.1
     - +6.2
   * - Slew misses at SS
     - 5
     - 0
   * - Shift views against the block (ps)
     - 55.8
     - 1.85
