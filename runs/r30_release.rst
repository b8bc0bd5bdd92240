r30: release 3.2 from a clean clone
===================================

A clean clone of commit f882e12, with the lock folder beside it, an empty build folder and an empty HOME, ran ``make THREADS=8 signoff``, then ``signoff run --release`` on both configurations, each with its own ``--out``, and ``make handoff``.

.. code-block:: text

   make signoff exit 0 after 5110 s
   SIGNOFF PASS bilby_m2l: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bilby_m2l_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: 19 own checks passed, 0 failed
   --release bilby_m2l_1250 exit 0: SIGNOFF PASS bilby_m2l_1250: 29 passed
   --release bilby_m2l exit 0: SIGNOFF PASS bilby_m2l: 29 passed
   make handoff exit 0: 17 files in build/handoff
   commit f882e12aec123d87ddcc49ed348fd11f0cfa8fe5
   tree clean
   layout build/final, inputs 49b771647625331b094c2fda135e569be8e3fc34b32da557392fc6a81414bae4

The lock and the record checks passed at both levels (80 of 80 record items): the figures equal those that run r29 recorded in ``runs/signoff.csv``. The layout's input hash equals run r29's. Of the 301 distinct FIGURE lines of the own checks in run r29, 299 recur unchanged here. The other two are the SLVT and LVT shares of the planted layout of r29's failed ``metrics-selftest``, whose fault f882e12 changed. The abstract in the hand-off blocks RVTN and RVTP beside the LVT and SLVT implants.

The first ``--release`` runs, started right after ``make signoff``, stopped in their DRC step when the disk filled up (``No space left on device`` while writing a DRC window). Old build folders of earlier sessions were deleted, and both ``--release`` runs were started again on the same clone and build folder: 14.5 and 15.0 minutes, then ``make handoff`` in 6 seconds. The sign-off of ``make signoff`` had finished before the disk filled, with every check and own check passed.

The CI steps (``.ci/run``) passed 10 of 10 on a clean clone of commit 9df76b1 with an empty HOME at 4 threads, in 470 seconds. The commits after f882e12 change only documents and records.
