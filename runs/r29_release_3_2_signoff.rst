r29: release 3.2 signed off at both levels
==========================================

The flow of commit 8d755d0, trial 2 of run r28, was built from synthesis to GDS in a new build folder at 8 threads (6.7 minutes), signed off at both levels with ``--record`` (13.5 and 13.7 minutes), and checked by ``make signoff-own``. Commit fb6b6f4 records the figures in ``runs/signoff.csv``. The layout equals trial 2: the route stage swapped 30,549 LVT cells to RVT, and the ECO stage inserted 2 cells and resized 5.

.. code-block:: text

   SIGNOFF PASS bilby_m2l_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bilby_m2l: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   goals: setup_slack_ns 0.019889 (at least 0.018)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1 (r26)
     - Release 3.2 (r29)
     - Limit
   * - Setup at SS, 800 / 889 ps
     - +23.2 / +77.1 ps
     - +19.9 / +70.3 ps
     - +18 ps at 800 ps, 0
   * - Hold at FF
     - +6.1 ps
     - +6.5 ps
     - 0
   * - Static drop at 1.25 / 1.125 GHz, VDD
     - 1.71% / 1.54%
     - 1.71% / 1.54%
     - 1.8% / 3%
   * - Standard-cell leakage at SS, workload (idle)
     - 0.754 (0.932) mW
     - 0.401 (0.544) mW
     - 0.452 (0.559) mW
   * - Workload at TT, 800 / 889 ps
     - 26.39 / 23.76 mW
     - 25.76 / 23.19 mW
     - 27.7 / 24.9 mW
   * - Idle at TT, 800 / 889 ps
     - 2.65 / 2.40 mW
     - 2.62 / 2.36 mW
     - 2.71 / 2.46 mW
   * - Idle share at SS, TT, FF, 800 ps
     - 13.3%, 10.1%, 9.9%
     - 12.2%, 10.2%, 10.2%
     - 15%
   * - Idle share at SS, TT, FF, 889 ps
     - 13.7%, 10.1%, 9.9%
     - 12.4%, 10.2%, 10.2%
     - 15%
   * - FWD_OFF saving, 800 / 889 ps
     - 0.63 / 0.56 mW
     - 0.61 / 0.55 mW
     - 0.40 mW
   * - Routed cells
     - 48,298
     - 48,171
     - 50,000
   * - Standard-cell area with taps
     - 8,177.0 um2
     - 8,169.8 um2
     - 8,300 um2
   * - Hold cells, before scan inputs
     - 784, 110
     - 657, 81
     - 2,500, 400
   * - ECO stage changes
     - 26
     - 7
     - 50
   * - SLVT, LVT, RVT share of cells
     - 4.3%, 95.7%, 0%
     - 4.3%, 32.3%, 63.4%
     - SLVT 35%
   * - Insertion and skew of core_clk (sign-off)
     - 231.3 / 34.3 ps
     - 235.1 / 34.3 ps
     - 350 / 80 ps
   * - Clock root buffers above the gates, BUFx4 among them
     - 166, 59
     - 166, 59
     -
   * - Synthesized cells
     - 42,280
     - 42,280
     - 64,000

The sign-off's RTL check settled 876 of 36,672 compare points by 20,000 random cycles (871 in run r26).

Power at every corner
---------------------

``make idle-power`` ran the workload and the idle run at SS, TT and FF at each clock, and the FWD_OFF run at TT. The memories are the typical estimate at every corner (68.5 mW at 1.25 GHz and 61.7 mW at 1.125 GHz on the workload), and are left out below.

.. list-table:: Standard-cell power of release 3.2, mW
   :header-rows: 1

   * - Corner
     - Workload 800 ps
     - Idle 800 ps
     - Workload 889 ps
     - Idle 889 ps
     - Leakage, workload (idle)
   * - SS
     - 21.48
     - 2.61 (12.17%)
     - 19.37
     - 2.41 (12.43%)
     - 0.401 (0.544)
   * - TT
     - 25.76
     - 2.62 (10.15%)
     - 23.19
     - 2.36 (10.19%)
     - 0.047 (0.065)
   * - FF
     - 33.55
     - 3.40 (10.15%)
     - 30.19
     - 3.07 (10.16%)
     - 0.028 (0.039)

.. code-block:: text

   leakage at SS: 1.6896 mW in all, memories 1.2890 mW, standard cells 0.4006 mW
     class                             SLVT cells   SLVT uW   LVT cells    LVT uW   RVT cells    RVT uW        uW   share
     flops and latches                         51      8.49        1805     45.24        9494     36.80     90.54   22.6%
     clock tree and clock gates                22      4.80         922     44.68           0      0.00     49.47   12.3%
     scan enable tree                           0      0.00         585     27.42           0      0.00     27.42    6.8%
     logic                                   1869    103.58       11003     82.23       18154     19.18    204.99   51.2%
     hold, repair and port buffers            110     13.13         843      8.17        2897      4.31     25.62    6.4%
     spare cells                                0      0.00         416      2.68           0      0.00      2.68    0.7%
     SLVT: 7424 cells, 0.1299 mW (32.4%)
     LVT: 131597 cells, 0.2104 mW (52.5%)
     RVT: 193430 cells, 0.0603 mW (15.0%)

What is left at SS is the SLVT logic on the critical paths (0.104 mW), the LVT logic within 48 ps of them (0.082 mW), and the kept clock network and scan enable tree (0.077 mW). The flops fell from 0.308 to 0.091 mW.

Worst setup paths at 800 ps
---------------------------

``make timing-ends`` on the final database with the sign-off's SS extraction, ends within 40 ps, and the worst path of each class:

.. code-block:: text

   class                           ends  worst ps  mean depth
   accumulation loop                 71      19.9        20.8
   lane partial products            117      22.8        18.8
   operand broadcast                 33      24.3        17.4
   clock-gate enables                 2      26.1         5.0
   sequencer                          6      26.8        18.8
   drain and reduction               5      27.1        19.3
   scale unit                        30      28.1        19.5
   wider reduction                   15      28.4        20.1
   counters                           5      30.0        20.2

Accumulation loop, ``a_first`` to ``acc_q[31]`` of lane 11, 22 cells (18 SLVT, 4 LVT):

.. code-block:: text

     69.2  328.3 v u_mac_array.a_first$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     36.5  439.1 ^ rebuffer7324/Y (BUFx6f_ASAP7_75t_SL)
     30.6  692.2 v u_mac_array.lanes[11].u_lane._1334_/CON (FAx1_ASAP7_75t_SL)
     35.8  947.3 ^ u_mac_array.lanes[11].u_lane._1507_/Y (XNOR2x1_ASAP7_75t_L)
    -26.6  967.3   library setup time
           19.9   slack (MET)

Lane partial products, ``factor_q[14]`` to ``product_low_q[21]`` of lane 1, 20 cells (14 SLVT, 6 LVT):

.. code-block:: text

     76.8  332.8 v u_mac_array.lanes[1].u_lane.factor_q[14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     53.5  493.2 v u_mac_array.lanes[1].u_lane._1668_/Y (OR4x1_ASAP7_75t_L)
     53.1  598.3 v u_mac_array.lanes[1].u_lane._1676_/SN (FAx1_ASAP7_75t_SL)
     25.0  944.4 ^ u_mac_array.lanes[1].u_lane._1929_/Y (XNOR2x1_ASAP7_75t_SL)
    -27.7  967.2   library setup time
           22.8   slack (MET)

The other classes' worst paths are 19 to 21 cells deep, except the two clock-gate enables (5 cells from ``chg_valid``). None of the nine worst paths has an RVT cell, because the swap keeps every cell whose paths would fall under 48 ps. What limits them is logic depth in the lanes: the accumulation loop is the 40-bit add of the product into the accumulator, seven carry cells in a row and the sum logic after them, behind the broadcast of ``a_first`` to 16 lanes (four buffer levels, 111 ps). The partial products and the operand broadcast share the lane's multiplier tree, whose OR4 and AO32 levels take 52 to 54 ps each. The launch flops are LVT, and so are some cells on each path, which the route stage's repair left where they met the 10 ps margin.

Own checks
----------

``make signoff-own`` passed 18 of its 19 steps. ``metrics-selftest`` failed: its planted SLVT fault turned every second LVT cell into SLVT, which gave only 20.4% on this layout, where most cells are RVT, so the check passed the bad input. Commit f882e12 plants every second LVT or RVT cell (52.1%), and ``make metrics-selftest`` then passed on the same layout. The release run r30 ran every step on that commit.
