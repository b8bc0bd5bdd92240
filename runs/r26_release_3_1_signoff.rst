r26: release 3.1 signed off at both levels
==========================================

Commit cdbcc60, the flow of trial H of run r25, was built from synthesis to GDS in an empty build folder at 8 threads (4.3 minutes), signed off at both levels with ``--record`` (31 minutes for both), and checked by ``make signoff-own``. The layout's figures equal those of trial H: the same ECO stage (22 cells inserted and 4 resized) and the same power.

.. code-block:: text

   SIGNOFF PASS bilby_m2l: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bilby_m2l_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote 78 figures of each level to ``runs/signoff.csv`` and compared none, as a recording run does.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (r23)
     - Release 3.1 (r26)
     - Limit
   * - Setup at SS, 800 / 889 ps
     - +27.1 / +90.3 ps
     - +23.2 / +77.1 ps
     - 0
   * - Hold at FF
     - +6.1 ps
     - +6.1 ps
     - 0
   * - Static drop at 1.25 GHz, VDD
     - 1.71%
     - 1.71%
     - 1.8%
   * - Workload standard-cell power, 800 / 889 ps
     - 29.00 / 26.11 mW
     - 26.39 / 23.76 mW
     - 27.7 / 24.9 mW
   * - Idle standard-cell power, 800 / 889 ps
     - 2.66 / 2.41 mW
     - 2.65 / 2.40 mW
     - 2.71 / 2.46 mW
   * - FWD_OFF saving, 800 / 889 ps
     - 0.68 / 0.61 mW
     - 0.63 / 0.56 mW
     - 0.40 mW
   * - Routed cells
     - 49,234
     - 48,298
     - 50,000
   * - Standard-cell area with taps
     - 8,260.9 um2
     - 8,177.0 um2
     - 8,300 um2
   * - Hold cells, before scan inputs
     - 960, 120
     - 784, 110
     - 2,500, 400
   * - ECO stage changes
     - 33
     - 26
     - 50
   * - SLVT share
     - 11.7%
     - 4.3%
     - 35%
   * - Insertion and skew of core_clk (sign-off)
     - 231.1 / 32.2 ps
     - 231.3 / 34.3 ps
     - 350 / 80 ps
   * - Synthesized cells
     - 42,172
     - 42,280
     - 64,000
