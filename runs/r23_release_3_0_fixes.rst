r23: release 3.0 signed off after the power and hold fixes
===========================================================

The layout of commit dad24a2 (trial 4 of run r22), with the scripts of 7b63e54, was built from synthesis to GDS in its own build folder and signed off at both levels with ``--record`` (25 minutes at 8 threads for both levels, the layout reused). Commit 53e01c1 records those figures in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS bilby_m2l: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bilby_m2l_1250: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had no lock folder beside that build folder, so it was not applicable there; CI and the release run compare it.

.. list-table::
   :header-rows: 1

   * - Figure
     - r22
     - r23
     - Limit
   * - Setup at SS, 800 / 889 ps
     - +25.9 / +89.9 ps
     - +27.1 / +90.3 ps
     - 0
   * - Hold at FF
     - +6.1 ps
     - +6.1 ps
     - 0
   * - Static drop at 1.25 GHz, VDD / VSS
     - 1.71 / 1.68%
     - 1.71 / 1.68%
     - 1.8%
   * - Workload standard-cell power, 800 / 889 ps
     - 30.75 / 27.69 mW
     - 29.00 / 26.11 mW
     - 29.7 / 26.7 mW
   * - Idle share, 800 / 889 ps
     - 8.71 / 8.79%
     - 9.17 / 9.23%
     - 15%
   * - Routed cells
     - 50,567
     - 49,234
     - 50,000
   * - Standard-cell area with taps
     - 8,263.7 um2
     - 8,260.9 um2
     - 8,300 um2
   * - Hold cells, before scan inputs
     - 2,271, 126
     - 960, 120
     - 2,500, 400
   * - ECO stage changes
     - 34
     - 33
     - 50
   * - Insertion and skew of core_clk (sign-off)
     - 235.4 / 46.5 ps
     - 231.1 / 32.2 ps
     - 350 / 80 ps

On this layout the own checks flowcheck, xcheck, views, views-check (1.87 ps at worst), abut (267 links, +53.7 ps hold at FF), pins-check, views-handoff and handoff-sdc-check (+21.0 and +87.9 ps setup, +2.9 ps hold in OpenSTA) passed, and ``make idle-power`` and ``make cell-census`` passed in trial 4. The other own checks were left to the release run from a clean clone. CI on a clean clone of 53e01c1 passed 10 of 10 steps in 5.4 minutes at 4 threads.
