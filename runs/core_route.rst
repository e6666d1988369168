Top routes 1 and 2
==================

These are the first routed runs of ``bbfb_core``: the synthesized top netlist,
the hardened lane's abstract and timing views placed four times, the band of
``core_band.rst`` and the clock tree of ``core_clock.rst``. Route 1 used the
60-row band, and route 2, the one kept, the 58-row band.

Metal5 over the fill-table SRAMs
--------------------------------

The first detailed route of the 60-row band ended with 301 violations after
seven rounds, and the count rose again after the antenna repair. They lay over
fill 1 (x = 1000 to 1500 um, y = 482 to 501 um): Metal5 shorts and spacing,
and TopMetal1 spacing where nets hopped over the SRAM. That is where the band's
buses climb onto Metal5 right above the strip, and where the lower pair of
Metal5 supply straps (3 um wide, 18 um above the SRAM's edge) took 21 tracks.

The SRAM's VDD! pins on Metal4 run to 38.8 um in the periphery, so the lower
pair can stand higher. At 2 um wide, 2 um apart and 31 um above the edge it
still crosses them, and the 12 um below it are free for signals. The next
detailed route reached no violations.

.. list-table:: Detailed route before and after
   :header-rows: 1

   * - Figure
     - Straps at 18 um, 3 um wide
     - Straps at 31 um, 2 um wide
   * - Violations after detailed routing
     - 301 (108 Metal5 shorts, 72 TopMetal1 spacing)
     - 0
   * - Rounds after the antenna repair
     - 282 to 625 violations, stopped
     - 0 violations, no antenna violation

Route 1 on the 60-row band ended at setup +0.976 ns and hold +0.111 ns with
extracted wires, no negative slack in either mode at either corner (worst
hold +0.014 ns in shift mode at the fast corner), and every clock target met.
Its floorplan fails the utilization item of the floorplan check (46.9%).

Route 2 on the 58-row band
--------------------------

With the straps raised, the band of 58 rows (seven strip rows) routed too, and
its floorplan passes every item of the floorplan check. This is the layout
kept under ``build/bbfb_core``.

.. list-table:: Stages of route 2
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - Utilization
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - Floorplan (scan inserted)
     - 12,083
     - 212,432
     - 50.7%
     -
     -
   * - Placement
     - 15,010
     - 232,762
     - 55.6%
     - +0.187
     - -0.516 (ideal clocks)
   * - Clock tree
     - 15,373
     - 238,826
     - 57.1%
     - +0.701
     - +0.100
   * - Global route
     - 16,611
     - 247,767
     - 59.2%
     - +0.757
     - +0.105
   * - Final, extracted
     - 16,627
     - 247,854
     - 59.2%
     - +0.741
     - +0.101

Global routing left 8,236 tracks over the reserves on 3,609 gcell edges, 56 of
them short of physical tracks, with the tightest area at the north channel's
mouth (2217.6, 648.0). Detailed routing closed them with no violations and
1,746,287 um of wire. The flow placed 881 antenna diodes beside the lanes'
inputs and the gates that the lanes drive, and its repair added 41 more on
long wires. Its last antenna check found none.

Both modes are met at both corners with no negative slack. The table times the
final DEF with the extracted parasitics in a session of one corner, as
sign-off does, with the lane's timing view of that corner.

.. list-table:: Timing of route 2, one corner a session
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - TNS (ns)
   * - func
     - slow
     - +0.725
     - +0.125
     - 0
   * - func
     - fast
     - +2.933
     - +0.077
     - 0
   * - shift
     - slow
     - +3.205
     - +0.087
     - 0
   * - shift
     - fast
     - +3.651
     - +0.049
     - 0

.. list-table:: Clock targets of routes 1 and 2 with their parasitics
   :header-rows: 1

   * - Figure
     - Route 1, slow / fast
     - Route 2, slow / fast
     - Limit
   * - Largest insertion delay of a top register (ns)
     - 2.559 / 1.118
     - 2.598 / 1.093
     - 5.1
   * - Skew outside the schedule (ns)
     - 0.154 / 0.091
     - 0.290 / 0.125
     - 0.7
   * - Table SRAM offset, furthest from plan (ns)
     - -0.660 / -0.277
     - -0.404 / -0.121
     - -0.60 / -0.25, each within 0.15
   * - Port register insertion, furthest from plan (ns)
     - 2.460 / 1.054
     - 2.358 / 1.003
     - 2.50 / 1.10, each within 0.15
   * - Hold buffers
     - 70 cells, 0.31%
     - 96 cells, 0.33%
     - under 10%

Route 2 misses one entry of the skew schedule. With extracted wires the four
table SRAMs stand -0.578, -0.646, -0.736 and -0.402 ns from the mean at the
slow corner, so ``u_table.u_ram3`` lies 0.198 ns late of plan, 0.048 ns beyond
the tolerance. On the global routes, after the last tuning, it read -0.603 ns.
Its tap wire crosses the strip under fill 3, and the detailed route took it
longer than the global route foresaw. A third run tuned the taps once more
after the repairs at global route. It left ``u_ram0`` 0.161 ns late of plan
already on the global routes and was stopped, so the hook keeps the order of
route 2. A fourth run gave every tap a repeater halfway to its SRAM, to halve
the 2 mm tap wire of ``u_ram3``, but its incremental global route stopped with
GRT-0232 near fill 2 (177 gcell edges short of tracks), so it was not kept
either.

The lanes' pins arrive at 1.27 to 1.29 ns (slow), 1.11 to 1.13 ns ahead of the
top's mean register arrival of 2.398 ns. The lane's timing view gives a clock
latency of 1.09 ns and more at the slow corner, so the lanes' registers lie
within about 0.1 ns of the top's.

What failed or was not checked
------------------------------

* The table SRAM offset of ``u_ram3`` misses the plan at the slow corner by
  0.048 ns beyond the tolerance (clock targets, route 2).
* Sign-off's own timing was not run, because the project's configuration
  stopped at two lists of open items. The figures above come from the flow's
  extraction, timed by the router's timer.
* The stock flow extracts one set of rules, so ``final_slow.spef`` and
  ``final_fast.spef`` hold the same parasitics.
* Timing through the lanes rests on the lane's timing views of its run in
  progress. Flat timing across the levels was not run.
* The scan shift bench passed on the placed netlists of the top and the lane
  (``make scan-shift-core``): 1,315 bits through each of the eight chains of
  1,249 to 1,251 flops, through the lanes' chains and the 11 lockup latches,
  with none wrong. It has not been run on the routed netlist.

The picture ``core_route.png`` shows the routed top of route 6 (``core_taps.rst``), drawn from the
routed DEF by the flow's picture script and scaled to 1,600 pixels.

.. image:: core_route.png
   :alt: Routed top with the four lanes and the band
