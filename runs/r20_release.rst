r20: release 2.0 from a clean clone
===================================

A clean clone of commit 305a107, with the lock folder beside it, an empty build folder and an empty HOME, ran ``make THREADS=8 signoff``, then ``signoff run signoff/bilby_m2l.toml -j 8 --release`` and ``signoff run signoff/bilby_m2l_1250.toml -j 8 --release`` on the same build, and ``make handoff``.

``make signoff`` rebuilt every stage from synthesis to GDS at 800 ps, signed the layout off at both levels and ran the 16 own checks. It ended with exit 0 after 70 minutes.

.. code-block:: text

   SIGNOFF PASS bilby_m2l: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bilby_m2l_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: 16 own checks passed, 0 failed
   make signoff exit 0 after 70 min
   SIGNOFF PASS bilby_m2l: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults        (--release, 17 min)
   SIGNOFF PASS bilby_m2l_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release, 16 min)
   handoff: 18 files in build/handoff
   commit 305a1078755fb34d403bce37c326a1087fbf1515, tree clean
   layout build/final, inputs d90442658975b74b90188975c00710e37308e2ddd586bc9e12733f7632633898

The whole run, hand-off included, took 103 minutes. The layout's input hash equals that of run r19, and all 126 FIGURE lines of the own checks equal those of run r19. The record check of each level compared its figures with ``runs/signoff.csv`` and passed. The own row of ``tb/pending`` (the 1.8% drop, held by ``make ir-drop-1250``) did not stop either ``--release`` run.

The hand-off holds GDS, LEF, Liberty for func and shift at SS, TT and FF, netlist, SPEF, the scan description, the SDC of both grades and both modes with their common body, ``COMMIT.txt`` and ``SHA256SUMS``.

The commits after 305a107 change documents and records, and the flow SDC that the design files name (commit d52978e), with which synthesis gives the same netlist byte for byte. The continuous-integration script passed 10 of 10 steps on clean clones of commits d6c7e66 (6.6 minutes) and d52978e (5.9 minutes) with an empty HOME; it was not part of this run.
