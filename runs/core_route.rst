Top route 1
===========

This is the first routed run of ``bbfb_core``: the synthesized top netlist,
the hardened lane's abstract and timing views placed four times, the 60-row
band of ``core_band.rst`` and the clock tree of ``core_clock.rst``.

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

Results
-------

.. list-table:: Stages of route 1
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
     - 46.9%
     -
     -
   * - Placement
     - 14,898
     - 231,635
     - 51.2%
     - +0.047
     - -0.503 (ideal clocks)
   * - Clock tree
     - 14,660
     - 232,829
     - 51.5%
     - +0.989
     - +0.105
   * - Global route
     - 16,024
     - 241,703
     - 53.4%
     - +1.018
     - +0.106
   * - Final, extracted
     - 16,031
     - 241,742
     - 53.5%
     - +0.976
     - +0.111

Both modes are met at both corners with no negative slack. The table below
times the final DEF with the extracted parasitics in a session of one corner,
as sign-off does, with the lane's timing view of that corner.

.. list-table:: Timing of the routed top, one corner a session
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - TNS (ns)
   * - func
     - slow
     - +0.957
     - +0.196
     - 0
   * - func
     - fast
     - +2.971
     - +0.090
     - 0
   * - shift
     - slow
     - +2.969
     - +0.100
     - 0
   * - shift
     - fast
     - +3.605
     - +0.014
     - 0

The worst shift hold path ends at ``u_axi.s_axi_bvalid`` on its functional
input, timed by TCK in shift mode with 0.014 ns to spare.

Global routing left 6,118 tracks over the reserved capacity on 2,756 gcell
edges, every one with free tracks, and the tightest area at 143% near the
east end of fill 1. Detailed routing ended with no violations and 1,668,469 um
of wire. The flow placed 880 antenna diodes beside the lanes' inputs and the gates
that the lanes drive, and its repair added 37 more on long wires. Its last
antenna check found none.

.. list-table:: Clock targets on the routed database with its parasitics
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Limit
   * - Largest insertion delay of a top register (ns)
     - 2.559
     - 1.118
     - 5.1
   * - Skew outside the schedule (ns)
     - 0.154
     - 0.091
     - 0.7
   * - Table SRAM offset, worst (ns)
     - -0.660
     - -0.277
     - -0.60 and -0.25, each within 0.15
   * - Port register insertion, worst (ns)
     - 2.460
     - 1.054
     - 2.50 and 1.10, each within 0.15
   * - Hold buffers
     - 70 cells, 0.31% of the cell area
     - same
     - under 10%

The lanes' pins arrive at 1.30 to 1.34 ns (slow) and 0.56 to 0.59 ns (fast),
1.09 to 1.13 ns and 0.46 to 0.48 ns ahead of the top's mean register arrival.
The lane's timing view gives a clock latency of 1.09 ns and more at the slow
corner and 0.49 ns and more at the fast corner, so the lanes' registers lie
within about 0.1 ns of the top's.

What failed or was not checked
------------------------------

* The floorplan check fails its utilization item (46.9%), as ``core_band.rst``
  explains. Its other 16 items pass: lane orientations, 50 um channels, pins
  in the channels and the band, SRAM orientation, eight chains of 1,249 to
  1,251 with a lockup latch at each passage into a lane, and routing layers.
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

The picture ``core_route.png`` shows the routed top, drawn from the routed DEF
by the flow's picture script and scaled to 1,600 pixels.

.. image:: core_route.png
   :alt: Routed top with the four lanes and the band
