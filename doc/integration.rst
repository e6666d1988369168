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

The block has two speed grades, 120 MHz and 130 MHz. A grade is the highest
CLK_S at which you may run the block. One layout serves both grades, and only
the constraints and timing models differ. CLK_S is RF/4, so the 120 MHz grade
serves rings up to 480 MHz RF and the 130 MHz grade rings up to 520 MHz RF,
for example the rings at 499.65 to 508.58 MHz RF. Every port behaves the same
at both grades, cycle for cycle, and the kick latency in CLK_S cycles is the
same too. Only the length of the cycle differs. The "Interface" page ("Speed
grades") gives the reason for each budget.

The measured figures on this page are release 1.5's. They come from the
top's layout of run core_reset_2, which the top's flow of commit fcdcc7d
built, with the ECO of commit addf2a3 (core_eco_41), from the lane's layout
of run lane_reset_1, and from their sign-off at both grades in run record_2,
which built commit 999a212 from a clean clone. The figures describe the top
after its ECO, which is the database that the hand-off views are written
from. Setup slacks and IR drop are given at both grades, because they change
with the period. Hold slacks, clock arrivals and the figures of the layout
are the same at both grades, because one layout serves both. The run table
is ``runs/runs.csv``.

In record_2 the lane passes every check of sign-off at both grades. The top
passes every check but its die-area goal, because its outline is not the one
fixed at RTL freeze (see "Outline"), so its verdict at both grades is open
and the block is not signed off.

The top's flow is driven at 7.692 ns with a placement density of 0.80. The
fill table's pair selects are stacked over 16 rows beside the inner SRAMs,
the logic that serves one fill-table SRAM's inputs moves to that SRAM after
global placement, and the ``tck`` buffers stand on held legal sites. The
tree step aims the root delay on plan, and the ECO chooses the root delay
change from the port registers that it measures on the extracted wires, and
edits the taps of SRAMs whose measured offsets stray. On core_reset_2 the
ECO made no root delay change, edited no SRAM tap and split no ``tck`` net.
It placed an ``sg13g2_buf_4`` beside the read enable (``A_REN``) of
``u_table.u_ram0``, the one SRAM pin that the flow settings list for a
buffer of its own. Its slew and capacitance repair resized 45 cells of the
routed top and added 9 buffers on 9 nets, and its setup repair resized one
cell on the one path within its 0.2 ns margin (to ``scan_out[0]``). It
routed 100 nets again with no violation left, and its antenna repair added
two jumpers and the diodes that "Antenna diodes" counts. One round served,
because it ended at +0.208 ns of setup and +0.109 ns of hold on the
extracted wires.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bbfb_core``
     - ``bbfb_lane``
   * - Outline (width x height)
     - 4430.00 x 1099.98 um
     - 2200.00 x 438.48 um
   * - Area
     - 4,872,911 um2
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

The lane's outline is that fixed at RTL freeze. The top's is not. The outline
fixed at RTL freeze, and the slot reserved for the block, is 4450.00 x
1096.20 um (4,878,090 um2), with two 50 um channels and a band of 58 rows, and
the frozen pin positions are those of release 1.1. The top's layout does not
fit it: in that outline the band's first global route fails
(``runs/core_frozen_outline.rst``), so the block is still laid out in release
1.2's outline, 4430.00 x 1099.98 um with 30 um channels and a band of 59 rows.
It is 20.00 um narrower and 3.78 um taller than the slot. The sample and kick
pins stand one pair every two tracks instead of three, about a channel centre
10.08 um further west, and the host and scan pins 1.68 um further north, with
the band. Plan for this outline and
these pins until a release states otherwise. The floorplan check holds the
layout to the frozen outline and pins (``flow/bbfb_core/frozen.txt``) and fails
on this release, which ``signoff/pending`` lists. The top's outline
is stated in its flow settings (the plan, "Stated outline"), and its core is inset from
the die by one site (0.48 um) at the west and east and one row (3.78 um) at
the south and north, so that no shape of the layout reaches past the outline.
``make handoff-readback`` checks every layer of the GDS against it. The block
uses every layer up to
TopMetal1 and leaves TopMetal2 to the chip, so a chip net that crosses the
block can only run on TopMetal2. The lane's abstract blocks Metal1 to
TopMetal1 over its whole outline.

The lanes sit in two rows of two, with the top's band between the rows
(y = 438.48 to 661.50 um) and a 30 um channel between the lanes of each row
(x = 2200 to 2230 um). The instances are placed as follows in the DEF of
core_eco_41. The lanes' pin centres are those of the lane's DEF, moved to
each instance.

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
     - 2230, 0
     - R180
     - x = 2250.32 to 2440.40, y = 438.48
   * - ``u_lane2``
     - 0, 661.50
     - R0
     - x = 1989.60 to 2179.68, y = 661.50
   * - ``u_lane3``
     - 2230, 661.50
     - MY
     - x = 2250.32 to 2440.40, y = 661.50

Pins of bbfb_core
-----------------

The block has 244 signal pins and its two supply nets. The table counts them
in the DEF of core_eco_41, and ``flow/bbfb_core/pins.tcl`` places them.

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
     - x = 2202.72 to 2227.20
     - capture block
   * - north
     - ``kick_data[55:0]``, ``kick_valid``
     - 57
     - out
     - 29 Metal2, 28 Metal4
     - x = 2201.28 to 2228.16
     - kick DAC driver
   * - west
     - ``s_axi_*`` (114), ``cfg_clk``, ``rst_cfg_n``
     - 116
     - 74 in, 42 out
     - 58 Metal3, 58 Metal5
     - y = 453.60 to 646.80
     - host
   * - east
     - ``tck``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - 19
     - 11 in, 8 out
     - 10 Metal3, 9 Metal5
     - y = 534.24 to 564.48
     - chip test controller

Each signal pin is a shape of 0.2 x 1.0 um on the die edge. The sample and
kick pins lie in the centre channels. They come in pairs on Metal2 and Metal4
0.48 um apart, one pair every 0.96 um. ``clk_s`` is on Metal2 at
x = 2215.20 um, the centre of the channel, with ``smp_valid``, ``rst_s_n``
and ``smp_rev`` beside it. The host and scan pins lie within the band and alternate
between Metal3 and Metal5 every 1.68 um.

Pins of bbfb_lane
-----------------

All 100 signal pins of the lane lie in one cluster on Metal2 on its south
edge (R0), one every 1.92 um from x = 1989.60 to 2179.68 um, so the last pin
stands 20.32 um from the east edge. ``flow/bbfb_lane/pins.tcl`` orders them
from west to east as in the table, which counts them in the DEF of
lane_reset_1.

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

.. list-table:: Supply columns in the DEF of release 1.5 (core_eco_41)
   :header-rows: 1

   * - Net
     - Columns
     - Column centres (um)
   * - ``VSS``
     - 61
     - x = 12.5 + 75k and x = 2242.5 + 75k for k = 0 to 29, and x = 2205.0 in
       the centre channel
   * - ``VDD``
     - 59
     - x = 50.0 + 75k for k = 0 to 29 (the last at 2225.0 in the centre
       channel), and x = 2280.0 + 75k for k = 0 to 28

Each lane has its own TopMetal1 straps every 75 um, with VSS 12.5 um and
VDD 50 um from its edges, symmetric about its centre line, so a mirrored lane
keeps each strap on its net. The lane-to-lane step of 2230 um is no whole
number of pitches, so the block's columns over the west lanes and over the
east lanes stand at two phases, each on its own lanes' straps. The columns
join the lanes' grids, the fill-table SRAMs' grids and the band's rails. The
column at x = 2205.0 um feeds ground to the band's rails at the mouths of the
centre channels, where the west phase puts only a power column. The channels
themselves have no rows and hold no cells. The settings are
``TOP_STRAP_WIDTH``, ``TOP_STRAP_PITCH``, ``TOP_STRAP_GROUND_X`` and
``TOP_CHANNEL_GROUND_X`` in ``flow/bbfb_core/config.mk``.

The DEF repeats most columns with a shorter shape across the band, inside the
column. It also holds two short VDD shapes across the band beside the west
and east edges (x = 19.70 and 4424.66 um, y = 460.53 to 658.35 um), which
stand on no column, and the abstract carries them too. The pins of
core_eco_41 therefore hold 122 TopMetal1 shapes of VDD and 124 of VSS, each
2.2 um wide and all within the outline. Connect the chip grid to the
TopMetal1 columns only.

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

.. list-table:: Static IR drop of release 1.5 (record_2), worst drop
   :header-rows: 1

   * - Level
     - Rail
     - 120 MHz grade
     - 130 MHz grade
     - Limit
   * - ``bbfb_core``
     - VDD
     - 0.087% (1.05 mV)
     - 0.095% (1.14 mV)
     - 1.5%
   * - ``bbfb_core``
     - VSS
     - 0.099% (1.18 mV)
     - 0.107% (1.28 mV)
     - 1.5%
   * - ``bbfb_lane``
     - VDD
     - 0.066% (0.80 mV)
     - 0.072% (0.86 mV)
     - 1.5%
   * - ``bbfb_lane``
     - VSS
     - 0.049% (0.59 mV)
     - 0.053% (0.64 mV)
     - 1.5%

The drop grows with the grade because the workload draws more power at
7.692 ns. The top's worst VDD drop lies in the pin strip under ``u_ram1``,
at that SRAM's clock tap buffer (x = 940 um) at 120 MHz and at a fill-table
output register (x = 935 um) at 130 MHz. Its worst VSS drop lies in the band
at x = 2811 um, beside the west edge of ``u_ram2``.

Added up, no cell of the block sits more than 0.15% from its rail's value at
the block's pins at 120 MHz, on either rail, or more than 0.17% (VDD) and
0.16% (VSS) at 130 MHz. The top's figure counts each lane as one load with
the power of the lane's own sign-off, so it is an estimate where it reaches
the lanes. The chip grid's own drop up to the block's pins is outside the
3%, and you need to budget it at the chip level.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - 120 MHz grade
     - 130 MHz grade
     - Source and use
   * - ``clk_s``
     - in
     - 120 MHz (8.333 ns)
     - 130 MHz (7.692 ns)
     - CLK_S from the capture block (RF/4), clocks the whole block
   * - ``cfg_clk``
     - out
     - 60 MHz (16.666 ns)
     - 65 MHz (15.384 ns)
     - CLK_CFG forwarded to the host, clocks the AXI master
   * - ``tck``
     - in
     - 25 MHz (40 ns)
     - 25 MHz (40 ns)
     - from the chip test controller, scan shift only

CLK_S must run whenever either reset is asserted. The reset synchronizers have
no asynchronous path, so a reset asserted without CLK_S does nothing.

CLK_CFG is CLK_S divided by two on the block, and every ``cfg_clk`` rising
edge is a CLK_S rising edge. Clock your AXI master from ``cfg_clk``, because
the AXI port budgets count from that pin. ``cfg_clk`` stops while both resets
are asserted. Let F be the first CLK_S rising edge after the later of the two
reset inputs falls, and R the first CLK_S rising edge after either input
rises. ``cfg_clk`` has no rising edge from edge F+3 until the first of the
two resets ends, and its first rising edge after that is edge R+3. Its phase
is set only while both resets are asserted, so a reset of one domain alone
never stops ``cfg_clk`` or moves its phase. In shift mode ``cfg_clk`` carries
TCK, and the AXI budgets still count from it.

The constraints take CLK_S with a 50% duty cycle. The clock gate passes whole
CLK_S pulses, so the CLK_CFG high phase is the CLK_S high phase. The scan
lockup latches on CLK_S that feed CLK_CFG registers also have half a CLK_S
period. That half period is 4.167 ns at 120 MHz and 3.846 ns at 130 MHz.
Deliver CLK_S to the ``clk_s`` pin with a 50% duty cycle. Sign-off times no
other duty cycle, so any distortion of it comes out of these paths' margin.

TCK is asynchronous to the other clocks. In functional mode ``tck`` is unused.

The clock trees were measured on the extracted wires with
``make clock-targets-lane``, ``make clock-targets-core`` and
``make clock-targets-flat``. The slow corner is 1.08 V and 125 C, the fast
corner 1.32 V and -40 C, both with 5% on-chip variation. The flow's SPEF of
each corner scales one nominal extraction by factors from the kit's minimum
and maximum rules, with resistance x1.193 and capacitance x1.092 at the slow
corner and x0.807 and x0.910 at the fast one. The top's extraction takes
each via layer's resistance from the technology LEF.

.. list-table:: Clock trees of release 1.5, core_reset_2 with the ECO core_eco_41 and the lane of lane_reset_1, record_2
   :header-rows: 1

   * - Figure
     - Limit or plan
     - Slow
     - Fast
   * - Insertion delay from the lane's ``clk`` pin, largest
     - at most 3.0 ns
     - 1.184 ns
     - 0.500 ns
   * - Insertion delay from ``clk_s`` to every register of the block, largest
       (flat)
     - at most 5.1 ns
     - 2.711 ns
     - 1.158 ns
   * - Skew outside the scheduled offsets (flat)
     - at most 0.7 ns
     - 0.397 ns
     - 0.190 ns
   * - Insertion delay of the sample and kick registers from ``clk_s`` (flat)
     - 2.50 / 1.10 ns, within 0.15 ns
     - 2.494 to 2.541 ns
     - 1.036 to 1.059 ns
   * - Offset of the fill-table SRAMs (flat)
     - -0.60 / -0.25 ns, within 0.15 ns
     - -0.653 to -0.564 ns
     - -0.272 to -0.254 ns
   * - Offset of the history SRAMs in the lanes
     - -0.60 / -0.25 ns, within 0.15 ns
     - -0.668 to -0.597 ns
     - -0.272 to -0.258 ns

Every figure lies within its plan. Before its edits the ECO measured the
same port register arrivals on the extracted wires, within 1 ps, with four
root delay buffers of 0.112 ns (slow) and 0.049 ns (fast) each. It found the
tree as built nearest plan at both corners, 0.065 ns from plan at worst, and
left it as it was. It also measured the fill-table SRAMs, whose taps the
tree step sets on global-route estimates, found each within 0.10 ns of plan
(0.055 ns at worst, ``u_ram0`` at the slow corner) and edited no tap. Over
the top's own registers the skew outside the schedule is 0.245 ns (slow) and
0.139 ns (fast).

The "Skew schedule" lists the intentional offsets inside the block. It is the
same at both grades, with the sample and kick registers planned at 2.50 ns
(slow) and 1.10 ns (fast) from ``clk_s``. The block's timing models count
from the ``clk_s`` pin, so the setup and hold arcs of ``smp_*`` and the
clock-to-output arcs of ``kick_*`` already include the tree.

Sample and kick timing
----------------------

The capture block sends ``clk_s`` together with the samples, and the DAC
driver is clocked by CLK_S, not by a clock of this block. Both budgets
therefore count from the CLK_S edge at the block's ``clk_s`` pin, and the
block has to absorb its own clock tree inside them. The specification's
limits give the contract below, at both corners and at both grades. T is the
grade's CLK_S period.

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
     - The block settles each kick at its pins no later than T - 3.8 ns
       after the edge that launches it, and keeps it until at least the next
       edge. The DAC driver's 3.8 ns must cover the wire from the north pins,
       its setup time and any lead of its capture clock over the ``clk_s``
       pin. Its hold time and any lag of its clock behind the ``clk_s`` pin
       must be covered by its own input wire.

.. list-table::
   :header-rows: 1

   * - Figure
     - 120 MHz grade
     - 130 MHz grade
   * - CLK_S period T
     - 8.333 ns
     - 7.692 ns
   * - Samples valid at the pins, latest time after the edge
     - 3.3 ns
     - 3.3 ns
   * - Kicks settled at the pins, latest time after the edge (T - 3.8 ns)
     - 4.533 ns
     - 3.892 ns
   * - Kick path inside the block, after the 0.25 ns setup uncertainty
     - 4.283 ns
     - 3.642 ns

The capture block's budget is the same at both grades, and so is the DAC
driver's 3.8 ns. The block takes the whole change of period in its own kick
path. It counts the 0.25 ns setup uncertainty against itself, and its own
clock insertion delay is inside both budgets, so you balance neither
neighbour's clock to it.

The constraints of the block and its sign-off count both budgets from the
``clk_s`` pin, and the sign-off of record_2 meets them at both corners at
both grades. The table gives the worst slack of the port paths in
functional mode from the sign-off's table of endpoint slacks. The worst
sample setup path there runs from ``smp_data[21]`` into
``u_scheduler.sample_q`` at the slow corner and from ``smp_valid`` into
``u_counter.skid_keep`` at the fast corner, and the worst kick setup path
ends at ``kick_data[26]``.

.. list-table:: Port timing from the ``clk_s`` pin, release 1.5 (record_2)
   :header-rows: 1

   * - Check
     - 120 MHz, slow
     - 120 MHz, fast
     - 130 MHz, slow
     - 130 MHz, fast
   * - Sample setup slack
     - +2.657 ns
     - +3.888 ns
     - +2.016 ns
     - +3.247 ns
   * - Sample hold slack
     - +0.984 ns
     - +0.451 ns
     - +0.984 ns
     - +0.451 ns
   * - Kick setup slack
     - +1.066 ns
     - +2.945 ns
     - +0.425 ns
     - +2.304 ns
   * - Kick hold slack
     - +2.689 ns
     - +1.089 ns
     - +2.689 ns
     - +1.089 ns

The sign-off's table keeps only the worst path into each register. At the
slow corner it lists ``u_counter.group_eligible`` and
``u_counter.skid_keep`` with paths from the reset synchronizers, so their
sample paths do not appear in it. Those listed slacks bound the sample paths
into the two registers from below, and with them the sample setup slack at
the slow corner is at least +1.862 ns at 120 MHz and +1.221 ns at 130 MHz.
No timing run of every path from and to each port class was made on this
layout.

Every setup slack is 0.641 ns smaller at 130 MHz, the change of period, and
the hold slacks do not change. On this layout the kicks settle at the north
pins no later than 3.217 ns after the edge at the slow corner, at either
grade. Each sample input has a chain of delay cells that covers the tree's
insertion delay for hold. In the netlist of core_eco_41, 256 of the top's
318 hold buffers lie on the paths from the sample inputs, and all 318 take
1.89% of its cell area. The lane's 42 hold buffers take 0.13% of its cell
area.

The other ports keep their own budgets. Every port is timed with a
sg13g2_buf_4 as its driver and a load of 20 fF.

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
     - CLK_CFG
     - 0.1 to 8.3
     - 0.0 to 8.3
     - the ``cfg_clk`` pin
   * - ``s_axi_*``
     - shift
     - TCK
     - 0.1 to 20
     - 0.0 to 20
     - the ``cfg_clk`` pin
   * - ``scan_in``, ``scan_out``
     - func
     - CLK_S
     - 0.1 to the half-period budget
     - 0.0 to the half-period budget
     - mean arrival of CLK_S at the registers
   * - ``scan_in``, ``scan_out``, ``smp_*``, ``kick_*``
     - shift
     - TCK
     - 0.1 to 20
     - 0.0 to 20
     - mean arrival of TCK at the registers
   * - ``rst_s_n``, ``rst_cfg_n``
     - func
     - none
     - at most the half-period budget to the first synchronizer register
     -
     - the pin
   * - ``rst_s_n``, ``rst_cfg_n``
     - shift
     - none
     - at most 4.0 to the first synchronizer register
     -
     - the pin

The host's 8.3 ns each way and the shift budgets are the same at both
grades. The half-period budget is half the CLK_S period less 0.15 ns,
rounded to 0.1 ns. The table gives each grade's figures in functional mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - 120 MHz grade
     - 130 MHz grade
   * - CLK_CFG period at ``cfg_clk``
     - 16.666 ns
     - 15.384 ns
   * - Host path inside the block, each way (the CLK_CFG period less the
       0.25 ns setup uncertainty and 8.3 ns)
     - 8.116 ns
     - 6.834 ns
   * - Half-period budget of ``scan_in``, ``scan_out`` and the reset inputs
     - 4.0 ns
     - 3.7 ns

The sign-off of record_2 meets each of these budgets. The table gives the
worst slack of each class in functional mode from the sign-off's table of
endpoint slacks. For the reset inputs it is the margin against the
half-period budget, and they have no hold check.

.. list-table:: Other port timing, release 1.5 (record_2)
   :header-rows: 1

   * - Ports
     - Setup, slow, 120 MHz
     - Setup, slow, 130 MHz
     - Hold, fast, both grades
   * - ``s_axi_*`` inputs
     - +5.347 ns
     - +4.065 ns
     - +0.315 ns
   * - ``s_axi_*`` outputs
     - +6.395 ns
     - +5.113 ns
     - +0.107 ns
   * - ``scan_in``
     - +1.079 ns
     - +0.738 ns
     - +0.604 ns
   * - ``scan_out``
     - +0.761 ns
     - +0.420 ns
     - +0.337 ns
   * - ``rst_s_n``, ``rst_cfg_n``
     - +2.524 ns
     - +2.224 ns
     -

In functional mode the scan ports are timed only so that they need no
exception, and their values do not matter there. The hand-off constraints
write each mean arrival as the clock pin of the register nearest that mean
(``-reference_pin``), so they read without any helper script.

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
     - 8 CLK_S cycles (66.7 ns at 120 MHz, 61.5 ns at 130 MHz)
     - south, centre channel
   * - ``rst_cfg_n``
     - configuration and host port
     - 8 CLK_S cycles (66.7 ns at 120 MHz, 61.5 ns at 130 MHz)
     - west

Both resets are active low and asynchronous. The block synchronizes their
assertion and release to CLK_S itself, so you can drive them from any source. Reset
your AXI master with ``rst_cfg_n``, which is the AXI port's interface reset:
the slave's outputs take their reset values at a CLK_S edge that need not be
a ``cfg_clk`` edge, so a master that runs on meanwhile could sample them
inside its setup window.
The "Interface" page ("Clocks and resets") says what each one clears and
keeps, and what a transfer in flight sees.

Bring the block up in this order.

#. Start CLK_S.
#. Assert both resets together for at least 8 CLK_S cycles. This sets the
   phase of ``cfg_clk``, which stops meanwhile.
#. Release the resets, in either order. ``cfg_clk`` starts again when the
   first one ends (see "Clocks").
#. Write ``HARMONIC``, then ``LATENCY``, the fill table and the coefficients,
   gains and shift of each lane.

Until ``HARMONIC`` has been written the slot counter stays unlocked, even for a
ring of 2048 buckets, which is the reset value. After the write it locks on
the second marker at the latest, because the first may relock it. That takes
at most twice the marker interval, which is 4094 cycles at h = 2047 (34.1 us
at 120 MHz, 31.5 us at 130 MHz). A relock at start-up is therefore normal and
shows in ``RELOCKS``. After a datapath reset the kicks also stay zero for 520
cycles while the lanes clear their histories.

Outside a datapath reset, a transfer that finds the host port idle is
answered within 7 ``cfg_clk`` cycles plus three CLK_S cycles of the edge that
accepts it, and one that waits behind another within twice that. Set your AXI
master's response timeout to at least that. A transfer to a CLK_S target also
waits for a datapath reset to end. The "Interface" page ("AXI4-Lite behaviour")
gives the time of each kind of transfer.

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
the sample and kick ports are timed to TCK with the scan ports' budgets, and
the host port to ``cfg_clk``, which then carries TCK.

``tck`` is built as a clock net from its pin on the east edge to the scan
clock mux at the root, held against the data repair. It has 14 clock
buffers, all sg13g2_buf_8, on legal sites about 170 um apart and held there,
so no later step moves them. One stands beside the pin, nine along the pin
strip under ``u_ram3`` and ``u_ram2``, and four in the centre of the band.
The top's ECO splits every ``tck`` net whose edge on the extracted wires
exceeds 0.080 ns with a buffer halfway along it, and in core_eco_41 it split
none. ``make clock-targets-tck`` measured the net in shift mode on the
extracted wires of core_eco_41, and every edge on the way stays within the
tree's aim for clock pins (0.084 ns at the slow corner). The largest is at
the input of ``tck_clock_buf16004``, the second buffer in the centre of the
band, and the next, 0.065 ns, at that of ``tck_clock_buf16005``, the first.

.. list-table:: TCK from the ``tck`` pin, release 1.5 (core_eco_41, record_2)
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - TCK at the mux input
     - 2.040 ns, 0.029 ns edge
     - 0.825 ns, 0.013 ns edge
   * - Largest edge at a buffer input on the way
     - 0.076 ns
     - 0.031 ns
   * - TCK insertion at the top's registers, mean
     - 4.341 ns
     - 1.790 ns
   * - TCK insertion at the top's registers, largest
     - 4.510 ns
     - 1.891 ns

The scan port budgets count from the mean TCK arrival at the registers.

The block has eight chains. Chain c enters at ``scan_in[c]``, runs through
chain c mod 2 of lane c div 2, then through a lockup latch into a slice of the
top's registers, and leaves at ``scan_out[c]``. Chains 0, 1 and 4 have a
second lockup latch where they pass from CLK_S registers to CLK_CFG
registers. The lane's own two chains need no latch, because the lane has one
clock. The lengths below count scan registers, which is the number of TCK
cycles that loads a chain. They come from the chain report of core_reset_2.

.. list-table::
   :header-rows: 1

   * - Chain
     - Lane segment (registers)
     - Top registers
     - Lockup latches
     - Length
   * - 0
     - ``u_lane0`` chain 0 (1,011)
     - 250
     - 2
     - 1,261
   * - 1
     - ``u_lane0`` chain 1 (1,011)
     - 250
     - 2
     - 1,261
   * - 2
     - ``u_lane1`` chain 0 (1,011)
     - 250
     - 1
     - 1,261
   * - 3
     - ``u_lane1`` chain 1 (1,011)
     - 250
     - 1
     - 1,261
   * - 4
     - ``u_lane2`` chain 0 (1,011)
     - 250
     - 2
     - 1,261
   * - 5
     - ``u_lane2`` chain 1 (1,011)
     - 250
     - 1
     - 1,261
   * - 6
     - ``u_lane3`` chain 0 (1,011)
     - 251
     - 1
     - 1,262
   * - 7
     - ``u_lane3`` chain 1 (1,011)
     - 251
     - 1
     - 1,262

In core_reset_2 the chains hold all 2,002 scan registers of the top and
2,022 of each lane, with 11 lockup latches in all. At 25 MHz a full load
takes 1,262 cycles (about 50 us). The scan shift simulation
(``make scan-shift-core``) passed 1,326 bits through each chain of the placed
netlists of this layout, with none wrong.

Antenna diodes
--------------

The router of each level adds antenna diodes (sg13g2_antennanp) with a margin
of 30% below each of the kit's ratios, so that the detailed router's longer
wires stay within the rule (``flow/bbfb_core/grt.tcl``). The top of
core_reset_2 holds 856 of them after its ECO, and each lane 33, all on the
lane's input nets. Of the top's, 807 are placed before the global route
(``flow/bbfb_core/pre_grt.tcl``), 244 beside the lanes' input pins and 563
beside the gates that the lanes drive. The other 49 come from the repairs of
the router (46) and of the ECO (3) on other nets, and 40 of them are on the
block's own inputs (30 bits of ``s_axi_wdata``, all four of
``s_axi_wstrb``, four of ``scan_in``, one of ``smp_data`` and
``rst_cfg_n``). The chip's wire to each input pin must meet the antenna rule
by itself, with the antenna areas that the block's abstract gives for that
pin.

Hand-off views
--------------

``make handoff`` builds both levels to their final products, the top's from
its ECO stage, and writes the views into ``build/handoff/LEVEL`` for
``LEVEL`` = ``bbfb_core`` and ``bbfb_lane``. ``scripts/handoff.mk`` holds the
rules.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Notes
   * - ``LEVEL.gds``
     - layout
     - copy of the signed-off GDS
   * - ``LEVEL.lef``
     - abstract
     - outline, pins and blockages
   * - ``LEVEL.v``
     - gate-level netlist
     - keeps the antenna diodes, so that every SPEF pin has a cell
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - parasitics
     - the flow's SPEF of each corner
   * - ``LEVEL_MODE_CORNER.lib``
     - timing model
     - ``MODE`` is func_120, func_130 or shift, ``CORNER`` slow or fast, and
       the library name gives both
   * - ``LEVEL_func_120.sdc``, ``LEVEL_func_130.sdc``
     - functional constraints
     - one file for each speed grade
   * - ``LEVEL_shift.sdc``
     - shift constraints
     - the same for both grades
   * - ``bbfb_core/skew_schedule.rst``
     - skew schedule
     - the top only

The block's netlist instantiates ``bbfb_lane`` as a module, so simulation and
flat timing need the lane's netlist and parasitics too. The block's abstract
and timing models already contain the four lanes.

Take the functional constraints of the grade that your chip runs CLK_S at.
``scripts/handoff_sdc.py`` writes each file from the project's constraints
with the grade's CLK_S period and the half-period budget that follows from it
written in as numbers, so every hand-off constraint file reads alone, without
an environment variable or an installed helper. The half-period budget is
that of ``scan_in`` and ``scan_out`` at both levels and of ``rst_s_n`` and
``rst_cfg_n`` at the top. Every other budget is the same in both files.

.. list-table::
   :header-rows: 1

   * - File
     - CLK_S period
     - Half-period budget
   * - ``LEVEL_func_120.sdc``
     - 8.333 ns
     - 4.0 ns
   * - ``LEVEL_func_130.sdc``
     - 7.692 ns
     - 3.7 ns

Each functional timing model is written from its own grade's constraints.
A model holds no clock period, so the arcs of the two grades' models are
the same.

``make handoff-readback`` reads the views back. It compares each abstract
with its layout (outline, pin shapes and labels), reads every model,
netlist, SPEF and constraint file in the timer with ``CLK_S_PERIOD`` unset,
checks the CLK_S period of each functional file against its grade, and times
the top on the lane's models against the top timed flat in each mode and
grade. The two must agree across each lane's boundary within 0.02 ns.

What was not checked
--------------------

These points are open, or no check of the project covers them in release 1.5
(core_reset_2 with the ECO core_eco_41 and the lane of lane_reset_1,
record_2).

* The tree step sets the fill-table SRAM taps on global-route estimates, and
  the ECO edits a tap whose offset, measured on the extracted wires, lies
  more than 0.10 ns from plan. Neither step weighs the SRAM's clock edge
  against its slew limit. On this layout no pin exceeds its slew limit in
  sign-off, the worst being 0.460 ns at ``u_table.u_ram0``'s ``A_WEN``
  against 0.595 ns. A new layout of the top needs its clock targets and
  sign-off run again after the ECO.
* No neighbouring run of core_reset_2 at other thread counts or densities
  was measured for these figures. At density 0.75 the same RTL
  (core_reset_1) missed setup in the flow's final report, and its ECO's
  reroute left violations over ``u_ram1``, so a netlist or settings change
  may need another try.
* The band routes with little margin. At global route the busiest strip
  cut, in the middle of ``u_ram1``, carries 109 nets against the router's
  77 tracks, and Metal5 over ``u_ram1``'s east edge 203 against 194
  (``make strip-usage`` on core_reset_2). The detailed router finishes with
  no violation, and so does the ECO's reroute.
* The design review's row G4 stays open. The lane's port budgets give the
  top 5.0 ns of each path to the lane pins and 3.0 ns of the synchronized
  resets, which is less than the top takes on the paths that the row names.
  A lane that used its whole share would pass its own sign-off and fail the
  block. The lane keeps its budgets, and only the flat timing across the
  lane boundary holds these paths.
* Timing across the lane boundaries rests on the project's own flat timing
  script (``make flat-timing``). On this layout it passes in both modes at
  both corners at 130 MHz. Functional setup at the slow corner is +0.137 ns,
  on a path inside ``u_lane0``, and +2.018 ns across a lane boundary.
  Functional hold at the fast corner is +0.043 ns. At 120 MHz functional
  setup is +0.531 ns, and +2.659 ns across a lane boundary. Shift setup is
  +2.453 ns (slow) and hold +0.080 ns (fast), and the shift constraints are
  the same at both grades (release_13). The routed netlists that the script
  reads keep the antenna diodes.
* Sign-off reads revision 0.1.3 of the kit's standard-cell Liberty. Sign-off's
  extraction with revision 0.1.4 has failed the reorder buffer's tag decode
  on an earlier layout at 130 MHz (the design review, row G1), and that
  combination was not run on this layout. The flat timing reads revision
  0.1.4 with the flow's extraction.
* The flow's SPEF of each corner, which the flat timing and the hand-off
  views use, scales one nominal extraction. Sign-off extracts its own.
* ``make signoff`` does not build the hand-off views. Run ``make handoff``
  and ``make handoff-readback`` after it. On this layout (release_13) the
  lane's timing model reads 0.022 ns less setup than flat timing into
  ``u_lane2`` on ``scan_in[4]`` at the slow corner, over the read-back's
  margin of 0.020 ns, and agrees within 0.009 ns everywhere else. Time the
  block flat on the lanes' netlists where that margin matters.
* The block's GDS holds no metal fill, and no density rule was run. The DRC
  of both levels ran without the kit's extra rules.
* No DRC ran across the block's edge. The layout lies inside the outline,
  but the chip's shapes next to it are not known here.
* The IR drop is static at the typical corner. Dynamic drop and
  electromigration are not checked.
* The scan shift simulation ran on placed netlists, not on routed ones, and
  shift on the routed block is covered by timing alone. No test patterns
  were generated, and capture is not checked.
* Nothing here checks the chip side: the chip grid's drop to the block's pins,
  the TopVia2 landing, antennas on the chip's wires into the pins, and the
  timing of the capture block and the DAC driver against the contract above.
