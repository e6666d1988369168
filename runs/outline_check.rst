Layout inside the abstract's outline
====================================

The hand-off read-back compares each level's abstract with its layout. It now
also checks that every shape of the level's GDS, on every layer, lies inside
the abstract's outline (``ORIGIN`` and ``SIZE``) within 0.001 um. The shapes
are taken through the whole hierarchy, the standard cells, vias, SRAMs and
lanes included, by the bounding box of each layer, so the top's GDS is not
flattened. The check prints the reach past each side for every layer, with
the layer's name from the kit's KLayout layer properties, and fails naming
the five worst layers and sides, each with its count of shapes and the cell
that holds the one reaching farthest. An empty or unreadable layout fails, and
so does a cell placed in the layout without any shape.

You run it with ``make handoff-readback``, as part of the abstract against
layout step of ``scripts/readback_layout.py``. ``make
handoff-outline-selftest`` draws a small layout from the test abstract and
shows the check passing on it and failing once one TopMetal1 shape two cells
down reaches 0.63 um past the south side. ``make handoff-readback-selftest``
runs it too. The same case, a row well and a block shape past the other
sides, a layer that the kit does not name, a shape within the tolerance, an
empty layout, a placed block without shapes and an unreadable file are tests
in ``tests/test_handoff.py``.

Run on release 1.0
------------------

The check ran on both levels of the release run release_1 (release 1.0):
the top's ECO stream ``build/eco/eco.gds``, which is the hand-off
``bbfb_core.gds``, against the hand-off ``bbfb_core.lef``, and the lane's
``build/bbfb_lane/final.gds`` against its ``bbfb_lane.lef``. The rest of
``make handoff-readback`` (the timing views) was not run again.

.. list-table::
   :header-rows: 1

   * - Level
     - Layers with shapes
     - Cells placed by the level
     - Result
     - Time
   * - ``bbfb_lane``
     - 34
     - 71
     - PASS, every shape inside the outline
     - 0.6 s
   * - ``bbfb_core``
     - 36
     - 81
     - FAIL, 18 layers reach past the outline
     - 1.1 s

The lane's GDS lies inside its abstract's outline on every layer. The top's
GDS reaches past it on 18 layers, by up to 0.63 um. No shape reaches past the
east side.

.. list-table:: Reach of the top's layers past the outline (um)
   :header-rows: 1

   * - Layer
     - Name
     - West
     - South
     - East
     - North
   * - 1/0
     - Activ.drawing
     - 0
     - 0.150
     - 0
     - 0.150
   * - 6/0
     - Cont.drawing
     - 0
     - 0.080
     - 0
     - 0.080
   * - 8/0
     - Metal1.drawing
     - 0
     - 0.220
     - 0
     - 0.220
   * - 8/2
     - Metal1.pin
     - 0
     - 0.220
     - 0
     - 0.220
   * - 8/25
     - Metal1.text
     - 0
     - 0.020
     - 0
     - 0
   * - 10/0
     - Metal2.drawing
     - 0
     - 0.145
     - 0
     - 0.145
   * - 14/0
     - pSD.drawing
     - 0.070
     - 0.180
     - 0
     - 0.180
   * - 19/0
     - Via1.drawing
     - 0
     - 0.095
     - 0
     - 0.095
   * - 29/0
     - Via2.drawing
     - 0
     - 0.095
     - 0
     - 0.095
   * - 30/0
     - Metal3.drawing
     - 0
     - 0.100
     - 0
     - 0.100
   * - 31/0
     - NWell.drawing
     - 0.240
     - 0
     - 0
     - 0
   * - 49/0
     - Via3.drawing
     - 0
     - 0.095
     - 0
     - 0.095
   * - 50/0
     - Metal4.drawing
     - 0
     - 0.145
     - 0
     - 0.220
   * - 66/0
     - Via4.drawing
     - 0
     - 0.095
     - 0
     - 0
   * - 67/0
     - Metal5.drawing
     - 0
     - 0.310
     - 0
     - 0
   * - 125/0
     - TopVia1.drawing
     - 0
     - 0.210
     - 0
     - 0
   * - 126/0
     - TopMetal1.drawing
     - 0
     - 0.630
     - 0
     - 0.220
   * - 126/2
     - TopMetal1.pin
     - 0
     - 0.630
     - 0
     - 0.220

The other 18 layers lie inside the outline, among them GatPoly, the pin and
label layers of Metal2 to Metal5, the SRAM marker and the boundary.

Where the shapes lie
--------------------

The top's core fills its die, so three groups of shapes end past it.

* The VSS column on TopMetal1 in the channel between the lanes (x = 2203.9
  to 2206.1 um) runs from y = -0.63 to 1096.42 um. Its Metal5 strap and
  TopVia1 stack reach 0.31 and 0.21 um past the south side, and the via
  stacks down to the rails (Via1 to Via4) 0.095 um past both sides. The abstract's VSS pin holds the same
  rectangle, so the pin comparison passes.
* The cell rows on the die's south and north edges, which the two channels
  reach, have their Metal1 rails 0.22 um, pSD 0.18 um, Activ 0.15 um and
  Cont 0.08 um past the edge (``sg13g2_fill_8``, ``sg13g2_inv_8`` and
  ``sg13g2_buf_8`` among them).
* The cells at the band's west edge, at x = 0, have their NWell 0.24 um and
  pSD 0.07 um past the west side (112 NWell shapes, ``sg13g2_buf_1`` the
  farthest).

This is the overhang that the release record and the README list as a
weakness. The check now fails on them instead of letting the read-back pass.

.. code-block:: text

   readback: bbfb_core: reach past the outline (um)     west   south    east   north
   readback: bbfb_core:   31/0 NWell.drawing               0.240   0.000   0.000   0.000
   readback: bbfb_core:   126/0 TopMetal1.drawing          0.000   0.630   0.000   0.220
   readback: FAIL bbfb_core: 18 of 36 layers reach past the outline, the worst:
     126/0 TopMetal1.drawing 0.630 um south (shapes 4, the farthest in bbfb_core
     at 2203.900 -0.630 2206.100 1096.420); 126/2 TopMetal1.pin 0.630 um south
     (shapes 1, ...); 67/0 Metal5.drawing 0.310 um south (shapes 5, ...);
     31/0 NWell.drawing 0.240 um west (shapes 112, the farthest in sg13g2_buf_1
     at -0.240 546.070 2.160 548.490); 8/0 Metal1.drawing 0.220 um south (shapes 31, ...)
   readback: PASS bbfb_core: 246 pins (244 signal) of the abstract match the layout's pin shapes and labels
   readback: bbfb_core: 1 FAIL

   readback: PASS bbfb_lane: every shape on 34 layers, through 71 placed cells, lies inside the outline
   readback: bbfb_lane: every layout check PASS

What was not checked
--------------------

The check compares bounding boxes, so it gives the reach of each layer and
side, not every shape that reaches past it, and it counts those shapes only
for the five worst entries. It does not judge whether an overhang would break
a design rule next to a neighbour, and it does not check the abstract's own
pin shapes against its outline. The abstract's ``FOREIGN`` point must be the
origin, which both levels' abstracts have, or the check fails.
