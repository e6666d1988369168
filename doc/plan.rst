Design plan
===========

The bunch-by-bunch feedback core ``bbfb_core`` sits in a storage-ring
feedback processor between the ADC capture block and the kick DAC driver. On
every CLK_S cycle it takes four samples of consecutive buckets, looks up each
bucket in a fill-pattern table, sends every filled bucket to one of four filter
lanes and returns one 14-bit kick per bucket, in bucket order, a programmed
number of cycles later. A lane keeps the last eight samples of each of its 512
bunches and applies an 8-tap FIR with one of four coefficient sets, then gain
and saturation. Four lanes of 512 bunches cover rings with harmonic numbers h
from 64 to 2,048.

The block is built on IHP SG13G2 at 120 MHz (8.333 ns) in two levels, and the
same layout serves a second speed grade at 130 MHz (7.692 ns). The
lane partition ``bbfb_lane`` is hardened once and placed four times, and the
top level ``bbfb_core`` holds everything else. What you see at the ports and
in the registers is specified on the "Interface" page. This page gives the
structure behind it, the floorplan, the clocking and the budgets that size
them.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - sample input
     - top
     - registers ``smp_*``, one group of four buckets with sample 0 first
   * - slot counter
     - top
     - counts rows modulo h, runs ahead of the samples by the table's read
       latency, and locks on ``smp_rev``
   * - fill table
     - top
     - four single-port 512x64 SRAMs, row r in SRAM r mod 4 at address r div 4
   * - scheduler
     - top
     - grants at most one bucket per bank each cycle, oldest first, with a
       four-entry skid buffer
   * - crossbar
     - top
     - routes each granted bucket with its sample, index, coefficient set,
       drive enable and tag to its lane
   * - lane
     - partition
     - history read, 8-tap FIR, gain, rounding, saturation and history
       write-back
   * - reorder buffer
     - top
     - collects tagged kicks and releases each group's four kicks in bucket
       order at the programmed latency
   * - kick output
     - top
     - registers ``kick_*``
   * - host interface
     - top
     - AXI4-Lite slave and register file on CLK_CFG, with access to the fill
       table and the lane coefficients
   * - clocks and resets
     - top
     - scan clock mux, CLK_CFG clock gate and the two reset synchronizers,
       each behind a wrapper

The table row of a group depends only on the slot counter, so the table is
read ahead of the samples. Its read and the registers at its outputs cost no
sample-to-kick latency. One of the four SRAMs is read each cycle, and a host
write to the table waits until its SRAM is idle. That wait is at most three
cycles, because rows h-1 and 0 share SRAM 0 when h mod 4 is 1. The request is
held until it is done and never disturbs a datapath read.

Pipeline
--------

The latency from the ``smp_*`` register to the ``kick_*`` register is 14
cycles at the shortest programmed latency. The edges are counted from the
edge that registers the group.

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - 0
     - ``smp_*`` registered, table row for the group ready
   * - 1
     - grants and skid occupancy registered
   * - 2
     - granted bucket registered at the lane input
   * - 3
     - history address taken by the SRAM (port A)
   * - 4
     - history registered at the SRAM outputs
   * - 5, 6
     - eight 12 x 16 products
   * - 7, 8
     - adder tree
   * - 9, 10
     - gain product and rounding
   * - 11
     - saturation to 14 bits, drive enable, lane output register
   * - 12
     - reorder buffer written
   * - 13
     - group released (at the shortest latency)
   * - 14
     - ``kick_*`` registered (at the shortest latency)

The new history word is written through port B at edge 5. The register
``LATENCY`` holds L from 14 to 20 with a reset value of 16. A group is
released at edge L-1 and its kicks are registered at edge L. A bucket that
waits d cycles in the skid buffer writes the reorder buffer at edge 12+d, so
its kick is on time when d <= L-14. The tag and the reorder buffer are sized
for L up to 20.

The skid buffer bounds the wait. Every cycle the oldest candidate is granted,
and a bucket never has more than three older entries ahead of it, so d is at
most 4. At L = 18 or more every kick that is not dropped is on time. At the
reset value of 16 a bucket may wait two cycles.

Throughput is four filled bunches per cycle (480 Msample/s) when the four
buckets of each group name four different banks. Each conflict delays the
later bucket by one cycle. Over a pass of h rows each bank receives four
buckets for each of its filled bunches in h cycles, which is why the fill rule
on the "Interface" page ("Fill table") limits a bank to floor(h/4) filled
bunches.

A bunch is read again one turn later, which is at least 16 cycles at h = 64.
Its write-back lands at edge 5+d with d at most 4, and its next read comes at
edge 19 or later, so a read never meets its own pending write.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Wrapper
   * - fill table
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4 at the top
     - 784.48 x 191.34
     - ``bbfb_table_ram``
   * - history
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 3 per lane, 12 in all
     - 685.49 x 219.77
     - ``bbfb_hist_ram``

The history word is 8 x 12 = 96 bits, so three 512x32 SRAMs hold every bunch
at any TAPS from 6 to 8. Port A reads and port B writes, with the bit masks of
port B held at all ones because a history word is always written whole. The
fill-table SRAMs are written 32 bits at a time with their byte strobes expanded
to bit masks at each SRAM.

The datasheets give the following figures. The Liberty tables reach 6.56 ns
(512x64) and 6.70 ns (512x32) at their largest load and slew.

.. list-table::
   :header-rows: 1

   * - Figure
     - 512x64
     - 512x32
   * - read access, slow corner
     - 6.48 ns
     - 6.62 ns
   * - address hold, slow corner
     - 0.85 ns
     - 0.85 ns
   * - write data and bit mask hold, slow corner
     - 1.05 ns
     - 1.03 ns
   * - write data and bit mask hold, fast corner
     - 0.41 ns
     - 0.40 ns

Every read is registered next to the SRAM's pins with no logic in between.
The history SRAMs' address, data and enables also come from registers next to
the pins. The fill-table SRAMs' inputs come from registers at the centre (the
slot counter's ``read_row`` and the table's host access registers) through
the address select, the enables, the mask expansion and the scan hold-off at
each SRAM, so their hold is given by up to 1.6 mm of wire and the early
clock, and by the hold repair where that is not enough. All pins of each SRAM
lie on its bottom edge. The BIST inputs are tied inactive and A_DLY and B_DLY
are tied to 1. In scan mode the memory enables are held off.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - CLK_S
     - port ``clk_s``
     - 8.333 ns (7.692 ns at 130 MHz)
     - datapath, SRAMs, lanes
   * - CLK_CFG
     - clock gate on CLK_S, enabled every other cycle
     - 16.666 ns (15.384 ns at 130 MHz)
     - AXI slave and register file
   * - TCK
     - port ``tck``
     - 40 ns
     - scan shift only, asynchronous to the others

CLK_CFG comes from an integrated clock gate (sg13g2_slgcp_1) on CLK_S. A phase
register toggles its enable every cycle, so CLK_CFG keeps the rising edges of
CLK_S and shares its tree. The gate's test enable is ``scan_mode``, so in
scan mode CLK_CFG passes TCK. CLK_CFG is forwarded to the host on the output
``cfg_clk`` and the AXI port budgets count from that pin. Every lane port is
launched and captured by CLK_S registers.

The phase register is cleared only while both synchronized resets are
asserted together. CLK_CFG is then held low, and it starts with a fixed
phase when the first of the two resets ends. Neither reset alone stops CLK_CFG
or moves its phase. Because CLK_CFG does not run during a reset of both
domains, every register on CLK_CFG takes its synchronized reset on its clear
pin rather than as a synchronous clear. Every CLK_S register that reads one
of them takes the synchronized configuration reset as a synchronous clear, so
that the clear of a CLK_CFG register never reaches a running register through
a clear-to-output arc, which the timer does not check.

Crossings between CLK_CFG and CLK_S are timed both ways and need no
synchronizer. An event must still act exactly once. A CLK_CFG strobe into
CLK_S is qualified by the divider phase so that it acts in one CLK_S cycle.
Event counters and sticky flags live on CLK_S and reach the host as levels. A
CLK_S completion is held until the next CLK_CFG edge has taken it.

A clock mux (sg13g2_mux2_1) at the root selects ``tck`` when ``scan_mode`` is
high. The two modes are timed separately.

In functional mode ``tck`` is not a clock, so a flow that repairs it as data
takes small cells over the 2 mm from the east edge to the mux (release 1.0
reached the mux through two sg13g2_inv_1, with a 1.6 ns edge at the slow
corner). The layout therefore builds ``tck`` as a clock net: sg13g2_buf_8 at
most 180 um apart along the pin strip under the fill-table SRAMs, from the pin
to the mux, each on a legal site and held there, so that no later repair or
legalization moves one. Where a longer routed wire still slows the edge at
the next buffer past 0.080 ns, the top's ECO puts a buffer halfway along that
net. Its edge at every buffer and at the mux input
stays within the tree's aim for clock pins, 0.084 ns at the slow corner, which
the tree builder takes from the libraries for register clock pins and which
the CLK_S input of the mux also meets. ``make clock-targets-tck`` holds the
net to it at both corners and reports the TCK insertion delay in shift mode.
The scan port budgets count from the mean TCK arrival at the registers, as
before.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - CLK_S, CLK_CFG and ``cfg_clk``
   * - shift
     - 1
     - 1
     - TCK

Resets
------

``rst_s_n`` resets the datapath and ``rst_cfg_n`` resets the configuration.
The "Interface" page ("Clocks and resets") lists what each one clears and
keeps. No reset clears the fill table. The histories are cleared by the
lanes' sweep after a datapath reset, not by the reset itself.

Each reset input is synchronized to CLK_S by two flops without an
asynchronous clear, so assertion and release are both synchronous. Every other
register of the block uses only these synchronized resets, either on its clear
pin or as a synchronous clear. Both are timed paths from a CLK_S register. An
asynchronous assertion therefore never reaches an SRAM control or a register
of the other domain inside its setup and hold window. In scan mode the
synchronized resets are forced inactive.

Because the synchronizers have no asynchronous path, CLK_S must run while
either reset is asserted. Each reset must stay low for at least 8 CLK_S
cycles. The block needs the synchronized reset for one CLK_S edge to clear its
synchronously cleared registers and for one CLK_CFG period (two CLK_S cycles)
to let a crossing in flight settle on both sides. A reset input that falls just
after an edge loses up to one more cycle in the synchronizer. These add up to
four cycles, and the minimum of eight is twice that.

The lane has two reset ports, ``rst_n`` for its datapath and ``cfg_rst_n`` for
its coefficients, gains and shift. Both are driven from the synchronized
resets at the top. The lane registers ``cfg_rst_n`` once, and its
configuration registers take that register as a synchronous clear, because
their outputs feed datapath registers that no reset clears. A clear on their
clear pins would change those outputs inside the datapath's capture window.
The lane's configuration therefore leaves reset one CLK_S edge after the AXI
slave does, long before a host write can reach it. No port accepts a transfer while the logic behind it is in
reset. The AXI slave accepts nothing during a configuration reset, and a
transfer to a CLK_S target waits while the datapath reset is in effect.

Lock and sweep
--------------

The capture block marks a group with ``smp_rev`` when its sample 0 is bucket 0
of a turn. That happens every turn when h is a multiple of four, and every
4/gcd(h, 4) turns otherwise. The slot counter has a locked state. A marker on
a row where the counter places bucket 0 at sample 0 sets it, and a marker on
any other row relocks the counter and leaves it unlocked. The exact rule is on
the "Interface" page ("Groups, rows and the slot counter").

The counter is also unlocked by a datapath reset, by a configuration reset and
by every accepted write to ``HARMONIC``. It stays unlocked until ``HARMONIC``
has been programmed (``STATUS.h_programmed``). A write acts from the group
sampled at the CLK_S edge that launches its response, ten CLK_S edges after
the CLK_CFG edge that accepts it. HARMONIC, its write strobe and the
programmed flag reach the slot counter through a pipeline of CLK_S registers.
The table's read-ahead count steps three groups ahead of the row count, so it
takes the new h three cycles before the row count does, and the marker check,
the unlock and the fill check follow in the cycles that make all of them act
from that one group. A counter that stayed locked
across a change of h would keep assigning samples to bunches by the old row
count. While the counter is unlocked the scheduler grants nothing, no history
is written, and each group is released as zero kicks.

After a datapath reset each lane writes zero to all 512 history words through
port B, one word a cycle. No bucket is processed during this sweep, and two
rules make sure of it.

* The top schedules nothing from groups sampled before ``SWEEP_GUARD`` (520)
  cycles after the first edge at which the datapath logic acts.
* The lane itself discards every bucket that reaches its input before its
  sweep has ended.

The first bucket that the top may send reaches its lane 522 cycles after the
first edge at which the datapath logic acts. The sweep takes 512 cycles, plus a few for the
reset's path to the lane and for the write pipeline. The lane's own rule
covers the case where a bucket read just before the sweep ends would write
back the old history of its bunch.

Floorplan
---------

The block is a strip of about 4:1 between the capture block on its south side
and the DAC driver on its north side. The lanes sit in two rows of two, and
the top's logic and fill-table SRAMs fill a band between the rows.

.. code-block:: text

                     north edge: kicks (centre channel)
    +-------------------------------+ +-------------------------------+
    | lane 2 (R0)               [P] | | [P]               lane 3 (MY) |
    +-------------------------------+-+-------------------------------+
    |AXI  | fill 0 | fill 1 | scheduler, crossbar | fill 2 | fill 3 |sc|
    |     |        |        | reorder, clock root |        |        |an|
    +-------------------------------+-+-------------------------------+
    | lane 0 (MX)               [P] | | [P]             lane 1 (R180) |
    +-------------------------------+ +-------------------------------+
                     south edge: samples, clk_s (centre channel)

The lane outline is 2200 x 440 um. Its three history SRAMs stand in a row
along its north edge in R0, with their pins facing south toward the logic.
Each tap's multiplier lies below its SRAM and the adder tree runs toward the
lane's pins, which sit on the lane's south edge at its east end. Inside a lane
the data crosses about 2 mm, which the lane's pipeline absorbs.

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
     - SRAMs along
     - Pins
   * - ``u_lane2``
     - north-west
     - R0
     - north edge of the block
     - south edge, east end
   * - ``u_lane3``
     - north-east
     - MY
     - north edge of the block
     - south edge, west end
   * - ``u_lane0``
     - south-west
     - MX
     - south edge of the block
     - north edge, east end
   * - ``u_lane1``
     - south-east
     - R180
     - south edge of the block
     - north edge, west end

Every lane's pins therefore face the band at the strip's centre, where the
scheduler, crossbar and reorder buffer sit. Those paths span a few hundred
microns rather than the length of the strip.

The band holds the four fill-table SRAMs with their pins facing a strip of
logic that holds the registers at their outputs. The AXI slave sits at the
west end and is registered at the edge. It continues as one internal host bus.
The four fill-table SRAMs share one write bus (address, 32-bit data and byte
strobes), and the strobes are expanded into bit masks at each SRAM. Each
SRAM's read word is registered at its pins. Each pair of SRAMs selects the
row's word and the host's word next to its inner SRAM, so one 64-bit row word
and one 32-bit host word per pair run to the centre ("Fill-table buses"
below). Metal5 straps over the fill-table SRAMs are kept sparse because Metal5
carries most of the band's east-west nets.

The channels between lanes 0 and 1 and between lanes 2 and 3 are plain
channels of 30 um (the specification allows 50 um). They carry the sample and kick buses and ``clk_s``, and have no rows, so they hold no cells.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Place
     - Pins
   * - south
     - ``smp_data``, ``smp_valid``, ``smp_rev``, ``clk_s``, ``rst_s_n``
     - centre channel
     - 52
   * - north
     - ``kick_data``, ``kick_valid``
     - centre channel
     - 57
   * - west
     - ``s_axi_*``, ``cfg_clk``, ``rst_cfg_n``
     - band
     - 116
   * - east
     - ``tck``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - band
     - 19

The lane has 100 pins in one cluster. The outline is fixed at RTL freeze.

Sizes and margins
-----------------

The figures in this section are derived from the datasheets, the kit's
Liberty and the cell estimates below. No synthesis or layout result
enters them yet. Every figure marked as an estimate is replaced by the
measured value at the first synthesis and again after routing.

SRAM read slack
~~~~~~~~~~~~~~~

Each SRAM's clock is scheduled 0.60 ns early at the slow corner, as the
"Skew schedule" lists. The read then has this slack into the register next to
the SRAM's pins.

.. list-table::
   :header-rows: 1

   * - Term (ns)
     - History (512x32)
     - Fill table (512x64)
   * - period
     - 8.333
     - 8.333
   * - SRAM clock early
     - +0.60
     - +0.60
   * - read access (datasheet)
     - -6.62
     - -6.48
   * - 5% late derate on the access
     - -0.33
     - -0.32
   * - SRAM pin to register wire (estimate)
     - -0.05
     - -0.05
   * - register setup (estimate)
     - -0.20
     - -0.20
   * - setup uncertainty
     - -0.25
     - -0.25
   * - slack
     - 1.48
     - 1.63

Without the early clock the slack would be 0.88 and 1.03 ns. The Liberty's
worst access leaves 1.40 and 1.55 ns. The paths into the SRAMs give up the
0.60 ns. They start at registers next to the pins and meet negative setup
requirements, so several nanoseconds remain.

SRAM input hold
~~~~~~~~~~~~~~~

The early clock also covers most of the SRAMs' input hold. A register's
clock-to-output is about 0.37 ns at the slow corner with the 5% early derate
(sg13g2_dfrbp_1 at a light load, estimate) and about 0.16 ns at the fast
corner.

.. list-table::
   :header-rows: 1

   * - Pin group, corner
     - Hold
     - Offset
     - Needed after the edge
     - Missing
   * - address, slow
     - 0.85
     - -0.60
     - 0.30
     - none
   * - write data and masks, slow
     - 1.05
     - -0.60
     - 0.50
     - 0.13
   * - address, fast
     - 0.34
     - -0.25
     - 0.14
     - none
   * - write data and masks, fast
     - 0.41
     - -0.25
     - 0.21
     - 0.05

The needed time includes the 0.05 ns hold uncertainty. The missing delay is
one small buffer or delay cell on each write data and mask pin. A lane has 96
such pins (port B data of three SRAMs) and the top has 512 (data and masks of
four SRAMs). At one sg13g2_dlygate4sd1_1 (14.5 um2) each, that is about
1,400 um2 in the lane and 7,400 um2 at the top, which is 0.5% and 3.1% of the
estimated standard-cell area. The rest of the 10% hold-buffer budget is left
for the other paths, scan shift among them.

Sample-to-kick budget
~~~~~~~~~~~~~~~~~~~~~

The feedback loop allows 16 cycles from sample to kick without contention.
The pipeline spends 14 and the reset value of ``LATENCY`` spends 16, which
leaves two cycles for skid delay. A longer latency gives room for the longest
skid wait of four cycles, which L = 18 covers. Every value above 16 exceeds the
loop's 16 cycles, so use one only where the ring's loop tolerates the longer
delay.

Path budgets at 130 MHz
~~~~~~~~~~~~~~~~~~~~~~~

Unlike the estimates above, the figures in this section are measured. They
come from release 1.3's layout, timed at 7.692 ns. Each level's worst slacks
are those of the sign-off of that layout at the 130 MHz grade (configurations
``bbfb_core_130`` and ``bbfb_lane_130``). Each class was then timed with
OpenROAD on the same netlists, extraction and Liberty, with the functional
constraints at ``CLK_S_PERIOD`` = 7.692, and its worst path gives the row. The
slow corner is used with the 5% late derate and the routed clock trees. The top
is timed with the lanes' timing views, as sign-off times it.

A path between two CLK_S edges has the period less the 0.25 ns setup
uncertainty, 7.442 ns. The budget column adds or takes away what the
constraints and the skew schedule give the class, as noted in each row. The
delay is the budget less the margin. It holds the clock-to-output time, logic
and wire, the capturing register's setup time, and the difference in clock
arrival between the two ends as the routed trees have it. The margin is the
slack that the timer reports. Sign-off and the flow read revision 0.1.3 of
the standard-cell Liberty. The last column times the same layout and
extraction with the kit's own Liberty, revision 0.1.4, which the project's
timing scripts read.

.. list-table::
   :header-rows: 1

   * - Path (worst path of the class)
     - Budget (ns)
     - Delay (ns)
     - Margin (ns)
     - Margin, Liberty 0.1.4 (ns)
   * - fill-table SRAM read, ``A_CLK`` of ``u_ram0`` to ``output_q``
     - 8.042 (A_CLK 0.60 early)
     - 7.418
     - 0.624
     - 0.614
   * - history SRAM read in the lane, ``A_CLK`` of ``u_hist0`` to
       ``history_kept``
     - 8.042 (A_CLK 0.60 early)
     - 7.367
     - 0.675
     - 0.641
   * - fill-table SRAM inputs, ``issue_write_q`` to ``A_WEN`` of ``u_ram3``
     - 6.842 (A_CLK 0.60 early)
     - 5.581
     - 1.261
     - 1.164
   * - fill-table register to register, ``output_q`` of ``u_ram3`` through
       the east host select to ``host_rdata``
     - 7.442
     - 6.366
     - 1.076
     - 0.985
   * - scheduler, ``u_counter.skid_keep`` to ``slot_word``
     - 7.442
     - 6.213
     - 1.229
     - 0.929
   * - crossbar, ``slot_word`` to ``in_coef_set`` of ``u_lane1``
     - 7.442
     - 5.685
     - 1.757
     - 1.561
   * - reorder buffer from the lanes, ``out_tag`` of ``u_lane2`` to
       ``entry_q``
     - 7.442
     - 7.210
     - 0.232
     - 0.022
   * - reorder buffer inside, ``late_threshold_s`` to ``entry_q``
     - 7.442
     - 6.240
     - 1.202
     - 0.992
   * - lane FIR products, ``history_kept`` to the partial products
     - 7.442
     - 6.408
     - 1.034
     - 0.733
   * - lane adder tree, ``sum_high`` to ``accumulator``
     - 7.442
     - 6.509
     - 0.933
     - 0.655
   * - lane gain, ``tap_gain`` to the gain's partial products
     - 7.442
     - 6.482
     - 0.960
     - 0.695
   * - CLK_S to CLK_CFG, ``u_bridge.acknowledge`` to
       ``u_regfile.host_rdata``
     - 7.442 (one CLK_S period)
     - 2.507
     - 4.935
     - 4.754
   * - CLK_CFG to CLK_S, ``u_axi.host_address`` to ``u_bridge.cfg_we``
     - 7.442 (one CLK_S period)
     - 6.565
     - 0.877
     - 0.716
   * - samples, ``smp_valid`` to ``u_counter.skid_keep``
     - 6.444 (3.3 in, register clock at 2.302)
     - 5.000
     - 1.444
     - 1.370
   * - kicks, ``u_reorder.kick_data[40]`` to its pin
     - 3.642 (3.8 out, from the ``clk_s`` edge)
     - 3.272
     - 0.370
     - 0.314
   * - host inputs, ``s_axi_wvalid`` to ``u_axi.write_data_q``
     - 6.834 (15.384 less 0.25 and 8.3)
     - 2.960
     - 3.874
     - 3.753
   * - host outputs, ``u_axi.s_axi_rresp`` to its pin
     - 6.834 (15.384 less 0.25 and 8.3)
     - 1.673
     - 5.161
     - 5.098
   * - ``scan_in`` in the functional mode, to ``u_lane0``
     - 3.742 (3.7 in)
     - 3.326
     - 0.416
     - 0.288
   * - ``scan_out`` in the functional mode, from ``u_table.output_q``
     - 3.742 (3.7 out)
     - 2.758
     - 0.984
     - 0.911
   * - reset inputs to their synchronizers
     - 3.7 (maximum delay)
     - 1.551
     - 2.149
     - 2.143
   * - synchronized configuration reset to ``cfg_rst_n`` of ``u_lane2``
     - 7.442
     - 7.272
     - 0.170
     - 0.042
   * - synchronized configuration reset to ``u_counter.skid_keep``
     - 7.442
     - 7.004
     - 0.438
     - 0.309
   * - synchronized configuration reset to the CLK_CFG registers (recovery)
     - 7.442 (one CLK_S period)
     - 5.602
     - 1.840
     - 1.703

The sign-off at 130 MHz passes every timing check of both levels at every
corner. The top's worst setup slack is 0.170 ns and its worst hold slack
0.102 ns (fast corner). The lane's are 0.675 ns and 0.112 ns. Hold does not
depend on the period, so every hold figure is the same as at 120 MHz. On the
same layout every path between two CLK_S edges has lost exactly 0.641 ns
against 120 MHz. The scan ports in the functional mode have lost 0.341 ns,
because their own budget falls by 0.3 ns. The reset inputs have lost 0.3 ns
and the host ports 1.282 ns. Inside the lane the port paths keep 1.417 ns
(inputs) and 0.887 ns (outputs) of the lane's share of 2.442 ns.

The timer gives each crossing between CLK_S and CLK_CFG one CLK_S period. A
CLK_S to CLK_CFG path is launched at the CLK_S edge at 7.692 ns and captured
at the CLK_CFG edge at 15.384 ns, and a CLK_CFG to CLK_S path runs from 0 to
7.692 ns. The scan lockup latches on CLK_S that feed CLK_CFG registers get
half a period and keep 2.632 ns.

Five classes have little margin at 130 MHz. They are the synchronized
configuration reset into the lanes (0.170 ns), the reorder buffer's writes
from the lanes (0.232 ns), the kicks (0.370 ns), ``scan_in`` in the
functional mode (0.416 ns) and the configuration reset into the slot counter
(0.438 ns). With Liberty 0.1.4 the first two keep only 0.042 ns and 0.022 ns.
Timed flat, with the lanes' netlists and extraction in place of their timing
views, the reorder path keeps 0.239 ns and the reset path 0.295 ns. With
Liberty 0.1.4 the flat reorder path fails by 0.012 ns (``out_tag[3]`` of
``u_lane2`` to ``entry_q[7][9]``). That path spends 0.92 ns in the lane's
sg13g2_buf_1 output buffer and 1.80 ns in one sg13g2_nor3_1 of the tag
decode, so it needs stronger drive rather than a change of clocks. The reset
path passes about 30 cells on its way from the synchronizer at the clock root
to a lane's coefficient registers. The SRAM reads keep 0.624 ns (table)
and 0.675 ns (history), and the lane's arithmetic keeps 0.93 ns or more.

The skew schedule still serves at 7.692 ns, and the plan keeps it as it is:
the port registers at 2.50 ns (slow) and 1.10 ns (fast) from ``clk_s``, and
the SRAM clocks 0.60 ns and 0.25 ns early. The achieved values on this layout
are those of release 1.3 in the "Skew schedule".

* The kick budget falls from 4.283 ns to 3.642 ns after the ``clk_s`` edge.
  On the worst kick the register's clock arrives at 2.545 ns (late derate),
  the register takes 0.411 ns and its output buffer and wire 0.316 ns. The kick
  reaches its pin at 3.272 ns, 0.370 ns inside the budget (0.314 ns with
  Liberty 0.1.4), so even a tree 150 ps later, the schedule's tolerance,
  would leave 0.22 ns. The samples' hold does not depend on the period. It
  keeps 0.353 ns at the fast corner and 0.804 ns at the slow one, with the 277
  delay cells on the sample inputs (4,139 um2, 1.65% of the top's cell area)
  that the planned insertion needs. A lower insertion would add to the kick
  margin one for one, need fewer of these delay cells and take the same time
  from the samples' setup margin of 1.444 ns. Kick setup and sample hold
  therefore pull the same way, and at 0.370 ns neither asks for a new tree
  and a new hold repair.
* The early SRAM clock helps the read and the SRAM's input hold alike, and
  the SRAM's input setup pays for it, so the read and the input hold do not
  compete. At 7.692 ns the reads keep 0.624 ns and 0.675 ns. The input hold
  keeps 0.113 ns (table, ``A_DIN`` from ``bus_data_q``) and 0.112 ns (history,
  ``B_DIN`` from ``history_kept``) at the fast corner, 0.072 ns and 0.092 ns
  with Liberty 0.1.4, as at 120 MHz. The input setup keeps 1.261 ns (table)
  and 1.928 ns (history). A deeper offset would add to the reads and to the
  input hold and take the same from the input setup (at -0.80 ns the table's
  inputs would keep about 1.06 ns), but neither read needs it on this layout.

The recommendation is to keep the schedule at 2.50 / 1.10 ns and
-0.60 / -0.25 ns for the 130 MHz grade. The two classes that need work before
the grade holds with Liberty 0.1.4 are the reorder buffer's tag decode and
the configuration reset into the lanes, and neither is a matter for the
clock schedule. The throughput of the grade (520 Msample/s in the sign-off)
is the workload bench's figure scaled to 130 MHz, not a run of the bench at
7.692 ns.

Utilization and outline
~~~~~~~~~~~~~~~~~~~~~~~

Utilization is the standard-cell area of the scan-inserted netlist before
placement over the core area less the footprints of macros and partitions.
The cell counts and areas are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - cells (estimate)
     - 18,000
     - 11,000
   * - standard-cell area (estimate)
     - 0.280 mm2
     - 0.240 mm2
   * - own core area
     - 0.968 mm2 (2200 x 440 um)
     - 1.059 mm2 (band and channels)
   * - SRAM footprint
     - 0.452 mm2 (3 x 150,650 um2)
     - 0.600 mm2 (4 x 150,102 um2)
   * - area left for cells
     - 0.516 mm2
     - 0.458 mm2
   * - starting utilization
     - 54.3%
     - 52.4%

The top's own area is the band (4450 x 228 um) and the two channels
(2 x 50 x 440 um). Both figures meet the targets of 54% and 52% within the
accuracy of the estimates.

The core is 2200 + 50 + 2200 = 4450 um wide and 440 + 228 + 440 = 1108 um
tall, which is 4.93 mm2 at an aspect ratio of 4.02. Three history SRAMs take
2056 um of a lane's 2200, which leaves 144 um for the gaps between them. Under
them the lane has 220 um (58 rows) of logic. The four fill-table SRAMs take
3138 um of the band's 4450, which leaves 1312 um for the AXI slave, the centre
logic and the scan ports.

Measured outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first syntheses replaced the estimates. The outline of each level follows
from the measured standard-cell area of its scan-inserted netlist, at the
starting utilization, in whole rows of 3.78 um. The lane keeps the 2200 um
width. The top's band got a floor of seven rows under the fill-table SRAMs,
because the band of 57 rows that 52% alone gives failed global routing
(``runs/core_band.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - cells of the synthesized netlist
     - 16,306
     - 11,994
   * - standard-cell area at the floorplan (scan inserted)
     - 0.268 mm2
     - 0.212 mm2
   * - die (width x height)
     - 2200.00 x 438.48 um
     - 4450.00 x 1096.20 um
   * - die area
     - 964,656 um2
     - 4,878,090 um2
   * - rows
     - 116 (core 2190.24 x 430.92 um)
     - 58 in the band
   * - starting utilization
     - 54.4%
     - 50.7%

The top is two lanes and a 50 um channel wide (2200 + 50 + 2200 um) and two
lanes and the band tall (438.48 + 219.24 + 438.48 um), an aspect ratio of
4.06.

Stated outline
~~~~~~~~~~~~~~

The top's die and core are stated figures in the flow settings
(``DIE_AREA``, ``CORE_AREA``, ``TOP_CHANNEL_WIDTH`` and ``TOP_BAND_ROWS`` in
``flow/bbfb_core/config.mk``) rather than sized from the netlist on every run,
so that a later netlist change cannot move the outline, and the lane's
outline is stated in the same way (``LANE_DIE_WIDTH`` and
``LANE_DIE_HEIGHT``). The floorplan check holds each level's die and signal
pins to the outline and pins fixed at RTL freeze (``flow/bbfb_core/frozen.txt``
and ``flow/bbfb_lane/frozen.txt``). The floorplan's outline step checks the
stated figures against the lanes' and SRAMs' abstracts and stops when they no
longer fit.

The top's layout does not yet fit the frozen outline. Release 1.2 narrowed the
channels to 30 um and gave the band a 59th row, and the layout keeps that
outline. With the pair selects, a band of 58 rows and 40 um channels started
at 52.89% and its global route was accepted, but its detailed route stopped
at 1,231 violations beside the west pair's selects. With the selects spread
up the band, the detailed route still had 85 violations when it was stopped
(``runs/core_buses.rst``). In the frozen outline itself the first global
route failed in four runs (``runs/core_frozen_outline.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - channel width
     - 57 kick pins in pairs on Metal2 and Metal4, one pair every two tracks
       (0.96 um), span 27.36 um, with 1 um clear of each lane, rounded up
     - 30.00 um
   * - die width
     - two lanes and the channel, 2 x 2200.00 + 30.00 um
     - 4430.00 um
   * - die height
     - two lanes and the band, 2 x 438.48 + 59 x 3.78 um
     - 1099.98 um
   * - die area
     - at most 4,878,100 um2 (the die-area goal)
     - 4,872,911 um2
   * - core
     - the die less one site (0.48 um) at the west and east edges and one row
       (3.78 um) at the south and north edges
     - 0.48, 3.78 to 4429.52, 1096.20 um
   * - band
     - 59 rows from the row edge at the south lanes' top (116 rows up), eight
       of them under the fill-table SRAMs
     - 438.48 to 661.50 um
   * - starting utilization
     - scan-inserted cell area over the core less the macros
       (``make check-floorplan-core``)
     - 50.41%

The narrower channels take about 22,000 um2 out of the top's core, and the
59th row puts about 16,700 um2 back, all of it in the strips under the
fill-table SRAMs. The starting utilization of 50.41% lies within one row
(2.11 points) of the 52% target. The die-area goal then allows the extra row,
which the 50 um channels did not (4450 x 1099.98 um is 4,894,911 um2).

The strips under the SRAMs are the only rows along 3.1 mm of SRAMs, and
every east-west net of the top passes them or climbs over the SRAMs from
them. With seven rows the band routed only when the first global route was
allowed to end with congestion. Eight rows route without that allowance
(``runs/core_channels.rst``). A band of 57 rows failed in six attempts
(``runs/core_outline.rst``).

The channels carry the sample and kick buses, ``clk_s`` and the sample
inputs' hold delay cells. At 30 um each offers 62 tracks on Metal2 and on
Metal4 against 52 nets (south) and 57 nets (north).

Supply columns
~~~~~~~~~~~~~~

The top's supply pins are full-height TopMetal1 columns that lie on the
lanes' own straps: ground at 12.5 um and power at 50 um in each lane's frame,
every 75 um, symmetric about the lane's centre. A mirrored lane therefore
keeps each strap on its net. The lane-to-lane step is 2230 um, which is no
whole number of 75 um pitches, so the east half of the die (the mirrored
lanes 1 and 3) takes the columns at its own phase.

.. list-table::
   :header-rows: 1

   * - Half
     - Ground columns
     - Power columns
   * - west (lanes 0 and 2, and the channel)
     - 12.5 + 75 k um, up to 2187.5 um
     - 50 + 75 k um, up to 2225 um
   * - east (lanes 1 and 3)
     - 2242.5 + 75 k um, up to 4417.5 um
     - 2280 + 75 k um, up to 4380 um
   * - channel
     - 2205 um (5 um from the west lane)
     - 2225 um (west phase)

The east phase follows from the mirror: a lane strap at x in its own frame
lies at 2 x 2200 + 30 - x in the die, so ground falls at 4417.5 - 75 k um.
The columns come from ``flow/bbfb_core/columns.tcl``, which both the grid
and the pin step read.

Band
~~~~

The band is 59 rows (223.02 um) tall and each fill-table SRAM is 191.34 um
tall. On the SRAM's pin side a strip of eight rows (30.24 um) remains, with
1.44 um between the strip's top row and the SRAM. The SRAMs block Metal1 to
Metal4 only, so Metal5 runs over them. The east-west nets of the top use
Metal3 and Metal5 in the strip and Metal5 over the SRAMs, and a net climbs
from the strip onto Metal5 over an SRAM on TopMetal1, the only upright layer
there. The capacities below are the router's, measured at global route with
the layer reserves of the flow settings (``make strip-usage``,
``runs/core_strips.rst``), per cut across the band.

.. list-table::
   :header-rows: 1

   * - Place
     - Layers
     - Raw tracks
     - Router capacity
   * - strip, a cut across its eight rows
     - Metal3 and Metal5
     - 138
     - 77 to 90
   * - over an SRAM, a cut across its 191 um
     - Metal5
     - 463
     - 186 to 194
   * - climb line over one SRAM's width
     - TopMetal1
     - 344
     - 161 to 165 (98 with a reserve of 0.15)

The Metal5 capacity over the SRAMs' interior is about half of its tracks,
which the straps over the SRAMs do not account for. TopMetal1 has no reserve,
because its 2.28 um pitch gives a 7.2 um gcell three tracks and a reserve of
0.15 rounds that down to two.

Fill-table buses
~~~~~~~~~~~~~~~~

The fill table's buses run along the 3.1 mm of SRAMs in the band, so each
one is placed where it crosses the fewest strip sections. The slot counter,
the table's host access registers and the row register sit at the centre.
``u_ram0`` and ``u_ram1`` form the west pair and ``u_ram2`` and ``u_ram3`` the
east pair, and each pair's selects stand next to its inner SRAM (``u_ram1``,
``u_ram2``).

.. list-table::
   :header-rows: 1

   * - Bus
     - Source
     - Where it is selected or expanded
     - Nets along the band
   * - read row (``read_row``, ``read_all``)
     - slot counter registers
     - address select and enables at each SRAM
     - 12
   * - table write (address 9, data 32, strobes 4, half 1, write 1, issue 4)
     - host access registers
     - bit masks expanded at each SRAM from the strobes and its own copy of
       the half bit;
       the 32-bit data drives both halves of ``A_DIN``
     - 51, of which 49 reach each pair
   * - SRAM read word
     - ``A_DOUT``
     - registered next to the pins (``output_q``) every cycle
     - none
   * - row word of a pair
     - the pair's two ``output_q`` words
     - at the inner SRAM, by the pair's own copy of bit 0 of the row's SRAM
     - 60 (the reserved bit of each entry is not read by the datapath)
   * - host word of a pair
     - the pair's two ``output_q`` words
     - at the inner SRAM, by the pair's copy of bit 0 of the host's SRAM, after each SRAM's copy of the half bit
     - 32
   * - row of the next group
     - the two row words
     - ``row_data`` at the centre, by bit 1 of the row's SRAM
     - none
   * - host read data
     - the two host words
     - ``host_rdata`` at the centre, by the host's pair bit
     - none

Here "the row's SRAM" is bits [1:0] of the row number, which the slot
counter gives as ``row_select`` for the row register (the row of the next
group) and as ``row_select_next`` for the value that register takes at the
next edge. ``read_row`` holds the row two ahead of the row register, and the
SRAM read of a row is registered in ``row_data`` as that row reaches the row
register.

Each pair's SRAM copies are registers of their own, and so is each SRAM's
copy of the host's half bit. With one select net for both pairs, synthesis is
free to merge the two levels into one four-way select, which the placer then
puts at the centre, and all four read words would run there again. Synthesis
keeps every register as written, so the copies stay separate. Global
placement holds each output register at its SRAM's output pin, and the
placement step (``flow/bbfb_core/table_selects.tcl``) then moves each pair's
select gates into the centre's rows just beyond the inner SRAM, stacked
over the 16 rows above their registers' height so that their pins spread
over the corner where strip and centre meet, and each copy to the middle of
its gates. At 130 MHz the selects in four rows held more pins than the
tracks above them could serve (``runs/grades.rst``). The SRAM outputs run along their pair as before,
and the two words of each pair start where the band has no SRAM above it.
Left to the placer, the selects stood astride the inner SRAM's edge or in its
strip, and selects placed bit by bit beside the inner SRAM's registers made
all 64 of the outer SRAM's nets cross every cut of the pair
(``runs/core_buses.rst``).

The timing of the reads is unchanged, edge by edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Datapath read
     - Host read
   * - 0
     - ``read_row`` and ``read_all`` registered
     - the issue registers, the pair bit, the half copies and both pairs' SRAM copies loaded
   * - 1
     - SRAM takes the address
     - SRAM takes the address
   * - 2
     - ``output_q`` registered; the pairs' row SRAM copies are loaded from the
       slot counter's next row, at the same edge and from the same value as
       its row register, so they equal bit 0 of ``row_select`` in every cycle
     - ``output_q`` registered
   * - 3
     - ``row_data`` registered from the selected pair
     - ``host_rdata`` registered, ``host_done`` raised

While the datapath reset is in effect, ``read_all`` is held at its reset
value of 1 and ``read_row`` at row 0, so all four SRAMs are read every cycle,
the row register holds row 0, and the row copies take its SRAM bits (0) from
the slot counter's next row, which the reset also holds at 0. Each
``output_q`` then holds its SRAM's word, because the macro holds its last
read. The first normal read follows at the first edge after the reset ends. The following rows are taken from those words by the same selects. A
relock on the revolution marker sets the next row to 2, and the SRAM copies
follow it at the same edge. A host access issues only in a cycle in which the
datapath reads another SRAM, so the datapath word and the host word come from
different SRAMs in the same cycle. They therefore need two buses, and the host
word takes only the 32 bits of its half. The issue test also excludes the
cycles of the datapath reset (``read_next_all``), so no host access meets
``read_all`` at an SRAM.

The table's host access registers (pending request, issue, address, data,
strobes, half copies, pair bit, SRAM copies, read wait and ``host_done``)
take the configuration reset only. A datapath reset does not cut a host
access: an access in progress completes with its own SRAM's word, and a new
one waits for the reset to end. A configuration reset clears every one of
them, so an access cut by it has no effect on the next. A write that reached
its SRAM before the reset is complete, since the SRAM takes the whole word
under its strobes at one edge.

The host bus runs from the AXI slave, which is registered at the west edge, to
the register file, the bridge and the table's host access registers at the
centre, over ``u_ram0`` and ``u_ram1`` on Metal5. The table's write bus then
runs from the centre to both pairs, and each pair's host word runs back to the
centre.

The nets across the busiest section, between ``u_ram1`` and the centre, are
estimated as follows. The measured figures count the nets across the cut at
``u_ram1``'s east edge, in the strip and over the SRAM together, at the
global route of release_9 (``make strip-usage``), each net with its
repeaters counted once.

.. list-table::
   :header-rows: 1

   * - Bus
     - Nets (estimate)
     - Nets (measured)
   * - host bus (address 16, write data 32, strobes 4, read data 32, control 4)
     - 88
     - 86
   * - table write bus to the west pair
     - 49
     - 69 with the row below (write data 32; addresses, masks, enables and
       the read row 37)
   * - read row and enables
     - 12
     - counted in the row above
   * - west row word
     - 60
     - 2
   * - west host word
     - 32
     - 26
   * - read words of ``u_ram0`` and ``u_ram1`` ahead of the selects
     - 0
     - 129 (65 and 64)
   * - clocks, resets and scan control
     - 10
     - 9 (clocks 5, scan 4)
   * - other nets, not traced to a bus
     - 0
     - 23
   * - total
     - 251
     - 344 (138 in the strip, 206 over ``u_ram1``); release_7 carried 346
       (136 and 210)

The west pair's selects stand 8 um east of this cut, in the centre's rows,
so both SRAMs' read words still cross it and the row word hardly does.

The earlier bus plan estimated 225 here with one shared read bus for the
datapath and the host. It is 26 nets more, because the host word needs its
own bus. Release 1.2, which ran all four read words to the centre, carried
about 320 nets across this section (126 in the strips and about 194 over
``u_ram1``).

The register-to-register paths of the fill table at the slow corner, against
the 8.333 ns period less the 0.25 ns setup uncertainty, are estimated as
follows (0.5 ns per mm of buffered wire, 5% late derate included).

.. list-table::
   :header-rows: 1

   * - Path
     - Longest wire
     - Delay
     - Slack
   * - SRAM read into ``output_q`` ("SRAM read slack")
     - at the pins
     - 6.45
     - 1.63
   * - ``output_q`` of ``u_ram0`` through the west row select to ``row_data``
     - 1.8 mm
     - 1.9
     - 6.2
   * - ``output_q`` through a host select to ``host_rdata``
     - 1.8 mm
     - 2.0
     - 6.1
   * - slot counter's next row to the east pair's bank copy
     - 0.8 mm
     - 3.2
     - 4.9
   * - host request through the issue test to both pairs' host copies
     - 0.8 mm
     - 3.8
     - 4.3
   * - ``read_row`` and the host access registers to the far SRAM's pins
     - 1.6 mm
     - 2.0, the SRAM's setup (up to 0.85 ns on the enables, below 0 on the
       address and masks) and its clock 0.60 ns early
     - 4.6

Channels and pins
~~~~~~~~~~~~~~~~~

A 30 um channel holds 62 vertical tracks on each of Metal2 and Metal4 at a
pitch of 0.48 um, and 13 on TopMetal1. The south channel has 52 pins and the
north channel 57. The channels are plain: they have no rows
(``flow/bbfb_core/channels.tcl``), so no cell stands in them and each pin's
net runs straight to the band. Without cell pins to reach, Metal2 keeps the
reserve of Metal4 (0.15) there, and the router counts 94 to 96 of the 137
tracks (Metal2 41, Metal4 50 to 52, TopMetal1 3) at each channel's
mid-height. At global route of release_9 the south channel carries 52 nets
against 94 and the north channel 57 against 96, as in release_7
(``runs/core_centre_units.rst``). With rows in the channels, release_6
placed 445 cells in the south channel (the sample inputs' hold delay cells,
port buffers and sample registers) and 77 in the north one, and the south
channel carried 83 nets against the router's 47 tracks.

Each 10 um of channel adds about 27 tracks of router capacity and costs
about two thirds of a row (11,000 um2 of core). With plain channels, 30 um
leaves 42 tracks to spare in the south channel and 39 in the north one, so
the channels stay at 30 um.
The west edge has 116 pins within the band's 223 um, one every 1.92 um on one
layer.

IR drop
~~~~~~~

The static drop limit of 3% per rail is shared, because a lane's drop adds to
the top's on the way from the block's supply pins. Each level is allowed
1.5%, which is 18 mV of the nominal 1.2 V.

Clock tree and skew schedule
----------------------------

Insertion delay is at most 3.0 ns from a lane's ``clk`` port to its registers
and at most 5.1 ns from ``clk_s`` to every register of the block, at the slow
corner. The top's tree therefore has 2.1 ns to reach the lanes' ``clk`` ports.
The top balances its own registers to the lanes' registers as the lanes'
timing views give their latency. Skew is at most 0.7 ns across the block,
outside the scheduled offsets.

Every intentional offset is listed in the "Skew schedule" with its endpoints,
the path that needs it and its planned and achieved values at both corners.
No offset may exceed 1.5 ns, and each must land within 150 ps of plan.

.. list-table::
   :header-rows: 1

   * - Entry
     - Endpoints
     - Reason
   * - history SRAM early
     - A_CLK and B_CLK of the three SRAMs in each lane
     - read access into the history register and input hold
   * - table SRAM early
     - A_CLK of the four fill-table SRAMs
     - read access into the table register and input hold
   * - port registers
     - clock pins of the ``kick_*`` output and ``smp_*`` input registers
     - sets the top's insertion delay, which the sample hold delay and the
       kick path are sized from

The sample and kick budgets count from the CLK_S edge at the ``clk_s`` pin,
because the capture block sends ``clk_s`` with the samples and the DAC driver
is clocked by CLK_S. The top's whole tree is delayed at its root until the
port registers sit at their planned insertion (2.50 ns slow, 1.10 ns fast),
which balances the top's registers to the lanes' registers. The port paths are
sized from that insertion:

* A kick leaves its register at the insertion plus the clock-to-output delay
  (about 0.7 ns at the slow corner) and must reach its pin 8.333 - 3.8 - 0.25
  = 4.28 ns after the edge. The output path therefore has about 1.1 ns for
  the wire from the band to the north channel. An upsized kick register
  driving one strong output buffer next to the pin meets it. At 130 MHz the
  pin time is 3.642 ns, and "Path budgets at 130 MHz" gives what the routed
  path keeps of it.
* A sample may change 0.1 ns after the edge at the pin, and its register's
  clock arrives at the insertion. Each sample input therefore needs about
  2.3 ns of delay at the slow corner and 1.0 ns at the fast one, its own
  wire and logic included. The repair places a chain of delay cells on each of the 50
  inputs with a hold margin of 0.1 ns at both corners. The slowest sample then
  still arrives more than 1 ns inside its setup budget of 3.3 ns. The delay
  cells count in the hold-buffer budget of 10% of the standard-cell area.

No register is clocked apart for the port budgets, so the schedule has no
offset for them.

Power grid
----------

Each lane's grid uses Metal5 and TopMetal1, with Metal5 straps across the
SRAMs' Metal4 supply pins. The lane's TopMetal1 straps are symmetric about its
vertical centre line, so every orientation lands them on the top's pitch. The
top's grid also uses Metal5 and TopMetal1 and exposes its TopMetal1 straps as
the block's supply pins. TopMetal2 belongs to the chip grid and the block does
not use it. Signals route on Metal1 to Metal5 in the lane and up to TopMetal1
at the top.
