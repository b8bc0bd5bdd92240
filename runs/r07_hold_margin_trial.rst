r07: trial of a larger hold margin
==================================

Hold at FF was the thinnest margin of r05, +5.6 ps at sign-off, and the sign-off command's closing notes report 4 to 6 ps worse hold inside a block when a larger design is timed flat. This trial raised the hold margin of the repair after the clock tree and after global routing from 5 ps to 12 ps (``hold_margin`` in ``flow/settings.tcl``) and rebuilt the layout through the final stage in a scratch copy of commit 0a31703. The figures are the final stage's own, on its extracted parasitics. No sign-off run was made on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - margin 5 ps (r05)
     - margin 12 ps
   * - Hold, func at FF (ps)
     - +6.6
     - +8.7
   * - Setup, func at SS (ps)
     - +17.1
     - +13.8
   * - Hold cells in front of memory inputs
     - 62
     - 125
   * - Utilization
     - 56.9%
     - 57.6%

The larger margin bought 2.1 ps of hold for 3.3 ps of setup and twice the hold cells at the memory inputs, so the extracted hold did not follow the margin. The repair works on estimated parasitics, and the endpoints that set the extracted hold were not traced in this trial. The flow keeps 5 ps. A top that times the engines flat and finds hold short should add margin there instead, where the flat parasitics are known.
