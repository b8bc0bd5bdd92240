r25: power of releases 2.0 and 3.0 by unit, and the trials of release 3.1
==========================================================================

Release 3.0 takes 29.00 mW of standard-cell power on the workload at 800 ps and 26.11 mW at 889 ps (run r23), against 27.49 and 24.75 mW for release 2.0 (run r19), although at rank 32 both take 256 cycles a pair. This run finds where the difference goes and records each trial that tried to remove it.

Method
------

Release 2.0 was built from commit 305a107 in a build folder of its own with the same flow (synthesis to GDS at 4 threads), and ``make idle-power`` ran on it at both clocks. The layout of release 3.0 is the one of the release run r24. Both power runs take the workload test of their own bench at TT, with activity from a gate-level run of the routed netlist, so the stimulus is the same: the toggle rates on ``fac_in_data`` and ``res_data`` are equal in both, and the windows differ by one cycle. ``scripts/power_breakdown.py`` splits the sign-off's per-instance power table by unit and group:

- clock: the tree's buffers, the clock gates, and the flops' clock pins, which it estimates from the Liberty VDD internal power of the CLK pin at 20 ps and each pin's activity;
- sequential: the rest of the flops' power;
- hold: the hold buffers;
- other: every other cell, logic and repair buffers alike;
- leakage, and the macros apart.

A cell that the layout flow added at the top takes the unit of the cells on its nets, and a clock buffer the unit of the gate that it follows. The tree above the gates is counted as the clock root.

.. code-block:: text

   python3 scripts/power_breakdown.py REL30/metrics/power/800/workload --base REL20/metrics/power/800/workload \
       --label 3.0 --base-label 2.0 --liberty <TT SEQ libraries> --registers 30

Release 3.0 against release 2.0
-------------------------------

.. list-table:: Workload power at 800 ps (TT), mW
   :header-rows: 1

   * - Unit
     - Clock
     - Sequential
     - Other
     - Hold and leakage
     - Release 3.0
     - Release 2.0
     - Difference
   * - MAC array
     - +0.387
     - +0.417
     - -0.095
     - 0.000
     - 18.074
     - 17.365
     - +0.709
   * - Scale unit
     - +0.118
     - +0.075
     - +0.270
     - +0.015
     - 2.492
     - 2.015
     - +0.477
   * - Factor loader, with the bank write data
     - -0.010
     - -0.062
     - +0.259
     - +0.035
     - 5.674
     - 5.452
     - +0.222
   * - Clock root
     - +0.120
     -
     -
     -
     - 1.662
     - 1.542
     - +0.120
   * - Other units
     -
     -
     -
     -
     -
     -
     - -0.005
   * - Standard cells
     - +0.602
     - +0.442
     - +0.417
     - +0.053
     - 29.00
     - 27.49
     - +1.515

At 889 ps the difference is 1.36 mW with the same shares. The idle runs differ by 0.178 mW at 800 ps: the clock root 0.120, the scale unit 0.051 (the 32 clock gates of the holding and operand buffers, and leakage) and the sequencer 0.025.

Sources found
-------------

.. list-table:: Switching at rank 32 that no result needs, at 800 ps
   :header-rows: 1

   * - Source
     - Power
     - Shared with release 2.0
   * - Bank write data: the 256-bit write data leave the loader's centre stage for all eight banks in every beat, and one bank takes them. Its buffer tree took 3.46 mW in release 3.0 (1,624 buffers and inverters) and 2.83 mW in release 2.0.
     - 3.46 mW, of which +0.63 against release 2.0
     - yes
   * - Operand registers of members 1 to 3 of each group: 192 flops load the group's operand in every cycle, the same value as member 0's register, with a multiplexer in front of each.
     - +0.54 mW (flops and clock pins), and their share of the tree
     - no
   * - The scale unit's operand multiplexers: the wq buffer's four 64-to-1 multiplexers follow ``op_index`` through the U passes, and the s buffer's follow it through the V passes, where the operand register takes the other.
     - part of the scale unit's +0.27 mW of other cells
     - yes
   * - Clock gates of the holding and operand buffers (32) and the larger tree above them
     - +0.12 mW in the scale unit, +0.12 mW in the clock root
     - no

The member registers, the taps and the buffer loads that run r22 gated are not among them. The holding buffer loads once a pair, 0.01 mW.

Trials
------

Each trial was built from synthesis to GDS at 8 threads (4 for trial B, 6 for E and for G's stages up to placement) and measured with ``make cell-census`` and ``make idle-power`` at both clocks. Workload and idle figures are standard-cell power at TT.

.. list-table:: Trials
   :header-rows: 1

   * - Trial
     - Change
     - Workload 800 / 889 (mW)
     - Idle 800 / 889 (mW)
     - Cells, area (um2), hold cells, ECO
     - Setup at 800 ps, ECO stage (ps)
   * - 3.0 (r23)
     - release 3.0
     - 29.00 / 26.11
     - 2.66 / 2.41
     - 49,234, 8,260.9, 960, 33
     - +27.1
   * - A
     - bank write data held at zero for the buffer that the beat is not for (512 AND gates in the top)
     - 27.86 / 25.09
     - 2.68 / 2.43
     - 49,397, 8,263.6, 779, 79
     - +29.0
   * - B
     - A, with members 1 to 3 loaded only in the eighth and sixteenth passes behind a gate of their own, and a multiplexer after them
     - 27.76 / 25.00
     - 2.85 / 2.59
     - 50,176, 8,344.1, 1,295, 15
     - +36.0
   * - C
     - A, with the wq and s buffers' read indices held at 0 in the other stage's passes
     - 27.63 / 24.89
     - 2.82 / 2.56
     - 48,435, 8,196.3, 462, 12
     - +27.6
   * - D
     - C, with B's member change and an AND gate in front of the member registers for hold
     - 27.67 / 24.92
     - 2.91 / 2.65
     - 50,682, 8,359.8, 855, 29
     - +27.9
   * - E
     - C, with the write data held for each pair of banks of a buffer (1,024 AND gates)
     - 27.97 / 25.19
     - 2.84 / 2.58
     - 50,003, 8,287.1, 801, 35
     - +33.8
   * - F
     - C with the wq index following ``op_index`` in reset (the RTL of the release)
     - 27.90 / 25.13
     - 2.91 / 2.65
     - 47,828, 8,154.6, 694, 18
     - +28.6
   * - G
     - F, with every SLVT cell that keeps 20 ps of setup slack as LVT swapped back before routing
     - 26.56 / 23.91
     - 2.73 / 2.47
     - 47,850, 8,155.9, 716, 23
     - +19.3
   * - H
     - G, with BUFx8 in place of BUFx16f for the ten memory clock pins (the flow of the release)
     - 26.39 / 23.76
     - 2.65 / 2.40
     - 48,298, 8,177.0, 784, 26
     - +22.2

The trials' power figures are the total of each power run less its macro power (68.51 mW at 800 ps and 61.72 mW at 889 ps on the workload, 68.31 and 61.55 mW idle), from the logs of ``make idle-power``.

Trial A removed most of the write-data tree: in its power report the tree from the centre stage to the AND gates takes 0.34 mW, the gates 1.10 mW and the buffers after them 0.12 mW, 1.57 mW against 3.46 mW.

Trials B and D removed 0.63 mW from the member registers and 0.14 mW from their clocks, but the multiplexer after them drives the lane's multiplier inputs, which the registers drove before, and took 0.44 mW. The MAC array saved 0.32 mW net, less than the spread between layouts. Without a gate in front of the registers, the direct copy from the scale unit's member registers needed 516 more hold cells (B); with one (D), setup repair after the multiplexer added about 1,850 cells, as run r22's trial 3 found. Both broke the cell budget, and the change was dropped.

Trial E halves the wires that a write toggles, but its repair added about 1,500 cells and its clock root grew, so it lost to C.

The clock root changes from layout to layout by up to 0.22 mW for the same RTL: in trial D it held 90 BUFx4 delay buffers in front of clock gates, against 28 in release 3.0, and that alone moves the idle figure by more than its 0.05 mW allowance.

Trial F, the RTL of C with one more gate, came out 0.27 mW above C on the workload and 0.09 mW above it at idle. Its power report showed why: the MAC array's own logic took 0.89 mW more than in release 3.0, and 7,558 of its cells were SLVT against 2,385 in release 3.0. The clock tree stage's setup repair had left 13,001 SLVT cells in the block (27.2%, against 11.7% in release 3.0), and routing kept them. In the same report an SLVT full adder drew 0.89 uW against 0.76 uW for an LVT one, and an SLVT inverter 0.56 uW against 0.30 uW. Trial G swaps every SLVT cell back to LVT before routing where the worst setup slack through it stays at least 20 ps, one cell at a time, in order of slack: 10,778 of 13,013 went back, in 84 seconds, and 4.7% of the cells stayed SLVT. The workload power fell by 1.34 mW at 800 ps. Setup at the ECO stage fell from +28.6 to +19.3 ps.

Trial G still missed the idle targets by 0.02 and 0.01 mW. Its idle report showed the ten memory clock buffers at 0.025 mW each, 0.26 mW in all: BUFx16f cells that drive one 25 fF memory clock pin each from beside it. Trial H uses BUFx8 for them, and every memory clock still lands within 10 ps of its target. Both idle figures then passed, at 10.06% and 10.11% of the workload's, and FWD_OFF saved 0.63 and 0.56 mW.

In trial G FWD_OFF saved 0.63 mW at 800 ps and 0.57 mW at 889 ps.

Not checked in the trials: the whole sign-off, which run r26 makes on the flow of trial H from a clean build folder.
