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
   * - r02
     - 8aa4745
     - clock tree, stopped
     - about -90
     - not recorded
     - \-
     - \-
     - \-
     - 2,442 hold cells, 616 at memory inputs
     - ``r02_clock_tree.rst``
   * - r03
     - 8aa4745
     - whole sign-off, FAIL
     - +20.0
     - 0
     - +6.6 (FF)
     - 0
     - 1
     - 57.0%
     - ``r03_first_signoff.rst``
   * - r04
     - 93a3d44
     - whole sign-off, OPEN
     - +23.4
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 57.0%
     - ``r04_scan_gates.rst``
   * - r05
     - 134de65
     - whole sign-off, PASS
     - +22.0
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 38,578 placed, 6,158 cells + 13,161 macros, 57.2%
     - ``r05_signoff_pass.rst``
   * - r06
     - 0a31703
     - make signoff from a clean checkout, PASS
     - +22.0
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - as r05
     - ``r06_clean_signoff.rst``
   * - r07
     - 0a31703 with hold margin 12 ps
     - final stage, trial, not adopted
     - +13.8
     - 0
     - +8.7 (FF)
     - 0
     - \-
     - 57.6%
     - ``r07_hold_margin_trial.rst``
   * - r08
     - 54c09d3, first build's flow
     - detailed placement
     - +41.1
     - 0
     - +12.1 (ideal clocks)
     - \-
     - \-
     - 40,410 placed, 35,442 synthesized
     - ``r08_sliced_placement.rst``
   * - r09
     - d11f4f1 with flow changes in progress
     - whole sign-off, FAIL (electrical)
     - +22.7
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 36,204 synthesized, 7,450 cells + 13,161 macros
     - ``r09_first_sliced_signoff.rst``
   * - r10
     - 4d21719, pending rows removed
     - whole sign-off, PASS
     - +22.9
     - 0
     - +6.2 (FF)
     - 0
     - 0
     - 36,052 synthesized, 7,581 cells + 13,161 macros, 61.3%
     - ``r10_sliced_signoff_pass.rst``
   * - r11
     - efe7e13, clean clone
     - make signoff and --release, PASS
     - +22.9
     - 0
     - +6.2 (FF)
     - 0
     - 0
     - as r10
     - ``r11_release.rst``
   * - r12
     - 1e0b69e to 9772301
     - ECO stage, each stage rerun per change
     - +28.7 (ECO stage)
     - 0
     - +5.1 (FF, ECO stage)
     - 0
     - 0
     - 457 hold cells, 41,882 cells
     - ``r12_hold_at_cause.rst``
   * - r13
     - c738f93
     - whole sign-off, PASS, and the own checks
     - +40.5
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 709 hold cells, 42,421 cells with 416 spares, 60.0%
     - ``r13_release_candidate.rst``
   * - r14
     - 6800d40, clean clone
     - make signoff and --release, PASS
     - +40.5
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - as r13
     - ``r14_release.rst``
   * - r15
     - 2c9a8ca
     - ECO of release 1.2 on the spares, sign-off of level bilby_m2l_eco1, PASS but record
     - +40.5
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 42,421 (14 spares in use)
     - ``r15_forward_off_eco.rst``
   * - r16
     - 5168f3e, clean clone
     - make signoff on both levels and --release on both, PASS
     - +40.5
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - as r15
     - ``r16_release.rst``
   * - r17
     - 04293ae
     - release 1.2 timed at 800 ps and sorted into path classes; first layout built for 800 ps
     - -49.0 (release 1.2 at 800), +23.4 (new, flow extraction)
     - -8,866, then 0
     - +4.8 (FF)
     - 0
     - 0
     - 43,095, 7,222.1 um2, 60.0%
     - ``r17_timing_at_800.rst``
   * - r18
     - 1e8846a
     - first sign-off at both grades, drop 2.15% at 1.25 GHz; memories' M5 straps
     - +31.0 (800), +96.7 (889, before the straps)
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 43,664 after the straps, 60.1%
     - ``r18_drop_at_1250.rst``
   * - r19
     - d6c7e66
     - whole sign-off of both levels recorded, PASS, and the 16 own checks
     - +31.0 (800), +82.6 (889)
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 43,664, 822 hold cells, 7,263.5 um2, 60.1%
     - ``r19_release_2_0_signoff.rst``
   * - r20
     - 305a107, clean clone
     - make signoff on both levels and --release on both, PASS, hand-off
     - +31.0 (800), +82.6 (889)
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - as r19
     - ``r20_release.rst``
   * - r21
     - f4b917d
     - synthesis and placement of release 3.0 at 800 ps, path classes within 50 ps
     - +7.4 (800, placement)
     - 0
     - +11.2 (ideal clocks)
     - \-
     - \-
     - 47,018 placed, 7,889.4 um2, 62.0%
     - ``r21_release_3_0_placement.rst``
   * - r22
     - 11d5312
     - both levels PASS and recorded; own checks 16 of 18 (power, census, a self-test)
     - +25.9 (800), +89.9 (889)
     - 0
     - +6.1 (FF)
     - 217 tracks over the derated capacity, no edge short
     - 0
     - 50,567, 2,271 hold cells, 8,263.7 um2, 63.1%
     - ``r22_release_3_0_signoff.rst``
   * - r23
     - 53e01c1 (layout of dad24a2)
     - both levels PASS and recorded; power, census, views, pair and hand-off SDC checks pass
     - +27.1 (800), +90.3 (889)
     - 0
     - +6.1 (FF)
     - 51 tracks over the derated capacity, no edge short
     - 0
     - 49,234, 960 hold cells, 8,260.9 um2, 63.1%
     - ``r23_release_3_0_fixes.rst``
   * - r24
     - 53e01c1, clean clone
     - make signoff on both levels (18 own checks) and --release on both, PASS, hand-off
     - +27.1 (800), +90.3 (889)
     - 0
     - +6.1 (FF)
     - as r23
     - 0
     - as r23
     - ``r24_release.rst``
   * - r25
     - 305a107 and 53e01c1 measured; trials A to H on 67e7c18 to cdbcc60
     - power of releases 2.0 and 3.0 by unit; eight trials to GDS with power and census, not signed off
     - +19.3 to +36.0 (800, ECO stage)
     - 0
     - +5.9 to +6.3 (FF, ECO stage)
     - not recorded
     - not run
     - 47,828 to 50,682 cells; trial H 48,298, 784 hold cells, 8,177.0 um2
     - ``r25_release_3_1_power.rst``
   * - r26
     - cdbcc60 (flow of trial H)
     - both levels PASS and recorded; own checks of ``make signoff-own``
     - +23.2 (800), +77.1 (889)
     - 0
     - +6.1 (FF)
     - not recorded
     - 0
     - 48,298, 784 hold cells, 8,177.0 um2, 62.8%
     - ``r26_release_3_1_signoff.rst``
   * - r27
     - 019545b, clean clone
     - make signoff on both levels (19 own checks) and --release on both, PASS, hand-off
     - +23.2 (800), +77.1 (889)
     - 0
     - +6.1 (FF)
     - as r26
     - 0
     - as r26
     - ``r27_release.rst``
   * - r28
     - 019545b (release 3.1), then 02a2d51 and 8d755d0
     - power of release 3.1 at SS, TT and FF; RVT swap margin from r23 and r26; trials 1 and 2 to GDS
     - +17.5 (trial 1, 800)
     - 0
     - +6.5 (FF)
     - not recorded
     - 0
     - 48,171, 657 hold cells, SS leakage 0.754 to 0.401 mW
     - ``r28_release_3_2_leakage.rst``
   * - r29
     - 8d755d0 (trial 2), recorded in fb6b6f4
     - both levels PASS and recorded; own checks, 18 of 19 (metrics self-test fixed in f882e12)
     - +19.9 (800), +70.3 (889)
     - 0
     - +6.5 (FF)
     - not recorded
     - 0
     - 48,171, 657 hold cells, 8,169.8 um2, 62.8%
     - ``r29_release_3_2_signoff.rst``
   * - r30
     - f882e12, clean clone
     - make signoff on both levels (19 own checks) and --release on both, PASS, hand-off
     - +19.9 (800), +70.3 (889)
     - 0
     - +6.5 (FF)
     - as r29
     - 0
     - as r29
     - ``r30_release.rst``
   * - r31
     - f882e12 (layout of r30), checks of 47b75fa and e2cfa05
     - seam check and seam DRC of two abutted engines, PASS, failing cases shown; sign-off DRC with seeds 1 to 10, 222 of 378 windows drawn
     - as r29
     - 0
     - as r29
     - as r29
     - 0 judged markers in 11 draws, 0 seam faults
     - as r29
     - ``r31_seam_and_die_drc.rst``
   * - r32
     - f0d64ea, clean clone
     - make signoff on both levels (22 own checks) and --release on both, PASS, hand-off equal to release 3.2's
     - +19.9 (800), +70.3 (889)
     - 0
     - +6.5 (FF)
     - as r29
     - 0
     - as r29
     - ``r32_release.rst``
   * - r33
     - f4b87d5, then fe6feea (layout of r29)
     - final stage again with the extraction with via resistances; spef-check fails on the router's extraction and passes after; views, abutted pair and delivered SDC re-timed
     - as r29
     - 0
     - as r29; delivered SDC +5.4 (FF)
     - as r29
     - as r29
     - as r29
     - ``r33_final_extraction.rst``
   * - r34
     - 39fff82, clean clone
     - make signoff on both levels (24 own checks) and --release on both, PASS, hand-off equal to r33's
     - +19.9 (800), +70.3 (889)
     - 0
     - +6.5 (FF); delivered SDC +5.4
     - as r29
     - 0
     - as r29
     - ``r34_release.rst``
