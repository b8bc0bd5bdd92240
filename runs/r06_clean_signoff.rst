r06: make signoff from a clean checkout
=======================================

``make signoff`` was run in a fresh clone of commit 0a31703, with an empty ``build/`` and an empty home folder, to show that every result rebuilds from committed files with one target. It rebuilt every stage from synthesis to GDS and the scan description, ran the whole sign-off, and then the project's own checks. It took 31.7 minutes on 8 threads and exited 0.

.. code-block:: text

   SIGNOFF PASS bilby_m2l: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   12 passed, 0 failed

The record check, N/A in r05 because that run wrote ``runs/signoff.csv``, passed here with all 24 recorded figures equal, since the flow runs at a fixed thread count and repeats exactly. Setup slack at SS was again +22.0 ps, hold at FF +5.6 ps, power 84.3 mW and 30,438 synthesized cells.

The twelve own steps that passed are ``scandef-selftest``, ``flowcheck``, ``flowcheck-selftest``, ``metrics`` (gated share, SLVT share, utilization, clock latency, idle power, scan shift), ``metrics-selftest``, ``xcheck``, ``xcheck-bad``, ``views``, ``views-check``, ``abut``, ``views-selftest`` and ``handoff``. Their figures equal those of r05: idle cell power 8.14% of the workload's, 16 of 16 chains shifting, views within 1.81 ps of the extracted block.

The same build was then judged with the release bars, ``signoff run signoff/bilby_m2l.toml -j 8 --release --out build/signoff/release``, in 16.1 minutes:

.. code-block:: text

   SIGNOFF PASS bilby_m2l: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
