Top band on the synthesized netlist
===================================

The first layout of the top on its synthesized netlist and the hardened lane's
abstract (2200 x 438.48 um) sized the band from the measured cell area at the
specification's starting utilization of 52%. That band did not route, and the
runs below found what it takes.

Sizing at the target
--------------------

Synthesis gave 11,862 standard cells and 182,563 um2, and the scan swap adds
27,768 um2. At 52% of the core less the lanes and the fill-table SRAMs, the
band comes to 57 rows (215.46 um), which leaves six rows (22.68 um) under the
SRAMs. The floorplan check passed at 51.6%, and placement, the clock tree and
every clock target passed too. Global routing then failed with GRT-0116.

.. list-table:: Global routing of the 57-row band
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Edges short of physical tracks
     - Tightest area
   * - 1
     - SRAMs 150 um and 100 um from the ends, density 0.60
     - 18,848
     - 1,399
     - 264%
   * - 2
     - SRAMs 40 um and 20 um from the ends, centre 1252 um wide
     - 10,690
     - 668
     - 179%
   * - 3
     - as 2, placement density 0.75
     - 6,404
     - 328
     - 187%
   * - 4
     - as 3, reserves of 0.5, 0.25 and 0.1 on Metal2, Metal3 and Metal5
     - 3,000
     - 173
     - 199%

In run 1 the overflow was horizontal on Metal3 in the strips (11,158 of
20,861 congestion counts) and at the lane pin clusters in the centre. A cut
through the band under fill 1 crossed 633 nets, against about 460 tracks that
Metal3 in the strip and Metal5 over the SRAMs give there. Most of them came
from logic that the centre could not hold at a density of 0.60: the reorder
buffer and the host interface spread along the strips, and their repeaters
stood in the strip rows, so their nets could not climb over the SRAMs.

Narrow band ends and a density of 0.75 kept the centre's logic in the centre
and cut the overflow by two thirds. What remained lay in the strips themselves,
along the SRAM pins, where each SRAM's 64 read registers, the shared write bus
and the bit masks meet. Smaller routing reserves (run 4) moved it, but 173
gcell edges still had more wires than tracks.

First decision
--------------

The strip under the SRAMs needs more rows than the utilization target leaves.
The floorplan takes the larger of the rows that 52% gives and the SRAM height
plus a least number of strip rows (``TOP_STRIP_ROWS``). A floor of nine rows
(band of 60 rows) routed globally, with 6,083 tracks over the reserves and 10
gcell edges short of tracks, at setup +1.204 ns and hold +0.109 ns. It started
at 46.9%, so the floorplan check failed its utilization item.

Its detailed route then showed that the Metal5 supply straps over the SRAMs
stood in the way of the band's buses (``core_route.rst``). With the straps
raised, a floor of seven rows was tried again.

Final band
----------

.. list-table:: Band by strip rows
   :header-rows: 1

   * - Figure
     - 6 rows
     - 7 rows
     - 9 rows
   * - Band
     - 57 rows, 215.46 um
     - 58 rows, 219.24 um
     - 60 rows, 226.80 um
   * - Die
     - 4450.00 x 1092.42 um
     - 4450.00 x 1096.20 um
     - 4450.00 x 1103.76 um
   * - Starting utilization
     - 51.6%
     - 50.7%
     - 46.9%
   * - Global route, over the reserves
     - 6,404 tracks, 328 edges short (straps at 18 um)
     - 8,236 tracks, 56 edges short (straps at 31 um)
     - 6,118 tracks, none short (straps at 31 um)
   * - Detailed route
     - not reached
     - no violations
     - no violations
   * - Floorplan check
     - pass
     - pass
     - utilization fails

The floorplan keeps a floor of seven strip rows. The 52% target alone gives 57
rows for the synthesized netlist of the time, so the floor adds one row, and
the start stays within one row of the target, as the floorplan check allows.

What was not checked
--------------------

Eight strip rows were not tried, and the seven-row band has less spare routing
than the nine-row band, so a larger netlist can overflow it again. The runs used the RTL of the working tree at
the time, which changed between runs (11,862 to 12,002 cells), and the lane's
views of its run in progress.
