r32: release 3.3 from a clean clone
===================================

A clean clone of commit f0d64ea, with the lock folder beside it, an empty build folder and an empty HOME, ran ``make THREADS=8 signoff``, then ``signoff run --release`` on both configurations, each with its own ``--out``, then ``make handoff`` and ``make handoff-compare`` with its self-test.

.. code-block:: text

   make signoff exit 0 after 7357 s
   SIGNOFF PASS bilby_m2l: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bilby_m2l_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: 22 own checks passed, 0 failed
   --release bilby_m2l exit 0 after 20 min: SIGNOFF PASS bilby_m2l: 29 passed
   --release bilby_m2l_1250 exit 0 after 19 min: SIGNOFF PASS bilby_m2l_1250: 29 passed
   make handoff exit 0: 17 files in build/handoff
   commit f0d64eac7cb344b9ba6499d51548ff70a91ef31e
   tree clean
   layout build/final, inputs 49b771647625331b094c2fda135e569be8e3fc34b32da557392fc6a81414bae4

The lock and the record checks passed at both levels (80 of 80 record items), so the sign-off figures equal those that run r29 recorded. The layout's input hash is run r29's (49b77164…). All 299 distinct FIGURE lines of the own checks of run r30 recur unchanged, and the seven new ones are those of run r31:

.. code-block:: text

   FIGURE seam_shapes 1269
   FIGURE seam_pins_meeting_twins 534
   FIGURE seam_faults 0
   FIGURE seam_drc_pair_markers 3784
   FIGURE seam_drc_single_markers 3784
   FIGURE seam_drc_markers_gone_in_pair 0
   FIGURE seam_drc_faults 0
   seam-selftest: seam_check caught the planted wires
   seam-selftest: the seam DRC caught the planted wires
   seq-equiv: PASS, 0 of 16 modules differ from release 3.2 (commit f882e12)

Hand-off against release 3.2
----------------------------

``make handoff-compare`` held the hand-off to ``runs/r30_handoff.sha256``, the checksums of release 3.2's hand-off from run r30 with the date-free digest of its GDS.

.. code-block:: text

   handoff_compare: bilby_m2l.gds equal but for the stream's dates
   handoff_compare: bilby_m2l.lef equal
   handoff_compare: bilby_m2l.v equal
   ...
   handoff_compare: bilby_m2l_shift_TT.lib equal
   FIGURE handoff_files_equal 15
   FIGURE handoff_files_different 0
   handoff_compare: PASS

The GDS of this run has no dates, and its SHA-256 (ce8a023a…) is the digest of release 3.2's GDS with its dates zeroed. ``make handoff-compare-selftest`` showed the comparison failing on a netlist with one line added and on a GDS with two M5 wires added.

Time and load
-------------

``make signoff`` took 123 minutes, against 85 in run r30, because for its first 36 minutes it shared the machine with the last DRC seed of run r31, a repeat of seed 1 (4 threads each) and a run of the seam self-test. The three seam checks took two minutes of it.

CI
--

On a clean clone of commit 47b75fa, ``.ci/run`` passed 9 of 10 steps. ``seq-equiv-selftest`` failed its no-answer case: with a budget of one second a module, the proof of the planted ``m2l_operand_queue`` ran out of time before the top was reached, under the load of three DRC seeds on 12 threads, and the case expected the top's time-out. Commit 465306e accepts a time-out at either, and the self-test then passed on the same clone.

On a clean clone of commit 667a1c8, ``.ci/run`` passed 10 of 10 in 511 seconds at 4 threads, beside the ``--release`` runs on 8 more threads. The commits after f0d64ea change only documents and records, and those after 667a1c8 only documents.
