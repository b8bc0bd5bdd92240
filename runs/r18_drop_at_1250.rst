r18: first sign-off at both grades, and the memories' supply straps
===================================================================

The first layout built for 800 ps (run r17, commit 04293ae) was signed off at both grades. Level ``bilby_m2l_1250`` passed 26 checks and failed three. Its power check refused the configuration, because the power run named ``test=workload`` while every bench run of its design file carries ``+period_ns=0.800``, so each level now names its own power run (commit 1e8846a). ``record`` failed because the level had no recorded figures yet. ``ir`` passed against the locked 3%, but at 1.8% it fails:

.. code-block:: text

   drop/VDD  2.0171 % (at most 3), 14.1 mV at u_charge_queue.u_charge_mem.u_macro (123.681, 119.904)
   drop/VSS  2.154 % (at most 3), 15.1 mV at u_charge_queue.u_charge_mem.u_macro (123.681, 119.52)

Level ``bilby_m2l`` at 889 ps passed 28 checks, with setup +96.7 ps, and failed only ``record``, whose figures were those of release 1.1.

Cause
-----

The supply voltages at the memories' pins (sign-off ``ir/VDD.voltage.csv``) show that the drop is local to the two small memories of the centre column:

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Area (um2)
     - VDD drop (mV)
   * - u_charge_queue.u_charge_mem
     - fakeram7_128x64
     - 361
     - 14.1
   * - u_scale_mem
     - fakeram7_256x32
     - 351
     - 10.5
   * - worst factor bank
     - fakeram7_64x256
     - 1,556
     - 5.4
   * - worst standard cell
     -
     -
     - 6.4

Every active memory draws 3.34 mW at 1.25 GHz, but the charge and scale memories draw it over less than a quarter of a bank's area. Their M4 supply pins joined only the core grid's M5 straps, 0.12 um wide at a 5.4 um pitch, so three straps of each net crossed the charge memory and one or two the scale memory, and the current ran along them to the M6 straps.

Fix
---

The macro grid now places its own M5 straps over every memory at 2.7 um, twice the core's density, and joins them to M4 below and M6 above (``flow/pdn.tcl``, ``macro_strap_pitch`` in the settings). The M9 straps, which are the block's supply pins, are unchanged. A trial in its own worktree at 4 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Core straps only
     - M5 straps at 2.7 um over the memories
   * - Drop VDD, VSS at 1.25 GHz
     - 2.02%, 2.15%
     - 1.71%, 1.68%
   * - Charge memory VDD drop
     - 14.1 mV
     - 12.0 mV
   * - Setup at SS, 800 ps (flow extraction), hold at FF
     - +23.4, +4.8 ps
     - +28.3, +6.3 ps
   * - Routed cells, ECO stage changes
     - 43,095, 43
     - 43,664, 29

The margin to 1.8% is small (0.09 points on VDD), and the memories' power is the locked estimate of 3.34 mW each.

Not adopted
-----------

The ECO stage changed 43 cells on the first layout, all for hold at FF on the charge queue's entry registers, which read -1.3 ps on the ECO's extraction against +4.5 ps on the router's. Padding hold at routing 8 ps past the margin instead of 3 cut the ECO stage to 16 cells, but raised the hold cells from 759 to 2,005 (limit 2,500), mostly on paths that met the margin. That trial was not adopted.
