Top electrical ECO
==================

Route 6 of the top met timing and routed clean, but sign-off found 11 pins
over the slew limit at the slow corner and one fill-table SRAM input over its
own limit at every corner. This ECO repairs them on the routed database and
keeps every other cell and wire of route 6.

Cause
-----

The timing repair in the global-route hook left a few small cells driving 0.8
to 1.5 mm of wire (see the top's electrical record). The hook's slew repair
with a margin of 10% works on the global route's estimate, which reads these
nets under the limit. Sign-off's extraction reads them up to 2.6% over it.

The SRAM pin ``u_table.u_ram2.u_macro/A_DIN[37]`` hangs on the net of
``rebuffer2428``, an ``sg13g2_inv_16`` beside ``A_DIN[5]`` at x = 2913 um.
The net runs 436 um along the SRAM's edge to ``A_DIN[37]`` and on to
``rebuffer2435``. Its driver is already the largest inverter, so only a
shorter wire gives a sharper edge at the pin. The flow's own extraction of
route 6 reads no slew miss anywhere, so the flow cannot find this pin by
itself.

Fix
---

You run the ECO with ``make core-eco``. It reads ``build/bbfb_core/final.odb``
and the extracted SPEF of both corners, and writes its products under
``build/eco`` only, so the final products stay as they are. The stage is
stamped by content like the others, from the final database, its SPEF, its
constraints and ``flow/bbfb_core/eco.tcl``. It never starts an earlier stage.

The script takes these steps.

#. It removes the fillers and opens an incremental global route.
#. It runs ``repair_design`` on the extracted wires with a slew and
   capacitance margin of 10% (``ECO_SLEW_MARGIN``). This resized 7 cells
   and inserted 5 buffers.
#. It puts an ``sg13g2_buf_4`` 6 um below each pin named in
   ``ECO_PIN_BUFFERS`` and moves the net's loads within 50 um of the pin
   onto it. Here ``eco_pin_buffer1`` drives ``A_DIN[37]`` and
   ``rebuffer2435/A``.
#. It holds every unchanged cell (LOCKED) while detailed placement legalizes
   the new and resized cells, and sets them PLACED again afterwards.
#. It takes the wires off each net whose pins changed or moved (25 nets),
   closes the global route and routes in detail.
#. It repairs antennas, fills the rows and joins every cell to the supplies.

The stock flow's final step then reports, extracts and streams the result in
a flow variant of its own, as ``core-final`` does for route 6. The products
are ``eco.odb``, ``eco.def``, ``eco.v``, ``eco.gds``, ``eco.sdc``,
``eco.slow.spef`` and ``eco.fast.spef``. The whole stage took about a minute.

The sign-off configuration now names ``build/eco/eco.def`` and
``build/eco/eco.gds``. The synthesized netlist is unchanged.

Results
-------

.. list-table:: Sign-off before and after the ECO
   :header-rows: 1

   * - Figure
     - Route 6 (final)
     - ECO
   * - Pins over the slew limit, slow corner
     - 11, worst ``rebuffer2864/A`` 2.573 ns (limit 2.507)
     - 0, worst ``rebuffer2781/A`` 2.343 ns
   * - ``u_ram2`` ``A_DIN[37]`` slew, slow corner
     - 0.644 ns (limit 0.595)
     - under the limit, worst SRAM pin ``u_ram2`` ``A_DIN[55]``
   * - Worst SRAM input slew, fast corner
     - ``A_DIN[37]`` over its limit of 0.38 ns
     - ``A_DIN[55]`` 0.1998 ns (limit 0.38)
   * - Worst capacitance, slow corner
     - under the limit
     - ``rebuffer2813/Y`` 284.3 fF (limit 300)
   * - Setup slack, func slow (ns)
     - +0.183
     - +0.308
   * - Hold slack, worst mode and corner (ns)
     - +0.050
     - +0.050 (shift, fast)
   * - Router violations, opens, shorts
     - 0
     - 0
   * - Antenna violations
     - 0
     - 0
   * - Cells and cell area
     - 16,745 and 248,047 um2
     - 16,751 and 248,110 um2

The setup and hold figures come from sign-off, which times each mode at each
corner in a session of its own. Hold in func mode is +0.116 ns at the fast
corner, and setup in shift mode is at least +3.07 ns.

From the ECO's log::

    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0039] Resized 7 instances.
    [INFO RSZ-0038] Inserted 5 buffers in 5 nets.
    eco: eco_pin_buffer1 drives u_table.u_ram2.u_macro/A_DIN[37], rebuffer2435/A
    eco: 25 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

From sign-off on the ECO products (electrical, slack, routing and antenna)::

    PASS  antenna      1 of 1 items passed
    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    figures: wire_length_um=1.6537e+06 period_ns=8.333 setup_slack_ns=0.30764 hold_slack_ns=0.050429

The electrical check passed all 19 of its own items. Its one failing item
was the pending row for these misses, which is now removed.

What is left
------------

The flow's flat timing target (``make flat-timing``) stops on the lane's
SPEF with STA-1644 on the final products of route 6 as well as on the ECO's,
so it could not confirm these figures. The other sign-off checks (drc, lvs,
equiv, frozen and the rest) have not been run on the ECO products yet.

ECO of route 10
----------------

The whole sign-off of the top after ``core_route_10`` with its ECO
``core_eco_3`` failed the electrical check on one pin at the slow corner.

::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap6668/X 301.9 fF (at most 300)

``max_cap6668`` was an ``sg13g2_buf_1`` that the ECO's own ``repair_design``
had put before 605 um of wire to ``rebuffer4078``. The repair priced the new
net without wires, and the routed net read 323 fF in the flow's slow
extraction. The ECO now bars ``sg13g2_buf_1`` and ``sg13g2_inv_1`` from its
repair, so a new driver has at least twice the limit. Run ``core_eco_4``
resized 54 cells and inserted 6 buffers. The flow's slow extraction then
shows no slew or capacitance miss, and the whole sign-off passed (setup
+0.573 ns, hold +0.095 ns).

ECO of route 20: the tck chain
------------------------------

On the 1.1 layout (``core_route_20``, ECO ``core_eco_5``) ``make
clock-targets-tck`` read a 0.087 ns edge at one tck buffer input at the slow
corner, against the tree's aim of 0.084 ns for clock pins. The tck buffers
stand up to 250 um apart, and the ECO's repair leaves them alone, since the
chain is held. The ECO now sizes each tck buffer whose loads see an edge over
``ECO_TCK_SLEW`` (0.080 ns, 5% under the aim) up to ``ECO_TCK_CELL``
(sg13g2_buf_16) and holds it again. Run ``core_eco_6`` (commit 449e010, from
the same route) logged::

    eco: tck_clock_buf5353 drives a 0.086 ns edge, now sg13g2_buf_16
    eco: tck_clock_buf5356 drives a 0.082 ns edge, now sg13g2_buf_16
    eco: 2 tck buffers resized

and kept the ECO's slack (setup +0.673 ns, hold +0.103 ns in the flow's
report). ``make clock-targets-tck``, which now reads the ECO product and its
SPEF files, then passed at both corners::

    tck: largest edge on the way (ns)                          0.075  at most 0.084      PASS
    tck: TCK insertion: 1.641 ns to the mux input, 4.042 ns mean and 4.222 ns largest at 1931 top registers
    tck: largest edge on the way (ns)                          0.030  at most 0.084      PASS
    tck: TCK insertion: 0.661 ns to the mux input, 1.654 ns mean and 1.734 ns largest at 1931 top registers

``make signoff`` now runs this target with the project's other scripts.

From d4bd85b the ECO no longer resizes these drivers. On release_9's layout
the repair in the tree step had stretched one of the chain's nets to
537 um, and an ``sg13g2_buf_16`` still left 0.100 ns at its end. Another
resized driver was moved 130 um by the legalizer, which made the net before
it longer still. The ECO now splits each net whose edge
passes ``ECO_TCK_SLEW`` with an ``ECO_TCK_CELL`` (sg13g2_buf_8, the chain's
cell) halfway between driver and load, and holds it with the chain
(``runs/core_centre_units.rst``, "The tck chain after the ECO")::

    eco: tck_clock_buf16596 drives a 0.084 ns edge, tck_clock_buf19047 goes at 2323.9 466.7
    eco: tck_clock_buf16601 drives a 0.136 ns edge, tck_clock_buf19048 goes at 3442.7 444.0
    eco: 2 tck nets split

ECO of route 26: the 1.2 layout
-------------------------------

The first whole sign-off of the 1.2 layout (``core_route_26`` with the ECO
as committed in 9a60fe2, in the release run release_3) failed three checks
of the top::

    fail nets: 1 nets break an antenna rule: net13663 on Metal5 at u_table.u_ram0.u_macro/A_DIN[54] (ratio 420.94, at most 200.00)
    fail slew/func/slow_1p08V_125C: 2 pins over; worst _12059_/A2 2.591 ns (at most 2.507), _14516_/B1 2.591 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_table.output_q[1][19]$_DFF_P_/Q 333.7 fF (at most 300)
    fail setup_slack_ns: 0.35564, recorded as 0.59078 (within 0.167)

The last is the record of release 1.1, which the new layout replaces. Both
slew pins load ``u_table.output_q[1][19]``, the register at ``u_ram1`` whose
read bit runs to the centre, so one net broke two limits. The flow's own
extraction read that net under the ECO's margin of 10%.

The ECO now buffers ``A_DIN[54]`` of ``u_ram0`` beside its pin, as it already
did ``A_DIN[37]`` of ``u_ram2``, and gives the register the two-drive flop
``sg13g2_sdfrbpq_2`` (600 fF), which keeps the net as it is routed
(``ECO_RESIZE``). A first try put a buffer after the register instead. Its
new routes moved a data net of ``u_ram1`` so that sign-off read a 0.613 ns
edge at ``A_DIN[25]`` against the SRAM's 0.595 ns, and buffering that pin as
well left 18 shorts on Metal5 over ``u_ram0`` in the ECO's detailed route,
also with a buffer of twice the drive on the net or a margin of 15%. With
the flop resized and the three SRAM pins buffered (commit 7ba20fb, run
``core_eco_7``) the ECO routed clean, and sign-off's antenna and electrical
checks passed::

    PASS  antenna      1 of 1 items passed, 17 s
    PASS  electrical   19 of 19 items passed, 23 s

Setup slack from the flow to sign-off
-------------------------------------

The flow reported +0.671 ns of setup slack on core_route_26, the ECO of
release 1.2 (core_eco_7) +0.465 ns, and sign-off +0.131 ns on the same ECO
product. The run slack_probe_1 rebuilt the release 1.2 top from commit 66e19e1
with the committed settings (route at seven threads, ECO at six), whose final
report again gave +0.671 ns and whose sign-off slack check gave +0.131 ns and
hold +0.040 ns, the recorded figures. It then timed sign-off's worst path
(``u_axi.host_address[9]`` on CLK_CFG to ``u_bridge.status_clear`` on CLK_S,
mode func, slow corner) in the router's timer under each set of parasitics in
turn.

.. list-table:: Worst sign-off path, slack in ns
   :header-rows: 1

   * - Step
     - Slack
     - Change
   * - flow, final report of core_route_26
     - +0.677
     -
   * - flow, after the ECO (its reroute added 40 vias and 24 fF to the
       neighbouring net ``_04086_``, which the ECO did not edit)
     - +0.465
     - -0.211
   * - via resistance of the technology LEF (20, 4 and 2.2 ohm per cut)
       instead of the platform's 2, 0.4 and 0.22 ohm
     - -0.015
     - -0.480
   * - sign-off's corner scaling (capacitance x1.12, resistance x1) instead of
       the flow's (x1.092, x1.193)
     - -0.054
     - -0.039
   * - sign-off's extractor, 3 to 6% less capacitance on these nets
     - +0.129
     - +0.183
   * - sign-off's own session
     - +0.131
     - +0.002

Most of the loss is the via resistance. The platform's wire RC writes a tenth
of the LEF's cut resistance into the database, the flow's extraction takes it
from there, and every stage's estimate used the same table. Sign-off sets the
cut layers back to the LEF's values. Over the whole top, sign-off's net
resistance is 3.0 times the flow's, with the same capacitance. Long top nets
that zigzag between Metal4 and Metal5 pick up 50 to 160 vias, and the repairs,
pricing them 1 to 3 kOhm low, left ``sg13g2_inv_1`` cells driving about
240 fF over 1 mm on this path. Clock latency, derate, uncertainty, the number
of corners in one session and the mode made no difference. The flat timing
figure (+0.336 ns) differs from the flow's for another reason: it reads the
kit's Liberty revision 0.1.4, while the flow and sign-off read the platform's
0.1.3.

The fix is at the cause. From release 1.3 the top's estimates at the clock
tree, global route and ECO take each cut layer's resistance from the
technology LEF (``flow/bbfb_core/rc_vias.tcl``), and its final report and the
ECO's set the cut layers to the LEF's values before extraction
(``flow/bbfb_core/pre_final.tcl``). The corner factors of the flow's SPEF stay
as they are, which leaves the flow about 0.18 ns below sign-off on this path,
on the safe side. The lane keeps its released layout and views, so its flow
is unchanged.

Not run: sign-off on core_route_26 itself (estimated at about +0.45 ns from
the router's extraction), hold, the fast corner and mode shift.

Skew schedule on the extracted wires
------------------------------------

The own clock targets (``make clock-targets-core``) measured release_5's top
on its routed database and extracted wires (commit 41463ac) and found two
entries of the skew schedule missed at the slow corner. Figures are late
clock arrivals in ns; offsets count from the mean of the top's own
registers.

.. list-table::
   :header-rows: 1

   * - Entry
     - Plan, slow and fast
     - Release_5, slow
     - Release_5, fast
   * - port registers, insertion
     - 2.50 and 1.10 +- 0.15
     - 2.621 to 2.668 (miss)
     - 1.085 to 1.112
   * - fill-table SRAMs, offset
     - -0.60 and -0.25 +- 0.15
     - ``u_ram0`` -0.415 (miss), ``u_ram1`` -0.702, ``u_ram2`` -0.634,
       ``u_ram3`` -0.631
     - -0.178, -0.298, -0.265, -0.263

Two causes were found by timing the same database in the router's timer.

- The tree step tunes the root delay on global-route estimates and aims
  0.085 ns (slow) and 0.05 ns (fast) above plan, which allowed for the
  extracted port registers coming out earlier than the estimate
  (runs/core_taps.rst). Since the technology LEF's via resistance entered the
  estimates, they come out later: the global route foresaw 2.572 to 2.655 ns,
  the targets read 2.621 to 2.668 ns. The ECO session, which loads both
  corners and the platform's Liberty, reads 2.554 to 2.600 ns on the same
  wires, where the targets load one corner and the kit's Liberty; this record
  did not separate those two differences.
- ``u_ram0``'s tap came out 0.22 ns later than the global route foresaw
  (offset -0.587 ns there, -0.367 ns extracted by the same measure, mean of
  every register and midway between early and late edges), while the other
  three SRAMs stayed within 0.04 ns. Its ``sg13g2_buf_16`` stands at
  (882, 446) um and drives 574 um of routed wire west along the pin strip
  under the SRAM row (472 um foreseen) on Metal4 and Metal5, with 40 short
  Metal5 jogs among the table buses; the wire reads 0.127 pF, 0.22 fF a
  micron, against 0.16 fF on ``u_ram2``'s tap.

Fix. The ECO applies two edits chosen from these figures, as settings in
``flow/bbfb_core/core.mk``, and leaves the choice to the clock targets, since
its own session reads the tree differently (see above).

- ``ECO_ROOT_BUFFERS_OUT = 1``: the root delay buffer nearest the scan clock
  mux is taken out. Each of the five takes 0.119 ns (slow) and 0.049 ns
  (fast); every register, lane and SRAM moves with the tree, so register to
  register timing does not change.
- ``ECO_CLOCK_TAPS = u_table.u_ram0.u_macro:clknet_5_0_0__00415_``: the tap
  buffer of ``u_ram0`` moves one buffer up its branch of the tree, whose
  driver's output arrives 0.215 ns (slow) and 0.082 ns (fast) earlier. The
  buffer keeps its place.

The ECO also buffers ``u_ram0`` A_DIN[28] (``ECO_PIN_BUFFERS``): the write
data bit that A_DIN[28] and A_DIN[60] share runs 500 um along the SRAM's
edge from an ``sg13g2_buf_16`` beyond its east end, and sign-off read a
0.396 ns edge at the fast corner against 0.38 ns.

Result, core_eco_12 (commit d618d9e, on release_5's final database). The ECO
rerouted 366 nets, detailed route and antenna rounds ended clean, and the
flow's report gives setup +0.879 ns and hold +0.106 ns. The clock targets on
its product:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - port registers, insertion (plan 2.50 and 1.10 +- 0.15)
     - 2.527 to 2.574
     - 1.043 to 1.070
   * - fill-table SRAMs, offset (plan -0.60 and -0.25 +- 0.15)
     - -0.705 to -0.565
     - -0.300 to -0.230
   * - skew outside the schedule (at most 0.7)
     - 0.354 (was 0.246)
     - 0.174 (was 0.088)
   * - skew outside the schedule, flat with the lanes (at most 0.7)
     - 0.443
     - 0.190

Every figure of ``clock-targets-core`` and ``clock-targets-flat`` passes. The
skew grew because the tap adds about 300 um of wire to
``clknet_5_0_0__00415_``, which delays the registers of that branch.

The whole sign-off of this product (``signoff run signoff/bbfb_core.toml -j 8
--record``) gave SIGNOFF PASS with 30 checks passed, among them electrical
(19 of 19), slack (42 of 42), DRC, LVS, antenna, IR and mutants. Its figures,
written to ``runs/signoff.csv``: setup +0.882 ns, hold +0.102 ns, power
63.6 mW, cell area 249,235 um2. The three mutants that survive are those
listed in the README.

Not fixed at its cause: the tree step still aims the root delay above plan
(``flow/bbfb_core/grt.tcl``), and still chooses taps on estimates that miss
the crowded strip. Changing either builds the tree and routes the top again,
which release 1.3 does not do; the next change of the top's layout should
aim at plan and judge the taps on extracted wires.
