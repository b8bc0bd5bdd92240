r03: first routed design and whole sign-off run
===============================================

The design was taken through clock tree, global and detailed routing, fill and GDS merge, and the whole sign-off run was started on it at commit 8aa4745 with the layout scripts of commit 93a3d44 in the work tree. It ended SIGNOFF FAIL on two checks.

.. code-block:: text

   drc     fail  3/4  rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along
                      the direction perpendicular to the M1 length' at (136.20, 77.36)
   record  error 0/1  run: runs/signoff.csv has no row for bilby_m2l

Every other check passed, among them slack with +20.0 ps of setup at SS and +6.6 ps of hold at FF in func, IR drop at 1.94%, LVS and the router's own checker with no marker.

Diagnosis
---------

The router had laid an M1 patch beside the V0 cut of a cell's pin, which the layout deck's V0 rule rejects and the router's checker does not see.

Fix
---

Signal wires start on M2, as on the platform's own flow. M1 keeps the cell pins and pin access. The routing check and the DRC deck then passed in an ``--only drc,routing,lvs,slack,clocks,electrical`` run on the rerouted design, and the record item stayed open until a run with ``--record``.

Not checked here
----------------

The DRC deck samples 76 of 378 windows of the die in each run. The other windows were not checked, and no other draw of windows was tried.
