r24: release 3.0 from a clean clone
===================================

A clean clone of commit 53e01c1, with the lock folder beside it, an empty build folder and an empty HOME, ran ``make THREADS=8 signoff``, then ``signoff run signoff/bilby_m2l.toml -j 8 --release`` and the same for ``signoff/bilby_m2l_1250.toml``, each with its own ``--out``, then ``make handoff``. The whole run took 87 minutes at 8 threads.

.. code-block:: text

   SIGNOFF PASS bilby_m2l: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bilby_m2l_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: 18 own checks passed, 0 failed
   make signoff exit 0 after 61 min
   release bilby_m2l exit 0 after 74 min
   release bilby_m2l_1250 exit 0 after 87 min
   handoff exit 0 after 87 min

Both levels passed the lock and the record against ``runs/signoff.csv`` of run r23, in ``make signoff`` and with ``--release``. The layout's input hash (038e1386...) equals that of run r23, and all 140 FIGURE lines of the own checks equal the development figures quoted in the README (for example 49,234 routed cells, 8,260.9 um2, 960 hold cells, 26.11 and 29.00 mW of workload power, 1.71% drop at 1.25 GHz). ``make handoff`` wrote 17 files, and ``COMMIT.txt`` names 53e01c1 with a clean tree.

Own checks that were first run on this layout here: the self-tests of scandef, flowcheck, metrics, views, pins and the hand-off SDC, ``seq-equiv`` (5 modules redesigned, 11 equal to release 2.0) with its self-test, ``xcheck-bad`` and ``scan-shift``. All passed.
