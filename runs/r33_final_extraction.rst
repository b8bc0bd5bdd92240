r33: the final layout extracted with the platform's via resistances
===================================================================

The final stage extracted its layout with the router's own ``extract_parasitics``, which gives vias no resistance, and wrote that SPEF. That file was the hand-off's parasitics and the source of the timing views, and ``make views-check``, ``make abut``, ``make handoff-sdc-check``, ``make clock-latency`` and ``make timing-ends`` read it, so the 10 ps match between the views and the extracted block was measured against the same extraction that the views came from. The sign-off and the ECO stage extract with OpenROAD and the platform's via resistances (``flow/extract.tcl``).

This run built the flow of commit f4b87d5 from an empty build folder at 8 threads, measured it, then changed the final stage (commit fe6feea) and ran the final stage and the checks after it again in the same folder. Before the change the final stage's input hash was that of run r29 (49b77164…), so the layout up to the ECO stage is run r29's. The final stage's input hash changed with its script.

The new check
-------------

``make spef-check`` (commit 12df141) extracts the final DEF afresh with ``flow/extract.tcl`` and compares the final stage's SPEF, the copy in ``build/views/source`` that the views are written from and the hand-off's SPEF with that extraction, line for line apart from the header lines of date, vendor, program and version. On the flow of f4b87d5 it failed on all three:

.. code-block:: text

   spef_check: reference build/spef_check/reference.spef: 53062 nets, 2285271 capacitors, 519957 resistors
   MISS final build/final/bilby_m2l.spef is not the reference extraction: 3713886 of 3716479 lines differ, the first at body line 13; 53062 nets, 1799719 capacitors, 613739 resistors against 53062, 2285271, 519957
   MISS views build/views/source/bilby_m2l.spef is not the reference extraction: ...
   MISS handoff build/handoff/bilby_m2l.spef is not the reference extraction: ...
   spef_check: FAIL, 0 of 3 files equal the reference

``make spef-selftest`` extracts the same DEF once more with OpenROAD and once with the router, running the same script, and showed the check failing on the router's extraction (3,709,594 lines differ), on a copy of the reference with one resistance changed in its last digit (1 line differs) and on a missing file. The first attempt of the self-test stopped in its third case on a shell quoting fault in its own pattern, which was fixed before the commit.

An extraction of the final DEF at 4 threads gave a SPEF equal to the one at 8 threads, dates aside, so the check does not depend on the thread count.

After the change
----------------

``flow/final.tcl`` now writes the database, DEF and netlist, runs ``flow/extract.tcl`` on the DEF in OpenROAD into ``build/final/bilby_m2l.spef``, and reads that file for its reports. The database, DEF and netlist were the same bytes as before. ``make spef-check`` passed on all three files:

.. code-block:: text

   spef_check: final build/final/bilby_m2l.spef equals the reference
   spef_check: views build/views/source/bilby_m2l.spef equals the reference
   spef_check: handoff build/handoff/bilby_m2l.spef equals the reference
   spef_check: PASS, 3 of 3 files equal the reference

.. list-table:: Before and after, the same layout (ps)
   :header-rows: 1

   * - Figure
     - Router's extraction (f4b87d5)
     - With via resistances (fe6feea)
     - Sign-off (run r29)
   * - Final stage's timer: setup at SS, func, 800 ps
     - +15.5
     - +19.9
     - +19.9
   * - Final stage's timer: hold at FF
     - +4.3
     - +6.3
     - +6.5
   * - Final stage's timer: core_clk arrival at the registers, skew
     - 234.3 to 272.0, 37.7
     - 235.5 to 271.2, 35.7
     -
   * - Final stage's timer: memory clock pins
     - 207.2 to 214.9
     - 208.9 to 215.8
     -
   * - ``make views-check``, worst setup difference (func SS)
     - 2.86
     - 2.83
     -
   * - ``make views-check``, worst hold difference (func SS)
     - 0.41
     - 0.44
     -
   * - ``make views-check``, worst clock-to-output difference (func SS)
     - -0.78
     - -0.81
     -
   * - ``make views-check``, worst insertion difference (shift SS)
     - -0.94
     - -0.89
     -
   * - ``make abut``, setup / hold at SS, 800 ps
     - +279.9 / +199.1
     - +282.8 / +193.3
     -
   * - ``make abut``, setup / hold at FF, 800 ps
     - +513.7 / +103.3
     - +512.3 / +101.2
     -
   * - ``make abut``, setup at SS / FF, 889 ps
     - +368.9 / +602.7
     - +371.8 / +601.3
     -
   * - ``make handoff-sdc-check``, func at 889 ps, setup / hold
     - +75.5 / +2.1
     - +70.2 / +5.4
     - +70.3 / +6.5
   * - ``make handoff-sdc-check``, func at 800 ps, setup / hold
     - +15.5 / +2.1
     - +19.9 / +5.4
     - +19.9 / +6.5
   * - ``make handoff-sdc-check``, shift, hold
     - +2.1
     - +5.4
     -
   * - ``make clock-latency``: insertion at SS, mean / most, skew
     - 241.6 / 259.0, 35.9
     - see run r34
     -

Every item of ``make views-check`` stayed within 10 ps, and every link of ``make abut`` met setup and hold, before and after. The delivered SDC's reference pins moved with the new extraction: core_clk counts from ``u_factor_loader.g_forward[3].west_slice[3]$_DFF_P_/CLK`` (off the mean by at most 0.12 ps) in place of ``west_slice[35]``, and cfg_clk from ``u_control_port.ctl_rdata[21]$_SDFF_PP0_/CLK`` (0.43 ps) in place of ``hold_write``.

With the router's extraction the delivered SDC read setup 5.3 ps better at 889 ps and 4.4 ps worse at 800 ps than with the sign-off's, and hold 3.3 ps worse. Its hold was not optimistic on this layout, unlike the r12 layout's 2.3 ps, but the views and the SDC were timed on parasitics that differ from the sign-off's by several ps either way.

Hand-off
--------

``make handoff`` collected the views written from the new SPEF, and ``runs/r33_handoff.sha256`` holds their checksums, with the digests of the GDS and the SPEF without their dates. Against release 3.2's hand-off (run r30), the GDS, abstract, netlist and scan description are the same, and the SPEF, the six Liberty views and the four SDCs differ.

What this run did not finish
----------------------------

The release run r34 was started while the last checks of this run were in progress, and its script emptied the build folder that this run used, because both were the same folder. ``make handoff-sdc-check`` had finished the two files of the 889 ps grade and the functional file of 800 ps, and ``make clock-latency``, ``make spef-selftest`` after the change, ``make views-selftest``, ``make handoff-sdc-selftest`` and ``make pins-check`` had not run. Both runs were stopped, each build was given a folder of its own, and r34 started again from an empty folder. Run r34 gives those figures on the same layout from a clean clone.
