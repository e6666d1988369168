Lane tie cells and outline
==========================

Cause
-----

The first synthesis of the lane tied every constant pin from one tie-high and
one tie-low net, and the layout then gave each tied pin a tie cell of its own
before sizing the outline. Most tied pins are the reset pins of registers that
have no reset (every flop of the kit has one) and the BIST inputs of the three
history SRAMs. The outline script counted those 2,193 tie cells (15,901 um2)
into the standard-cell area, so at 54% the lane came out 449.82 um tall instead
of about 441 um. The scan swap also made a tie cell of its own for the scan
enable and scan input pins, which the stitching then removed again.

Fix
---

Synthesis now shares each tie cell among a group of eight tied pins behind one
buffer, eight being the library's fanout limit. The layout still gives each
load of a tie cell its own tie cell, so a group costs one tie cell and one
buffer. The stock flow removes every buffer ahead of timing-driven placement,
so the placement hook marks the buffers behind tie cells as dont_touch
(``flow/common/ties.tcl``). The scan swap ties the scan pins to a net that a
tie cell already drives. The clock gate ``sg13g2_slgcp_1``, which the clock
gate wrapper instantiates, is also freed from synthesis's default bar.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Tie cells at the floorplan
     - 2,193 (15,901 um2)
     - 278, with 274 group buffers
   * - Tie cells after placement
     - 980
     - 276 (2,003 um2), with 274 group buffers (1,989 um2)
   * - Lane outline
     - 2200.00 x 449.82 um
     - 2200.00 x 438.48 um (116 rows of 3.78 um)
   * - Utilization at the floorplan
     - 54.1%
     - 54.4%
   * - Standard-cell area after placement
     - 283,634 um2
     - 279,924 um2
   * - Setup slack after placement (slow, ideal clocks)
     - +0.729 ns
     - +0.731 ns

From ``build/bbfb_lane/floorplan.rpt`` and ``place.rpt``::

    die          2200.00 x 438.48 um
    core         (4.80 3.78) to (2195.04 434.70) um
    utilization  54.4% of the core less the macros
    worst slack max 0.731

Open points
-----------

The layout warns that 96 of the group buffers drive more wire than it would
like on a constant net. Their pins are resets and SRAM test inputs that never
switch. No sign-off check covers crosstalk onto them, and none was run.
