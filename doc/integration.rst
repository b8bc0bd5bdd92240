Integration notes
=================

BILBY-M2L is delivered as one hard macro that you place 64 times, in eight rows of eight engines. This page tells you what you receive, how the engines of a row abut, how your grid joins their supply pins, and what the accelerator must provide at the pins in each mode. The behaviour at the ports is in the interface specification, and the arithmetic and floorplan in the block plan.

Deliverables
------------

Release 3.4 delivers the layout of releases 3.2 and 3.3 unchanged. Its parasitics are the extraction of the final layout with the platform's via resistances, the kind of extraction that the sign-off and the ECO stage time, and its timing views, SDCs and the figures of this page that rest on the parasitics were written and measured from that SPEF (run r34). Its GDS, abstract, netlist and scan description equal those of release 3.2. Release 3.3 added the check of the seam that two abutted engines form and the sign-off's DRC over more of the die (see Abutment seam). Release 3.2 has the RTL and the function of release 3.1, and its standard cells leak about half as much at SS (see Power). It runs a pair in exactly 8 cycles per unit of rank at every rank from 10 to 32, and it reads its factors in the bank word format of release 3.0 (see Resets and row-level rules). ``make seq-equiv`` finds all 16 modules equal in text to those of release 3.2 (run r32), as it found them equal to release 3.1's in run r29. The layout has new cells. Before routing, every LVT cell whose paths keep 48 ps of setup slack on the global routes was swapped to its RVT twin, most flops and much of the logic among them, and the layout of run r29 holds 30,545 RVT cells. The clock tree, the clock gates, the memory clock buffers, the spares and the scan enable tree kept their cells, and the ECO stage repairs setup at 800 ps to 19 ps. The release keeps the macro places of release 3.1 and the outline, the pin places and layers and the M9 supply straps of releases 1.2 to 3.1, so it drops into the array's floorplan unchanged. The one layout is signed off at two clock grades, and you choose the grade by the constraints that you time it with.

.. list-table:: Sign-off of release 3.2 (run r29)
   :header-rows: 1

   * - Level
     - core_clk
     - Setup slack, func at SS
     - Hold slack, func at FF
     - Result
   * - ``bilby_m2l_1250``
     - 800 ps (1.25 GHz)
     - +19.9 ps
     - +6.5 ps
     - SIGNOFF PASS, 28 checks
   * - ``bilby_m2l``
     - 889 ps (1.125 GHz)
     - +70.3 ps
     - +6.5 ps
     - SIGNOFF PASS, 28 checks

``make handoff`` collects the views of release 3.4 into ``build/handoff/`` and builds any that are missing first. They all come from the routed layout in ``build/final``. The target stops if a file is missing or empty, or if the timing views, the abstract and the SDC were not written from that layout. Release 3.4 is commit 39fff82, release 3.3 commit f0d64ea and release 3.2 commit f882e12. The figures on this page are those of run r29, the development run of their layout, unless a figure names another run. Every layout stage of the run's hand-off found its inputs unchanged.

Run r29 passed the sign-off at both levels with 28 checks each, the lock among them. The run recorded its figures, so the record comparison did not apply. Of the 19 own checks of ``make signoff-own``, 18 passed on the same layout. They are ``make flowcheck``, ``make xcheck``, ``make views``, ``make views-check``, ``make abut``, ``make pins-check``, ``make views-handoff``, ``make handoff-sdc-check``, ``make seq-equiv`` and ``make metrics`` (power at both grades, cell census, clock latency, gated and SLVT shares, utilization and scan shift), with their self-tests and ``make rule4-selftest``.

``make metrics-selftest`` failed in run r29 because of a weakness in the self-test, not in the layout. Its planted SLVT fault turned every second LVT cell into SLVT, and with most cells now RVT that gave 20.43% SLVT cells, under the limit of 35%, so the SLVT share check passed the planted layout. Commit f882e12 plants SLVT in every second LVT or RVT cell and changes no input of the layout, and with it the self-test passed on the same layout. In run r30 a clean clone of commit f882e12 rebuilt the same layout (the same input hash), passed both levels with 29 checks, the lock and the record among them, and ``--release``, and passed all 19 own checks. ``make handoff`` then delivered the views from a clean tree.

In run r32 a clean clone of commit f0d64ea rebuilt the same layout again, passed both levels with 29 checks and ``--release``, and passed all 22 own checks, the seam checks among them. ``make handoff-compare`` found the 15 files of its hand-off equal to those of release 3.2, the GDS once the stream's dates of release 3.2's file are zeroed.

In run r34 a clean clone of commit 39fff82 rebuilt the same layout, passed both levels with 29 checks and ``--release``, and passed all 24 own checks. Among them, ``make spef-check`` extracts the final DEF afresh with the platform's via resistances and found the final stage's SPEF, the views' source and the hand-off's SPEF equal to it. ``make handoff-compare`` found the hand-off equal to that of run r33, the SPEF without its date line. The GDS, abstract, netlist and scan description equal release 3.2's, and the SPEF, the six Liberty views and the four SDCs differ.

The abstract keeps the pins of release 1.2. ``make pins-check`` compares it with the pin plan ``constraints/bilby_m2l_pins.csv``, which was written from the abstract of release 1.2, and passes on all 824 pins and the outline (run r29).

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
   * - Timing in functional mode at SS, TT and FF
     - ``bilby_m2l_func_SS.lib``, ``bilby_m2l_func_TT.lib``, ``bilby_m2l_func_FF.lib``
     - ``flow/views.tcl``, one mode and corner per session
   * - Timing in shift mode at SS, TT and FF
     - ``bilby_m2l_shift_SS.lib``, ``bilby_m2l_shift_TT.lib``, ``bilby_m2l_shift_FF.lib``
     - ``flow/views.tcl``, one mode and corner per session
   * - Netlist
     - ``bilby_m2l.v``
     - the final layout database
   * - Parasitics
     - ``bilby_m2l.spef``
     - extraction of the final layout with the platform's via resistances (``flow/extract.tcl``), from which the timing views and the SDCs' reference pins are taken
   * - Constraints at 1.125 GHz (core_clk 889 ps)
     - ``bilby_m2l_func.sdc``, ``bilby_m2l_shift.sdc``
     - ``flow/handoff_sdc.tcl``, from the constraints of ``constraints/`` and the routed netlist
   * - Constraints at 1.25 GHz (core_clk 800 ps)
     - ``bilby_m2l_1250_func.sdc``, ``bilby_m2l_1250_shift.sdc``
     - ``flow/handoff_sdc.tcl``, from the constraints of ``constraints/`` and the routed netlist
   * - Scan description
     - ``bilby_m2l.scan``
     - ``scripts/scan_chains.py``
   * - Source of the hand-off
     - ``COMMIT.txt``
     - ``flow/views.mk``: the commit, whether the work tree was clean, the build folder and the hash of the layout's inputs
   * - Checksums
     - ``SHA256SUMS``
     - ``flow/views.mk``

Each SDC stands alone. It holds plain constraint commands with every value worked out and every port named, sources no other file and sets no variable, so any SDC reader can load it. The block's own constraints count each port budget from the mean clock arrival at the block's registers, through ``at_mean_arrival`` of the sign-off command's ``/opt/signoff/sdc.tcl``, which the hand-off does not include. The delivered files carry the outcome instead: each port delay counts from the clock pin of one register, given by ``-reference_pin``, which is the register whose arrival lies nearest the mean of its clock at SS, TT and FF together. Scan shifts at 10 ns at both grades, so the two shift SDCs differ in their title only.

The reference pins are names of the delivered netlist, so the SDC times the block from ``bilby_m2l.v`` and ``bilby_m2l.spef``. Where you time the engine from its Liberty views, take the budgets of the SDC against your own clock arrival at the engine, as the Clocks section describes.

.. list-table:: Reference pins of the delivered SDC (run r34)
   :header-rows: 1

   * - Clock
     - Reference pin, every grade and mode
     - Largest distance from the mean arrival at SS, TT and FF
   * - core_clk
     - ``u_factor_loader.g_forward[3].west_slice[3]$_DFF_P_/CLK``
     - 0.12 ps
   * - cfg_clk
     - ``u_control_port.ctl_rdata[21]$_SDFF_PP0_/CLK``
     - 0.43 ps

``make handoff-sdc`` writes the four files. An OpenROAD session reads the routed netlist and its parasitics at the three corners with the block's constraints and records every constraint command as it is called. A second session reads the written file back, and the timer's own listing of the constraints must equal that of the source, port delays and reference pins included. The comments of the source, the reasons for the case analysis and the exceptions among them, are carried over.

``make handoff-sdc-check`` loads each delivered SDC in OpenSTA with the delivered netlist and SPEF and the kit's libraries at SS, TT and FF. An empty folder is mounted over the sign-off installation for that session alone, and the session stops unless it finds that folder empty. The check fails on an error, on a warning other than those of the kit's libraries and of the physical cells that have no timing view, on any item that ``check_setup`` lists (unconstrained ends among them), on a negative slack, on a missing file and when the session cannot run. It also fails on a command that is not a plain constraint or that names a file.

.. list-table:: Worst slack with the delivered SDC in OpenSTA, ps (run r34, ``make handoff-sdc-check``)
   :header-rows: 1

   * - SDC
     - Setup at SS
     - Hold at FF
   * - ``bilby_m2l_1250_func.sdc``
     - +19.9
     - +5.4
   * - ``bilby_m2l_func.sdc``
     - +70.2
     - +5.4
   * - ``bilby_m2l_1250_shift.sdc`` and ``bilby_m2l_shift.sdc``
     - +4024.6
     - +5.4

The sign-off reads +19.9, +70.3 and +6.5 ps on the same kind of extraction. It picks the reference pin at each corner separately, while the delivered SDC keeps one pin for all three corners. The worst hold end is ``u_charge_queue.g_entry[0].first``, reached from ``chg_first``, whose hold slack moves with the early clock arrival at the reference pin.

In shift mode OpenSTA loses the rising clock edge behind every clock gate if it reads the kit's sequential libraries unchanged. ``scan_en`` at 1 decides the ``when`` condition ``(ENA) + (!ENA * SE)`` of the gate's conditional clock arc, and the timer then turns off the gate's unconditional arc, the only one with a rising edge. The sign-off and ``make handoff-sdc-check`` read copies of those libraries with that condition removed from the ten clock gate arcs of each file. Do the same when you time shift mode in OpenSTA, or the ends behind the clock gates are left unconstrained. That count was taken on the release 2.0 layout only (18,724 ends) and was not repeated on later releases.

``make handoff-sdc-selftest`` shows the check failing on the functional SDC of release 2.0, which stops at ``source /opt/signoff/sdc.tcl`` because the file cannot be read in the session, on a copy without the port delays of ``res_ready``, on one whose core_clk reference pin is not in the netlist, on a missing SPEF and with no timer. It also shows the read-back comparison of ``make handoff-sdc`` failing on the copy without the port delays of ``res_ready``. The writer wraps the reference pins of release 3.2 onto the next line, and the script of the self-test that renames the core_clk reference pin allows for that. It passed on the files of run r34.

The memories are the platform's fakeram7 macros. Their Liberty has a typical corner only, so every figure that rests on it, the memory read and hold times among them, is an estimate.

Outline and pins
----------------

The macro is a 2:1 rectangle, long east-west, 264.222 x 131.76 um. Signals use M1 to M7 inside the macro. The LEF blocks M1 to M8 over the whole outline apart from the pins, and M9 everywhere except along the supply pins (see Supply connection).

Every ``fac_in`` pin on the west edge has its ``fac_out`` twin on the east edge at the same offset and on the same layer (M4 or M6). Two engines placed side by side with no gap therefore connect straight across, with no routing between them. The charge port and ``chg_ready`` lie on the north edge, on M5 and M7, over the centre column. The result port, the credits, the control port, both clocks, both resets and the scan pins lie on the south edge, with core_clk at the middle of the edge.

Abutment seam
-------------

When two engines abut, the east edge of the western engine and the west edge of the eastern engine become one seam, and the shapes on both sides must keep the layers' spacing across it. In the layout of release 3.2 only M4 and M6 shapes come within a layer's spacing of either edge (run r31). All 1,269 of them are on factor nets: the 534 pin shapes, each of which meets its twin at the same height and depth, and the wires and via landings of those nets that lie within 0.037 um of the edge. Each of them faces only its twin's net across the seam. No M1 to M3, M5, M7, M8 or M9 shape and no cut lies that close to an edge, so the router used neither the first nor the last M3, M5 or M7 track. The nearest M5 wire lies 0.048 um inside the west edge and 0.054 um inside the east edge, and the nearest M7 wire 0.064 um inside the west edge.

.. figure:: seam.png

   Seam of two abutted engines, 1.2 um on each side, over y = 65.7 to 67.3 um (run r31). M4 is blue, M5 green, M6 red, M7 orange and the cuts are white. The factor pins run straight across the seam, and the vias that join them stand back from it.

The edges hold no routing blockage, because none is needed in this layout. The block plan (Abutment seam) gives the band of each layer and the rule. Every layout is held to it by ``make seam-check`` and by ``make seam-drc``, which runs the flow's KLayout deck over 3 um on each side of the seam of two abutted engines and compares the markers with those of each engine alone. In run r31 the pair showed 3,784 markers, all of which the engines alone show at the same places. They are the deck's markers in the 17 rules that the sign-off leaves unjudged and the cuts of the strip's own edges. ``make seam-selftest`` shows both checks failing on the layout with two M5 wires planted on the first west track and the last east track, 0.006 um apart in the pair.

DRC coverage
~~~~~~~~~~~~

The sign-off's DRC runs the flow's deck on windows of the die. The die has 378 windows of 9.786 x 9.411 um, and each run draws 76 of them. Release 3.2's layout was checked in its sign-off run and in ten more runs with other seeds (run r31), which drew 222 of the 378 windows, all with no marker outside the unjudged rules. The other 156 were never drawn. Run r31 lists them by position with what they hold. Most lie over the memories, whose layout is a black box, so that only the routing above them is there to check, and 19 hold only routing, most of them along the west and east edges. ``make seam-drc`` runs the flow's deck over the 3 um next to the west and east edges along the die's full height.

Supply connection
-----------------

The supply pins are the engine's top straps on M9, which is the kit's top routing layer and runs north to south. They are placed by the power grid script from the grid settings, and are the same in every build of this floorplan (abstract of run r29).

.. list-table:: Supply pins, in um from the south-west corner
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width
     - Pitch
     - West edge of the first strap
     - South and north ends
   * - VSS
     - M9
     - 16
     - 1.6
     - 16.2
     - 4.33
     - 1.071 and 130.689
   * - VDD
     - M9
     - 16
     - 1.6
     - 16.2
     - 7.53
     - 1.071 and 130.689

Each VDD strap lies 1.6 um east of a VSS strap. The straps end at the outer edges of the outermost rails, 1.071 um inside the south and north edges, so they do not reach either edge. Nothing lies above M9, and engines in neighbouring rows do not touch pin to pin, so your grid must join the pins on M9 itself.

Place M9 straps of your own exactly over the engine's straps, at the same x positions and no wider than 1.6 um, and run them north to south over every row. Each of your straps overlaps an engine strap along its whole length, and that overlap is the connection. Join your M9 straps to your M8 mesh only outside the engine outlines, in the channels between rows and beyond the array, because the abstract blocks M8 over the whole engine.

The strap positions repeat with each engine and not at one pitch along the row. The engine is 264.222 um wide, which is not a multiple of 16.2 um, so in a row of eight abutted engines the first VSS strap of engine k (k = 0 to 7) lies 264.222 k + 4.33 um from the row's west edge, and the first VSS strap of an engine lies 21.222 um east of the last VSS strap of its western neighbour. A row that is flipped north to south keeps the same strap positions and ends.

In the abstract the M9 blockage leaves 1 um free on each side of every strap over the full height of the engine, which is the kit's M9 spacing for a 1.6 um wide wire on a long run. Your straps can therefore enter across the north and south edges and run on over the pins. ``flow/views.tcl`` opens the blockage along the pins only after it has checked that no other M9 shape of the engine lies there.

The abstract blocks M1 to M8 over the whole outline, and the threshold-voltage implant layers of the cells in the layout. The layout of run r29 uses LVT, RVT and SLVT cells, so its abstract blocks LVTN, LVTP, RVTN, RVTP, SLVTN and SLVTP. Its pins and supply straps are those of release 1.2.

``make views-supply``, which ``make views-check`` runs first, holds the written abstract to this description. Both nets must have shapes on M9 only, at the width, pitch and offsets of the grid settings over the core's full height, and no M9 blockage may come within 1 um of a strap. ``scripts/check_implants.py`` then reads the final DEF and requires a blockage on both implant layers of every threshold voltage that its cells use. ``make views-selftest`` shows the check failing on an abstract with one VDD strap moved by one M9 track (0.08 um), on one with M9 blocked over the whole outline and on one without the RVTN blockage.

Timing views
------------

There is one Liberty view for each mode and corner. Each view was written in a session of its own, with only that corner's cell libraries loaded, from the mode's constraints with the built clock tree propagated. The constraints' driving cells are left out, so that every arc starts at the engine's own pins.

.. list-table:: Views by mode
   :header-rows: 1

   * - Mode
     - Views
     - Clocks
     - Held by case analysis
     - Use for
   * - func
     - ``bilby_m2l_func_SS.lib``, ``_TT``, ``_FF``
     - written with core_clk at 889 ps and cfg_clk at 4 ns, used for both grades
     - ``scan_en`` = 0, ``scan_mode`` = 0
     - functional timing of the accelerator
   * - shift
     - ``bilby_m2l_shift_SS.lib``, ``_TT``, ``_FF``
     - both at 10 ns
     - ``scan_mode`` = 1
     - scan shift and capture cycles

``scan_mode`` is a static pin in both modes. Every view holds it by case analysis, so no view has an arc on it, and that is expected. Tie it to 0 in functional operation and to 1 for test, and set the same case analysis in your own constraints. ``scan_en`` is held at 0 in the functional views and has no arc there. The shift views leave it free, because it switches between shift and capture cycles, so they carry its setup and hold arcs to both clocks. The scan flops check their scan input whatever ``scan_en`` is, so ``scan_in`` and ``scan_out`` have the same arcs in both views. Use the shift views when you time the chains at 10 ns.

The functional views serve both grades, because their arcs do not depend on the period. Time them with your own core_clk period, 800 ps or 889 ps, and with the port budgets of the grade's SDC.

``make views-check`` times each view as the extracted block is timed, on the delivered SPEF, in the same mode and at the same corner, and compares every port's setup and hold slack, clock-to-output arrival and the clock insertion, as written and again with driven inputs and a smaller load. Every item must agree within 10 ps.

.. list-table:: Worst difference between view and extracted block, ps (run r34, the layout of run r29)
   :header-rows: 1

   * - View
     - Setup
     - Hold
     - Clock to output
     - Insertion
   * - func SS
     - 2.83
     - 0.44
     - -0.81
     - -0.62
   * - func TT
     - 2.75
     - 0.42
     - -0.64
     - -0.77
   * - func FF
     - 2.72
     - 0.30
     - -0.63
     - -0.52
   * - shift SS
     - 2.83
     - 0.44
     - -0.81
     - -0.89
   * - shift TT
     - 2.76
     - 0.42
     - -0.64
     - -0.77
   * - shift FF
     - 2.72
     - 0.30
     - -0.63
     - -0.67

Each view has 6,568 items. ``make views-selftest`` shows the check failing on a functional view with one clock-to-output arc 20 ps slower, on a shift view with a ``scan_in`` setup 20 ps longer and on one with a ``scan_out`` clock-to-output 20 ps slower. The view writer itself fails on a view without clock arcs, and on a shift view in which ``scan_en`` has no setup or hold arc.

Clocks
------

In functional mode core_clk runs at 800 ps at the 1.25 GHz grade (level ``bilby_m2l_1250``) and at 889 ps at the 1.125 GHz grade (level ``bilby_m2l``), and cfg_clk runs at 4 ns at both. They are asynchronous to each other. Both run at 10 ns in shift mode. The port budgets of the timing views count from the mean clock arrival at the engine's registers, because the accelerator balances its clock tree at the engines. Balance your tree to the core_clk pin with the insertion delay that the Liberty views carry, and the budgets of the interface hold between abutted engines.

The views carry the engine's own clock insertion as clock tree arcs on the clock pins, the same in both modes. The figures below are for a rising edge with no transition at the pin and without derates. With the derates of the constraints, the insertion from the core_clk pin to the registers at SS is 241.5 ps on average and 258.3 ps at most, with 34.0 ps of skew, and the clock pins of the memories are reached 35.1 to 41.7 ps ahead of the mean register arrival (run r34, ``make clock-latency`` on the delivered SPEF).

.. list-table:: Clock insertion in the views, ps (run r34, the layout of run r29)
   :header-rows: 1

   * - Corner
     - core_clk earliest
     - core_clk latest
     - cfg_clk earliest
     - cfg_clk latest
   * - SS
     - 166.8
     - 230.6
     - 98.3
     - 113.0
   * - TT
     - 126.1
     - 177.5
     - 75.7
     - 88.4
   * - FF
     - 103.0
     - 148.8
     - 62.3
     - 74.4

The factor stream crosses two engines and the gap between them in one cycle, so each engine's west input and east output budget is 55% of the period, which is 440 ps at 800 ps and 489 ps at 889 ps. ``make abut`` times two abutted engines from the functional views alone at both periods, and every one of the 267 links meets setup and hold.

.. list-table:: Worst slack of two abutted engines over the 267 links, ps (run r34, ``make abut``)
   :header-rows: 1

   * - core_clk
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - 800 ps
     - +282.8
     - +193.3
     - +512.3
     - +101.2
   * - 889 ps
     - +371.8
     - +193.3
     - +601.3
     - +101.2

Resets and row-level rules
--------------------------

Each domain has its own active-low reset, asserted asynchronously and released inside the engine. Hold ``core_rst_n`` low for at least 8 core_clk cycles and ``cfg_rst_n`` for at least 8 cfg_clk cycles. A core reset clears the forward path of the factor stream and both factor buffers, so reset the core of every engine of a row together with the row scheduler. After a row reset, the row scheduler sends no factor beat before the fourth rising edge of core_clk after ``core_rst_n`` rises, which is two cycles after a two-stage reset synchronizer of its own releases. A cfg reset alone leaves the core and its registers as they are.

In functional mode each reset input is timed into its reset synchronizer, and the functional views give it one setup arc, for the releasing edge, and no hold arc. In shift mode the synchronizers pass the reset inputs straight to the registers, so the shift views give setup arcs for both edges, at most 521.0 ps for ``core_rst_n`` and 313.1 ps for ``cfg_rst_n`` at SS (run r34 views). The block's constraints bound each reset to one period of its domain and drop its hold check. Constrain the reset nets of your design in the same way, because Liberty has no arc for such a bound.

The row scheduler sends each offset as 263 beats with the header last and at least 16 cycles between the six scale beats. It counts the ``res_free`` credits of all eight engines of its row before it loads a buffer again. An engine that has no pair for an offset must still be sent a release-only descriptor, or the row never gets its credit.

Load a row in the bank word format of release 3.0, which the interface specification gives under Bank words. Engines of releases 2.x read another format, so they cannot share a row with engines of releases 3.0 to 3.2. Software reads the format from the FORMAT register (address 0x006), which reads 1 on releases 3.0 to 3.2 and 0 on earlier engines.

With the charges of the next pairs queued and ``res_ready`` high, a pair takes exactly 8r cycles at every rank r from 10 to 32. Below rank 10 the weighting of the charges sets the interval. The ranks run of the testbench measured exactly 8r cycles a pair from rank 10 and 66 to 78 cycles at ranks 1 to 9 (run r29, in the sign-off at both levels). The pairs per offset that hide a load are given for every rank in the block plan (Pair interval). They assume that the last scale beat of a load comes at least 16 cycles before its header. A later one delays READY by up to 17 cycles, and the offset's first pair by as much.

Scan
----

There are 16 chains with 11,342 scan flops in all. Chains 0 to 14 are clocked by core_clk and hold 750 or 751 flops each, and chain 15 is clocked by cfg_clk and holds 83 (run r29). Shift with ``scan_en`` and ``scan_mode`` at 1. Every scan flop stores its scan input and drives its inverted output, so each chain inverts at every flop. The scan description gives, for each chain, its scan input and output, its length, the inversion from ``scan_in`` to each flop and from each flop to ``scan_out``, and the order of the flops. The reset synchronizers, the first stages of the control port's request and acknowledge synchronizers, and the two asynchronously cleared port registers, ``chg_ready`` and ``ctl_ack``, are not on a chain. ``make scan-shift`` passes a pattern through all 16 chains (run r29).

The CONTROL register (FWD_OFF, address 0x005) is an ordinary scan flop, on chain 11 in run r29, so test patterns load and observe it like any other register. While ``scan_mode`` is 1 the forward gating that it drives is forced off, so shift and capture see the full forward path. CONTROL may hold either value after a scan test. Apply a core reset, which clears it, before functional use.

The chains are stitched once the clock tree is built. Each core_clk chain takes the flops of whole leaves of the tree in a stripe of the die and visits the leaves from the latest to the earliest clock arrival. A shift path therefore stays on one leaf or goes to a leaf that is clocked no later, and few hold cells are needed before scan inputs (81 in run r29). The order changes with every layout, so take it from the scan description of the release and never from an earlier one.

``scan_en`` reaches every scan flop and every clock gate, 11,626 pins in all, through a buffer tree of six levels inside the engine: a buffer at the pin, one in the middle of the core, and then 3, 14, 81 and 485 buffers (run r29). The buffer in the middle drives at most 3 buffers, the next three levels at most 6 each and each leaf buffer at most 24 pins. Its insertion delay at SS was 324.4 ps at placement, so its setup time in the shift views is large. The figures below are the worst of rise and fall and of all chains, read at the first point of each table (no transition at the pins and no load). A negative setup time means that the pin may change after the clock edge at the clock pin.

.. list-table:: Scan pins in the shift views, ps (run r34, the layout of run r29)
   :header-rows: 1

   * - Arc
     - SS
     - TT
     - FF
   * - ``scan_en`` setup to core_clk
     - 274.3
     - 205.5
     - 170.0
   * - ``scan_en`` hold to core_clk
     - 48.0
     - 39.1
     - 37.6
   * - ``scan_en`` setup to cfg_clk
     - 290.8
     - 216.2
     - 178.1
   * - ``scan_en`` hold to cfg_clk
     - -73.1
     - -51.2
     - -36.6
   * - ``scan_in`` setup, chains 0 to 14
     - 40.0
     - 7.6
     - -9.6
   * - ``scan_in`` hold, chains 0 to 14
     - 149.9
     - 112.7
     - 94.6
   * - ``scan_in[15]`` setup and hold
     - 53.0 and 35.4
     - 23.1 and 32.4
     - 6.3 and 29.2
   * - ``scan_out`` clock to output, chains 0 to 14, earliest and latest
     - 310.2 and 448.5
     - 225.4 and 317.7
     - 177.5 and 244.2
   * - ``scan_out[15]`` clock to output, earliest and latest
     - 247.5 and 258.0
     - 174.7 and 181.1
     - 132.3 and 136.6

If you join ``scan_out`` of one engine to ``scan_in`` of the next on the same clock, the earliest clock-to-output exceeds the largest hold time at FF by 83.0 ps on the core_clk chains and by 103.1 ps on chain 15, before your wire and your clock skew between the two engines are counted. No check of this project times such a connection. Time it at the top from the shift views.

Spare cells
-----------

The layout holds 416 spare cells for a metal-only change, in 16 clusters of 26, and all of them are free in release 3.2 (run r29, ``make cell-census``). Each cluster sits at a point of the Spares section of ``flow/settings.tcl``, and ``flow/spares.tcl`` adds the cells after global placement, so that detailed placement legalizes them with the rest of the logic. Every spare is an LVT cell of drive x1 or x2.

.. list-table:: Spare cells by kind
   :header-rows: 1

   * - Cell
     - In each cluster
     - In all
   * - ``INVx1_ASAP7_75t_L``
     - 3
     - 48
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - 32
   * - ``BUFx2_ASAP7_75t_L``
     - 3
     - 48
   * - ``NAND2x1_ASAP7_75t_L``
     - 3
     - 48
   * - ``NOR2x1_ASAP7_75t_L``
     - 3
     - 48
   * - ``AOI21x1_ASAP7_75t_L``
     - 2
     - 32
   * - ``OAI21x1_ASAP7_75t_L``
     - 2
     - 32
   * - ``AOI22x1_ASAP7_75t_L``
     - 1
     - 16
   * - ``OAI22x1_ASAP7_75t_L``
     - 1
     - 16
   * - ``DFFHQNx1_ASAP7_75t_L``
     - 2
     - 32
   * - ``TIELOx1_ASAP7_75t_L``
     - 4
     - 64
   * - Total
     - 26
     - 416

Every instance name begins with ``spare_``, followed by the cluster, the kind of cell and a number within the cluster, for example ``spare_lanes_west_south_nand2x1_0``. The tie cells are named like the other spares (``spare_lanes_west_south_tielox1_0``), and their nets ``spare_<cluster>_low_<n>``. A script therefore finds all of them with ``get_cells spare_*``, and ``make cell-census`` counts them by master.

The clusters below are the bounding boxes of their cells in the final DEF of run r29, in um from the south-west corner of the die.

.. list-table:: Spare clusters as built
   :header-rows: 1

   * - Cluster
     - Region
     - x
     - y
   * - ``lanes_west_south``
     - lanes 0 to 7, south
     - 59.2 to 64.9
     - 23.8 to 24.8
   * - ``lanes_west_middle``
     - lanes 0 to 7, middle band
     - 59.0 to 65.4
     - 64.8 to 65.9
   * - ``lanes_west_north``
     - lanes 0 to 7, north
     - 59.1 to 64.7
     - 99.6 to 101.0
   * - ``lanes_east_south``
     - lanes 8 to 15, south
     - 199.3 to 204.7
     - 23.8 to 24.8
   * - ``lanes_east_middle``
     - lanes 8 to 15, middle band
     - 199.5 to 205.0
     - 64.5 to 66.2
   * - ``lanes_east_north``
     - lanes 8 to 15, north
     - 199.0 to 204.7
     - 99.6 to 100.4
   * - ``band_edge_west``
     - middle band, between ``u_bank_t0_b0`` and ``u_bank_t1_b0``
     - 25.2 to 30.8
     - 65.1 to 66.7
   * - ``band_west``
     - middle band, between ``u_bank_t0_b1`` and ``u_bank_t1_b1``
     - 92.5 to 99.1
     - 65.3 to 67.0
   * - ``band_east``
     - middle band, between ``u_bank_t0_b2`` and ``u_bank_t1_b2``
     - 165.4 to 171.3
     - 65.6 to 67.2
   * - ``band_edge_east``
     - middle band, between ``u_bank_t0_b3`` and ``u_bank_t1_b3``
     - 233.0 to 238.6
     - 65.3 to 67.0
   * - ``centre_west``
     - centre column, middle band
     - 119.0 to 124.3
     - 59.7 to 61.3
   * - ``centre_east``
     - centre column, middle band
     - 139.4 to 144.7
     - 59.1 to 61.0
   * - ``centre_north``
     - centre column, below the charge and scale memories
     - 129.2 to 134.6
     - 79.4 to 81.0
   * - ``centre_south``
     - centre column, south
     - 129.2 to 136.2
     - 31.6 to 32.9
   * - ``control_west``
     - control port and output formatter, south edge
     - 119.1 to 124.6
     - 7.8 to 8.9
   * - ``control_east``
     - control port and output formatter, south edge
     - 139.2 to 145.1
     - 7.6 to 8.9

Every spare input is tied low by a tie cell of its own cluster, which drives at most 12 inputs, and every spare output is left open. The gates and tie cells are under dont_touch, so no repair step sizes or removes them, and placement repair warns that their tie cells drive many pins. The flops are not under dont_touch, because the clock tree builder stops on a register under dont_touch when it moves the clock pin to a leaf net. Their D is tied low and their CLK was joined to core_clk before the clock tree was built. Each spare flop therefore has a leaf of the core_clk tree and the same insertion delay as the other registers. In run r29, three leaf buffers drive spare flops alone. The spare flops are not scan flops and lie on no chain, so the scan description and ``make flowcheck`` leave every ``spare_*`` flop out. The sign-off structure and equivalence checks accept the spares without an ``[[allow]]`` entry.

To use spares in a metal-only change, take the cells from the cluster nearest the logic that changes. Release each one with ``unset_dont_touch``, disconnect the inputs that you need from the tie net and connect them and the output to the new nets. Leave unused inputs on the tie net. For a new register bit, connect D and QN of a spare flop and keep its clock as it is. QN drives the complement of the stored bit. Then destroy the wires of every touched net and route those nets again, so that the cells and the base layers stay as they are.

Power
-----

The standard cells are measured with the sign-off power check on the final netlist and extraction, once on the sustained workload and once with the clocks running and no traffic, at SS (0.63 V, 100 C), TT and FF (``make idle-power``, run r29). Leakage rises steeply with temperature in the kit's libraries, so a package budget that counts idle engines should take the SS row. The leakage column gives the standard cells' leakage on the workload's activity and, in parentheses, on the idle activity, which leaves more cells in their leakier input states. It is the same at both clocks.

.. list-table:: Standard-cell power by corner and clock, mW (run r29, ``make idle-power``)
   :header-rows: 1

   * - Corner
     - Workload, 1.25 GHz
     - Idle, 1.25 GHz
     - Workload, 1.125 GHz
     - Idle, 1.125 GHz
     - Leakage
   * - SS
     - 21.48
     - 2.61 (12.17%)
     - 19.37
     - 2.41 (12.43%)
     - 0.401 (0.544)
   * - TT
     - 25.76
     - 2.62 (10.15%)
     - 23.19
     - 2.36 (10.19%)
     - 0.047 (0.065)
   * - FF
     - 33.55
     - 3.40 (10.15%)
     - 30.19
     - 3.07 (10.16%)
     - 0.028 (0.039)

The memories have typical views only, so their power is the TT estimate at every corner. On the workload they draw 68.5 mW at 1.25 GHz and 61.7 mW at 1.125 GHz, 1.289 mW of it leakage, and with no traffic 68.3 and 61.5 mW (run r29). Budget these figures as an estimate, and add them to each row of the table.

At SS the standard cells of release 3.1 leaked 0.754 mW on the workload's activity and 0.932 mW idle (run r28), so release 3.2 leaks 53% and 58% of that. Its idle power at SS is 2.61 and 2.41 mW, against 3.00 and 2.80 mW for release 3.1 (run r28).

At TT the engine draws the power below on the workload (run r29, the sign-off power check and ``make idle-power``).

.. list-table:: Power on the workload at TT, mW (run r29)
   :header-rows: 1

   * - Part
     - 1.25 GHz (800 ps)
     - 1.125 GHz (889 ps)
     - Release 3.1 (run r26), 800 / 889 ps
   * - Engine
     - 94.27
     - 84.91
     - 94.90 / 85.48
   * - Memories, estimate
     - 68.51
     - 61.72
     - 68.51 / 61.72
   * - Standard cells
     - 25.76
     - 23.19
     - 26.39 / 23.76
   * - Standard cells with clocks running and no traffic
     - 2.62 (10.15%)
     - 2.36 (10.19%)
     - 2.65 / 2.40
   * - Standard-cell saving with FWD_OFF at 1
     - 0.61
     - 0.55
     - 0.63 / 0.56

On the workload the standard cells stay within the budgets of the block plan at TT, 27.7 mW at 1.25 GHz and 24.9 mW at 1.125 GHz, and with no traffic within 2.71 and 2.46 mW. With no traffic they draw under 15% of the workload's power at every corner, and their leakage at SS stays under the plan's bounds of 0.452 mW on the workload and 0.559 mW idle. ``make idle-power`` passed at both grades in run r29.

With the M9 supply pins held ideal, the static drop inside the macro on the workload is 1.71% of the supply on VDD and 1.68% on VSS at 1.25 GHz, worst at the charge memory with 12.0 mV, and 1.54% and 1.52% at 1.125 GHz (run r29, the sign-off drop check, an estimate). The drop in your grid adds to it, and the two together must stay within 3% of the supply. Inside the engine the grid lays its own M5 straps at a 2.7 um pitch over every memory, joined to M4 and M6. They were added in run r18 for release 2.0, where they took the drop at 1.25 GHz from 2.15% to 1.71%.

.. list-table:: Share of the 3% drop limit (run r29)
   :header-rows: 1

   * - Grade
     - Drop in the engine
     - Limit of the engine
     - Left for your grid
   * - 1.25 GHz (800 ps)
     - 1.71%
     - 1.8%, a sign-off limit of ``bilby_m2l_1250``
     - 1.2%
   * - 1.125 GHz (889 ps)
     - 1.54%
     - 1.94%, as in release 1.2
     - 1.06%, as in release 1.2

Release 1.2 gave the engine 1.94% and your grid 1.06% at 1.125 GHz. At 1.25 GHz every current of the array rises about 1.13 times, so the share of your grid grows to about 1.2% and the engine is held to 1.8%. That limit stands in the locked limits of level ``bilby_m2l_1250``, so the sign-off itself fails a layout that exceeds it. At 1.125 GHz the budget of release 1.2 still holds, and the engine stays 0.40% below its share.
