Integration notes
=================

``bbfb_core`` reaches you as one hardened block with its four lanes inside. It
is a strip of 4450.00 x 1096.20 um, fixed at RTL freeze, that sits between the ADC capture block on its south side and
the kick DAC driver on its north side. Samples and ``clk_s`` enter on the
south edge and kicks leave on the north edge, both in the centre of the strip.
The host port is on the west edge and scan on the east edge. The "Design plan"
page shows the floorplan, and the "Interface" page specifies every port and
register.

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
edge is a CLK_S rising edge. Clock your AXI master from ``cfg_clk``. The AXI
port budgets count from the ``cfg_clk`` pin, because it is a generated clock
on that port. ``cfg_clk`` is held low while both resets are asserted and starts
a few CLK_S cycles after the first of them ends. Its phase is set only while
both are asserted, so a reset of one domain alone never stops ``cfg_clk`` or
moves its phase.

TCK is asynchronous to the other clocks. In functional mode ``tck`` is unused.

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
     - 8 CLK_S cycles
     - south, centre channel
   * - ``rst_cfg_n``
     - configuration and host port
     - 8 CLK_S cycles
     - west

Both resets are active low. The "Interface" page ("Clocks and resets") says
what each one clears and keeps, and what a transfer in flight sees.

Bring the block up in this order.

#. Start CLK_S.
#. Assert both resets together for at least 8 CLK_S cycles. This sets the
   phase of ``cfg_clk``, which is held low meanwhile.
#. Release the resets, in either order. ``cfg_clk`` starts when the first one
   ends.
#. Write ``HARMONIC``, then ``LATENCY``, the fill table and the coefficients,
   gains and shift of each lane.

Until ``HARMONIC`` has been written the slot counter stays unlocked, even for a
ring of 2048 buckets, which is the reset value. After the
write it locks on the second marker at the latest, because the first may
relock it. That takes at most twice the marker interval, which is 4094 cycles
(34 us) at h = 2047. A relock at start-up is therefore normal and shows in
``RELOCKS``. After a datapath reset the kicks also stay zero for 520 cycles
while the lanes clear their histories.

``LATENCY`` runs from 14 to 20 cycles with a reset value of 16. Values above
16 exceed the loop budget of 16 cycles from sample to kick, so use them only
where the ring's feedback loop tolerates the longer delay.

Port budgets
------------

Every port is timed with a sg13g2_buf_4 as its driver and a load of 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
     - Counted from
   * - ``smp_*``
     - CLK_S
     - 0.1 to 3.3
     -
     - mean clock arrival at the sample registers
   * - ``kick_*``
     - CLK_S
     -
     - 0.0 to 3.8
     - mean clock arrival at the kick registers
   * - ``s_axi_*``
     - ``cfg_clk``
     - 0.1 to 8.3
     - 0.0 to 8.3
     - the ``cfg_clk`` pin
   * - ``scan_in``, ``scan_out``
     - TCK
     - 0.1 to 20
     - 0.0 to 20
     - mean clock arrival at the scan registers

The sample and kick budgets count from the clock as it arrives at the block's
port registers, not from the ``clk_s`` pin. That arrival lies up to 5.1 ns
after the ``clk_s`` edge. The block's timing model carries it, so the
clock-to-output arcs of ``kick_*`` and the setup and hold arcs of ``smp_*``
include the insertion delay. The "Skew schedule" caps the insertion delay of
the port registers.

Balance the neighbours' clocks to that arrival.

* The DAC driver's capture registers must see CLK_S when the block's kick
  registers do. The 3.8 ns cover the wires to the DAC driver, its setup and
  whatever skew remains between the two clocks. A DAC clock balanced to the
  ``clk_s`` pin instead sees the kicks up to the full insertion delay later
  than it expects.
* The capture block must deliver each group between 0.1 ns and 3.3 ns after the
  clock reaches the block's sample registers. Because the capture block is also
  the source of CLK_S, its launch clock usually needs the same delay that the
  block's tree adds.

Time the paths between the block and its neighbours with the timing model, or
flat with the netlist and SPEF. On the routed block the port registers are
clocked 2.40 ns (slow) and 1.02 ns (fast) after the ``clk_s`` edge. Counted
from the ``clk_s`` pin, the kicks miss the 3.8 ns output budget by 0.068 ns
at the slow corner and the samples need 1.84 ns (slow) and 0.76 ns (fast)
more hold than a 0.1 ns minimum input delay gives. Until that is closed in
the block, launch the samples and capture the kicks with a clock delayed as
the notes above describe.

Power
-----

The block's supply pins are its VDD and VSS straps on TopMetal1. The block
uses no TopMetal2, which is left to the chip grid. Drop the chip grid's
TopMetal2 straps onto the TopMetal1 pins with vias. The block uses every layer
up to TopMetal1 for its own signals and grid, so a chip net that crosses it can
only run on TopMetal2 between the grid's straps.

The static drop limit of 3% per rail is counted from the block's TopMetal1
pins. Inside the block it is shared as 1.5% in the lanes and 1.5% at the top.
The chip grid's own drop up to those pins is outside the block's share.

Scan
----

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``.
Each chain runs through a slice of the top's registers and one chain of one
lane, with a lockup latch wherever the clock branch changes. The chain lengths
and order are listed in the scan report of each build.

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
``tck`` clocks every register, the SRAMs are disabled and both resets are held
inactive inside the block.

Hand-off views
--------------

``make handoff`` builds every view of both levels from a clean checkout. Each
view also has a target of its own.

.. list-table::
   :header-rows: 1

   * - View
     - Target
     - Location (per level)
   * - GDS
     - ``make gds``
     - ``build/handoff/LEVEL/LEVEL.gds``
   * - LEF abstract
     - ``make lef``
     - ``build/handoff/LEVEL/LEVEL.lef``
   * - Liberty timing model, slow and fast
     - ``make liberty``
     - ``build/handoff/LEVEL/LEVEL_CORNER.lib``
   * - netlist
     - ``make netlist``
     - ``build/handoff/LEVEL/LEVEL.v``
   * - SPEF, slow and fast
     - ``make spef``
     - ``build/handoff/LEVEL/LEVEL_CORNER.spef``
   * - SDC, modes func and shift
     - ``make sdc``
     - ``build/handoff/LEVEL/LEVEL_MODE.sdc``
   * - skew schedule
     - ``make handoff``
     - ``build/handoff/bbfb_core/skew_schedule.rst``

LEVEL is ``bbfb_core`` or ``bbfb_lane``, CORNER is ``slow`` or ``fast`` and
MODE is ``func`` or ``shift``. You need the lane's views only to time the block
flat. The block's own views already contain the four lanes.

The handed-off constraints source the sign-off command's helper
(``/opt/signoff/sdc.tcl``) for the port budgets, which count from the mean
clock arrival at the port registers. Where you time the block without that
helper, replace each ``at_mean_arrival`` budget by a plain one on CLK_S.

Figures in this page that depend on the layout were measured on the routed
runs recorded in ``runs/`` (lane run lane_electrical and top run
core_route_6). The block's outline is 4450.00 x 1096.20 um and each lane's
2200.00 x 438.48 um.
