r16: release 1.2 from a clean clone
===================================

A clean clone of commit 5168f3e, with the lock folder beside it, an empty build folder and an empty HOME, ran ``make THREADS=8 signoff``, then ``signoff run signoff/bilby_m2l.toml -j 8 --release`` and ``signoff run signoff/bilby_m2l_eco1.toml -j 8 --release`` on the same build, and ``make handoff``.

``make signoff`` rebuilt release 1.1 from synthesis to GDS and signed it off with its twelve own checks, then applied the patch of release 1.2, synthesized it, ran the ECO stage on release 1.1's routed database and signed the result off with its eleven own checks. It ended with exit 0 after 51 minutes.

.. code-block:: text

   SIGNOFF PASS bilby_m2l: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: signoff/bilby_m2l.toml and 12 own checks passed, 0 failed
   PASS  frozen       6 of 6 items passed
   PASS  goals        15 of 15 items passed
   PASS  record       36 of 36 items passed
   SIGNOFF PASS bilby_m2l_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: signoff/bilby_m2l_eco1.toml and 11 own checks passed, 0 failed
   make signoff exit 0 after 51 min
   SIGNOFF PASS bilby_m2l: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults    (--release, 11 min)
   SIGNOFF PASS bilby_m2l_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults    (--release, 13 min)
   handoff: 15 files in build/handoff
   layout build/eco1/final, commit 5168f3e, tree clean

The whole run, hand-off included, took 76 minutes.

Every FIGURE line of the own checks of both levels equals that of the builds of runs r13 (release 1.1) and r15 (release 1.2), and the ECO stage chose the same 14 spares and rerouted the same 44 nets. The record check compared 33 figures of ``bilby_m2l`` and 36 of ``bilby_m2l_eco1`` with ``runs/signoff.csv`` and found all within its 2%.

Not run here: the continuous-integration script, which ran on a clean clone of commit 8559781 (9 of 9 steps passed in 8.1 minutes at 4 threads; the one commit between it and 5168f3e adds the self-test of the ECO to the own checks of release 1.2), and ``make eco1-equiv``, which ends inconclusive (see run r15).
