Runs
====

Each row is one run of the flow that decided something. Slack is at SS in func unless a row says otherwise. Hold before the clock tree is with ideal clocks and no hold repair. A dash means that the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Overflow
     - DRC
     - Cells / area (um2)
     - Record
   * - r01
     - bed09fc
     - detailed placement
     - +41.5
     - 0
     - -7.4 (ideal clocks)
     - \-
     - \-
     - 34,214 placed, 5,816 cells + 13,161 macros, 55.9%
     - ``r01_trial_placement.rst``
