Integration notes
=================

BILBY-M2L is delivered as one hard macro that you place 64 times, in eight rows of eight engines. This page tells you what you receive, how the engines of a row abut, and what the accelerator must provide at the pins. The behaviour at the ports is in the interface specification, and the arithmetic and floorplan in the block plan.

Deliverables
------------

``make handoff`` builds every view from a clean checkout into ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
   * - Layout
     - ``bilby_m2l.gds``
     - the layout flow and the GDS merge
   * - Abstract
     - ``bilby_m2l.lef``
     - ``flow/views.tcl``
   * - Timing at SS, TT and FF
     - ``bilby_m2l_SS.lib``, ``bilby_m2l_TT.lib``, ``bilby_m2l_FF.lib``
     - ``flow/views.tcl``, one corner per session
   * - Netlist
     - ``bilby_m2l.v``
     - the final layout database
   * - Parasitics
     - ``bilby_m2l.spef``
     - extraction of the final layout
   * - Constraints
     - ``bilby_m2l_func.sdc``, ``bilby_m2l_shift.sdc``
     - ``constraints/``
   * - Scan description
     - ``bilby_m2l.scan``
     - ``scripts/scan_chains.py``

The memories are the platform's fakeram7 macros. Their Liberty has a typical corner only, so every figure that rests on it, the memory read and hold times among them, is an estimate.

Outline and pins
----------------

The macro is a 2:1 rectangle, long east-west, 264.222 x 131.76 um. Its supply pins are the M9 straps, VDD and VSS, which your grid joins from above. Signals use M1 to M7 inside the macro, and the LEF blocks every layer over the whole outline apart from the pins.

Every ``fac_in`` pin on the west edge has its ``fac_out`` twin on the east edge at the same offset and on the same layer (M4 or M6). Two engines placed side by side with no gap therefore connect straight across, with no routing between them. The charge port and ``chg_ready`` lie on the north edge, on M5 and M7, over the centre column. The result port, the credits, the control port, both clocks, both resets and the scan pins lie on the south edge, with core_clk at the middle of the edge.

Clocks
------

core_clk runs at 889 ps in func and cfg_clk at 4 ns. They are asynchronous to each other. Both run at 10 ns in shift mode. The port budgets of the timing views count from the mean clock arrival at the engine's registers, because the accelerator balances its clock tree at the engines. Balance your tree to the core_clk pin with the insertion delay that the Liberty views carry, and the budgets of the interface hold between abutted engines.

The factor stream crosses two engines and the gap between them in one cycle: each engine's west input and east output budget is 55% of the period. Timed from the Liberty views alone, two abutted engines have at least +429.9 ps of setup and +131.0 ps of hold slack at SS, and +625.3 ps and +66.1 ps at FF, on all 267 links (run r05, ``make abut``). The views carry the engine's own clock insertion, 213.7 ps on average and 232.5 ps at most from the core_clk pin to the registers at SS (run r05, ``make clock-latency``), and match the extracted block within 1.8 ps at every corner (``make views-check``).

Resets and row-level rules
--------------------------

Each domain has its own active-low reset, asserted asynchronously and released inside the engine. Hold ``core_rst_n`` low for at least 8 core_clk cycles and ``cfg_rst_n`` for at least 8 cfg_clk cycles. A core reset clears the forward path of the factor stream and both factor buffers, so reset the core of every engine of a row together with the row scheduler. A cfg reset alone leaves the core and its registers as they are.

The row scheduler sends each offset as 263 beats with the header last and at least 16 cycles between the six scale beats. It counts the ``res_free`` credits of all eight engines of its row before it loads a buffer again. An engine that has no pair for an offset must still be sent a release-only descriptor, or the row never gets its credit.

Scan
----

There are 16 chains. Chains 0 to 14 are clocked by core_clk and chain 15 by cfg_clk. Shift with ``scan_en`` and ``scan_mode`` at 1. Every scan flop stores its scan input and drives its inverted output, so each chain inverts at every flop. The scan description gives, for each chain, its scan input and output, its length, the inversion from ``scan_in`` to each flop and from each flop to ``scan_out``, and the order of the flops. The reset synchronizers and the two asynchronously cleared port registers, ``chg_ready`` and ``ctl_ack``, are not on a chain.

Power
-----

With the M9 supply pins held ideal and 3 mW for each active memory, the static drop inside the macro is 1.94% of the supply on the sustained workload (run r05, an estimate). The drop in your grid adds to it, so the levels above have 1.06% of the 3% limit left. The workload draws 84.3 mW, of which 61.7 mW is the memories' estimate and 22.6 mW the standard cells. With clocks running and no traffic the standard cells draw 1.84 mW.
