r31: the seam and the whole die under DRC, on the layout of release 3.2
=======================================================================

The layout is that of release 3.2 from run r30, a clean clone of commit f882e12. Its GDS streams to the same bytes as that of run r29 once the stream's dates are zeroed (``scripts/handoff_compare.py --digest``, ce8a023a…). The seam checks ran from commit 47b75fa, the die's DRC windows were drawn with ``signoff run signoff/bilby_m2l.toml --only drc --seed N -j 4``, each seed with its own ``--out``, three seeds side by side, and the windows were mapped with the script of commit e2cfa05.

Seam
----

``make seam-check`` took the band of each layer from the technology LEF's spacing rules, listed every shape of the final GDS in it with its net from the final DEF, and judged each one. The list is ``runs/r31_seam_shapes.csv``.

.. code-block:: text

   seam_check: M4 west: 199 metal, 134 pin, nearest 0.0000 um
   seam_check: M4 east: 223 metal, 134 pin, nearest 0.0000 um
   seam_check: M6 west: 180 metal, 133 pin, nearest 0.0000 um
   seam_check: M6 east: 133 metal, 133 pin, nearest 0.0000 um
   FIGURE seam_shapes 1269
   FIGURE seam_pins_meeting_twins 534
   FIGURE seam_faults 0
   seam_check: PASS

Only M4 and M6 shapes lie in a band, all within 0.037 um of the edge and all on factor nets. The 534 pin shapes meet their twins at the same height and depth. The 735 wires and via landings face only their twin's net, or nothing, across the seam. No shape on M1 to M3, M5 or M7 to M9 and no cut lies in its band, so the hazard of the block plan (Abutment seam) did not occur: the router used neither the first nor the last track of M3, M5 or M7. The nearest M5 wires lie 0.048 um inside the west edge and 0.054 um inside the east edge, on the second track from each, and the nearest M7 wire 0.064 um inside the west edge. Whether the router keeps off those tracks by rule or by chance was not found out, so every later layout is held to the check.

``make seam-drc`` ran the flow's KLayout deck, at 1 thread each, on a strip from 3 um west to 3 um east of the seam of two abutted engines, and on the same strip with each engine alone. Each strip was flattened first, so that every marker stands in the strip's coordinates.

.. code-block:: text

   seam_drc: pair strip, 3784 markers in 38 rules
   seam_drc: west strip, 2057 markers in 36 rules
   seam_drc: east strip, 1727 markers in 9 rules
   FIGURE seam_drc_faults 0
   seam_drc: PASS

Every marker of the pair appears at the same place in one of the engines alone. Those within 2.5 um of the seam are in M4.S.5, M5.S.5, V2.M3.AUX.2, V4.M5.AUX.2 and V5.M6.AUX.2, which the sign-off counts as stock markers and does not judge. The rest lie at the strip's cut edges. An earlier run of the check, before the strips were flattened, compared markers that the deck reported in the coordinates of subcells, and showed one marker that vanished in the pair; it was not used.

``make seam-selftest`` planted two M5 wires 1 um long at y = 10 um, one on the first west track (x = 0 to 0.024 um) and one on the last east track (x = 264.192 to 264.216 um), on nets of their own. Both checks failed as they must:

.. code-block:: text

   MISS west M5 wire (0.0000, 10.0000; 0.0240, 11.0000) seam_plant_west: not a factor net of this edge
   MISS east M5 wire (264.1920, 10.0000; 264.2160, 11.0000) seam_plant_east: not a factor net of this edge
   MISS M5.S.1 at edge: (264.216,11;264.216,10), found in the pair and in neither engine alone
   MISS M5.S.1 at edge: (264.222,10;264.222,11), found in the pair and in neither engine alone

The picture ``doc/seam.png`` is the pair around y = 66 um, drawn by ``make seam-drc``.

Since no fault was found, the floorplan gained no blockage and the layout of release 3.2 stays.

Whole die
---------

The sign-off divides the die into 27 x 14 = 378 windows of 9.786 x 9.411 um and runs the deck on 76 of them. Each window was placed by the routing cuts that its GDS holds. The sign-off run of r30 (the default draw) and ten more seeds drew these:

.. list-table::
   :header-rows: 1

   * - Draw
     - New windows
     - Windows so far
     - Judged markers
     - Stock markers
     - Seconds
   * - default (r30, ``--release``)
     - 76
     - 76
     - 0
     - 48,982
     - 840
   * - seed 1
     - 41
     - 117
     - 0
     - 50,221
     - 750
   * - seed 2
     - 32
     - 149
     - 0
     - 50,292
     - 749
   * - seed 3
     - 19
     - 168
     - 0
     - 49,838
     - 732
   * - seed 4
     - 13
     - 181
     - 0
     - 51,316
     - 913
   * - seed 5
     - 7
     - 188
     - 0
     - 51,981
     - 918
   * - seed 6
     - 14
     - 202
     - 0
     - 45,730
     - 883
   * - seed 7
     - 6
     - 208
     - 0
     - 50,655
     - 880
   * - seed 8
     - 7
     - 215
     - 0
     - 48,163
     - 862
   * - seed 9
     - 4
     - 219
     - 0
     - 48,919
     - 880
   * - seed 10
     - 3
     - 222
     - 0
     - 51,000
     - 931

A seed draws the same windows each time. ``make drc-die DRC_SEEDS=1`` repeated seed 1 afterwards and drew the same 76 windows, and the sign-off runs of ``make signoff`` and of ``--release`` in run r30 drew the same default windows.

Every run passed ``drc`` (the GDS held to the database, and the deck's 258 rules). No marker fell in a judged rule, so no marker needed a fix. The stock markers are in the 17 rules that the sign-off leaves unjudged, because stock blocks break them too: M1.S.2, LIG.S.4-5, LIG.LISD.S.7, LIG.SDT.S.8, GATE.S.1, GATE.ACTIVE.S.4 and V0.S.1 on the layers of the cells up to M1, and on the routing M4.S.3 to M4.S.5 (tip-to-tip spacing and parallel run length on adjacent tracks), M5.S.5, V1.S.4 (corner spacing of V1) and V2.M3.AUX.2 to V7.M8.AUX.2 (a via as wide as the wire above it).

Ten seeds drew 222 of the 378 windows, and the new windows per seed fell from 41 to 3, so more seeds would have added little. The draws favour windows with logic. The 156 windows never drawn hold:

.. list-table::
   :header-rows: 1

   * - Windows
     - What they hold
     - Where
   * - 104
     - part of a memory and the routing over it, no cell
     - over the ten memories
   * - 19
     - part of a memory, filler and tap cells and up to 120 logic cells
     - beside the memories
   * - 14
     - mostly filler cells, up to 243 logic cells
     - beside the memories and at the east and west ends of the rows
   * - 19
     - routing and supply straps only, no cell
     - columns 0 and 26 along the west and east edges, and two windows of the centre column

``runs/r31_drc_windows.rpt`` maps the union (north at the top) and lists each window never drawn by column, row and box, with its cells, memories, pins, wires and vias. ``runs/r31_drc_windows.csv`` gives the windows of every draw. The memories have no layout in the GDS (the platform's fakeram7 views are black boxes), so in the windows over them only the routing above the memories is there for a deck to check. The 3 um next to the west and east edges is covered over the die's full height by ``make seam-drc``, which runs the flow's deck and not the sign-off's.

What was not done
-----------------

No window was checked by the sign-off's deck beyond the 11 draws. The never-drawn windows were not run through the flow's deck either, because that would repeat the sign-off's check outside it.
