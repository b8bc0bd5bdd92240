r17: release 1.2 timed at 800 ps, and the first layout built for it
==================================================================

The routed layout of release 1.2 (commit 5168f3e, build/eco1/final with its OpenROAD extraction) was timed at 800 ps in func at SS with ``constraints/bilby_m2l_1250_func.sdc`` (scripts of commit 04293ae, ``make timing-ends ENDS_ODB=build/eco1/final/bilby_m2l.odb ENDS_SPEF=build/eco1/final/bilby_m2l.spef``). Every failing setup end was sorted into the path classes of the plan by ``scripts/path_classes.py``, which stops on an end that fits no class (seen to fail on a table with one unknown end).

Release 1.2 at 800 ps
---------------------

451 ends fail, WNS -49.0 ps, TNS -8,866 ps. No port path, bank read or clock-gate enable fails. Wires are about 1% of the failing paths' data delay; the rest is logic.

.. list-table::
   :header-rows: 1

   * - Class
     - Failing ends
     - Worst (ps)
     - Mean depth (cells)
   * - Event counters (32-bit, control port)
     - 8
     - -49.0
     - 24.4
   * - Lane partial products (factor_q to product_low_q and product_high_q)
     - 184
     - -48.2
     - 21.0
   * - Scale unit (multiplier partial products, shift to t_biased)
     - 23
     - -46.1
     - 17.2
   * - Operand broadcast (operand_q to the lanes' products)
     - 70
     - -42.0
     - 20.3
   * - Drain and reduction (d_last, d_stage_u to the scale unit's sum)
     - 23
     - -40.6
     - 20.2
   * - Accumulation loop (a_first and the products to acc_q)
     - 139
     - -37.7
     - 23.3
   * - Charge queue to its memory's write data
     - 4
     - -13.7
     - 15.0

The worst counter path in release 1.2 is a ripple of OR2, OR3 and AND3 cells from count[0] to count[31], 26 cells deep:

.. code-block:: text

   Startpoint: u_control_port.g_counter[2].count[0]$_SDFF_PP0_
   Endpoint: u_control_port.g_counter[2].count[31]$_SDFF_PP0_
         982.8   data required time
       -1031.8   data arrival time
         -49.0   slack (VIOLATED)

Cause
-----

Every class is logic depth and threshold in a netlist that was synthesized for 889 ps. At that period synthesis had no reason to build the counters' carry as a prefix tree or to put the partial-product adders on SLVT, so release 1.2 used SLVT for 7.3% of its cells. The same RTL synthesized against the 800 ps constraints answers each class with shallower structure and faster cells, so the first fix is the constraint at synthesis, before any change to the RTL.

First layout built for 800 ps
-----------------------------

Every stage now reads ``constraints/bilby_m2l_1250_func.sdc`` (commit cc53bff), and routing repairs setup to 10 ps past zero while the ECO stage aims at zero. ``make gds scandef`` from synthesis took about 6 minutes at 8 threads. The same ends, timed on the new layout with ``make timing-ends ENDS_BOUND_PS=150``:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2 worst (ps)
     - New layout worst (ps)
     - Mean depth, then and now
   * - Event counters
     - -49.0
     - +42.9
     - 24.4, 17.9
   * - Lane partial products
     - -48.2
     - +23.4
     - 21.0, 17.7
   * - Scale unit
     - -46.1
     - +32.4
     - 17.2, 10.7
   * - Operand broadcast
     - -42.0
     - +27.5
     - 20.3, 17.8
   * - Drain and reduction
     - -40.6
     - +29.5
     - 20.2, 19.6
   * - Accumulation loop
     - -37.7
     - +31.4
     - 23.3, 18.7
   * - Charge queue to its memory
     - -13.7
     - +72.6
     - 15.0, 10.9

Within 150 ps of zero there are further ends that fit none of the plan's classes (sequencer to the sigma queue, factor loader to the bank addresses, the lane select to factor_q), all above +49 ps. They are listed by the script and were not classed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r15)
     - New layout
   * - Synthesized cells
     - 35,545
     - 36,615
   * - Setup at SS, 800 ps (flow extraction)
     - -49.0 (sign-off extraction)
     - +23.4 final, +21.4 at placement, +7.3 after the tree
   * - Hold at FF (flow extraction)
     - +6.1
     - +4.8 final
   * - Cells after routing, standard-cell area
     - 43,091, 7,114.6 um2
     - 43,095, 7,222.1 um2
   * - SLVT share
     - 7.3%
     - 16.1%
   * - Utilization after routing
     - 59.6%
     - 60.0%

No RTL module changed for timing, so no module needs a sequential equivalence proof for this layout. The macro places are unchanged, because no class showed a macro place binding.

The ECO stage changed 43 cells (32 inserted, 11 resized), every one for hold at FF on the charge queue's entry registers, which read -1.3 ps on the ECO's OpenROAD extraction against +4.5 ps on the router's. That is within its 50 cells but close to the limit.
