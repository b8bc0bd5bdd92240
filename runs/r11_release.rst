r11: release 1.0 from a clean clone
===================================

A fresh clone of commit efe7e13, with an empty ``build/`` (not linked to a cache) and an empty ``HOME``, ran ``make THREADS=8 signoff`` and then ``signoff run signoff/bilby_m2l.toml -j 8 --release --out build/signoff/release`` on the same build. The clone had no lock folder beside it, so the sign-off command reported its lock check as not applicable in both runs; CI, which has it, passed the lock check on the same commit.

``make signoff`` rebuilt every stage from synthesis to GDS and the scan description, ran the whole sign-off and the twelve own steps, and exited 0 after 1,577 s (26.3 minutes):

.. code-block:: text

   PASS  goals        10 of 10 items passed
   PASS  record       33 of 33 items passed
   SIGNOFF PASS bilby_m2l: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff: scandef-selftest passed
   ...
   signoff: handoff passed
   12 passed, 0 failed

The release run exited 0 after 796 s (13.3 minutes):

.. code-block:: text

   SIGNOFF PASS bilby_m2l: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check found all 33 recorded figures equal to those of r10, and the own checks gave the same figures as r10: 96, 128, 160, 192 and 224 cycles a pair at ranks 12 to 28 and 256 at rank 32, setup +22.9 ps at SS and hold +6.2 ps at FF, insertion 259.6 ps at most and 234.9 ps on average with 38.0 ps of skew, idle power 9.16%, 98.03% of flops gated, 5.60% SLVT, the abutted pair at +481.0 ps setup and +75.8 ps hold at worst, 16 of 16 chains shifting. The hand-off folder holds 15 files, with ``COMMIT.txt`` naming commit efe7e13 and a clean tree.

CI (``.ci/run`` in another fresh clone of efe7e13, with the lock folder beside it and an empty ``HOME``) gave 8 passed, 0 failed in 4.3 minutes.
