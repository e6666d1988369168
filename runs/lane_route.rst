Lane route 1
============

This is the first routed run of ``bbfb_lane`` that the skew schedule calls
lane route 1. It takes the lane from the synthesized netlist through the clock
tree, global and detailed routing and filler cells to the final database, GDS,
netlist and SPEF, and writes the views for the top.

Flow
----

Global routing keeps 65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5
in reserve, and routes the clock trunks on Metal4 and Metal5. After its own
repair the global route hook tunes the history SRAM taps (see the record of the
lane clock tree), repairs hold with a margin of 0.1 ns, and adds antenna diodes
(``sg13g2_antennanp``) with a 30% margin below each ratio. Detailed routing
starts only when the global route has no overflow and setup misses by no more
than 0.1 ns, and it is stopped after an hour. The rows are filled with fill
cells alone.

Results
-------

.. list-table:: Stages (both corners in one session, func mode)
   :header-rows: 1

   * - Stage
     - Wires
     - Setup WNS
     - Hold WNS
     - Overflow
     - Cell area
   * - Placement
     - estimate
     - +0.731 ns
     - not repaired
     -
     - 279,924 um2
   * - Clock tree
     - estimate
     - +1.160 ns
     - +0.103 ns
     -
     - 279,902 um2
   * - Global route
     - global routes
     - +1.266 ns
     - +0.130 ns
     - 0
     - 281,170 um2
   * - Detailed route
     - global routes
     - +1.267 ns
     - +0.130 ns
     - 0
     - 281,241 um2
   * - Final
     - extracted
     - +1.223 ns
     - +0.121 ns
     - 0
     - 281,241 um2

TNS is 0 at every stage for setup and hold. The router ended with no
violations and no antenna violations.

.. list-table:: Final database, one corner per session, func mode
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Setup WNS
     - +1.038 ns
     - +2.374 ns
   * - Hold WNS
     - +0.197 ns
     - +0.089 ns
   * - Insertion delay from ``clk``, latest register, derated
     - 1.247 ns
     - 0.582 ns
   * - Register arrival spread
     - 0.104 ns
     - 0.046 ns

.. list-table:: Area
   :header-rows: 1

   * - Figure
     - Value
   * - Outline
     - 2200.00 x 438.48 um
   * - Standard cells (fill cells aside)
     - 18,151 cells, 281,241 um2, 57.2% of the core less the SRAMs
   * - Hold buffers
     - 42 cells, 477 um2 (0.17% of the standard-cell area)
   * - Tie cells
     - 276 cells, 2,003 um2

The GDS holds vias on Via1 to Via4 and TopVia1, and the lane's 100 signal pins
on Metal2 with the pin datatype (10/2), so no copy of pin shapes is needed.
The placed netlist, with scan, proves equivalent to the RTL in functional mode.

From ``build/bbfb_lane/final.rpt``::

    utilization  57.2% of the core less the macros
    parasitics   extracted
    worst slack max 1.223
    worst slack min 0.121

Not checked
-----------

KLayout's DRC and LVS, IR drop and the sign-off timing with its own
extraction were not run. Both corners' SPEF files hold the same parasitics,
because the flow's extraction has one set of rules. The figures rest on the
SRAMs' Liberty views at each corner.

Picture
-------

``lane_route.png`` is generated: the route stage draws ``route.png`` from the
routed DEF with ``flow/common/picture.tcl`` at 1100 pixels wide, and the copy
here is reduced to 64 colours (``convert route.png -colors 64 PNG8:lane_route.png``).
