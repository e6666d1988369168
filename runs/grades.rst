The 130 MHz speed grade
=======================

Release 1.4 signs off one layout at two speed grades of CLK_S, 120 MHz
(8.333 ns) and 130 MHz (7.692 ns). This record covers the lane at 130 MHz,
release 1.3's layout timed at 130 MHz, the runs that drove the top's flow at
7.692 ns until it routed clean, the neighbouring runs and the sign-off of the
chosen layout. Every top run was built from the lane of release 1.3, whose
final DEF the parameterized constraints rebuild byte for byte.

The lane at 130 MHz
-------------------

The lane's flow stays at 8.333 ns and keeps release 1.3's layout. Its final
DEF and timing views, rebuilt from the constraints that read
``CLK_S_PERIOD``, are byte for byte those of release 1.3. Signed off at
130 MHz (grade_probe_1, on release 1.3's build), every check passed but
power, whose workload ran at 8.334 ns, as ``design.json`` states the clock.
The 130 MHz configurations now pass ``+period_ns=7.692`` to the workload run.
The lane's run with ``--record`` on the same layout (lane_130_1) gave SIGNOFF
PASS with 29 checks:

.. list-table:: The lane at both grades, the same layout
   :header-rows: 1

   * - Figure
     - 120 MHz (release_10)
     - 130 MHz (lane_130_1)
   * - setup, slow corner
     - +1.316 ns
     - +0.675 ns
   * - hold, fast corner
     - +0.112 ns
     - +0.112 ns
   * - power, typical corner, workload
     - 11.302 mW
     - 12.245 mW

The worst setup path at both grades is the history SRAM read from ``A_CLK``
of ``u_hist0`` into the history register.

Release 1.3's layout at 130 MHz
-------------------------------

The top of release 1.3, signed off at 130 MHz (grade_probe_2), passed every
timing check: setup +0.170 ns at the slow corner (the synchronized
configuration reset into ``u_lane2``), hold +0.102 ns at the fast corner. Its
levels check failed with the lane's run, and its record check had no row.
Timed flat with ``make flat-timing GRADE=130`` (grade_probe_3) it kept
+0.049 ns of setup on the same reset path and +0.063 ns of hold. The plan's
"Path budgets at 130 MHz" gives each path class's margin on this layout.

The ECO's choice of root delay, run on release_9's final database
(eco_measure_1), read the port registers at 2.544 to 2.718 ns (slow) and
1.066 to 1.136 ns (fast) against 2.50 and 1.10 ns, with five root delay
buffers of 0.110 and 0.047 ns, and chose to take one out, as release 1.3's
fixed setting did. The ECO product was byte for byte release 1.3's.

The top's flow at 7.692 ns
--------------------------

Driven at 7.692 ns, the top's synthesis met the clock with 0.02 ns to spare
by its estimate, and every run below met setup at global route. Detailed
routing was the limit. Every run is at seven threads.

.. list-table:: Runs of the top at 7.692 ns
   :header-rows: 1

   * - Run
     - Change
     - Global route setup / hold
     - Detailed route
   * - core_grade_1
     - the SRAM inputs' logic moved to its SRAM, long-wire drives fitted
       from 200 um (766 cells in the tree step, 56 at global route), tck on
       legal sites
     - +0.331 / +0.106 ns
     - 1,313 violations left after five rounds at the pair selects beside
       ``u_ram1`` and ``u_ram2`` and over ``u_ram1``; extraction refused
       the layout
   * - core_grade_2
     - the SRAM inputs' logic moved, no drive fitting
     - +0.319 / +0.106 ns
     - 31 to 41 violations over ``u_ram1`` after two calls, stopped
   * - core_grade_3
     - drive fitting from 200 um, the SRAM inputs' logic left in place
     - +0.268 / +0.098 ns
     - 111 to 1,012 violations, stopped
   * - core_grade_4
     - release 1.3's settings
     - +0.227 / +0.113 ns
     - 880 to 1,165 violations at the pair selects, stopped
   * - core_grade_5
     - the SRAM inputs' logic moved, pair selects stacked over 16 rows,
       drives fitted from 400 um only on paths under 0.5 ns of slack (4
       cells)
     - +0.321 / +0.107 ns
     - clean; final +0.273 / +0.102 ns. The ECO split three tck nets
       (edges 0.083 to 0.128 ns) and moved 110 cells out of the rows beside
       the SRAMs' side edges, and its route stopped at 702 violations at
       the east pair's selects
   * - core_grade_6
     - core_grade_5 without drive fitting
     - +0.294 / +0.107 ns
     - clean; final +0.122 / +0.102 ns
   * - core_grade_7
     - core_grade_5 with the side-edge rows kept free from global
       placement, the root delay aimed on plan, tck buffers 180 um apart
     - +0.414 / +0.120 ns
     - clean; final +0.449 / +0.118 ns, the same after the ECO

Release 1.3's settings at 7.692 ns (core_grade_4) did not route. The timing
repair at the faster clock added 33 mm of repeater wire against release 1.3
(core_grade_1), and the pair selects, which stood in four rows at their
registers' height beside the inner SRAMs, held more pins than the tracks
above them: the router named 43 to 65 ``sg13g2_a22oi_1`` select gates under
its worst places. Stacking each side's selects over 16 rows beside the inner
SRAM (``flow/bbfb_core/table_selects.tcl``) spread those pins, and the first
run with it routed clean. Moving the logic that serves one SRAM's inputs to
that SRAM cut the violations of release 1.3's settings from about 1,000 to
about 40, and fitting the drive of every long wire added them back, so the
fitting now acts only on repeaters of paths with less than 0.5 ns of slack.

The runs core_grade_2 to core_grade_4 were probes, each with one setting
edited in a clone of its commit, and were stopped once the route's count had
stopped falling. Two faults of the first runs were mended on the way: the
tck chain found no free site within its reach where the centre's rows were
full (core_grade_3's first start), and a buffer now takes the nearest site
clear of fixed cells there, the legalizer moving the placed cells from under
it.

The ECO of core_grade_5 (core_eco_26) moved the 110 cells that the legalizer
had put in the rows beside the SRAMs' side edges, which the ECO keeps free
against the kit's NW.b1 rule, and the route of the east pair's select corner
did not close again. Those rows are now kept free by a hard placement
blockage of 3 um from global placement on, so the ECO finds no cell there.

The three weaknesses of release 1.3
-----------------------------------

Root delay and taps. Release 1.3 aimed the root delay 0.085 ns (slow) and
0.05 ns (fast) above plan at global route, a lead over extraction measured on
release 1.2's layout, and its ECO took out one root delay buffer, a count
fitted to its own layout. At 7.692 ns the global routes read the port
registers only 0.01 to 0.05 ns later than extraction (core_grade_5: 2.585 to
2.627 ns at global route, 2.534 to 2.620 ns extracted), so the aim is now on
plan. The ECO stage measures the routed tree one corner a session on the
extracted wires (``flow/bbfb_core/eco_measure.tcl``) and takes out or adds
the count of root delay buffers that brings the port registers nearest plan
at both corners (``flow/bbfb_core/eco_clock_choice.py``). On release_9's
final database it chose one buffer out, as the fixed setting did, and the
ECO product was byte for byte release 1.3's (eco_measure_1). On core_grade_7
the tree step left the port registers at 2.492 to 2.557 ns and 1.041 to
1.061 ns, and the ECO chose no change; on the density 0.80 neighbour it also
chose none (2.462 to 2.543 ns). The SRAM taps are still tuned on global-route
estimates: on core_grade_7 the table SRAMs came out at -0.747 to -0.521 ns
against -0.60 +- 0.15 ns at the slow corner, the earliest 3 ps inside its
window. The ECO now measures each table SRAM's offset on the extracted wires
and edits the taps that stray (core_eco_30 and the next section).

The tck chain. Each buffer now stands on the free legal site nearest its
point on the strip's centre line and is held there (FIRM), so the repair and
the legalization after the tree step move none of them; the tree step checks
this and stops otherwise. The buffers stand 180 um apart: at 250 um the
extracted edges of core_grade_5 reached 0.083 to 0.128 ns against the aim of
0.080 ns and its ECO split three nets. On core_grade_7 the ECO split none,
and ``make clock-targets-tck`` reads 14 clock buffers and a largest edge of
0.073 ns at the slow corner against 0.084 ns (0.074 ns after the ECO of
commit b95de20, core_eco_30).

The fill-table SRAMs' inputs. Once global placement ends, the cells that
serve one SRAM's address, enables, masks or data alone, walked back up to
three cells from its pins, move below those pins
(``flow/bbfb_core/table_inputs.tcl``). There are 30 for each SRAM, and the
placer had left them up to 1,598, 818, 1,372 and 2,157 um from ``u_ram0`` to
``u_ram3`` (core_grade_7). Buffers and inverters that drive more than 400 um
of wire on a path with less than 0.5 ns of setup slack get at least drive 4,
and above 800 um drive 8 (``flow/bbfb_core/drives.tcl``). On core_grade_7 no
such path was left, so the fitting changed no cell. Fitting every long wire
from 200 um widened 766 cells and the route did not close (core_grade_1 and
core_grade_3).

Detailed route
--------------

The flow now goes on routing from its wires, up to three further calls,
while the router's report lists violations (``flow/bbfb_core/post_drt.tcl``),
as the router itself advises when it rests. The density 0.70 neighbour of
core_grade_7 ended its route with four Metal5 shorts over ``u_ram1``, and one
further call from its routed database closed them. A route that ends clean is
left as it is, so core_grade_7's layout is unchanged.

Neighbouring runs
-----------------

.. list-table:: Neighbours of core_grade_7, committed settings
   :header-rows: 1

   * - Run
     - Setting
     - Detailed route
     - Flow's final report after the ECO
     - Clock and tck targets
   * - core_grade_9
     - four threads
     - clean; final and ECO DEFs byte for byte core_grade_7's
     - +0.449 / +0.118 ns
     - as core_grade_7, every figure passes
   * - core_grade_8
     - eight threads
     - clean; byte for byte core_grade_7's
     - +0.449 / +0.118 ns
     - as core_grade_7, every figure passes
   * - core_grade_10
     - density 0.80
     - clean
     - +0.491 / +0.113 ns
     - every figure passes; port registers 2.543 / 1.037 ns, table SRAMs
       -0.697 / -0.299 ns at worst, skew 0.257 / 0.121 ns, 278 hold
       buffers (1.75%), tck edge 0.073 ns
   * - core_grade_11, core_grade_12
     - density 0.70
     - four Metal5 shorts over ``u_ram1`` left at 0242d18 (core_grade_11);
       clean at c44b32f with one further call (core_grade_12)
     - final -1.115 / +0.103 ns; after the ECO without timing repair
       -1.065 ns, with it and no margin -0.146 ns (core_eco_27), with the
       0.2 ns margin +0.025 / +0.102 ns (core_eco_28); with the ECO of
       commit b95de20 +0.135 / +0.102 ns after two rounds (core_eco_34)
     - after core_eco_28, FAIL at the slow corner: a table SRAM at
       -0.433 ns (window -0.75 to -0.45 ns), tck edge 0.090 ns (aim
       0.084 ns) after the ECO split one net. After core_eco_34 every
       figure passes: table SRAMs -0.684 to -0.609 / -0.270 to -0.228 ns,
       port registers 2.424 / 1.009 ns at worst, skew 0.238 / 0.106 ns, 299
       hold buffers (1.61%), tck edge 0.080 ns. Flat timing at 130 MHz
       -0.230 ns after core_eco_28 and -0.363 ns after core_eco_34

The density 0.70 neighbour's extracted timing fell far below its global
route estimate: the reorder buffer's release path, an ``sg13g2_a22oi_1`` and
an ``sg13g2_nand4_1`` before 638 and 443 um of wire through the strip rows
in front of ``u_ram2``, read +0.103 ns at global route and -1.115 ns
extracted. The ECO now repairs setup on the extracted wires, to a margin of
0.2 ns (``flow/bbfb_core/eco.tcl``). Without the margin its new nets, priced
on global routes, came out 0.16 ns slower and left -0.146 ns. On
core_grade_7 the repair finds no path within the margin and the ECO product
is byte for byte the same (core_eco_29). The neighbour still misses two
clock targets, which the ECO does not adjust: a table SRAM tap and a tck
net. These stay open.

Signed off at 130 MHz as a probe (grade_probe_4, ``bbfb_core_130`` with the
lane's 130 MHz run of record_1), the density 0.70 neighbour passes 29
checks and fails two: slack, where one endpoint misses setup by 0.014 ns at
the slow corner (``u_counter.group_sequence[1]`` to
``u_reorder.release_q[31]``, the path that the ECO repaired), and record,
since ``runs/signoff.csv`` holds the release layout's figures. Hold is
+0.100 ns, power 69.04 mW at the typical corner and IR drop 0.103%.

Signed off again at 130 MHz after core_eco_34 (grade_probe_5), the density
0.70 neighbour meets setup (+0.177 ns) and hold (+0.100 ns) in every mode and
corner, and passes 29 checks. It fails two. Electrical: ``u_table.u_ram3``'s
clock pin sees a 0.641 ns edge at the slow corner against its limit of
0.595 ns (0.517 against 0.476 ns typical, 0.425 against 0.380 ns fast). Its
tap, chosen in the tree step, is an ``sg13g2_buf_8`` and a repeater of the
same cell on 1,926 um of wire, and the tap choice does not weigh the SRAM's
clock edge. The flow's own extraction already reads that edge at 0.681 ns on
the final database, where sign-off passed it before the ECO, and at 0.776 ns
after the ECO, whose route moved the wire (0.245 to 0.255 pF behind the
repeater). A draft of the ECO that also weighed the edge found no tap edit,
of move or size, that brings it within its limit on the flow's extraction
and keeps the offsets within 0.15 ns, and it was not kept. A second draft put
an ``sg13g2_buf_8`` of its own below the SRAM's clock pin, held on the
nearest legal site (core_eco_38): the buffer took 0.271 ns at the slow
corner behind the slow edge, so the ECO also gave the tap buffer and repeater
an ``sg13g2_buf_16`` to bring the offset back (foreseen -0.503 ns), and after
three rounds setup stayed at -0.142 ns in the flow's final report. It was not
kept either; the release layout's ECO DEF was the same with it. Record: the layout
differs from the release's (cell area 262,653 um2, wire 2.014 m, setup
+0.177 ns). Power is 69.33 mW and IR drop 0.095%.

The ECO's SRAM taps, tck split and rounds
-----------------------------------------

The density 0.70 neighbour missed two clock targets because the ECO
adjusted only the root delay, and the tck buffer that it added was moved
101 um off its point by the legalizer. Three changes to the ECO stage, in
commit b95de20, follow from what each run below showed.

SRAM taps from measurement. ``eco_measure.tcl`` also writes each table
SRAM's offset, counted as the clock targets count it, one corner a session
on the extracted wires. For an SRAM further than 0.10 ns from plan at either
corner (two thirds of the schedule's tolerance), ``eco_taps.tcl`` reads in
the ECO session the change of arrival that each edit makes: the tap buffer's
input moved to a tree net with a pin within 30 um of it, and the tap
buffers' size (``sg13g2_buf_4``, ``_8``, ``_16``). It adds each change to the
measured offsets and keeps the edit that comes nearest plan at both corners,
if it gains 0.02 ns. Among edits that land within the window, one that keeps
the size goes first, since a new size moves the buffer's pins and the router
then draws the long tap wire anew.

The tck split. The ECO's new tck buffer takes the free legal site nearest the
middle of its net, or the nearest site clear of fixed cells with the cells
under it moved out, and is held there. On the density 0.70 neighbour the
strip's rows had no free site within 60 um of the middle, and the fallback
placed it about 5 um from the middle.

Rounds. The setup repair prices its new nets on global routes, and the
router can draw them much longer through the crowded strip rows. While the
flow's final report of a round reads setup below 0.05 ns or a hold miss, a
further round repairs setup from that round's extracted products, up to three
rounds (``eco_rounds.py``). The aim of 0.05 ns covers sign-off's extraction,
which read 0.039 ns less than the flow's on this neighbour (grade_probe_4
against core_eco_28). Each round's detailed route takes up to three further
calls while violations are left, as the route stage does. The router's own
setting for the repair (``tools/pnr_eco.tcl``) prices area low, since the
ECO repairs only paths within its margin on a core with a third of its cell
area free.

.. list-table:: ECO runs on the density 0.70 neighbour (core_grade_12) and on core_grade_7
   :header-rows: 1

   * - Run
     - Change tried
     - Result
   * - core_eco_30
     - taps from measurement and the held tck site, on core_grade_7
     - ``u_ram2`` (-0.749 / -0.302 ns) and ``u_ram3`` (-0.714 / -0.286 ns)
       get an ``sg13g2_buf_4`` tap buffer, foreseen at -0.691 and -0.593 ns
       at the slow corner. The table SRAMs then read -0.705 to -0.511 /
       -0.289 to -0.193 ns, every other clock and tck figure as before.
       Final report +0.439 / +0.118 ns. Sign-off at 130 MHz SIGNOFF PASS,
       +0.436 / +0.116 ns
   * - core_eco_31
     - the same on core_grade_12, in one round
     - the first try stopped: no free site for the tck buffer (the fallback
       over placed cells was then added). Then ``u_ram0`` (-0.458 / -0.177
       ns) moved its tap one level up the tree with a smaller buffer, the
       table SRAMs read -0.665 to -0.606 ns and the tck edge 0.076 ns, every
       clock target passing, but the final report read -0.126 ns of setup
       (``u_reorder.entry_q[5][23]``) after a repair that read +0.201 ns at
       its margin
   * - (not recorded as a run)
     - extraction inside the ECO session to judge the round
     - the same extracted wires read +0.071 ns there, with the repair's
       estimates still loaded. A round is therefore judged by the flow's
       final report in a session of its own
   * - core_eco_32
     - rounds, the router's default price of area
     - round 2's repair stopped at -0.091 ns after ten resizes, as further
       steps gained less than they cost; its route then cycled at 25 to 27
       Metal5 violations and was stopped
   * - core_eco_33
     - area priced low in the repair
     - round 1's repair made 42 resizes, and the router drew ``u_ram0``'s
       1,060 um tap wire anew with its clock spacing through the crowded
       Metal5 over the band: 14 shorts, which three further calls left at 13.
       Extraction refused the layout
   * - core_eco_34
     - an edit that keeps the size goes first (commit b95de20)
     - ``u_ram0`` moves its tap one level up the tree and keeps its
       ``sg13g2_buf_16``, foreseen at -0.654 / -0.253 ns. Round 1 routes
       clean at +0.003 ns, round 2 repairs and routes clean at +0.135 /
       +0.102 ns. Table SRAMs -0.684 to -0.609 / -0.270 to -0.228 ns, port
       registers 2.424 to 2.515 / 1.009 to 1.059 ns, skew 0.238 / 0.106 ns,
       299 hold buffers (1.61%), tck edge 0.080 ns: every clock and tck
       target passes

The repair's first round is not stable in what it does: on the same layout
it inserted 699 buffers in one run (core_eco_31), made 42 resizes with the
low area price (core_eco_33), and inserted 780 buffers once the tap edit
differed (core_eco_34). The rounds judge what it leaves on extracted wires,
whatever it did.

With commit b95de20 the ECO was run again on every neighbour of
core_grade_7. At four and eight threads (core_eco_35 and core_eco_37) its
DEF is byte for byte core_eco_30's. At density 0.80 (core_eco_36) it edits
no tap and repairs nothing, +0.491 / +0.113 ns, table SRAMs -0.697 to -0.634
/ -0.299 to -0.256 ns, tck edge 0.073 ns. Each neighbour now routes clean,
meets setup and hold in the flow's final report after the ECO, and passes
every clock and tck target, with the committed settings and nothing chosen by
hand. Timed flat at 130 MHz with the kit's Liberty 0.1.4 (``make
flat-timing``), the density 0.70 neighbour reads -0.363 ns of setup from
``u_table.output_q[0][1]`` to the ``scan_out[0]`` output in the functional
mode (the project's own half-period budget on scan ports, 3.7 ns), and
-0.115 ns across a lane boundary, from ``out_tag`` of ``u_lane1`` into
``u_reorder.entry_q[5][23]``, the reorder buffer's decode through the strip
rows that the ECO repaired. The neighbour condition asks for the flow's final
report, which meets it; the probe sign-off is below.

Sign-off of the layout
----------------------

The layout of core_grade_7 was signed off at both grades with ``--record``
(record_1), in the checkout where its lane had been signed off, with its top
products copied in. Every run gave SIGNOFF PASS:

.. list-table:: record_1
   :header-rows: 1

   * - Configuration
     - Checks
     - Setup, slow
     - Hold, fast
     - Power, typical
     - IR drop
   * - ``bbfb_lane``
     - 30
     - +1.316 ns
     - +0.112 ns
     - 11.302 mW
     - 0.082%
   * - ``bbfb_lane_130``
     - 29
     - +0.675 ns
     - +0.112 ns
     - 12.245 mW
     - 0.089%
   * - ``bbfb_core``
     - 30
     - +1.008 ns
     - +0.116 ns
     - 63.356 mW
     - 0.107%
   * - ``bbfb_core_130``
     - 30
     - +0.446 ns
     - +0.116 ns
     - 68.642 mW
     - 0.116%

The top's exceptions now reach 12 endpoints over both modes against 8 in
release 1.3: the antenna repair put a diode on ``rst_cfg_n``, whose pin the
reset exceptions now reach as well as the two synchronizers.

``make flat-timing`` on the same layout gives +0.517 ns of functional setup at
120 MHz and +0.176 ns at 130 MHz at the slow corner (+1.159 and +0.518 ns
across a lane boundary), and +0.063 ns of hold at the fast corner. Every
clock target, the tck targets, the floorplan checks, the scan shift and the
four-state reset check pass.

The release run release_11 built commit 23e19b6 from a clean clone and
reproduced this layout byte for byte, with the same sign-off figures under
the release bars (``runs/release.rst``).

The release run release_12 built commit b95de20 from a clean clone. Its final
DEF is core_grade_7's and its ECO DEF core_eco_30's, byte for byte, and it
gave SIGNOFF PASS at both levels of both grades under the release bars, the
record check comparing with record_1: the top at +0.995 ns (120 MHz) and
+0.436 ns (130 MHz) of setup, +0.116 ns of hold, 63.33 and 68.61 mW. The
project's flat timing reads +0.535 and +0.194 ns of functional setup, and
every clock target, tck figure and script passes (``runs/release.rst``).

Antenna probe
-------------

Sign-off's antenna check and the kit's antenna deck count a diode on a net
even where only a higher metal joins it to the gate, so a wire into a lane's
pin can pass them while it breaks the rule on the lower layers during
manufacture. A copy of the kit's deck, made at run time outside the
repository, counts at each layer only a diode that the wires up to that layer
reach, and holds every other net to the ratio of 200. Run with
KLayout on the top's GDS of core_eco_30, lanes included (antenna_probe_1, 9
minutes), it reported no antenna violation on any layer. The probe is not a
project check and does not run in ``make signoff``.

Sign-off's extraction with the kit's Liberty 0.1.4
--------------------------------------------------

Design review G1 found that on release 1.3's layout sign-off's extraction
and the kit's Liberty revision 0.1.4 together missed setup by 0.012 ns at
130 MHz. The project's flat timing script (``scripts/flat_timing.tcl``, which
reads revision 0.1.4) was run by hand on release_12's netlists with the
SPEF files that sign-off extracted in that run, for the top and for the lane
at each lane instance, in the functional mode (grade_probe_6). It passes:

.. list-table:: grade_probe_6, functional mode
   :header-rows: 1

   * - Figure
     - 120 MHz
     - 130 MHz
   * - setup, slow corner
     - +0.600 ns
     - +0.259 ns
   * - setup across a lane boundary, slow corner
     - +1.141 ns
     - +0.500 ns
   * - hold, fast corner
     - +0.092 ns
     - +0.092 ns

The worst setup path is ``u_table.output_q[0][1]`` to ``scan_out[0]`` on the
project's half-period budget, and across a lane boundary ``out_tag`` of
``u_lane0`` into ``u_reorder.entry_q[6][17]``, the class of G1's miss, now
with 0.500 ns to spare. The worst hold path is a history SRAM's input in a
lane. The flow's own extraction reads less setup on the same paths (+0.194
and +0.518 ns at 130 MHz). The shift mode was not run this way.

Layout of release 1.5
---------------------

Release 1.5 changes the RTL of the slot counter and of the lane's
configuration registers (``runs/harmonic_write.rst``,
``runs/config_reset_clears.rst``), so both levels were laid out again with the
flow of release 1.4 at seven threads.

The lane (lane_reset_1) keeps its outline, now stated at 2200.00 x 438.48 um,
since sized from the netlist it would have taken a 115th row for the
synchronous clears and their tie cells (269,052 um2 of cells against 267,622).
It starts at 54.7% and its final report reads +1.155 ns of setup and
+0.060 ns of hold at 8.333 ns.

.. list-table:: Top runs on this release's RTL, outline of release 1.2
   :header-rows: 1
   :widths: 16 34 50

   * - Run
     - Setting
     - Result
   * - core_reset_1, core_eco_39
     - the committed settings of release 1.4 (placement density 0.75)
     - Detailed route clean in its first call. Final report
       -0.293 ns of setup at 7.692 ns (``u_table.host_rdata[0]``, TNS
       -1.163 ns) and +0.065 ns of hold. The ECO added a root delay buffer
       (port registers 2.271 to 2.439 ns against 2.50), split two tck nets
       and repaired setup, and its reroute of 155 nets left 16 violations on
       Metal5 over ``u_ram1`` after its further calls, so its final report
       stopped (RCX-0577)
   * - core_reset_2, core_eco_40
     - placement density 0.80, release 1.4's neighbour that routed clean
     - Detailed route clean. Final report +0.112 ns of setup at 7.692 ns and
       +0.109 ns of hold. The ECO kept the root delay (port registers 2.494
       to 2.541 ns), edited no tap, split no tck net, rerouted 98 nets clean
       and ended its first round at +0.186 / +0.109 ns on the extracted wires

   * - core_eco_41
     - core_reset_2's ECO with a buffer beside ``u_ram0``'s ``A_REN``
       (commit addf2a3)
     - Sign-off of core_eco_40 read the pin's edge at 0.645 ns against the
       SRAM's 0.595 ns, in both modes, the one electrical miss; the ECO's
       slew repair had left its one driver at 0.633 ns. With the pin buffer
       the ECO ends its first round at +0.208 / +0.109 ns, and the pin passes

The committed density is therefore 0.80 (commit fcdcc7d), and core_reset_2
with core_eco_41 is the layout of release 1.5. Its final DEF came out byte
for byte the same in a second clean build (release_13). Its sign-off is in
``runs/release.rst``.

Not run
-------

The lane's port budgets were not changed to the top's real shares (design
review G4).
