The strips' load at a lower placement density
==============================================

With plain channels (``runs/core_plain_channels.rst``) the top routed at its
committed placement density of 0.75, at four, seven and eight threads, and at
0.80, but not at 0.70, where the detailed route stopped at its one-hour limit
with 2,563 violations over and under the west half of ``u_ram2``
(core_route_38). This record finds where the lower density puts the cells,
changes the placement so that the strips keep the load that they carry at the
committed density, and repeats the neighbouring runs. Every run is of the
top, from the lane of release_6 and release_7, whose final DEF the release run
below reproduced byte for byte.

Cause
-----

The centre of the band, between ``u_ram1`` and ``u_ram2``, is 1,232 um wide
and holds most of the top's logic; the scheduler, crossbar and reorder buffer
sit there because the lanes' pins all face it (the plan, "Floorplan"). Each
strip under an SRAM is eight rows tall and carries the band's east-west buses.
An odb script read the cell area in each zone at the end of global placement
(fill, taps and macros left out; the output registers, which global placement
holds at their SRAM pins, take about 17% of each strip):

.. list-table:: Cell area at the end of global placement, share of the zone
   :header-rows: 1

   * - Zone
     - 0.75 (release_7)
     - 0.70 (core_route_38)
   * - centre, 274,761 um2
     - 63.2%
     - 60.9%
   * - strip under ``u_ram0``
     - 26.5%
     - 34.3% (1,900 um2 more, most of it the AXI slave)
   * - strip under ``u_ram1``
     - 39.5%
     - 38.6%
   * - strip under ``u_ram2``
     - 18.5%
     - 38.2% (4,700 um2 more, most of it the reorder buffer)
   * - strip under ``u_ram3``
     - 18.4%
     - 18.4%

At the lower target the placer leaves the centre emptier and spreads its
logic into the nearest free rows: the reorder buffer, which fills the centre's
east third up to ``u_ram2``, into the strip under ``u_ram2``, and the AXI
slave at the west end along the strip under ``u_ram0``. The reorder buffer's
cells in the strip reach the lanes' pins north of the band by climbing over
``u_ram2``: at global route of core_route_38 the climb onto ``u_ram2`` carried
210 nets against TopMetal1's 165 (41 of them on Metal4, which the SRAM
blocks), and the strip cut at its west end 130 against 77, where release_7
has 159 and 89. The detailed router's violations lay there.

Change tried
------------

A placement region cannot hold the centre's units: the placer fences every
other cell out of a region, and the cells left outside the centre would need
111% of the strips' and ends' rows (GPL-0301). Commit 55d6201 therefore
changed two placement hooks:

* ``flow/bbfb_core/centre_units.tcl`` (after global placement) finds the
  cells of the scheduler, crossbar and reorder buffer (registers by name,
  gates whose whole output cone ends at their registers or lane pins) and
  mirrors each one that stands in a strip about the strip's end into the
  centre, where the legalizer then finds their rows. It fails when it finds
  fewer than 1,000 such cells: with misspelt unit names it stopped with "only
  0 cells found", and with the committed names it found 6,593.
* ``flow/bbfb_core/global_place.tcl`` held the strip under ``u_ram0`` to 28%
  cell density during global placement (a placement blockage with a density,
  which ``flow/bbfb_core/place.tcl`` took out afterwards), the load that it
  carries at 0.75.

Commit 55d6201 was taken back in the commit that follows it, since its run
at density 0.80 did not route and its release trial did not meet the skew
schedule (below). The committed flow is again that of release_7.

Runs
----

Each run below is a fresh build folder of the top, at four threads unless the
table says otherwise; "first global route" is the route before the repairs,
with its total congestion from the router's log, and the strip figures are
``make strip-usage``.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Run
     - Settings
     - Result
   * - core_route_44
     - centre units moved, no cap; density 0.70; five threads
     - 273 cells (4,830 um2) moved; the strip under ``u_ram2`` ended
       placement at 29.8% (release_7 29.2%). Global route accepted, setup
       +0.924 ns, hold +0.114 ns (estimated); the climb onto ``u_ram2``
       162 / 165 and its strip cut 103 / 77. The cuts of the west pair rose
       (``u_ram0``'s east end 121 / 90, ``u_ram1``'s west end 120 / 90, the
       climb onto ``u_ram1`` 171 / 161), and the detailed router gave up after
       five rounds at 976 violations, most of them Metal5 and TopMetal1 over
       ``u_ram1`` and ``u_ram0`` (x 800 to 1600 um)
   * - (no row)
     - centre units moved, no cap; density 0.75
     - no cell moved: placement and clock tree DEFs equal to release_7's
   * - core_route_45
     - centre units moved, no cap; density 0.80; five threads
     - 68 cells (1,941 um2) moved; global route accepted, setup +0.964 ns,
       hold +0.105 ns (estimated); busiest strip cut 118 / 90, the climb onto
       ``u_ram1`` 165 / 161; detailed route clean
   * - core_route_46
     - 55d6201, density 0.70
     - 482 cells (7,904 um2) moved; strips at the end of placement 35.9%,
       56.0%, 30.8%, 25.4% (release_7 38.0%, 53.5%, 29.2%, 25.6%). First
       global route accepted (8,908), setup +0.914 ns, hold +0.114 ns
       (estimated); busiest strip cut 138 / 90 (``u_ram1``'s east end), the
       climb onto ``u_ram2`` 170 / 165. Detailed route clean in 19 minutes
   * - release_8 (trial)
     - clean clone of 55d6201 with an empty build, density 0.75, seven
       threads
     - lane final DEF equal to release_7's. 59 cells (1,531 um2) moved. First
       global route accepted (6,115), detailed route clean in 9 minutes, final
       report setup +0.818 ns, hold +0.111 ns (extracted). Busiest strip cut
       120 / 90 (``u_ram1``'s east end; release_7 136), Metal5 over it
       210 / 194, climbs 127 / 165, 152 / 161, 163 / 165 and 67 / 171 (every
       one within TopMetal1's capacity), busiest section 330 nets, 1,313
       repeaters in the strips. Clock targets on the final database: port
       registers 2.488 to 2.601 ns and 1.028 to 1.080 ns, but the fill-table
       SRAM offsets at the slow corner -0.326 (``u_ram0``), -0.490, -0.700
       and -0.317 ns (``u_ram3``) against -0.60 +- 0.15 ns
   * - core_route_48
     - 55d6201, density 0.75, four threads
     - route DEF equal to release_8's
   * - core_route_47
     - 55d6201, density 0.80
     - no cell moved; first global route accepted (5,924), setup +0.870 ns,
       hold +0.110 ns (estimated); the climb onto ``u_ram1`` 175 / 161. The
       detailed route left 22 violations over ``u_ram1`` after 14 rounds in
       35 minutes, and a second detailed route on its database did not close
       (28, then 144 violations) and was stopped
   * - core_eco_17
     - ECO of release_8 (trial): ``u_ram0``'s tap moved one buffer up to
       ``clknet_4_0_0__00415_``, ``u_ram3``'s to the root delay net
       ``clock_root_delay19275``
     - detailed route clean, but setup -0.107 ns (``u_reorder.entry_q[1][21]``)
       and hold +0.059 ns; SRAM offsets -0.437, -0.373, -0.709 and -0.399 ns.
       The moved tap loads the branch's ``sg13g2_buf_4``, which made
       ``u_ram1``, on the branch below it, 0.12 ns later, and ``u_ram3``'s
       1,942 um tap wire on a root delay buffer gained only 0.08 ns
   * - core_eco_18
     - as core_eco_17 with ``u_ram3``'s two tap buffers (``sg13g2_buf_4``)
       and the branch buffer as ``sg13g2_buf_16``
     - stopped: the ECO cannot give a held early clock buffer a new master
       (ODB-0368)

The holds on the strips trade one end of the band for the other. Moving the
centre's units out of the strip under ``u_ram2`` cleared its climb at 0.70,
but the cells that the lower density sheds went west instead, and the west
pair's strips and its climb onto ``u_ram1`` overflowed. The cap on the strip
under ``u_ram0`` then held the west end at 0.70, but at 0.80, where that strip
would carry less, it pushed the AXI slave's cells east into the strip under
``u_ram1``, whose climb then took 175 nets against 161. At 0.75 the change
lowered the busiest strip cut from 136 to 120 nets and brought every climb
within capacity, but the tree step's SRAM taps, chosen on global-route
estimates, came out 0.13 ns late on ``u_ram0`` and ``u_ram3`` (the open item
on the tree step in the README), and the ECO's tap moves did not repair
them.

Both western strips held
------------------------

After 55d6201 was taken back, its two halves were kept and the strip under
``u_ram1`` was held as well, at its load of 0.75 at the end of global
placement (39.5%) plus about a point and a half: ``TOP_STRIP_MAX_DENSITY =
u_ram0 28 u_ram1 41``. The probes below ran at commit 7451079, which was
later written again on top of ``main`` as b70b4d5, with the same flow,
scripts, constraints and RTL; b70b4d5 is on ``main``'s history, 7451079 is
not. The runs are probes, each a fresh build folder with the lane of
release_7 copied in, at four threads.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Run
     - Settings
     - Result
   * - core_band_17
     - density 0.70
     - 537 cells (9,067 um2) moved; strips at the end of global placement
       27.4%, 29.9%, 18.8%, 18.5%. First global route accepted (10,946),
       setup +0.762 ns, hold +0.107 ns (estimated); busiest strip cut
       121 / 77 (``u_ram2``'s west end), the climb onto ``u_ram2`` 172 / 165.
       Detailed route clean in 8 minutes
   * - core_band_18
     - density 0.75
     - 274 cells (4,834 um2) moved. First global route accepted (4,428),
       setup +0.488 ns, hold +0.108 ns (estimated); busiest strip cut
       138 / 90 (``u_ram1``'s east end), Metal5 over it 206 / 194, the climb
       onto ``u_ram1`` 163 / 161, 1,233 repeaters in the strips. Detailed
       route clean in 11 minutes; final report setup +0.716 ns, hold
       +0.102 ns. Clock targets on the final database: fill-table SRAM
       offsets -0.680 to -0.578 ns (slow) and -0.276 to -0.233 ns (fast)
       within the schedule, port registers 2.544 to 2.718 ns at the slow
       corner against 2.50 +- 0.15 (the only miss)
   * - core_band_19
     - density 0.80
     - no cell moved. First global route accepted (4,810), setup +0.908 ns,
       hold +0.095 ns (estimated); busiest strip cut 116 / 77, Metal5 over
       ``u_ram1``'s east end 218 / 194, the climb onto ``u_ram1`` 162 / 161.
       Detailed route clean in 8 minutes
   * - core_eco_19
     - core_band_18's ECO with one root delay buffer out
       (``ECO_ROOT_BUFFERS_OUT = 1``), no pin buffer, no resize
     - 286 nets rerouted, detailed route clean, setup +0.786 ns, hold
       +0.102 ns in the flow's report. Every clock target passes at both
       corners: port registers 2.442 to 2.621 ns and 1.022 to 1.094 ns,
       SRAM offsets -0.682 to -0.574 ns and -0.277 to -0.231 ns, skew outside
       the schedule 0.290 and 0.118 ns

   * - core_band_20
     - density 0.75, eight threads
     - placement and route DEFs equal to core_band_18's at four threads
   * - core_signoff_1
     - the whole sign-off of core_eco_19, the lane's first, in that build
       folder (``signoff run``, not a release run)
     - the lane: SIGNOFF PASS. The top: every check passes but the record
       check, which holds the figures against release_7's record (setup
       +0.758 ns against +0.577 ns within 0.167 ns, and 8 excepted endpoints
       against 12), as a new layout must until it is recorded; hold
       +0.101 ns, power 63.28 mW; the same three surviving mutants as
       release_7 (20, 25 and 111)

All three densities route clean with these settings, where the cap under
``u_ram0`` alone failed at 0.80 and no cap failed at 0.70. The strips are
still over the router's capacity: the busiest cut at 0.75 carries 138 nets
against 90, two more than release_7.

The release run
---------------

The settings of ``band-holds`` came to ``main`` as 287b084, and the release
run release_9 built that commit from a clean clone with an empty build folder
at the committed seven threads (``runs/release.rst``). Its global-route
estimates and final figures are those of core_band_18 at four threads, so
four, seven and eight threads give one layout. The neighbours at densities
0.70 and 0.80 were built again at seven threads from the same lane.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Run
     - Settings
     - Result
   * - release_9
     - 287b084, density 0.75, seven threads
     - setup +0.488 ns and hold +0.108 ns estimated at global route, as
       core_band_18; detailed route clean in 5 minutes; final report setup
       +0.716 ns, hold +0.102 ns. ``make strip-usage``: busiest strip cut
       138 / 90 at ``u_ram1``'s east end, Metal5 over it 206 / 194, the climb
       onto ``u_ram1`` 163 / 161, 1,233 repeaters in the strips
   * - core_band_21
     - density 0.70, seven threads
     - estimates equal to core_band_17's (setup +0.762 ns); detailed route
       clean. The final report misses at ``u_ram3``'s address pins
       (-0.623 ns); the ECO does not mend it (core_eco_24, below)
   * - core_band_22
     - density 0.80, seven threads
     - estimates equal to core_band_19's (setup +0.908 ns); detailed route
       clean; final report setup -0.047 ns; after the ECO +0.868 ns
       (core_eco_25, below)

The tck chain after the ECO
---------------------------

The first ECO of release_9 (core_eco_20), with one root delay buffer out as
core_eco_19 chose, passed the whole sign-off with ``--record`` and with the
release bars at both levels, but the project's TCK script failed at the slow
corner:

.. code-block:: text

   tck: largest edge on the way (ns)                          0.100  at most 0.084      FAIL
     edge 0.100 ns at tck_clock_buf16600/A
     edge 0.089 ns at tck_clock_buf16596/A

The tree step places the chain 233 um apart along the pin strip, but its
legalization left ``tck_clock_buf16600`` and ``tck_clock_buf16601`` 537 um
apart, pushed away from x = 3,250 to 3,650 um under ``u_ram2``'s east half,
where the strip's lowest row is only 12% full. A probe of the tree step
with the chain's places printed after each command (on a copy of the
release build, not kept) showed where they move: the chain is inserted on
the strip's middle row (y = 453.6 um), whose upper neighbours hold the
table's output registers, and the repair that follows moves them before the
step's own legalization runs, for example ``tck_clock_buf16599`` from x =
3,099.5 um to 2,971.7 um and one row down. Later commands leave them in
place. Why the repair's legalization goes that far was not found. The ECO then gave the driver of each net with an
edge over 0.080 ns an ``sg13g2_buf_16``. Against 537 um of wire that left
0.100 ns, and the larger ``tck_clock_buf16596`` loaded its driver, whose own
resize the legalizer moved 130 um into the band, so the net before it grew
from 193 to 404 um.

Commit d4bd85b makes the ECO split each such net instead, with an
``sg13g2_buf_8``, the chain's cell, halfway between driver and load. On
release_9 it splits two nets and resizes nothing:

.. list-table::
   :header-rows: 1

   * - Run
     - tck chain
     - Largest edge, slow / fast
     - TCK to the mux, slow
     - Flow setup / hold after the ECO
   * - core_eco_20 (resize)
     - 11 buffers, three ``sg13g2_buf_16``
     - 0.100 / 0.052 ns
     - 1.665 ns
     - +0.786 / +0.102 ns
   * - core_eco_22 (split)
     - 13 ``sg13g2_buf_8``
     - 0.078 / 0.034 ns
     - 1.917 ns
     - +0.783 / +0.102 ns

The probe core_eco_21 tried the change on a copy of the final database, and
the release's ECO (core_eco_22) gave the same figures. Every other clock
target is unchanged: port registers 2.442 to 2.621 ns and 1.022 to 1.094 ns,
SRAM offsets -0.681 to -0.577 ns and -0.276 to -0.233 ns, 291 hold buffers.
The ECO probe with one more buffer on a table bus net (``u_ram1``
A_DIN[25], core_eco_23) rerouted 287 nets and routed clean, setup +0.786 ns.

The neighbours' ECO
-------------------

The ECO stage of main at 19cdc3d (that of d4bd85b: one root delay buffer out,
each tck net with an edge over 0.080 ns split) ran on the final databases of
core_band_21 and core_band_22, with their densities kept, at six threads
(``make core-eco``, then ``make clock-targets-core clock-targets-tck``).

.. list-table::
   :header-rows: 1

   * - Run
     - Neighbour
     - Detailed route
     - Flow setup / hold after the ECO
     - Clock targets
   * - core_eco_24
     - core_band_21, density 0.70
     - clean
     - -0.549 / +0.084 ns (``u_ram3`` A_ADDR[5])
     - port registers 2.317 ns at the slow corner against 2.50 +- 0.15
       (FAIL); SRAM offsets, hold buffers (296) and tck pass
   * - core_eco_25
     - core_band_22, density 0.80
     - clean
     - +0.868 / +0.101 ns
     - every clock target and tck passes (port register offsets within
       0.054 ns, SRAM offsets -0.678 to -0.519 ns, largest tck edge 0.077 ns)

Both ECOs route clean. At 0.80 the ECO closes the layout as it does the
release's. At 0.70 it leaves two misses. The setup miss is on the address
of ``u_ram3``, whose logic the placer left at the band's centre: from
``u_table.issue_q[3]`` at x = 1,823 um the path runs through an
``sg13g2_a22oi_1`` at x = 2,015 um and three ``sg13g2_inv_1`` repeaters to
``u_ram3`` at x = 3,625 um, on wires of 654, 1,110, 523 and 349 um, with
edges up to 2.0 ns at the slow corner (path read in a session of the slow
corner alone: -0.649 ns). The 1,110 um wire joins cells 710 um apart. On
release_9's ECO product the same path reads +2.894 ns, through an
``sg13g2_inv_2`` and ``sg13g2_buf_2`` repeaters whose longest wire loads
0.257 pF. The
ECO repairs edges and loads over their limits (the cells' edge limit is
2.507 ns at the slow corner), which these are not, and does not repair
setup. The port registers' miss comes from the ECO's root delay setting,
which suits release_9's tree (2.718 ns before the ECO) and not this one:
measured on core_band_21's final database, before the ECO, they read
2.421 ns (slow) and 1.015 ns (fast), within the schedule.

What was not run
----------------

The release trial of 55d6201 was not signed off, and no sign-off check ran on
it or on its ECOs. The neighbours at 0.70 and 0.80 were given the ECO but no
sign-off, and their DEFs were compared with the four-thread runs by their
figures only, since those builds were gone. No change to where the tree
step places the tck chain was tried; the ECO mends its effect.
