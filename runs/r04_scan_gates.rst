r04: second whole sign-off run and the scan shift simulation
============================================================

The second whole sign-off run, on the design rerouted from M2, ended SIGNOFF OPEN with only the record item open. Setup slack at SS was +23.4 ps and hold at FF +4.8 ps in func, the core_clk tree had a mean arrival of 210 ps and 35.6 ps of skew, and IR drop was 1.94%.

The project's own scan shift simulation of the final netlist then failed:

.. code-block:: text

   scan_chains_passed 13 of 16 (7812 flops)

Diagnosis
---------

Synthesis inferred 11 clock gates in the scale unit and the sequencer and tied their test enables low. In shift mode those gates stayed shut, so the 59 flops behind them never clocked, and chains 9, 10 and 11 did not pass the pattern. The sign-off run holds ``scan_en`` at 0 in its gate simulation and does not trace chains, so it could not see this. The floorplan check had held only the scan flops' enables to ``scan_en``, not those of the clock gates.

Fix
---

The scan swap stage now joins the test enable of every clock gate to ``scan_en`` and removes the tie cells that are left, and stops on a gate whose test enable is driven by anything else. The floorplan check now also holds every clock gate's test enable to ``scan_en``. It failed on the placed design of this run (248 gates, 11 of them shut) and passed after the fix.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - Clock gates with their test enable on scan_en
     - 237 of 248
     - 248 of 248
   * - Chains that pass the shift simulation
     - 13 of 16
     - 16 of 16
