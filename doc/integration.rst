Integration notes
=================

``bbfb_core`` reaches you as one hardened block, which you place once on the
chip between the ADC capture block on its south side and the kick DAC driver
on its north side. It contains four instances of the lane partition
``bbfb_lane``, which was hardened once and is placed four times inside the
block, so you never place a lane yourself. You need the lane's views only to
simulate the block's netlist or to time the block flat. The "Design plan" page
shows the floorplan, and the "Interface" page specifies every port and
register.

The layout figures on this page come from the top's run core_route_6, with its
electrical ECO core_eco_1, and from the lane's run lane_electrical (the run
table is ``runs/runs.csv``). The sample and kick paths of the top are being
reworked. The figures of the port registers and of the sample and kick timing
come from core_route_6 and will change with the next layout run.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bbfb_core``
     - ``bbfb_lane``
   * - Outline (width x height)
     - 4450.00 x 1096.20 um
     - 2200.00 x 438.48 um
   * - Area
     - 4,878,090 um2
     - 964,656 um2
   * - Placed
     - once on the chip
     - four times inside ``bbfb_core``
   * - Signal routing
     - Metal2 to TopMetal1
     - Metal2 to Metal5
   * - Power grid
     - Metal1 rails, Metal4, Metal5 and TopMetal1
     - Metal1 rails, Metal5 and TopMetal1

Both outlines are fixed since RTL freeze. The block uses every layer up to
TopMetal1 and leaves TopMetal2 to the chip, so a chip net that crosses the
block can only run on TopMetal2. The lane's abstract blocks Metal1 to
TopMetal1 over its whole outline.

The lanes sit in two rows of two, with the top's band between the rows
(y = 438.48 to 657.72 um) and a 50 um channel between the lanes of each row
(x = 2200 to 2250 um). The instances are placed as follows in the DEF of
core_eco_1.

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Orientation
     - Pin centres in the block (um)
   * - ``u_lane0``
     - 0, 0
     - MX
     - x = 1989.60 to 2179.68, y = 438.48
   * - ``u_lane1``
     - 2250, 0
     - R180
     - x = 2270.32 to 2460.40, y = 438.48
   * - ``u_lane2``
     - 0, 657.72
     - R0
     - x = 1989.60 to 2179.68, y = 657.72
   * - ``u_lane3``
     - 2250, 657.72
     - MY
     - x = 2270.32 to 2460.40, y = 657.72

Pins of bbfb_core
-----------------

The block has 244 signal pins and its two supply nets. The table counts them
in the DEF of core_eco_1, and ``flow/bbfb_core/pins.tcl`` places them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Direction
     - Layers
     - Span along the edge (um)
     - Neighbour
   * - south
     - ``smp_data[47:0]``, ``smp_valid``, ``smp_rev``, ``clk_s``,
       ``rst_s_n``
     - 52
     - in
     - 26 Metal2, 26 Metal4
     - x = 2206.56 to 2243.04
     - capture block
   * - north
     - ``kick_data[55:0]``, ``kick_valid``
     - 57
     - out
     - 29 Metal2, 28 Metal4
     - x = 2204.64 to 2244.96
     - kick DAC driver
   * - west
     - ``s_axi_*`` (114), ``cfg_clk``, ``rst_cfg_n``
     - 116
     - 74 in, 42 out
     - 58 Metal3, 58 Metal5
     - y = 451.92 to 645.12
     - host
   * - east
     - ``tck``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - 19
     - 11 in, 8 out
     - 10 Metal3, 9 Metal5
     - y = 532.56 to 562.80
     - chip test controller

Each signal pin is a shape of 0.2 x 1.0 um on the die edge. The sample and
kick pins lie in the centre channels. They come in pairs on Metal2 and Metal4
0.48 um apart, one pair every 1.44 um. ``clk_s`` is on Metal2 at
x = 2225.28 um, the centre of the strip, with ``smp_valid``, ``rst_s_n``
and ``smp_rev`` beside it. The host and scan pins lie within the band and alternate
between Metal3 and Metal5 every 1.68 um.

Pins of bbfb_lane
-----------------

All 100 signal pins of the lane lie in one cluster on Metal2 on its south
edge (R0), one every 1.92 um from x = 1989.60 to 2179.68 um, so the last pin
stands 20.32 um from the east edge. ``flow/bbfb_lane/pins.tcl`` orders them
from west to east as in the table, which counts them in the lane's abstract of
lane_electrical.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Pins
     - Direction
   * - scan
     - ``scan_in[1:0]``, ``scan_out[1:0]``, ``scan_mode``, ``scan_en``
     - 6
     - 4 in, 2 out
   * - configuration
     - ``cfg_rdata[15:0]``, ``cfg_wdata[15:0]``, ``cfg_addr[5:0]``,
       ``cfg_we``
     - 39
     - 23 in, 16 out
   * - kick out
     - ``out_tag[5:0]``, ``out_kick[13:0]``, ``out_valid``
     - 21
     - out
   * - clock and resets
     - ``clk``, ``rst_n``, ``cfg_rst_n``
     - 3
     - in
   * - bucket in
     - ``in_valid``, ``in_sample[11:0]``, ``in_index[8:0]``,
       ``in_coef_set[1:0]``, ``in_drive``, ``in_tag[5:0]``
     - 31
     - in

Every lane input goes straight to a register and every output comes straight
from one, all on ``clk``. Both lane resets are synchronous, because the top
drives them from its reset synchronizers.

Power
-----

The block's supply pins are full-height columns on TopMetal1, 2.2 um wide,
from the south edge to the north edge.

.. list-table:: Supply columns in the DEF of core_eco_1
   :header-rows: 1

   * - Net
     - Columns
     - Column centres (um)
   * - ``VSS``
     - 61
     - x = 12.5 + 75k for k = 0 to 59, and x = 2205.0 in the centre channel
   * - ``VDD``
     - 59
     - x = 50.0 + 75k for k = 0 to 58

The 75 um pitch divides the 2250 um step from one lane to the next. Each lane
has its own TopMetal1 straps at the same pitch, with VSS 12.5 um and VDD 50 um
from its edges, symmetric about its centre line. Every orientation therefore
puts a lane's straps under the block's columns of the same net, and the
columns join the lanes' grids, the fill-table SRAMs' grids and the band's
rails. The column at x = 2205.0 um feeds ground to the rows of the centre
channel, where the pitch puts only a power column. The settings are
``TOP_STRAP_WIDTH``, ``TOP_STRAP_PITCH``, ``TOP_STRAP_GROUND_X`` and
``TOP_CHANNEL_GROUND_X`` in ``flow/bbfb_core/config.mk``.

The DEF also lists the Metal1 rail ends of the band's rows at the west edge as
supply pin shapes (29 of VDD and 28 of VSS, 0.16 um wide). Connect the chip
grid to the TopMetal1 columns only.

Run the chip grid's TopMetal2 straps east to west across the block and place
TopVia2 cuts wherever a strap crosses a column of its own net. A 2.2 um column
holds one 0.9 um cut with its 0.5 um enclosure across its width. Because the
columns run the full height, the straps can stand at any height and pitch that
the chip grid needs.

The specification allows a static drop of 3% per rail. A lane's drop adds to
the top's on the way from the block's pins, so the limit is shared as 1.5% for
the top's grid and 1.5% inside each lane. Sign-off measures each level with
ideal supplies at its own TopMetal1 pins, at the typical corner and with the
activity of the sustained workload.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Worst drop
     - Limit
     - Run
   * - ``bbfb_core``
     - VDD
     - 0.63% (7.56 mV), at the host port registers at the west end
     - 1.5%
     - core_eco_1
   * - ``bbfb_core``
     - VSS
     - 0.08% (0.93 mV), in the band at x = 1796 um
     - 1.5%
     - core_eco_1
   * - ``bbfb_lane``
     - VDD
     - 0.07% (0.84 mV)
     - 1.5%
     - lane_electrical
   * - ``bbfb_lane``
     - VSS
     - 0.04% (0.54 mV)
     - 1.5%
     - lane_electrical

Added up, no cell of the block sits more than 0.70% (VDD) or 0.12% (VSS)
from its rail's value at the block's pins. The top's figure takes the lanes'
current from the lane's own run, so it is an estimate where it reaches the
lanes. The chip grid's own drop up to the block's pins is outside the 3%, and
you need to budget it at the chip level.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Frequency
     - Source and use
   * - ``clk_s``
     - in
     - 120 MHz
     - CLK_S from the capture block (RF/4), clocks the whole block
   * - ``cfg_clk``
     - out
     - 60 MHz
     - CLK_CFG forwarded to the host, clocks the AXI master
   * - ``tck``
     - in
     - 25 MHz
     - from the chip test controller, scan shift only

CLK_S must run whenever either reset is asserted. The reset synchronizers have
no asynchronous path, so a reset asserted without CLK_S does nothing.

CLK_CFG is CLK_S divided by two on the block, and every ``cfg_clk`` rising
edge is a CLK_S rising edge. Clock your AXI master from ``cfg_clk``, because
the AXI port budgets count from that pin. ``cfg_clk`` is held low while both
resets are asserted and starts a few CLK_S cycles after the first of them
ends. Its phase is set only while both are asserted, so a reset of one domain
alone never stops ``cfg_clk`` or moves its phase. In shift mode ``cfg_clk``
carries TCK.

TCK is asynchronous to the other clocks. In functional mode ``tck`` is unused.

The clock trees were measured on the extracted wires with
``make clock-targets-lane``, ``make clock-targets-core`` and
``make clock-targets-flat``. The slow corner is 1.08 V and 125 C, the fast
corner 1.32 V and -40 C, both with 5% on-chip variation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Slow
     - Fast
     - Run
   * - Insertion delay from the lane's ``clk`` pin, largest
     - 3.0 ns
     - 1.129 ns
     - 0.526 ns
     - lane_electrical
   * - Insertion delay from ``clk_s`` to every register of the block, largest
     - 5.1 ns
     - 2.550 ns
     - 1.087 ns
     - core_eco_1 flat with lane_electrical
   * - Skew outside the scheduled offsets
     - 0.7 ns
     - 0.317 ns
     - 0.096 ns
     - core_eco_1 flat with lane_electrical
   * - Insertion delay of the sample and kick registers
     - plan 2.50 / 1.10 ns, within 0.15 ns
     - 2.401 ns
     - 1.024 ns
     - core_route_6

The "Skew schedule" lists the intentional offsets inside the block. The
block's timing models count from the ``clk_s`` pin, so the setup and hold arcs
of ``smp_*`` and the clock-to-output arcs of ``kick_*`` already include the
tree.

Sample and kick timing
----------------------

The capture block sends ``clk_s`` together with the samples, and the DAC
driver is clocked by CLK_S, not by a clock of this block. Both budgets
therefore count from the CLK_S edge at the block's ``clk_s`` pin, and the
block has to absorb its own clock tree inside them. The specification's
limits give the contract below, at both corners.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget from the ``clk_s`` edge
     - What the neighbour must meet
   * - ``smp_*``
     - input delay at least 0.1 ns and at most 3.3 ns
     - The capture block delivers each group to the block's pins no later
       than 3.3 ns after the edge that launches it, and holds the previous
       group until at least 0.1 ns after that edge. Its own clock path to the
       ``clk_s`` pin counts in both figures.
   * - ``kick_*``
     - output delay at least 0.0 ns and at most 3.8 ns
     - The block settles each kick at its pins no later than
       8.333 - 3.8 = 4.533 ns after the edge that launches it, and keeps it
       until at least the next edge. The DAC driver's 3.8 ns must cover the
       wire from the north pins, its setup time and any lead of its capture
       clock over the ``clk_s`` pin. Its hold time and any lag of its clock
       behind the ``clk_s`` pin must be covered by its own input wire.

The block checks the kicks against 4.533 - 0.25 = 4.283 ns, because it counts
the 0.25 ns setup uncertainty against itself.

The routed top of core_route_6 does not meet this contract yet.
``make pin-timing-core`` times it from the ``clk_s`` pin with the extracted
wires.

.. list-table:: Port timing from the ``clk_s`` pin, core_route_6
   :header-rows: 1

   * - Check
     - Slow
     - Fast
   * - Sample setup slack
     - +5.009 ns
     - +4.942 ns
   * - Sample hold slack
     - -1.842 ns
     - -0.764 ns
   * - Kick setup slack
     - -0.068 ns
     - +2.465 ns
   * - Kick hold slack
     - +2.724 ns
     - +1.119 ns

On that layout the samples would have to stay 1.942 ns (slow) and 0.864 ns
(fast) after the edge instead of 0.1 ns, and the kicks settle at 4.351 ns at
the slow corner. The block is being changed to meet the contract itself, with
hold delay on the sample inputs and new taps or placement for the sample and
kick registers. Design the capture block and the DAC driver to the contract,
not to these figures.

The other ports keep their budgets. Every port is timed with a sg13g2_buf_4
as its driver and a load of 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay (ns)
     - Output delay (ns)
     - Counted from
   * - ``s_axi_*``
     - func
     - ``cfg_clk``
     - 0.1 to 8.3
     - 0.0 to 8.3
     - the ``cfg_clk`` pin
   * - ``scan_in``, ``scan_out``
     - shift
     - TCK
     - 0.1 to 20
     - 0.0 to 20
     - mean arrival of TCK at the scan registers
   * - ``scan_in``, ``scan_out``
     - func
     - CLK_S
     - 0.1 to 4.0
     - 0.0 to 4.0
     - mean arrival of CLK_S at the scan registers

In functional mode the scan ports are timed only so that they need no
exception, and their values do not matter there.

Revolution marker
-----------------

The capture block must assert ``smp_rev`` with ``smp_valid`` on the group
whose sample 0 is bucket 0 of a turn, and on no other group. Because a group
holds four buckets, such a group comes every turn only when h is a multiple of
four. Otherwise it comes every 4/gcd(h, 4) turns, which is every h/gcd(h, 4)
groups.

.. list-table::
   :header-rows: 1

   * - h
     - Marked turns
     - Groups between markers
   * - 2048
     - every turn
     - 512
   * - 2046
     - every second turn
     - 1023
   * - 1001
     - every fourth turn
     - 1001
   * - 65
     - every fourth turn
     - 65

A marker on any other group relocks the slot counter and counts in
``RELOCKS``. The kicks are zero while the counter is unlocked, so a marker in
the wrong place costs at least one marker interval of feedback.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
     - Edge
   * - ``rst_s_n``
     - datapath
     - 8 CLK_S cycles (66.7 ns)
     - south, centre channel
   * - ``rst_cfg_n``
     - configuration and host port
     - 8 CLK_S cycles (66.7 ns)
     - west

Both resets are active low and asynchronous. The block synchronizes their
assertion and release to CLK_S itself, so you can drive them from any source.
The "Interface" page ("Clocks and resets") says what each one clears and
keeps, and what a transfer in flight sees.

Bring the block up in this order.

#. Start CLK_S.
#. Assert both resets together for at least 8 CLK_S cycles. This sets the
   phase of ``cfg_clk``, which is held low meanwhile.
#. Release the resets, in either order. ``cfg_clk`` starts when the first one
   ends.
#. Write ``HARMONIC``, then ``LATENCY``, the fill table and the coefficients,
   gains and shift of each lane.

Until ``HARMONIC`` has been written the slot counter stays unlocked, even for a
ring of 2048 buckets, which is the reset value. After the write it locks on
the second marker at the latest, because the first may relock it. That takes
at most twice the marker interval, which is 4094 cycles (34 us) at h = 2047. A
relock at start-up is therefore normal and shows in ``RELOCKS``. After a
datapath reset the kicks also stay zero for 520 cycles while the lanes clear
their histories.

``LATENCY`` runs from 14 to 20 cycles with a reset value of 16. Values above
16 exceed the loop budget of 16 cycles from sample to kick, so use them only
where the ring's feedback loop tolerates the longer delay.

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clock
   * - functional
     - 0
     - 0
     - ``clk_s``
   * - shift
     - 1
     - 1
     - ``tck`` at 25 MHz

Tie ``scan_mode`` and ``scan_en`` low in functional use. ``scan_mode`` is
static and must be set before shifting starts. With ``scan_mode`` high,
``tck`` clocks every register through the clock mux at the root, the SRAMs
are disabled and both synchronized resets are held inactive. In shift mode
the functional ports are timed to TCK too, with the scan ports' budgets.

The block has eight chains. Chain c enters at ``scan_in[c]``, runs through
chain c mod 2 of lane c div 2, then through a lockup latch into a slice of the
top's registers, and leaves at ``scan_out[c]``. Chains 0, 1 and 4 have a
second lockup latch where they pass from CLK_S registers to CLK_CFG
registers. The lane's own two chains need no latch, because the lane has one
clock. The lengths below count scan registers, which is the number of TCK
cycles that loads a chain. They come from the chain reports of core_route_6
and lane_electrical.

.. list-table::
   :header-rows: 1

   * - Chain
     - Lane segment (registers)
     - Top registers
     - Lockup latches
     - Length
   * - 0
     - ``u_lane0`` chain 0 (1,010)
     - 239
     - 2
     - 1,249
   * - 1
     - ``u_lane0`` chain 1 (1,011)
     - 238
     - 2
     - 1,249
   * - 2
     - ``u_lane1`` chain 0 (1,010)
     - 240
     - 1
     - 1,250
   * - 3
     - ``u_lane1`` chain 1 (1,011)
     - 239
     - 1
     - 1,250
   * - 4
     - ``u_lane2`` chain 0 (1,010)
     - 239
     - 2
     - 1,249
   * - 5
     - ``u_lane2`` chain 1 (1,011)
     - 239
     - 1
     - 1,250
   * - 6
     - ``u_lane3`` chain 0 (1,010)
     - 240
     - 1
     - 1,250
   * - 7
     - ``u_lane3`` chain 1 (1,011)
     - 239
     - 1
     - 1,250

The chains hold all 1,913 scan registers of the top and 2,021 of each lane,
with 11 lockup latches in all. At 25 MHz a full load takes 1,250 cycles
(50 us). The scan shift simulation (``make scan-shift-core``) passed 1,314
bits through each chain of the placed netlists of core_route_6 and
lane_electrical, with none wrong.

Antenna diodes
--------------

The router of each level adds antenna diodes (sg13g2_antennanp) with a margin
of 30% below each of the kit's ratios, so that the detailed router's longer
wires stay within the rule (``flow/bbfb_core/grt.tcl``). The block of
core_eco_1 holds 882 of them.

.. list-table::
   :header-rows: 1

   * - Nets
     - Diodes
   * - between the lanes' pins and the top's logic, at the lanes' edges
     - 837
   * - from the block's own inputs (``rst_cfg_n``, 23 bits of ``s_axi_wdata``
       and ``s_axi_wstrb``, ``tck``, ``scan_mode``, ``scan_en`` and
       ``scan_in``)
     - 35
   * - other nets of the top
     - 10

The diodes on the block's input nets stand beside the gates that those nets
drive, not at the pins. No diode stands at a pin of the block, so the chip's
wire to each input pin must meet the antenna rule by itself, with the antenna
areas that the block's abstract gives for that pin.

Hand-off views
--------------

``make handoff`` builds both levels to their final products, the top's from
its ECO stage, and copies the views into ``build/handoff/bbfb_core`` and
``build/handoff/bbfb_lane``. The file names give the level, the corner and the
mode.

.. list-table::
   :header-rows: 1

   * - View
     - Kind
     - Per
   * - layout
     - GDS
     - level
   * - abstract
     - LEF
     - level
   * - timing models
     - Liberty
     - level, corner (slow, fast) and mode (func, shift)
   * - netlist
     - Verilog, gate level
     - level
   * - parasitics
     - SPEF
     - level and corner
   * - constraints
     - SDC, standing alone without a helper script
     - level and mode
   * - skew schedule
     - reStructuredText
     - ``bbfb_core`` only

The block's netlist instantiates ``bbfb_lane`` as a module, so simulation and
flat timing need the lane's netlist and parasitics too. The block's abstract
and timing models already contain the four lanes.

What was not checked
--------------------

These points are open, or no check of the project covers them.

* The sample and kick budgets counted from the ``clk_s`` pin fail on
  core_route_6, as the section on sample and kick timing shows. The whole
  sign-off of core_eco_1 passed while the limits still counted these budgets
  from the mean clock arrival at the port registers.
* Flat timing across the hierarchy misses hold in shift mode at the slow
  corner by 0.001 ns (``make flat-timing``, core_eco_1 with lane_electrical).
  Functional mode meets at both corners.
* Both SPEF files of each level hold the same parasitics, because the flow
  extracts with one rule set. Sign-off extracts its own for each corner.
* The top's abstract and timing models have not been written from core_eco_1
  yet, and no chip-level run has read them back.
* The block's GDS holds no metal fill, and no density rule was run. The DRC
  of both levels ran without the kit's extra rules.
* The IR drop is static at the typical corner. Dynamic drop and
  electromigration are not checked.
* The scan shift simulation ran on placed netlists, not on routed ones, and
  shift on the routed block is covered by timing alone. No test patterns
  were generated, and capture is not checked.
* Nothing here checks the chip side: the chip grid's drop to the block's pins,
  the TopVia2 landing, DRC across the block's edge, antennas on the chip's
  wires into the pins, and the timing of the capture block and the DAC
  driver against the contract above.
