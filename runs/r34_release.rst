r34: release 3.4 from a clean clone
===================================

A clean clone of commit 39fff82, with the lock folder beside it, an empty build folder and an empty HOME, ran ``make THREADS=8 signoff``, then ``signoff run --release`` on both configurations, each with its own ``--out``, then ``make handoff`` and ``make handoff-compare`` with its self-test.

.. code-block:: text

   make signoff exit 0 after 7846 s
   SIGNOFF PASS bilby_m2l: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bilby_m2l_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: 24 own checks passed, 0 failed
   --release bilby_m2l exit 0 after 26 min: SIGNOFF PASS bilby_m2l: 29 passed
   --release bilby_m2l_1250 exit 0 after 25 min: SIGNOFF PASS bilby_m2l_1250: 29 passed
   make handoff exit 0: 17 files in build/handoff
   commit 39fff8245ca3d258e638129c81f79784b12482af
   tree clean
   layout build/final, inputs 7c3c5fd2482bdcb89a697ef55566fc4fb9cd024235a1cc845ca7418e8044295a

The lock and the record checks passed at both levels (80 of 80 record items), so the sign-off figures equal those that run r29 recorded: the sign-off reads the final DEF and GDS and extracts them itself, and neither changed. The final stage's input hash is new (7c3c5fd2…), because its script changed, and the database, DEF and netlist that it writes are those of run r29.

Parasitics
----------

.. code-block:: text

   spef_check: reference build/spef_check/reference.spef: 53062 nets, 2285271 capacitors, 519957 resistors
   spef_check: final build/final/bilby_m2l.spef equals the reference
   spef_check: views build/views/source/bilby_m2l.spef equals the reference
   spef_check: handoff build/handoff/bilby_m2l.spef equals the reference
   spef_check: PASS, 3 of 3 files equal the reference
   spef-selftest: router_extraction was caught
   spef-selftest: changed_resistance was caught
   spef-selftest: missing_file was caught

Figures on the new parasitics
-----------------------------

Every figure below equals the one that run r33 measured after its change, where r33 reached it.

.. list-table:: Own checks that read the delivered SPEF or the views (ps)
   :header-rows: 1

   * - Figure
     - Run r34
     - Release 3.3 (runs r29 and r32)
   * - ``make views-check``, worst setup / hold / clock-to-output / insertion difference
     - 2.83 / 0.44 / -0.81 / -0.89
     - 2.86 / 0.41 / -0.78 / -0.94
   * - ``make abut`` at 800 ps, setup and hold at SS, setup and hold at FF
     - +282.8, +193.3, +512.3, +101.2
     - +279.9, +199.1, +513.7, +103.3
   * - ``make abut`` at 889 ps, setup at SS and FF
     - +371.8, +601.3
     - +368.9, +602.7
   * - ``make handoff-sdc-check``, setup at SS at 800 / 889 ps, shift
     - +19.9 / +70.2, +4024.6
     - +15.5 / +75.5, +4015.6
   * - ``make handoff-sdc-check``, hold at FF, every file
     - +5.4
     - +2.1
   * - ``make clock-latency`` at SS: insertion mean / most, skew
     - 241.5 / 258.3, 34.0
     - 241.6 / 259.0, 35.9
   * - ``make clock-latency``: memory clock pins ahead of the mean
     - 35.1 to 41.7
     - 36.9 to 44.2
   * - Shift views at FF: earliest ``scan_out`` clock-to-output over the largest ``scan_in`` hold, chains 0 to 14 / chain 15
     - 83.0 / 103.1
     - 85.9 / 105.4
   * - Shift views at SS: largest setup of ``core_rst_n`` / ``cfg_rst_n``
     - 521.0 / 313.1
     - 530.5 / 319.0

The worst hold end of the delivered SDC in OpenSTA is still ``u_charge_queue.g_entry[0].first``, from ``chg_first``, at FF. Each view still has 6,568 items, all within 10 ps of the extracted block. All other own-check figures, power, cell census, shares, scan chains and seam among them, equal run r32's: 308 distinct FIGURE lines, the two of ``make spef-check`` new.

Hand-off
--------

``make handoff-compare`` held the hand-off to ``runs/r33_handoff.sha256``, the checksums of run r33's hand-off with the digests of its GDS and SPEF without their dates.

.. code-block:: text

   handoff_compare: bilby_m2l.gds equal
   handoff_compare: bilby_m2l.lef equal
   handoff_compare: bilby_m2l.scan equal
   handoff_compare: bilby_m2l.spef equal but for the header's dates
   handoff_compare: bilby_m2l.v equal
   ...
   handoff_compare: bilby_m2l_shift_TT.lib equal
   FIGURE handoff_files_equal 15
   FIGURE handoff_files_different 0
   handoff_compare: PASS

So a clean build repeats run r33's views and SDCs byte for byte, and its SPEF but for the ``*DATE`` line. The GDS, abstract, netlist and scan description are also release 3.2's (run r30). ``make handoff-compare-selftest`` showed the comparison failing on a netlist with one line added, on a GDS with two M5 wires added and on a SPEF with one resistance changed.

Time and load
-------------

``make signoff`` took 131 minutes, against 123 in run r32. For its first ten minutes it shared the machine with a CI run on 4 threads, and before that a first start of this run was stopped after its build folder had been shared with run r33 (see run r33).
