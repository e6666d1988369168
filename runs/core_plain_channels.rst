Plain channels and the neighbouring runs
========================================

Release_6 routed at its committed settings and at four, seven and eight
threads, but its neighbours at placement densities 0.70 and 0.80 failed
global route (``runs/core_buses.rst``). This record finds the cause in the
two channels between the lanes, takes the rows out of them, and repeats the
neighbouring runs. Every run is of the top, from the lane of release_6,
whose final DEF each clean release run below reproduced byte for byte.

Cause
-----

The plan keeps the channels plain: they carry the sample and kick buses and
``clk_s`` (the plan, "Floorplan"). The flow left the channels' rows in place,
and the placer filled them. Release_6's final database, read with an odb
script, holds these cells in the channels, fill and decap left out:

.. list-table:: Cells in the channels, release_6
   :header-rows: 1

   * - Channel
     - Cells
     - Most of them
   * - south
     - 445
     - 204 hold delay cells of the sample inputs, 89 port buffers, 60 sample
       registers, 48 ``sg13g2_and2_1`` of the sample logic, 11 inverters,
       10 tie cells and a few of the scheduler's gates
   * - north
     - 77
     - 41 ``sg13g2_buf_8`` of the kick outputs and 17 kick registers

Each cell in a channel adds nets that run up and down it to the band, and the
cells' pins take Metal2, which the router already holds back by 0.65 for pin
access. At global route the south channel's mid-height line carried 83 nets
against the router's 47 tracks, and the router's own messages put the
failures there:

* density 0.80 (core_route_36): 212 nets must cross the band's edge
  against the channels' 106 tracks (GRT-1285), so the first global route
  failed (GRT-0116);
* density 0.70 (core_route_35): 814 nets must cross the edge of the area from
  (2188.8, 424.8) to (4430.0, 662.4) um, the east half of the band with the
  channels' mouths, against 701 tracks, so the route after the repairs
  failed (GRT-0232); the tightest area lay at the south channel's mouth.

A congestion report of the committed run shows the same places as over
capacity (the strips under ``u_ram0`` and ``u_ram1``, and the south
channel); the committed run reached an accepted route and the neighbours
did not.

Change
------

Commit a8f0ac5 makes the channels plain:

* ``flow/bbfb_core/channels.tcl`` takes out the 230 rows that the lanes leave
  in the two channels, once the rows are cut at the macros, and fails if a
  row beside a lane lies outside a channel. No cell can stand in a channel.
* The channels' Metal4 supply pair, which fed those rows, goes
  (``flow/bbfb_core/pdn.tcl``). The TopMetal1 columns in the channel stay and
  feed the band's rails at the channels' mouths.
* Metal2 keeps the reserve of Metal4 (0.15) in the channels, which have no
  cell pins, and a region cut of 0.57 outside them brings it back to 0.65
  there (``TOP_CHANNEL_ADJUSTMENTS``, ``TOP_OUTSIDE_CHANNEL_CUTS``). The
  router cuts a region's capacity after the layer's adjustment and rounds
  each gcell down: on release_6's clock tree database a whole-die cut of 0.57
  gave 36,613 Metal2 tracks against 36,614 at 0.65, and the plain quotient of
  0.588 gave 30,990.

The utilization of the plan counts the channels' area as before, so the
starting utilization does not change (``make check-floorplan-core``).

Runs
----

Each run below is a fresh build folder, at seven threads unless the table
says otherwise. Global route figures are ``make strip-usage`` and the
router's log; "first global route" is the route before the repairs.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Run
     - Settings
     - Result
   * - core_route_37
     - a8f0ac5, placement density 0.75
     - first global route accepted, total congestion 5,487 tracks against
       6,701 for release_6; route after the repairs accepted, setup
       +0.879 ns, hold +0.113 ns (estimated); detailed route clean in
       26 minutes; final report -0.413 ns on one table read net
       (``u_table.output_q[0][47]`` to ``u_table.row_data[47]``, whose
       ``sg13g2_buf_1`` drives 0.59 pF); clock targets on the final database
       pass at both corners without the ECO's clock edits
   * - core_route_38
     - a8f0ac5, placement density 0.70
     - first global route accepted (8,705), route after the repairs
       accepted, setup +0.349 ns, hold +0.063 ns (estimated). Detailed route
       stopped by the stage's one-hour limit at 2,563 violations, most of
       them Metal5 and TopMetal1 shorts and spacing over and under the west
       half of ``u_ram2`` (x 2800 to 3100 um)
   * - core_route_39
     - a8f0ac5, placement density 0.80
     - first global route accepted (5,936), setup +0.890 ns, hold
       +0.111 ns (estimated); detailed route clean
   * - core_route_40
     - the layout inputs of a8f0ac5, density 0.75, four threads
     - placement, global route and detailed route DEFs equal to
       core_route_37's
   * - core_route_41
     - a8f0ac5 (clean clone), density 0.75, eight threads
     - the same DEFs as core_route_37
   * - release_7
     - clean clone of a8f0ac5 with an empty build, density 0.75
     - lane DEF equal to release_6's, top route and final DEFs equal to
       core_route_37's
   * - core_eco_13
     - c255f66 on release_7's final database: no clock edit, no pin buffer
     - detailed route and antenna rounds clean, setup +0.702 ns, hold
       +0.113 ns; equal to the same ECO on core_route_37 (DEF)
   * - core_band_16
     - as core_route_37 with each pin strip held to 40% cell density during
       global placement (a placement blockage with a density cap)
     - first global route 5,744 (0.75), 9,567 (0.70), 5,256 (0.80): no
       better at 0.70, where the strip under ``u_ram1`` carried more
       overflow (3,456 tracks against 2,713). Not kept; runs at 0.70 and
       0.80 stopped after their first global route

At density 0.70 the centre's logic spread into the strips under ``u_ram0``
and ``u_ram2``: placed cell area there rose from 38.7% and 29.7% of the
strip (density 0.75) to 47.1% and 49.6%, with 2,835 um2 of ``u_reorder`` in
the strip under ``u_ram2``, where the detailed router then stopped.

.. list-table:: Global route, release_6 against the plain channels (``make strip-usage``)
   :header-rows: 1

   * - Figure
     - release_6 (0.75)
     - core_route_37 (0.75)
     - core_route_39 (0.80)
   * - south and north channel, nets / router capacity
     - 83 / 47 and 51 / 47
     - 52 / 96 and 57 / 96
     - 52 / 94 and 57 / 96
   * - busiest strip cut, nets / capacity (at ``u_ram1``'s east edge)
     - 129 / 90
     - 136 / 90
     - 117 / 90
   * - Metal5 over ``u_ram1``'s east edge
     - 215 / 194
     - 210 / 194
     - 204 / 194
   * - climbs onto ``u_ram1`` and ``u_ram2`` (TopMetal1)
     - 155 / 161 and 160 / 165
     - 166 / 161 and 159 / 165
     - 158 / 161 and 164 / 165
   * - repeaters in the strips
     - 1,347
     - 1,350
     - 1,384

Density 0.80 as the committed setting
-------------------------------------

Since 0.70 did not route and 0.80 did, with the lower strip load, commit
7acb691 moved the committed density to 0.80, and a run at 0.85 was started
as its neighbour. The move was taken back in 5837666:

* core_route_42 (core_route_39 carried to its final stage): setup
  +0.997 ns, hold +0.087 ns on the extracted wires, but the port registers
  read 2.534 to 2.672 ns at the slow corner against 2.50 +- 0.15 ns, and the
  table SRAMs' offsets reached -0.749 ns against the bound of -0.75 ns;
* core_eco_14, its ECO with one root delay buffer taken out for the port
  registers: the ECO's detailed route left 29 violations over the west half
  of ``u_ram2`` (Metal5 and TopMetal1, "more nets than tracks"), and the
  extraction stopped on 38 shorts (RCX-0577);
* the run at 0.85 passed global route (setup +0.708 ns, hold +0.077 ns
  estimated) and was stopped in detailed route at 37 violations after 32
  passes, once 0.80 was not kept. It is no result. A clean release run of
  7acb691 and its runs at four and eight threads were stopped at the same
  time, before detailed routing ended.

At 0.75 the routed top meets the skew schedule with no clock edit and its
ECO routes clean, so the release keeps 0.75, and its neighbour at 0.70 is
the one that does not route.

The release run and its ECO
---------------------------

Release_7 is a clean clone of a8f0ac5 with an empty build. Its ECO with no
listed edits (core_eco_13, c255f66) routed clean, but its whole sign-off with
``--record`` failed two checks, and the run was stopped once they were known:

* antenna: ``net16956`` broke the Metal5 rule at ``_12073_/A2`` (ratio 248.10
  against 200). It is a table read net from an ``sg13g2_buf_1`` at (1033,
  463) um to two ``sg13g2_a22oi_1`` of the west row select at (1624, 486) um,
  690 um of wire;
* electrical: ``_12241_/B_N`` and ``_14858_/B1`` read a 2.877 ns edge at the
  slow corner against 2.507 ns. Their net ``net18231``, driven by the
  ``sg13g2_buf_4`` that the ECO's own repair put on the table read net of
  ``u_table.row_data[47]``, spans 500 um but the router takes it 3,098 um
  round the crowded strip under ``u_ram1``.

Commit 34957fa lists both in the ECO's settings: a buffer beside
``_12073_/A2`` (``ECO_PIN_BUFFERS``), which takes the long wire off the
select's small gate, and ``sg13g2_buf_16`` for the driver of ``net18231``
(``ECO_RESIZE``). That ECO (core_eco_15) rerouted 373 nets and routed clean:
setup +0.650 ns, hold +0.113 ns in the flow's report.

The ECO probe, one more buffer on a
table bus net (``u_ram1`` A_DIN[25], the table write data, as in
core_eco_9), ran on core_route_37's final database with the same settings
(core_eco_16): detailed route clean, setup +0.705 ns, hold +0.113 ns.

What was not run
----------------

The run at density 0.70 was not given more than the stage's one hour, and no
change was tried that keeps the centre's logic out of the strip under
``u_ram2`` at that density beyond the density cap of core_band_16. The
strips' own load (136 nets against 90 at the busiest cut) was not changed.
The tables of the integration notes that name release_6 (pins, supply
columns, port timing, TCK, scan chains, diodes) were not measured again on
release_7 for this record; the integration notes were brought to release_7's
figures afterwards.
