Top outline, band and clock roots for release 1.1
=================================================

Release 1.1 rebuilds the top's layout: the core inset inside the die, the
outline stated in the flow settings, ``tck`` built as a clock net and the
clock tree without buffers below sg13g2_buf_4. It also tried again to start
the top at its utilization of 52% with a band of 57 rows. The lane and its
views are those of release 1.0. All runs below are of the top at the
commits named in ``runs.csv``; settings given on the command line are named
with each run.

Why the core-inset trial moved the port registers
-------------------------------------------------

The trial core_route_11 inset the core by one site and one row and put the
port registers (the sample and kick registers) at 2.741 ns from ``clk_s``
against the plan's 2.50 ns within 0.15 ns. Its routed database was timed
again at the slow corner with its extracted wires, beside release 1.0's, and
the clock path to the latest port register was read in full.

.. list-table:: Port registers at the slow corner, extracted wires
   :header-rows: 1

   * - Figure
     - release 1.0 (core_route_10)
     - core-inset trial (core_route_11)
   * - tree before the root delay, port registers (clock tree step)
     - 1.758 to 1.831 ns
     - 1.882 to 1.954 ns
   * - root delay buffers kept at global route
     - 7
     - 6
   * - port registers on the global routes (aim 2.585 ns)
     - 2.509 to 2.634 ns
     - 2.538 to 2.685 ns
   * - port registers extracted
     - 2.510 to 2.610 ns
     - 2.568 to 2.741 ns
   * - latest register
     - ``u_reorder.kick_data[25]``
     - ``u_reorder.kick_data[20]``

The inset moved every cell of the band by a little, and the tree builder
then built another tree, 0.12 ns longer before the root delay, so the hook
kept one root buffer less: the root delay is only what is left to the plan.
That alone moved nothing. What moved the registers is a trunk stage on the
kick registers' branch, ``clkbuf_4_2_0``, which the tree builder had sized
as a sg13g2_buf_1: it drove its two loads with a 0.267 ns edge and took
0.295 ns. A stage that weak is slowed most by the wire that extraction finds
beyond the global routes' estimate, and the kick branch came out 0.056 ns
later than on the global routes, where release 1.0's port registers came out
0.024 ns earlier. The root delay is aimed 0.085 ns above plan for the
estimate's usual lead over extraction (runs/core_taps.rst), so the two
together put the kick registers 0.24 ns above plan.

The tree builder now takes its cells from sg13g2_buf_4, sg13g2_buf_8,
sg13g2_buf_16 and the inverters of the same sizes (``CTS_BUF_LIST``), so no
stage of the tree is that weak.

The band of 57 rows
-------------------

With the core inset and the outline stated, a band of 57 rows (six rows under
the fill-table SRAMs) starts at 51.89% (``make check-floorplan-core``, one row
is 2.18 points), within one row of 52%; the band of 58 rows starts at 49.81%.
Each attempt below changes one thing that the run before it showed. None of
them routed clean.

.. list-table:: Attempts at a band of 57 rows
   :header-rows: 1

   * - Run
     - Change, and the reason for it
     - Result
   * - core_band_5
     - The six-row strip as it stands, with the Metal5 straps over the SRAMs at
       31 um and the unloaded buffers removed at global route, which the last
       six-row trials (core_band_1 to core_band_4) did not have
     - Global route passed (setup +0.568 ns, hold +0.096 ns; 35 gcell edges
       still over their tracks after the repairs). Detailed routing did not
       converge: 62 violations after 30 iterations and 36 to 110 for the next
       60, when the run was stopped. The violations are Metal5 shorts over the
       lower edge of ``u_ram0`` and ``u_ram1`` (x = 600 to 1250 um, y = 462 to
       505 um), between the host's write data, the fill-table read buses and
       repair buffers' nets.
   * - core_band_6
     - A 30 um gap inside each SRAM pair, under a soft placement blockage: the
       strips under the SRAMs offer no vertical track, so nets can climb onto
       Metal5 over the SRAMs only at the band's ends and centre. The gap gives
       them a climb halfway, and rows for the repair's buffers.
     - Global route failed (GRT-0116): 358 nets must pass under ``u_ram1``,
       where the router counts 252 tracks.
   * - core_band_7
     - Global placement not timing driven: in core_band_5, 695 of the 886
       rebuffer cells in the strips were made by timing-driven placement.
     - Worse: the fill-table output registers left their SRAMs for the centre,
       and the clock tree step put 469 buffers on the SRAM outputs in the
       strips. Global route failed: 406 nets against 272 tracks.
   * - core_band_8
     - Fewer rail via stacks in the strips (every fourth column of each supply,
       ``TOP_STRIP_VIA_STEP = 4``): each stack's pads close about three
       Metal3 and three Metal5 tracks along a rail, about two fifths of the
       strips' horizontal tracks.
     - Global route failed: 418 nets against 296 tracks under ``u_ram0`` and
       ``u_ram1``.
   * - core_band_9
     - As core_band_8, with the west end 100 um wide (``TOP_WEST_END = 100``)
       so that the host port's edge registers can stand at the west end, as
       the plan places them, rather than in the strip under ``u_ram0``; in
       core_band_5, 65 host nets ran in the strips under the western pair.
     - Global route failed: 417 nets against 235 tracks under ``u_ram1``.
   * - core_band_10
     - As core_band_8, with the global router's reserve on Metal3 lowered from
       0.5 to 0.3: Metal3 and Metal5 are the strips' only horizontal layers.
     - Global route failed: 396 nets against 290 tracks.

What fills the strips
~~~~~~~~~~~~~~~~~~~~~

In core_band_5 after the clock tree, the strips under the SRAMs held 968
rebuffer cells, 136 slew and 46 capacitance repair buffers. Traced back to
the nets that they repeat, 289 serve the fill table's write data (each bit of
``bus_data_q`` drives a data pin on every SRAM, eight pins over 3.1 mm), 162
the read buses ``output_q``, 252 the SRAM outputs, 196 synthesized gates
(addresses, enables and the eight bit-mask signals, which likewise fan out to
all four SRAMs) and 32 the host's write data. About 420 nets have pins under
``u_ram1`` and reach outside it. The strips are the only rows along the
3.1 mm of SRAMs, so every repeater of a net that runs along the band stands in
a strip, and its wires must come down to it there. Under the SRAMs a net has
only Metal3 and Metal5 in the strip itself, and TopMetal1 to climb over the
SRAM.

The demand follows from the fill table's architecture: four SRAMs in a row
that share one write bus of data, bit masks and addresses and return four
registered 64-bit read buses to the centre, where the plan foresaw one shared
read bus. A shared read bus, or write data and masks registered at each SRAM,
would take most of these nets out of the strips, but either is a change of
the RTL and of the architecture, after RTL freeze, and was not made for this
release. The band keeps 58 rows, and the starting utilization of 49.81%
stays listed as a miss.

The band of 58 rows with the 1.1 changes
----------------------------------------

Release 1.0 and the core-inset trial routed a band of 58 rows, but with the
1.1 tree and the tck chain the first global route of the band failed in most
runs, each time with a few hundred nets along one pin strip against fewer
tracks.

.. list-table:: Runs of the 58-row band
   :header-rows: 1

   * - Run
     - Settings
     - Result
   * - core_route_12
     - core inset, clock buffer list, tck chain built at placement
     - global route failed: 347 nets against 238 tracks under ``u_ram2``
   * - core_route_13
     - as 12 without the buffer list
     - routed clean; port registers 2.571 / 0.997 ns; but the tree builder
       then moved the scan clock mux, its root, 2.1 mm west, and the chain
       built at placement ended that far from it (0.885 ns edge at the mux)
   * - core_route_14
     - as 12 without the tck chain
     - global route passed; not continued
   * - core_route_15, core_route_16
     - as 12 with every fourth strip via, then also a Metal3 reserve of 0.3
     - global route failed
   * - core_route_17
     - 59 rows
     - routed clean, but its die of 4,894,911 um2 is over the die-area goal
   * - core_route_18, core_route_19
     - tck chain built on the clock tree, every fourth or every strip via;
       again with 100 rounds of the global router
     - global route failed
   * - core_route_20
     - as core_route_19 (every strip via, seven threads), the first global
       route allowed to end with overflow
     - detailed route clean in 25 iterations; port registers 2.638 / 1.061 ns
       extracted; tck at the mux with a 0.035 ns edge; ECO core_eco_5 after it

core_route_20's settings are those of the flow as committed. The band routes
only with the detailed router finishing what the global router left, so it
is marginal: another thread count or a netlist change may not route.

What was not checked
--------------------

Each 57-row attempt was judged at global route, and only core_band_5
reached detailed routing; none was tried with the first global route allowed
to end with overflow, which only core_route_20 used. Each ran once, at the thread count named in ``runs.csv``;
the layouts are deterministic only at a fixed count. A band of 57 rows with
the shared read bus was not tried.
