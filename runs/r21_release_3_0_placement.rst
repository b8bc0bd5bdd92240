r21: first synthesis and placement of release 3.0 at 800 ps
===========================================================

The RTL of release 3.0 (commit f1e3b37) was synthesized and placed with the flow of release 2.0, the scan enable tree widened as below (commit f4b917d). Every setup end within 50 ps of zero was sorted into the path classes of release 2.0 and the new ones with ``make timing-ends ENDS_ODB=build/place/bilby_m2l.odb ENDS_SPEF= ENDS_BOUND_PS=50``, which times a placement at 800 ps with estimated wires and ideal clocks. Release 2.0's own placement (the build of run r19) was timed the same way for comparison.

First attempt
-------------

Placement stopped in the scan enable tree:

.. code-block:: text

   scan enable tree: 11595 loads, 276 buffers and inverters of earlier repairs removed
   scan enable tree: level 1, 2 BUFx16f_ASAP7_75t_L driving up to 2 loads each
   Error: place.tcl, 24 scan enable tree: the port buffer would drive 2 buffers, over its 1, so the tree needs another level

The holding buffer and the operand registers of the lanes add about 1,500 scan flops, and the tree's fanouts (1, 2, 6, 6, 6, 24) cover 10,368 loads. The buffer below the port buffer now drives three, which covers 15,552. The place stage's check of the tree with scan_en free found no slew or load violation.

Path classes at placement
-------------------------

.. list-table:: Setup ends within 50 ps at 800 ps, worst slack in ps and mean depth in cells
   :header-rows: 1

   * - Class
     - Release 2.0 ends
     - Release 2.0 worst
     - Release 3.0 ends
     - Release 3.0 worst
     - Release 3.0 depth
   * - Lane partial products
     - 181
     - +24.9
     - 291
     - +7.4
     - 20.3
   * - Operand broadcast (operand registers to the products)
     - 45
     - +22.7
     - 30
     - +10.6
     - 19.7
   * - Counters
     - 5
     - +26.6
     - 9
     - +11.5
     - 16.3
   * - Scale unit (multiplier and narrowing)
     - 19
     - +23.0
     - 19
     - +17.9
     - 17.8
   * - Drain and reduction (lanes to the A and B sums)
     - 13
     - +28.6
     - 37
     - +18.1
     - 18.7
   * - Accumulation loop
     - 42
     - +28.0
     - 82
     - +18.4
     - 19.1
   * - Output formatter
     - 2
     - +30.1
     - 2
     - +18.9
     - 13.5
   * - Wider reduction (sums to t with the offset)
     - 1
     - +35.2
     - 21
     - +20.2
     - 23.5
   * - Sequencer
     - 0
     -
     - 9
     - +26.9
     - 18.1
   * - Port paths
     - 1
     - +28.4
     - 3
     - +31.0
     - 11.0
   * - Operands of each lane (wq buffer and s bypass to the operand registers)
     - 0
     -
     - 54
     - +31.1
     - 15.9
   * - Look-ahead buffer
     - 0
     -
     - 0
     -
     -
   * - All
     - 309
     - +22.7
     - 557
     - +7.4
     -

No end fails. The lane classes lost 10 to 17 ps although the lanes' RTL is unchanged: the placement holds 47,018 cells at 62.0% against release 2.0's 59.5%, and its repair left the partial products two cells deeper. The new classes sit at +20 ps and more. The accumulation loop (finding T5) keeps positive slack with release 2.0's loop.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r19)
     - Release 3.0 (r21)
   * - Synthesized cells
     - 36,615
     - 41,276
   * - Placed cells (with taps)
     - 41,846
     - 47,018
   * - Standard-cell area at placement (um2)
     - 7,054.8
     - 7,889.4
   * - Utilization at placement
     - 59.5%
     - 62.0%
   * - SLVT share at placement
     - 15.4%
     - 15.5%
   * - Worst setup at placement (ps)
     - +22.7
     - +7.4

The same build then went on to the ECO stage and GDS in 4 minutes at 8 threads. Not checked in this run: the bench of release 3.0, which was not yet written, so function and power are left to the sign-off runs that follow.
