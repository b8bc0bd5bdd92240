r28: power of release 3.1 at every corner, and the RVT swap
===========================================================

The layout of release 3.1 (run r26, commit 019545b) was measured with the sign-off power check at SS, TT and FF at both clocks, on the workload and on the idle run of ``make idle-power``, with ``-D power_corner=SS`` or ``FF``. The TT runs are those of run r26. ``scripts/leakage_split.py`` split each run's standard-cell leakage by threshold voltage and by class from ``power/instances.tsv``. The memories' views are typical only, so their 68.5 mW at 1.25 GHz (1.289 mW of it leakage) is the same estimate at every corner and is left out of every figure below.

.. list-table:: Standard-cell power of release 3.1, mW
   :header-rows: 1

   * - Corner
     - Workload 800 ps
     - Idle 800 ps
     - Workload 889 ps
     - Idle 889 ps
     - Leakage, workload (idle)
   * - SS
     - 22.62
     - 3.00 (13.28%)
     - 20.44
     - 2.80 (13.69%)
     - 0.754 (0.932)
   * - TT
     - 26.39
     - 2.65 (10.06%)
     - 23.76
     - 2.40 (10.11%)
     - 0.085 (0.110)
   * - FF
     - 34.50
     - 3.42 (9.92%)
     - 31.05
     - 3.09 (9.95%)
     - 0.048 (0.063)

Every idle share is under 15%, but at SS the cells' leakage is 25% of the idle figure on the workload's activity and 31% on the idle one, so the recovery goes ahead. FF leaks less than TT because the kit's FF corner is cold. The split at SS, on the workload:

.. code-block:: text

   leakage at SS: 2.0430 mW in all, memories 1.2890 mW, standard cells 0.7540 mW
     class                             SLVT cells   SLVT uW   LVT cells    LVT uW        uW   share
     flops and latches                         51      8.49       11299    299.30    307.80   40.8%
     clock tree and clock gates                22      4.80         922     44.68     49.47    6.6%
     scan enable tree                           0      0.00         585     27.42     27.42    3.6%
     logic                                   1869    103.58       29157    212.44    316.01   41.9%
     hold, repair and port buffers            111     13.15        3866     37.46     50.61    6.7%
     spare cells                                0      0.00         416      2.68      2.68    0.4%
     taps and end caps                       5378      0.00      278668      0.00      0.00    0.0%
     SLVT: 7431 cells, 0.1300 mW (17.2%)
     LVT: 324913 cells, 0.6240 mW (82.8%)

The cell counts of the taps class include the fill cells, which leak nothing.

Margin of the swap
------------------

``make timing-ends`` timed the route stage's database of release 3.1 (run r26) and of release 3.0 (run r24, the layout of run r23) on its own global routes (``ENDS_SPEF=global``), and each final database on the SS extraction of the sign-off at 800 ps. For the ends of the accumulation loop the global-route figures equal the route stage's own report (15.7 ps at ``acc_q[39]`` of lane 4). Joined end by end over the setup ends within 150 ps:

.. list-table:: Sign-off slack less the global-route estimate
   :header-rows: 1

   * - Layout
     - Ends in both
     - Worst
     - 1st percentile
     - Median
     - Worst of the ends under 40 ps
   * - Release 3.0
     - 1,922
     - -17.7 ps (``chg_ready``, output)
     - -9.9 ps
     - +10.2 ps
     - +6.0 ps
   * - Release 3.1
     - 2,684
     - -29.8 ps (``fac_in_data[76]`` into a west slice)
     - -15.3 ps
     - +11.6 ps
     - +1.9 ps

The margin is 18 ps plus the worst loss, 48 ps (block plan, Leakage of release 3.2).

Trials
------

Trial 1 (commit 02a2d51 without its ECO setting) swapped LVT cells to RVT before routing with the 48 ps margin; trial 2 added the ECO stage's setup target of 19 ps at 800 ps. Both were built from synthesis in an empty build folder at 8 threads, and trial 2 is the layout of the release, signed off in run r29. The clock tree is built before the swap, so every trial keeps release 3.1's clock root: 166 buffers above the clock gates, 59 of them BUFx4.

.. code-block:: text

   threshold voltage recovery: 9179 SL cells over 20 ps, 7173 swapped to L, 2006 kept
   threshold voltage recovery: 34969 L cells over 48 ps, 30549 swapped to R, 4420 kept

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1 (r26)
     - Trial 1
     - Trial 2 (r29)
   * - Leakage at SS, workload (idle), 800 ps
     - 0.754 (0.932) mW
     - 0.401 (0.544) mW
     - 0.401 (0.544) mW
   * - Workload and idle at TT, 800 ps
     - 26.39, 2.65 mW
     - 25.76, 2.62 mW
     - 25.76, 2.62 mW
   * - Setup at SS, 800 ps
     - +23.2 ps
     - +17.5 ps
     - +19.9 ps
   * - Routed cells, hold cells (before scan inputs)
     - 48,298, 784 (110)
     - 48,171, 657 (81)
     - 48,171, 657 (81)
   * - ECO stage changes
     - 26
     - 6
     - 7
   * - SLVT, LVT, RVT share of cells
     - 4.3%, 95.7%, 0%
     - 4.3%, 32.3%, 63.4%
     - 4.3%, 32.3%, 63.4%

Trial 1 missed the 18 ps of setup at 800 ps by 0.5 ps, on the accumulation loop from ``a_first`` to ``acc_q[31]`` of lane 11, whose cells are all LVT and SLVT. The swap did not slow it: the route stage estimated it at 7.4 ps, and the extraction moved it by +10 ps, where release 3.1's moved by +16 ps. The worst ends of trial 1 at sign-off, by class:

.. code-block:: text

   class                           ends  worst ps  mean depth
   accumulation loop                 68      17.5        20.6
   lane partial products            117      22.8        18.8
   operand broadcast                 33      24.3        17.4
   clock-gate enables                 2      26.1         5.0
   sequencer                          6      26.8        18.8

Trial 2 repairs that end in the ECO stage, which reads it at 17.5 ps and leaves it at 19.9 ps with one more resized cell. The power of trial 1 at 889 ps was not measured, because its leakage does not depend on the clock and the layout was not kept.
