Top outline and band for release 1.2
====================================

Release 1.1 started the top at 49.81% against the specification's 52%, and
its band of 58 rows routed only because the first global route was allowed
to end with congestion (``runs/core_outline.rst``). Release 1.2 narrows the
two plain channels from 50 um to 30 um and gives the band a 59th row. The die
then stays within the die-area goal, the strips under the fill-table SRAMs
get an eighth row, and the starting utilization rises to 50.41%. The lane and
its views are those of release 1.0. Every run below is of the top, at seven
threads unless the table says otherwise. Each was judged at global route,
and detailed routing started only from a global route that the router
accepted without the congestion allowance.

Outline
-------

The channel is as narrow as the kick pins allow: 57 pins in pairs on Metal2
and Metal4, one pair every two tracks, span 27.36 um, and keep 1 um clear of
each lane. With 30 um channels the die is 4430.00 x 1099.98 um
(4,872,911 um2, goal at most 4,878,100 um2). With 50 um channels a 59th row
made the die 4,894,911 um2, over the goal (core_route_17 of release 1.1).

.. list-table:: Starting utilization, ``make check-floorplan-core``
   :header-rows: 1

   * - Outline
     - Starting utilization
     - Allowed (one row)
   * - release 1.1: 50 um channels, 58 rows
     - 49.81%
     - 49.91% to 54.09%
   * - release 1.2: 30 um channels, 59 rows (core_route_26)
     - 50.41%
     - 49.89% to 54.11%

The east lanes are mirrored, so their TopMetal1 straps lie 20 um west of the
west lanes' phase once the lane-to-lane step is 2230 um rather than
2250 um. The grid now takes each half's columns from its own lanes
(``flow/bbfb_core/columns.tcl``).

Runs
----

.. list-table:: Attempts at the 1.2 outline
   :header-rows: 1

   * - Run
     - Change, and the reason for it
     - Result
   * - core_band_11
     - 30 um channels and 59 rows, with the 1.1 grid of one phase
     - first global route accepted; not continued, since the east lanes'
       straps were off the grid's phase
   * - core_band_12
     - 30 um channels and 58 rows (53.6% by the floorplan's own count)
     - first global route accepted, the global route after the repairs
       failed (GRT-0232): 380 nets against fewer tracks under ``u_ram2``
   * - core_route_21
     - 59 rows, the grid in two phases
     - global route accepted, detailed route clean; the channel's ground
       column had lost its vias to the rails (the grid step left out its
       stripe), and the final report stopped on VSS (PSM-0069)
   * - core_route_22
     - as 21, with the channel's ground column laid by the same loop as the
       other columns
     - first global route failed (GRT-0116): 403 nets against 269 tracks
       around the west half of ``u_ram2``
   * - core_route_23
     - as 22, with the placer's own buffering off
       (``GPL_KEEP_OVERFLOW = 0``)
     - global route accepted; stopped in detailed routing while the next
       run was prepared; the same settings later became core_route_26
   * - core_route_24
     - as 22, with the channel ground column's rail vias kept out of the
       band, where they close tracks at the channels' mouths
     - the global route after the repairs failed (GRT-0232): 467 nets
       against 342 tracks around ``u_ram0`` and ``u_ram1``
   * - core_route_25
     - as 24 at eight threads
     - the same failure as 24
   * - core_band_13
     - as 24 with Metal3 in the strips at the upper layers' reserve (0.15
       in place of 0.5, by region)
     - first global route failed (GRT-0116): 206 nets must leave the band
       through the channels, 104 tracks
   * - core_band_14
     - as 13 with soft placement blockages over the channels, which held
       221 cells of the centre's logic next to the band
     - first global route failed: 441 nets against 306 tracks around the
       west half of ``u_ram2``
   * - core_band_15
     - as 14 without the Metal3 change
     - the same, 441 nets against 261 tracks
   * - core_route_26
     - as 23 (the committed settings), decap ahead of detailed routing
     - global route accepted, detailed route clean, whole flow and ECO
       (core_eco_7) passed
   * - core_route_27
     - as 26 at eight threads, the probe of the margin
     - global route accepted, detailed route clean

Neither the Metal3 reserve in the strips nor the blockages over the channels
were kept: each run with them failed, and each change alters the layout
before global routing as much as it relieves the strips.

What the margin is
------------------

The router accepted the first global route of core_route_26 and of the
probe at eight threads without the congestion allowance, and the detailed
router cleared both in nine iterations, where release 1.1 needed 25. This is
the router's own verdict. The strips still carry more nets than the router
leaves free after its reserve on each layer, although fewer than their raw
tracks, and six of the eleven runs of the 59-row band with neighbouring
settings failed. Read the margin as thin.

.. list-table:: Global route of core_route_26, nets / router capacity / raw tracks (``make strip-usage``)
   :header-rows: 1

   * - Cut
     - Metal3 in the strip
     - Metal5 in the strip
     - Metal5 over the SRAM
     - TopMetal1 onto the SRAM
   * - ``u_ram1``, east edge
     - 64 / 33 / 69
     - 62 / 57 / 69
     - 193 / 194 / 463
     - 152 / 98 / 345 (whole width)
   * - ``u_ram2``, west edge
     - 58 / 32 / 69
     - 50 / 45 / 69
     - 129 / 356 / 463
     - 141 / 101 / 344 (whole width)
   * - south channel, mid-height
     - Metal2 26 / 12 / 62
     - Metal4 32 / 32 / 62
     -
     -

The strips hold 1,362 repeaters in core_route_26, against 1,423 in
core_band_11. Without the placer's buffering, the repairs at placement and
after the clock tree make about as many. So the setting changed where the
repeaters stand more than how many there are, and the runs do not show why
it routed in both runs that used it. The fill table's buses were not changed
(a shared read bus or write data registered at each SRAM is a change of the
RTL and the architecture), and they remain the strips' main load.

Decap
-----

With ``pre_drt.tcl`` the route stage fills the free sites with 9,430
sg13g2_decap_8 and sg13g2_decap_4 cells (and fill cells in the gaps that
they leave) ahead of the detailed router. The ECO places them again before
its own detailed route. Their design-rule probe is ``runs/decap_drc.rst``,
and the sign-off figures before and after are in the README.

Port registers and table SRAMs
------------------------------

.. list-table:: core_route_26, extracted wires (``make clock-targets-core``)
   :header-rows: 1

   * - Entry
     - Plan, slow / fast
     - Slow
     - Fast
   * - port registers, insertion from ``clk_s``
     - 2.50 / 1.10 ns
     - 2.503 to 2.587 ns
     - 1.000 to 1.034 ns
   * - table SRAM offset
     - -0.60 / -0.25 ns
     - -0.627 to -0.613 ns
     - -0.251 to -0.244 ns

The table SRAMs lie within 27 ps of plan. The port registers lie within
87 ps at the slow corner and 100 ps at the fast corner, inside the schedule's
150 ps but not within half of it. The root delay moves both corners the same
way. At the clock tree step four root buffers added 0.29 ns slow and
0.14 ns fast, about 0.07 and 0.03 ns a buffer. One buffer less would put the
fast corner about 134 ps from plan, and one more the slow corner about
160 ps, against 100 ps now. The tree's fast-to-slow ratio (0.40) lies under the plan's (0.44),
and no count of root buffers puts both corners within 75 ps. The root delay
is still aimed on the global routes with the bias of ``flow/bbfb_core/grt.tcl``,
not from the extracted tree.

What was not checked
--------------------

Each setting ran once at the thread count named. The runs that failed were
not continued to find whether the detailed router would have cleared them.
No attempt changed the fill table's buses.
