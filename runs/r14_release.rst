r14: release 1.1 from a clean clone
===================================

A fresh clone of commit 6800d40, with the lock folder beside it, an empty ``build/`` (not linked to a cache) and an empty ``HOME``, ran ``make THREADS=8 signoff`` and then ``signoff run signoff/bilby_m2l.toml -j 8 --release --out build/signoff/release`` on the same build.

``make signoff`` rebuilt every stage from synthesis to GDS and the scan description, ran the whole sign-off and the twelve own steps, and exited 0 after 2,138 s (35.6 minutes):

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        45 of 45 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       33 of 33 items passed
   SIGNOFF PASS bilby_m2l: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: scandef-selftest passed
   ...
   signoff: handoff passed
   FIGURE eco_changed_cells 44
   FIGURE hold_buffers 709
   FIGURE hold_buffers_scan_in 68
   FIGURE routed_cells 42421
   FIGURE spare_cells 416
   FIGURE workload_cell_power_mw 24.2820
   12 passed, 0 failed

The release run exited 0 after 876 s (14.6 minutes):

.. code-block:: text

   PASS  record       33 of 33 items passed
   SIGNOFF PASS bilby_m2l: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check found all 33 recorded figures equal to those of r13, and the own checks gave the figures of r13: setup +40.5 ps at SS and hold +6.1 ps at FF, 709 hold cells (68 before scan inputs), 42,421 routed cells with 416 spares, 44 cells changed by the ECO stage, insertion 244.6 ps at most and 223.3 ps on average with 36.3 ps of skew, 24.28 mW of standard-cell power on the workload and 10.22% of it when idle, the abutted pair at +431.0 ps setup and +62.3 ps hold at worst, 16 of 16 chains shifting. The hand-off folder holds 15 files, with ``COMMIT.txt`` naming commit 6800d40 and a clean tree.

CI (``.ci/run`` in another fresh clone of 6800d40, with the lock folder beside it and an empty ``HOME``) gave 8 passed, 0 failed in 5.0 minutes.
