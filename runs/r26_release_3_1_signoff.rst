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

``make signoff-own`` then passed all 19 own checks on this layout (82.5 minutes for the whole run):

.. code-block:: text

   signoff: rule4-selftest passed
   signoff: seq-equiv passed
   signoff: seq-equiv-selftest passed
   signoff: 19 own checks passed, 0 failed
   seq-equiv: PASS, 13 modules equal to release 3.0 in text, 2 changed modules proved equivalent at their ports, 0 added modules inside them, 1 redesigned modules not compared

.. list-table:: Own checks that give a figure
   :header-rows: 1

   * - Figure
     - Release 3.0 (r23)
     - Release 3.1 (r26)
   * - Liberty views against extracted timing, worst
     - 1.87 ps
     - 2.79 ps
   * - Two abutted engines, SS setup / hold at 800 ps
     - +369.4 / +118.3 ps
     - +319.2 / +145.5 ps
   * - Two abutted engines, FF setup / hold at 800 ps
     - +561.4 / +53.7 ps
     - +519.2 / +83.5 ps
   * - Delivered SDC in OpenSTA, setup at 800 / 889 ps, hold
     - +21.0 / +87.9 ps, +2.9 ps
     - +15.1 / +79.1 ps, +4.4 ps
   * - Scan flops and chains that shift
     - 11,342, 16 of 16
     - 11,342, 16 of 16
   * - Clock insertion mean / max, skew (``make clock-latency``)
     - 236.8 / 255.3 ps, 34.0 ps
     - 237.1 / 257.1 ps, 37.3 ps
   * - Gated flops
     - 97.9%
     - 97.9%
   * - Pins against the plan of release 1.2
     - 824
     - 824

The pass rule 4 self-test planted a credit 16 beats above the FIFO depth: the planted review run failed at the rule 4 check of ``m2l_sequencer.sv``, and the unplanted copy passed every run.
