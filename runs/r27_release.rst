r27: release 3.1 from a clean clone
===================================

A clean clone of commit 019545b, with the lock folder beside it, an empty build folder and an empty HOME, ran ``make THREADS=8 signoff``, then ``signoff run --release`` on both configurations, each with its own ``--out``, and ``make handoff`` (112 minutes in all).

.. code-block:: text

   make signoff exit 0 after 4854 s
   SIGNOFF PASS bilby_m2l: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bilby_m2l_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: 19 own checks passed, 0 failed
   --release bilby_m2l exit 0: SIGNOFF PASS bilby_m2l: 29 passed
   --release bilby_m2l_1250 exit 0: SIGNOFF PASS bilby_m2l_1250: 29 passed
   make handoff exit 0
   commit 019545bc9721b009faccf9157a40977af2c3d4fb
   tree clean
   layout build/final, inputs de0e030b24ca301e533964c157f81d7a3252b67dea20095d8c724d5d9ebd3afa

The lock and the record checks passed at both levels: the figures equal those that run r26 recorded in ``runs/signoff.csv``. The layout's input hash equals run r26's, and all 140 FIGURE lines of the own checks equal run r26's. The hand-off holds 17 files. The commits after 019545b change only documents and records.
