BILBY-M2L release notes
=======================

BILBY-M2L is the multipole-to-local translation engine of an FMM accelerator, delivered as one ASAP7 hard macro that the accelerator places 64 times. Each release is built from its commit with ``make signoff``, which rebuilds the layout from a clean checkout and signs it off.

.. list-table:: Releases
   :header-rows: 1

   * - Release
     - Commit
     - What changed
   * - 1.0
     - efe7e13
     - sliced V passes: 8 cycles a pair per unit of rank at ranks 12 to 32, views for func and shift, M9 supply pins
   * - 1.1
     - 6800d40
     - layout only: scan chains on the clock tree, hold padding only at misses, a designed scan enable tree, 416 spare cells, ECO on the sign-off extraction
   * - 1.2
     - 5168f3e
     - CONTROL.FWD_OFF, as a metal-only change on 14 spare cells of release 1.1
   * - 2.0
     - 305a107
     - 1.25 GHz grade from RTL, FWD_OFF in the RTL and scanned, one layout signed off at 800 and 889 ps
   * - 3.0
     - 53e01c1
     - 8 cycles a pair per unit of rank at every rank from 10, new bank word format and FORMAT register, flat hand-off SDC
   * - 3.1
     - 019545b
     - workload power below release 2.0's at the function of release 3.0: bank write data held per buffer, operand index holds, SLVT cells swapped back to LVT, smaller memory clock buffers
   * - 3.2
     - f882e12
     - leakage at SS about halved by swapping LVT cells with 48 ps of slack to RVT, power measured at SS, TT and FF, ECO repair of setup to 19 ps at 800 ps
   * - 3.3
     - f0d64ea
     - the layout of release 3.2 unchanged, checked at the seam of two abutted engines and by the sign-off's DRC over 222 of the die's 378 windows; the GDS streams without dates
   * - 3.4
     - 39fff82
     - the layout of release 3.2 unchanged, with the SPEF, timing views and SDCs from the final layout's extraction with the platform's via resistances

Release 3.4
-----------

Up to release 3.3 the final stage extracted the finished layout with the router's own extraction, which gives vias no resistance, while the sign-off and the ECO stage extract with the platform's via resistances (``flow/extract.tcl``). That SPEF was delivered, the timing views were written from it, and the match of the views with the extracted block, the abutted pair, the delivered SDC in OpenSTA and the clock latency were measured on it. The final stage now extracts with ``flow/extract.tcl``, and ``make spef-check``, a new own check, fails unless the final stage's SPEF, the views' source and the hand-off's SPEF equal a fresh extraction of the final DEF. It failed on all three on the flow of release 3.3 and fails on the router's extraction of the same DEF (run r33).

The layout, netlist, abstract and scan description are those of release 3.2. On the new parasitics the views match the extracted block within 2.83 ps (2.86 before), the delivered SDC reads setup +19.9 ps at 800 ps and +70.2 ps at 889 ps with hold +5.4 ps in OpenSTA (+15.5, +75.5 and +2.1 before), and two abutted engines keep +101.2 ps of hold at FF and +282.8 ps of setup at SS at 800 ps (runs r33 and r34). The delivered SDC counts core_clk from ``u_factor_loader.g_forward[3].west_slice[3]$_DFF_P_/CLK`` and cfg_clk from ``u_control_port.ctl_rdata[21]$_SDFF_PP0_/CLK``, the registers nearest the mean arrival on the new extraction. ``make handoff-compare`` now holds the hand-off to run r33's checksums and takes a SPEF without its date line.

Release 3.4 is built from commit 39fff82. In run r34 a clean clone of that commit, with the lock folder beside it and an empty build folder and HOME, ran ``make signoff`` in 131 minutes. Both levels gave SIGNOFF PASS with 29 checks, the lock and the record among them, and all 24 own checks passed. ``signoff run --release`` then passed on both configurations, ``make handoff`` delivered the views from a clean tree, and ``make handoff-compare`` found them equal to run r33's.

Release 3.3
-----------

Release 3.3 delivers the layout of release 3.2, with its RTL, function, power, pins and views, and checks two things that no earlier release had looked at. Two abutted engines form a seam, and the first and last routing tracks of M3, M5 and M7 reach it, so a wire there in one engine would touch or nearly touch one in its neighbour (block plan, Abutment seam). ``make seam-check`` lists every shape of the GDS within its layer's spacing of the west or east edge with its net, and passes only factor pins that meet their twins and factor nets that face only their twins across the seam. ``make seam-drc`` runs the flow's KLayout deck over a strip of two abutted engines and fails on any marker that neither engine shows alone. On the layout of release 3.2 all 1,269 shapes near the edges are M4 and M6 shapes of factor nets, and the pair shows no new marker (run r31), so the floorplan needs no blockage at the edges. Both checks run among the own checks of ``make signoff``, and both fail on two planted M5 wires 0.006 um apart across the seam.

The sign-off's DRC checks 76 of the die's 378 windows in a run. Ten more seeds drew 222 windows in all, with no marker in a judged rule. The 156 windows never drawn lie mostly over the memories, which have no layout, and run r31 lists each with what it holds (integration notes, DRC coverage).

The GDS is now streamed without dates, so one layout always gives the same file. Its checksum equals release 3.2's GDS with the dates zeroed, and every other file of the hand-off equals release 3.2's byte for byte (``make handoff-compare``, run r32). ``make seq-equiv`` compares with release 3.2 (commit f882e12) and finds all 16 modules equal in text.

Release 3.2
-----------

Release 3.2 keeps the RTL, function, intervals, ports, pins, outline and macro places of release 3.1, and recovers the standard cells' leakage at the hot corner. Every power figure up to release 3.1 was at TT, and measured at SS (0.63 V, 100 C) the standard cells of release 3.1 leak 0.754 mW on the workload and 0.932 mW idle, a quarter of their idle power there (run r28). Before routing, the flow now swaps every LVT cell whose paths keep 48 ps of setup slack on the global routes to its RVT twin, which leaks about a seventh as much at SS, and undoes a swap that takes a path under the margin (block plan, Leakage of release 3.2). The clock tree, the clock gates, the memory clock buffers, the spares and the scan enable tree keep their cells. The margin is 18 ps, the setup that the release keeps at 800 ps, plus the largest loss from the route stage's estimate to the sign-off extraction in releases 3.0 and 3.1 (29.8 ps). The ECO stage now repairs setup at 800 ps to 19 ps, because in the first layout an accumulation path that the swap did not touch kept only 17.5 ps (run r28, trial 1).

In run r29 about 30,500 cells went to RVT, among them 9,494 of its 11,350 flops, and both levels gave SIGNOFF PASS on the one layout. At SS the standard cells leak 0.401 mW on the workload and 0.544 mW idle, 53% and 58% of release 3.1's. At TT they draw 25.76 mW on the workload at 1.25 GHz and 23.19 mW at 1.125 GHz, against 26.39 and 23.76 mW, and setup at SS is +19.9 ps at 800 ps and +70.3 ps at 889 ps. ``make idle-power`` now runs the workload and the idle run at SS, TT and FF and checks the idle share at each corner, and the integration notes give the power by corner for the package budget (integration notes, Power). ``make seq-equiv`` finds every module, the top included, equal to release 3.1 (commit 019545b) in text.

Release 3.2 is built from commit f882e12. In run r30 a clean clone of that commit, with the lock folder beside it and an empty build folder and HOME, ran ``make signoff`` in 85 minutes. Both levels gave SIGNOFF PASS with 29 checks, the lock and the record among them, and all 19 own checks passed. ``signoff run --release`` then passed on both configurations, and ``make handoff`` delivered the views from a clean tree. The layout's input hash equals that of run r29.

Release 3.1
-----------

Release 3.1 has the function, intervals, ports, pins, outline and macro places of release 3.0, and its standard cells draw less power on the workload than those of release 2.0. Releases 3.0 and 2.0 were measured by unit and group from the same stage and the same workload activity (run r25). The report showed where release 3.0's extra 1.5 mW went, and one larger source that both releases share:

- The loader's 256-bit write data reached all eight factor banks in every beat, through a buffer tree of 3.46 mW, although a beat writes one bank.
- The scale unit's wq and s buffer multiplexers followed the operand index in the passes whose operand they do not supply.
- The setup repair of the clock tree stage left 27% of the cells in SLVT, and routing kept them.
- The ten memory clock pins, 25 fF each, were driven by BUFx16f cells.

The top now holds the write data of the buffer that a beat is not for at zero, and the scale unit holds each read index at 0 in the other stage's passes. The flow swaps every SLVT cell back to LVT before routing where its paths keep 20 ps of setup slack, and the memory clock buffers are BUFx8 (block plan, Power of release 3.1). Loading the operand registers of members 1 to 3 of each lane group only in the passes that need them was tried twice and dropped, because the selection after the registers costs as much power as it saves, and 1,300 to 2,200 cells (run r25).

In run r26 the flow built the layout from a clean build folder, both levels gave SIGNOFF PASS, and ``--record`` wrote their figures to ``runs/signoff.csv``. On the workload the standard cells draw 26.39 mW at 1.25 GHz and 23.76 mW at 1.125 GHz, against release 3.0's 29.00 and 26.11 mW (run r23) and release 2.0's 27.49 and 24.75 mW (run r19). With no traffic they draw 2.65 and 2.40 mW. The layout has 48,298 routed cells and 8,177.0 um2 of standard cells. Every interval at ranks 1 to 32 equals release 3.0's (see Cycles per pair at every rank).

Setup at SS is +23.2 ps at 800 ps (run r26), against release 3.0's +27.1 ps (run r23), because the flow now swaps SLVT cells back to LVT before routing. A swap slows the paths through the cell, and it is made only where they keep 20 ps of setup slack. In run r25 the swap took setup at the ECO stage from +28.6 ps (trial F) to +19.3 ps (trial G).

Release 3.1 is built from commit 019545b. In run r27 a clean clone of that commit, with the lock folder beside it and an empty build folder and HOME, ran ``make signoff`` in 81 minutes. Both levels gave SIGNOFF PASS with 29 checks, the lock and the record among them, and all 19 own checks passed. ``signoff run --release`` then passed on both configurations, and ``make handoff`` delivered the views from a clean tree. The layout's input hash and every own-check figure equal those of run r26.

Checks of the release
~~~~~~~~~~~~~~~~~~~~~

``make seq-equiv`` proves the changed scale unit and sequencer equal to release 3.0 (commit 53e01c1) at their ports, and finds every other module but the top equal in text. It names the top as changed and does not compare it. The top differs from release 3.0 only in the memories' write data, in cycles in which they are not written (block plan, Power of release 3.1), and the bench and the sign-off's RTL and equivalence checks cover it. Each changed module is compared after a common reset of all its reset inputs, with the clock gates' test enable held low and clock crossings unchecked, against the synthesis tool's reference of the release module (Tools, Files).

The sequencer gained an assertion of pass rule 4, which every bench run checks. It cannot see the output formatter's output register, so it is one beat stricter than the rule. ``make rule4-selftest`` plants a credit 16 beats above the FIFO depth in a copy of the RTL and expects the rule 4 check to fail. The credit-bound assertion beside the rule 4 assertion fails first on any fault of the credit, so the planted runs go on past failed assertions until they reach the rule 4 check, which one case of the review run (T3) exercises.

The block plan now gives the exact interval below rank 10, ``64 + r + 2 min(ceil(r / 2), 3) - (r mod 2)``, which is 76, 78 and 78 cycles at ranks 7 to 9 (block plan, Pair interval). The plan of release 3.0 had ``64 + 2 r`` there. The locked testbench still prints ``64 + 2 r`` (78, 80 and 82 cycles) as the expected interval at those ranks and checks only the bound, while it measures 76, 78 and 78. The printed values stay as they are until the bench is next opened.

In the shift views of run r26 the earliest clock-to-output of chain 15 (cfg_clk) exceeds the largest hold time at FF by 67.7 ps, against 115.5 ps in the views of release 3.0 (run r23). The core_clk chains keep 65.5 ps, against 65.3 ps. These margins are estimates before wires and skew between engines, and no check of this project times a chain-to-chain connection (integration notes, Scan).

Release 3.0
-----------

Release 2.0 met 8 cycles per unit of rank only at the ranks that are multiples of 4 from 12, because a bank word served four ranks at a time. Release 3.0 splits the ranks left over after the blocks of four over more lanes (eighth and sixteenth V passes, with an operand register for each lane and a second set of reduction taps). It packs the four U passes back to back with pass boundaries inside a bank word, and lets the weighting run up to two pairs ahead through a holding buffer, which ranks 10 and 11 need (block plan, Lanes and schedule). Every rank from 10 to 32 now takes exactly ``8 r`` cycles a pair (run r22), and ranks 1 to 9 take 66 to 78 cycles, against release 2.0's 76 to 96 (see Cycles per pair at every rank).

The bank word format changed. You must load a row in the release 3.0 format, and engines of releases 2.x and 3.0 cannot share a row. Software tells the format from the new FORMAT register at 0x006, which reads 1 (interface specification, Bank words). The ports, pins, outline, forward path and FWD_OFF are those of release 2.0. At release 3.0 ``make seq-equiv`` named the five modules that changed and checked that the other eleven equal release 2.0's (commit 305a107).

The first whole sign-off (run r22) passed both levels but missed three budgets of the plan: workload power of 27.69 mW at 889 ps, 2,271 hold cells behind two clock gates of 1,024 flops each, and 50,567 routed cells. Three changes brought them to 26.11 mW, 960 hold cells and 49,234 cells (runs r22 and r23). Operands are now loaded only where the leftover passes need them, the reduction adders are fed only in the cycles in which they take, and the holding and operand buffers are gated by four entries.

Release 3.0 is built from commit 53e01c1. In run r24 a clean clone of that commit, with the lock folder beside it and an empty build folder and HOME, ran ``make signoff`` in 61 minutes. Both levels gave SIGNOFF PASS with 29 checks, the lock and the record among them, and all 18 own checks passed. ``signoff run --release`` then passed on both configurations, and ``make handoff`` delivered the views from a clean tree. Every figure equals those of run r23.

The delivered SDC is now written flat from the routed netlist and loads in a timer without the sign-off installation. The 1.8% drop limit at 1.25 GHz is in the locked limits, so the sign-off checks it itself.

Release 2.0
-----------

Release 2.0 adds the 1.25 GHz grade from the RTL. FWD_OFF is now built from the RTL and lies on a scan chain, and one layout, built for 800 ps, is signed off at both 800 and 889 ps. The first sign-off at 1.25 GHz found a static drop of 2.15% at the charge memory, and M5 straps over every memory brought it to 1.71% (run r18). On the released layout setup at SS is +31.0 ps at 800 ps and +82.6 ps at 889 ps, hold at FF is +6.0 ps, and the standard cells draw 27.49 and 24.75 mW on the workload. The layout has 43,664 routed cells, 822 of them hold cells, and 7,263.5 um2 of standard cells (run r19). In run r20 a clean clone of commit 305a107 passed ``make signoff`` on both levels with its 16 own checks in 70 minutes, passed ``--release`` on both, and ``make handoff`` delivered 18 files.

Release 1.2
-----------

Release 1.2 adds CONTROL.FWD_OFF, which stops the east stage of the east-most engine of a row (interface specification, Forward-off control). It was made as a metal-only change on release 1.1. The ECO stage mapped the changed logic onto 14 spare cells and rerouted 44 nets, and level ``bilby_m2l_eco1`` passed the sign-off (run r15). ``make eco1-equiv`` ended inconclusive on that netlist (run r15). In run r16 a clean clone of commit 5168f3e rebuilt release 1.1, applied the change and passed ``make signoff`` on both levels in 51 minutes. It then passed ``--release`` on both levels, and ``make handoff`` delivered 15 files.

The bench follows FWD_OFF at the control pins. It cannot see the core_clk cycle in which a CONTROL write is carried out, so it accepts the beats that arrive between the rise of ``ctl_req`` and the rise of ``ctl_ack`` switching from the old value to the new one once, in order of arrival.

Release 1.1
-----------

Release 1.1 changes the layout only. The scan chains are stitched on the built clock tree, hold padding goes only where hold misses, ``scan_en`` has a designed buffer tree, 416 spare cells are placed, and the ECO stage times the routed block on the sign-off's extraction. In run r14 a clean clone of commit 6800d40 passed ``make signoff`` in 35.6 minutes and then ``--release``. At 889 ps setup at SS is +40.5 ps and hold at FF +6.1 ps, with 709 hold cells (68 before scan inputs), 42,421 routed cells with the spares, and 44 cells changed by the ECO stage. The standard cells draw 24.28 mW on the workload and 10.22% of it when idle. Routing of signals on M9 over the openings of the abstract was not checked (run r13).

Release 1.0
-----------

Release 1.0 is signed off at 1.125 GHz (889 ps). Its sliced V passes take 8 cycles a pair per unit of rank at ranks 12 to 32, and it is delivered with timing views for func and shift and with supply pins on M9. In run r11 a clean clone of commit efe7e13 passed ``make signoff`` in 26.3 minutes and then ``--release``, with the figures of run r10: 96, 128, 160, 192 and 224 cycles a pair at ranks 12 to 28 and 256 at rank 32, setup +22.9 ps at SS and hold +6.2 ps at FF, and 16 of 16 chains shifting.

Do not change ``scan_mode`` while a reset is asserted. In shift mode each reset synchronizer passes its reset input straight through, and a change of ``scan_mode`` during a reset can pulse the asynchronous clears of ``chg_ready`` and ``ctl_ack`` through that bypass.

Cycles per pair at every rank
-----------------------------

Cycles between pairs of one offset at every rank (bench ``ranks``, run r26, equal to release 3.0's; release 2.0's from its bench at commit 305a107):

.. list-table::
   :header-rows: 1

   * - Rank
     - Target
     - Releases 3.0 and 3.1
     - Release 2.0
   * - 1
     - at most 76
     - 66
     - 76
   * - 2
     - at most 76
     - 68
     - 76
   * - 3
     - at most 80
     - 70
     - 80
   * - 4
     - at most 80
     - 72
     - 80
   * - 5
     - at most 84
     - 74
     - 84
   * - 6
     - at most 85
     - 76
     - 84
   * - 7
     - at most 86
     - 76
     - 86
   * - 8
     - at most 87
     - 78
     - 86
   * - 9
     - at most 96
     - 78
     - 96
   * - 10
     - 80 (8r)
     - 80
     - 96
   * - 11
     - 88 (8r)
     - 88
     - 96
   * - 12
     - 96 (8r)
     - 96
     - 96
   * - 13
     - 104 (8r)
     - 104
     - 128
   * - 14
     - 112 (8r)
     - 112
     - 128
   * - 15
     - 120 (8r)
     - 120
     - 128
   * - 16
     - 128 (8r)
     - 128
     - 128
   * - 17
     - 136 (8r)
     - 136
     - 160
   * - 18
     - 144 (8r)
     - 144
     - 160
   * - 19
     - 152 (8r)
     - 152
     - 160
   * - 20
     - 160 (8r)
     - 160
     - 160
   * - 21
     - 168 (8r)
     - 168
     - 192
   * - 22
     - 176 (8r)
     - 176
     - 192
   * - 23
     - 184 (8r)
     - 184
     - 192
   * - 24
     - 192 (8r)
     - 192
     - 192
   * - 25
     - 200 (8r)
     - 200
     - 224
   * - 26
     - 208 (8r)
     - 208
     - 224
   * - 27
     - 216 (8r)
     - 216
     - 224
   * - 28
     - 224 (8r)
     - 224
     - 224
   * - 29
     - 232 (8r)
     - 232
     - 256
   * - 30
     - 240 (8r)
     - 240
     - 256
   * - 31
     - 248 (8r)
     - 248
     - 256
   * - 32
     - 256 (8r)
     - 256
     - 256

Below rank 10 the one scale multiplier cannot reach 8 cycles per unit of rank: a pair needs 64 weightings and ``r`` scalings on it, and even spread over all 17 multipliers ``(129 r + 64) / 17`` exceeds ``8 r`` up to rank 9 (block plan, Pair interval). There the weighting binds at ``64 + 2 r`` cycles up to rank 6, and at 76, 78 and 78 cycles at ranks 7 to 9, where only the first three reads of singular values hold the weighting back. The specification gives the pairs per offset that hide a load at every rank, and the bench checks every rank against it. The four-state reset check (``make xcheck``, which must fail with the core reset left out in ``make xcheck-bad``) passes.
