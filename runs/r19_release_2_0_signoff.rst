r19: release 2.0 signed off at both grades
==========================================

The layout of run r18, with the memories' M5 straps (flow inputs of commit e885f9c), was rebuilt from synthesis at 8 threads with ``make gds scandef`` in about 6 minutes. ``signoff run signoff/bilby_m2l_1250.toml -j 8 --record`` and then ``signoff run signoff/bilby_m2l.toml -j 8 --record`` signed it off and wrote ``runs/signoff.csv`` for both levels, and ``make signoff-own`` ran the 16 own checks at commit d6c7e66, whose flow inputs are the same.

.. code-block:: text

   SIGNOFF PASS bilby_m2l_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack setup/func/SS 0.030996 ns (at least 0), u_mac_array.lanes[13].u_lane.factor_q[14]$_DFF_P_/QN to u_mac_array.lanes[13].u_lane.product_low_q[20]$_DFF_P_/D
   ir drop/VDD 1.7094 % (at most 3), 12 mV at u_charge_queue.u_charge_mem.u_macro (123.681, 119.904)
   power total 95.98 mW on the run test=workload,period_ns=0.800, mode func, corner TT
   SIGNOFF PASS bilby_m2l: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack setup/func/SS 0.082575 ns (at least 0), res_ready to u_output_formatter.fifo_count[4]$_SDFF_PP0_/D
   ir drop/VDD 1.5401 % (at most 3), 10.8 mV at u_charge_queue.u_charge_mem.u_macro (123.681, 119.904)
   signoff: 16 own checks passed, 0 failed

At 889 ps the worst setup end is the south port path from ``res_ready``, whose budget is a share of the period, while at 800 ps it is a lane's partial product.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.25 GHz (800 ps)
     - 1.125 GHz (889 ps)
     - Release 1.2 (r15)
   * - Setup at SS, hold at FF (sign-off)
     - +31.0, +6.0 ps
     - +82.6, +6.0 ps
     - +40.5, +6.1 ps at 889 ps
   * - Workload standard-cell power
     - 27.49 mW
     - 24.75 mW
     - 24.28 mW
   * - Idle share
     - 9.03%
     - 9.10%
     - 10.22%
   * - FWD_OFF saving
     - 0.68 mW
     - 0.61 mW
     - 0.61 mW
   * - Static drop, VDD and VSS
     - 1.71%, 1.68%
     - 1.54%, 1.52%
     - 1.94%
   * - Abutted pair, setup and hold at SS
     - +381.2, +104.6 ps
     - +470.2, +104.6 ps
     - +427.3, +130.6 ps
   * - Abutted pair, setup and hold at FF
     - +546.8, +61.1 ps
     - +635.8, +61.1 ps
     - +636.5, +63.1 ps

Figures that do not depend on the clock: 43,664 routed cells with the 416 spares (none in use), 822 hold cells of which 70 sit before scan inputs, 29 cells changed by the ECO stage (all for hold at FF, 19 of the 33 ends under its margin on the charge queue's entry registers), 7,263.5 um2 of standard cells with taps, SLVT 17.24%, 97.71% of flops gated, floorplan utilization 56.09% and routed 60.14%, core_clk insertion 227.0 ps on average and 241.0 ps at most with 31.9 ps of skew at SS, views within 2.83 ps of the extracted block in both modes at every corner, 16 of 16 chains shifting 9,809 flops, the 824 pins of the abstract equal to release 1.2's, and 0 of 16 RTL modules different from release 1.2.

Not run here: the clean-clone repetition and ``--release`` (run r20), and the continuous-integration script, which passed 10 of 10 steps on a clean clone of commit d6c7e66 with an empty HOME in 6.6 minutes at 8 threads.
