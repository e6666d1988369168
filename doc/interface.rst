Interface
=========

The bunch-by-bunch feedback core ``bbfb_core`` takes four ADC samples of
consecutive buckets on every CLK_S cycle and returns one 14-bit kick for each
of them, in bucket order, a programmed number of cycles later. This page
specifies what you see at the ports and in the registers. The testbench and
the reference model are written from it.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``TAPS``
     - 8
     - FIR taps per bunch (6 to 8 allowed), reported in ``ID[7:0]``
   * - ``SWEEP_GUARD``
     - 520
     - groups after a datapath reset whose buckets are never processed
   * - ``LAT_MIN``, ``LAT_MAX``
     - 14, 20
     - range of the programmed latency, in CLK_S cycles

Ports of bbfb_core
------------------

Every input is sampled and every output is launched on the rising edge of
CLK_S, except the host port, which is timed by ``cfg_clk``, and the scan
port, which is timed by ``tck``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_s``
     - in
     - 1
     -
     - CLK_S, RF/4 from the capture block, up to 120 or 130 MHz by speed
       grade
   * - ``rst_s_n``
     - in
     - 1
     - async
     - datapath reset, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - configuration reset, active low
   * - ``smp_data``
     - in
     - 48
     - CLK_S
     - four signed 12-bit samples, sample k in bits [12k+11:12k], and sample 0
       is the first bucket of the group
   * - ``smp_valid``
     - in
     - 1
     - CLK_S
     - the group is valid
   * - ``smp_rev``
     - in
     - 1
     - CLK_S
     - revolution marker: sample 0 of this group is bucket 0
   * - ``kick_data``
     - out
     - 56
     - CLK_S
     - four signed 14-bit kicks, kick k in bits [14k+13:14k]
   * - ``kick_valid``
     - out
     - 1
     - CLK_S
     - the kicks belong to a valid group
   * - ``cfg_clk``
     - out
     - 1
     -
     - CLK_CFG (CLK_S divided by two) forwarded to the host
   * - ``s_axi_*``
     - in/out
     -
     - ``cfg_clk``
     - AXI4-Lite slave: 16-bit byte address, 32-bit data, no AxPROT
   * - ``tck``
     - in
     - 1
     -
     - scan shift clock, 25 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 selects ``tck`` as the clock of every register
   * - ``scan_en``
     - in
     - 1
     - ``tck``
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - ``tck``
     - scan chains (stitched after synthesis, ``scan_out`` is low in the RTL)

The AXI4-Lite signals are ``s_axi_awaddr[15:0]``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_araddr[15:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``.

In functional mode ``scan_mode`` and ``scan_en`` are 0.

Port timing
-----------

The sample and kick budgets count from the CLK_S rising edge at the
``clk_s`` pin, because the capture block sends ``clk_s`` with the samples and
the DAC driver is clocked by CLK_S. The block's clock insertion delay is
inside these budgets, so you balance neither neighbour's clock to it. The
host budgets count from the ``cfg_clk`` pin. The budgets are the same at both
speed grades, and T below is the grade's CLK_S period (see "Speed grades").

.. list-table::
   :header-rows: 1

   * - Ports
     - Counted from
     - Neighbour must meet
   * - ``smp_*``
     - CLK_S edge at ``clk_s``
     - samples valid from 3.3 ns after the edge and held until 0.1 ns after
       the next edge
   * - ``kick_*``
     - CLK_S edge at ``clk_s``
     - kicks valid from T - 3.8 ns after the edge (4.533 ns at 120 MHz,
       3.892 ns at 130 MHz) and held until the next edge, so the DAC driver
       has 3.8 ns of setup and no hold beyond 0 ns
   * - ``s_axi_*`` inputs and outputs
     - CLK_CFG edge at ``cfg_clk``
     - 8.3 ns each way at both grades (half the 16.666 ns CLK_CFG period at
       120 MHz)

Speed grades
------------

The block is one design and one layout, signed off at two CLK_S periods. Its
speed grade is the highest CLK_S at which you may run it. CLK_S is RF/4, so
the grade also sets the highest ring RF that the block serves. The 120 MHz
grade serves rings up to 480 MHz RF and the 130 MHz grade rings up to
520 MHz RF. Many light-source rings run at 499.65 to 508.58 MHz RF. Their
CLK_S is then 124.9 to 127.1 MHz, and you need the 130 MHz grade for them.

.. list-table::
   :header-rows: 1

   * - Figure
     - 120 MHz grade
     - 130 MHz grade
     - Reason
   * - CLK_S period
     - 8.333 ns
     - 7.692 ns
     - RF/4 of the fastest ring served
   * - ring RF
     - up to 480 MHz
     - up to 520 MHz
     - four buckets per CLK_S cycle
   * - CLK_CFG and ``cfg_clk`` period
     - 16.666 ns (60 MHz)
     - 15.384 ns (65 MHz)
     - CLK_S divided by two on the block
   * - TCK period
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)
     - set by the chip test controller, not by the ring
   * - throughput
     - 480 Msample/s
     - 520 Msample/s
     - four filled bunches per CLK_S cycle
   * - ``smp_*`` valid after the ``clk_s`` edge
     - 3.3 ns
     - 3.3 ns
     - spent in the capture block and its wire to the block
   * - ``kick_*`` setup before the next ``clk_s`` edge
     - 3.8 ns
     - 3.8 ns
     - spent in the DAC driver and the wire from the block
   * - ``s_axi_*`` outside the block, each way from ``cfg_clk``
     - 8.3 ns
     - 8.3 ns
     - wire and logic across the die to the host
   * - ``scan_in`` and ``scan_out`` in shift mode, each way
     - 20 ns
     - 20 ns
     - half the TCK period
   * - ``scan_in`` and ``scan_out`` in functional mode, and each reset
       input to its synchronizer
     - 4.0 ns
     - 3.7 ns
     - half the CLK_S period less 0.15 ns, rounded to 0.1 ns

The neighbours' budgets and the host's budget stay in nanoseconds. The
3.3 ns and the 3.8 ns are spent in the capture block and the DAC driver, in
their own registers and in the wire to this block, and the host's 8.3 ns each
way is wire and logic across the die. None of these gets faster when CLK_S
does, so the block itself takes up the whole change of period. At 130 MHz a
kick must be valid 3.892 ns after the ``clk_s`` edge rather than 4.533 ns, and
a host input leaves the block 7.084 ns of the CLK_CFG period rather than
8.366 ns.

The block's own half-period budgets follow the period. In functional mode
``scan_in`` and ``scan_out`` are timed to CLK_S, and the block and the logic
beyond each port share one cycle. A reset input must reach its synchronizer
within part of a cycle, so that the reset edges counted in "Clocks and resets"
move by at most one cycle. Both budgets are therefore half the CLK_S period,
less 0.15 ns for the clock spread at the far end.

Every port behaves the same at both grades, cycle for cycle. The pipeline, the
kick latency of L CLK_S cycles (the kicks of the group sampled at edge E
appear after edge E+L), the reset lengths and reset edges, ``SWEEP_GUARD``, the
register map and the AXI4-Lite handshakes do not depend on the grade. Only the
cycle is shorter, so the reset value L = 16 is 133.3 ns at 120 MHz and
123.1 ns at 130 MHz, and the minimum reset length of 8 cycles is 66.7 ns and
61.5 ns.

Clocks and resets
-----------------

CLK_S must run whenever either reset is asserted. CLK_CFG is made on the
block by a clock gate that passes every other CLK_S pulse, so every
``cfg_clk`` rising edge is a CLK_S rising edge. Its phase is set only while
both resets are asserted together, and neither reset alone moves it.

Each reset input is synchronized to CLK_S by two registers, for assertion and
for release alike. Let F be the first CLK_S rising edge after the reset input
falls, and R the first after it rises. The logic behind the reset is in reset
after edge F+1, and registers with a synchronous clear, the kick outputs among
them, are cleared at edge F+2. The logic leaves reset after edge R+1 and acts
first at edge R+2. Each lane registers its configuration reset once more
before its configuration registers take it as a synchronous clear, so the
lanes' coefficients, gains and shift are cleared at edge F+3 of
``rst_cfg_n``.

``rst_cfg_n`` is also the AXI port's interface reset, as ARESETn is in AXI.
The AXI outputs take their reset values after edge F+1, which need not be a
``cfg_clk`` edge, so the master must be in reset whenever ``rst_cfg_n`` is
low.

When both resets are asserted, take F for the later of the two inputs to
fall. ``cfg_clk`` has no rising edge from edge F+3 until the first of the two
resets ends, and its first rising edge after that is edge R+3 of that reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Keeps
   * - ``rst_s_n``
     - 8 CLK_S cycles
     - slot counter and lock, scheduler and skid buffer, lane pipelines,
       reorder buffer, kick outputs, status flags and counters
     - configuration, coefficients, gains, fill table, ``cfg_clk`` phase
   * - ``rst_cfg_n``
     - 8 CLK_S cycles
     - AXI slave, registers ``HARMONIC`` and ``LATENCY``, every lane's
       coefficients, gains and shift
     - datapath state, fill table, histories, ``cfg_clk`` phase

After a datapath reset every lane clears all 512 history words through its
write port. The histories are therefore zero when processing resumes.

A datapath reset alone:

* Groups sampled at edges up to R+1 are ignored, and ``kick_valid`` is 0 for
  them. The first group taken is the one sampled at edge R+2, and it gets row 0.
* The counter is unlocked.
* Groups sampled before edge R+2+``SWEEP_GUARD`` are never processed. Their
  kicks are zero (``kick_valid`` still follows ``smp_valid``), and they write
  no history. Markers in those groups act on the counter as usual.
* A host transfer to a CLK_S target (see the register map) waits while the
  datapath reset is in effect and then completes normally.

A configuration reset alone:

* The AXI slave accepts no transfer while the reset is in effect. A transfer
  in progress when the reset is asserted gets no response. A fill-table write
  that has reached its SRAM completes whole, so the addressed 32-bit word is
  written whole under its strobes or not at all, and the other half of the row
  is never changed.
* ``HARMONIC`` returns to 2048 and is marked not programmed, which unlocks the
  counter. Coefficients, gains and shifts return to zero, so every kick is
  zero until they are written again.
* The first transfer offered after the reset ends is accepted at a
  ``cfg_clk`` edge no later than edge R+5, and completes normally.

Groups, rows and the slot counter
---------------------------------

The samples arrive as one group of four consecutive buckets per CLK_S cycle.
A ring of h buckets takes h groups to cover four turns, so the slot counter
counts rows r = 0 to h-1 and row r holds buckets (4r+k) mod h, k = 0 to 3.
The counter advances by one row on every CLK_S cycle, whether or not
``smp_valid`` is high, and wraps from h-1 to 0.

The capture block asserts ``smp_rev`` with the group whose sample 0 is bucket
0 of a turn. It does so every turn when h is a multiple of four, and every
4/gcd(h, 4) turns otherwise, and on no other group. A marker counts only when
``smp_valid`` is high.

The counter has a locked state. For a group at row r that carries a marker:

* If ``HARMONIC`` is programmed and 4r mod h = 0, the marker is consistent,
  and the counter is locked from the next group on.
* Otherwise the marker relocks: this group becomes row 0, the next group has
  row 1, the counter is unlocked, ``STATUS.relock`` is set and ``RELOCKS``
  counts one.

A group is eligible when the counter was locked before it, it is not itself a
relocking marker, ``smp_valid`` is high, and it was sampled at or after edge
R+2+``SWEEP_GUARD`` of the last datapath reset. Only buckets of eligible
groups are scheduled. Every other group is released as four zero kicks and
writes no history. A datapath reset, a configuration reset and every accepted
write to ``HARMONIC`` unlock the counter. The group from which a ``HARMONIC``
write acts (see "Register map") takes the previous row plus one as its row,
or 0 if that is the new h or more.

Fill table
----------

The table holds one 16-bit entry for each bucket position of each row, four
entries per row, for rows 0 to 2047. Rows at or above h are kept but not
read. The table is not cleared by any reset and its power-up contents are
undefined.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [8:0]
     - ``index``
     - state index of the bunch in its lane (0 to 511)
   * - [10:9]
     - ``bank``
     - lane that holds the bunch
   * - [12:11]
     - ``coef_set``
     - coefficient set (0 to 3) and gain
   * - [13]
     - ``drive``
     - drive enable: 0 releases a zero kick but still updates the history
   * - [14]
     - reserved
     - stored and read back, otherwise unused
   * - [15]
     - ``filled``
     - the bucket holds a bunch

A bunch is one (bank, index) pair. The same bunch appears in four rows, one for
each turn, and you must program the same entry in all four. Two different
buckets that name the same bunch share one history word. The history and the
kicks of that bunch are then undefined, and no other bunch is affected.

Fill rule: each bank may hold at most floor(h/4) filled bunches. In one pass of
rows 0 to h-1 the table then names each bank at most 4·floor(h/4) times. The
block counts the filled entries of each bank over every complete pass (from row
0 to row h-1 with no relock, ``HARMONIC`` write or reset between), and sets
``STATUS.fill_overload[b]`` at the end of a pass in which bank b was named more
often. The count covers every entry read, eligible or not. A pass starts at the
first group after a datapath reset or at a row 0 reached by wrapping. A
relocking marker, a ``HARMONIC`` write and a configuration reset end the pass
in progress without a verdict. A row 0 in the group from which a ``HARMONIC``
write acts or in the six groups after it, or in a group sampled before edge
R+8 of ``rst_cfg_n``, starts no pass. The first group after a datapath reset
still starts one if that reset ignores the group from which the write acts, or
if its edge R is no earlier than that of ``rst_cfg_n``, as when both resets
are released together.

Scheduling
----------

Each cycle the scheduler looks at the candidates in age order: the skid buffer
entries, oldest first, then the filled buckets of the eligible group just
sampled, sample 0 first. Each bank (lane) takes the first candidate that names
it. The candidates left over, in the same order, form the new skid buffer,
which keeps at most four. The rest, which are the newest, are dropped:
``SKID_DROPS`` counts each one, ``STATUS.skid_overflow`` is set, and the
bucket writes no history and gives a zero kick.

A bucket that waits d cycles in the skid buffer reaches its lane d cycles
later than one granted at once. With the latency L programmed in ``LATENCY``
its kick is on time when d <= L-14. A late kick is dropped: ``LATE_KICKS``
counts it, ``STATUS.late_kick`` is set, its history is still written, and the
group's kick for that bucket is zero. When L changes, ``LATE_KICKS`` and
``STATUS.late_kick`` may or may not count the late buckets of the groups in
flight.

While the counter is unlocked the skid buffer is emptied, and its entries are
dropped without being counted. A relocking marker empties it too. In the cycle
of a relocking group and in every cycle of an ineligible group while the
counter is unlocked, nothing is granted, not even from the skid buffer.

When the four buckets of every group name four different banks, the block
processes four filled bunches per cycle (480 Msample/s at 120 MHz and
520 Msample/s at 130 MHz).

Lanes and arithmetic
--------------------

Each lane keeps a history word of the eight most recent samples of each of its
512 bunches, h[0] being the newest. A granted bucket with sample x, index i,
coefficient set s and drive enable e:

#. reads h = history[i] and forms h' with h'[0] = x and h'[k] = h[k-1] for
   k = 1 to 7, then writes h' back to history[i]
#. computes acc = sum of c[s][k]·h'[k] for k = 0 to TAPS-1, exactly (signed)
#. computes p = acc·g[s], exactly (signed, 47 bits)
#. rounds: q = p for ``shift`` = 0, else q = (p + 2^(shift-1)) >> shift,
   an arithmetic shift
#. saturates q to 14 bits (-8192 to 8191)
#. gives that value as the kick when e = 1, and zero when e = 0.

Coefficients c[s][k], gains g[s] and the shift belong to each lane, are set by
the host, and reset to zero. A bucket uses the coefficients as they stand when
it is processed. When you write a coefficient, gain or shift of a set while
buckets of that set are in flight, each of the buckets that reach their lane
between the write's acceptance and 8 cycles after its response may use the old
or the new value. A bucket inside a lane when a configuration reset takes
effect may use the old or the cleared value of each coefficient, gain and
shift.

Latency and release
-------------------

``LATENCY`` holds L, 14 to 20 cycles, reset value 16. The kicks of the group
sampled at edge E appear on ``kick_data`` after edge E+L, with ``kick_valid``
equal to that group's ``smp_valid``. Groups ignored during a datapath reset give
``kick_valid`` = 0 and zero kicks. After a datapath reset, ``kick_data`` and
``kick_valid`` are 0 until the first group taken comes out.

The kick for sample k of a group is zero when the group is not eligible, the
entry is not filled, the bucket was dropped from the skid buffer, its kick was
late, or its drive enable is 0. Otherwise it is the lane's result.

When you change ``LATENCY`` while groups are in flight, the outputs of the next
20 cycles are undefined (a group may be released twice or not at all).
Change it only while ``smp_valid`` is low or during a datapath reset if that
matters. A configuration reset that finds L other than 16 changes it as a
``LATENCY`` write does, with the same 20 undefined cycles.

Register map
------------

Byte addresses on the AXI4-Lite port. Every register is 32 bits wide and
word-aligned. ``WSTRB`` is honoured only in the fill table; elsewhere the
whole register is written. Targets marked CLK_S live in the datapath's clock
domain and wait while the datapath reset is in effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Domain
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0xBBFB0008
     - CLK_CFG
     - [31:16] 0xBBFB, [15:8] 0x00, [7:0] TAPS
   * - 0x0004
     - ``HARMONIC``
     - RW
     - 2048
     - CLK_CFG
     - [11:0] h, 64 to 2048; other values are refused with SLVERR and
       change nothing. An accepted write marks h as programmed and unlocks the
       counter.
   * - 0x0008
     - ``LATENCY``
     - RW
     - 16
     - CLK_CFG
     - [4:0] L, 14 to 20; other values are refused with SLVERR
   * - 0x000C
     - ``STATUS``
     - RO, W1C
     - 0
     - CLK_S
     - [0] ``locked`` (RO), [1] ``h_programmed`` (RO), [2] ``sweep_busy``
       (RO, 1 from the datapath reset until the group of edge
       R+2+``SWEEP_GUARD``), [8] ``skid_overflow``, [9] ``late_kick``, [10] ``relock``,
       [15:12] ``fill_overload`` by bank; bits 8 to 15 are sticky and cleared
       by writing 1
   * - 0x0010
     - ``RELOCKS``
     - RO, write clears
     - 0
     - CLK_S
     - [15:0] relocking markers, saturating
   * - 0x0014
     - ``SKID_DROPS``
     - RO, write clears
     - 0
     - CLK_S
     - [15:0] buckets dropped from the skid buffer, saturating
   * - 0x0018
     - ``LATE_KICKS``
     - RO, write clears
     - 0
     - CLK_S
     - [15:0] late kicks dropped, saturating
   * - 0x4000 + 0x100·n + 4·a
     - lane n configuration
     - RW
     - 0
     - CLK_S
     - a = 8s+k (0 to 31): c[s][k], [15:0] signed; a = 32+s: g[s], [15:0]
       signed; a = 36: ``shift``, [4:0]. Taps k >= TAPS read 0 and ignore
       writes. Other a give SLVERR.
   * - 0x8000 + 8·r + 4·j
     - fill table
     - RW
     - none
     - CLK_S
     - row r (0 to 2047): entry 2j in bits [15:0], entry 2j+1 in bits [31:16]

The two low address bits are ignored. Any other address gives SLVERR, and a
read of it returns 0. Bits outside a register's fields are ignored on
writes and read as 0, so a 16-bit coefficient reads back as written in bits
[15:0] with bits [31:16] zero, and a ``HARMONIC`` value is taken from bits
[11:0] alone. A write to ``ID`` or to the read-only bits of
``STATUS`` returns OKAY and changes nothing.

A write to ``HARMONIC`` acts from one group on. That group is sampled no
earlier than three CLK_S edges before the edge that launches the write's
response (BVALID), and no later than the edge after it. From that group the
counter is unlocked, and rows, marker checks and table entries follow the new
h, that group's own row step included (see "Groups, rows and the slot
counter"). Every group before it is counted, checked for a marker and read
from the table under the old h with the old lock state.

Flags and counters show an event within 20 cycles of the group that caused
it, and no event of a group sampled before a datapath reset is flagged or
counted after that reset. The status flags and the ``locked``,
``h_programmed`` and ``sweep_busy`` bits reach the host as levels.
``STATUS.h_programmed`` follows ``HARMONIC`` and is shown in the CLK_S
register because the counter uses it.

AXI4-Lite behaviour
-------------------

The slave handles one transfer at a time. Its ready outputs are high while it
is idle and fall when their channel has been accepted. A write's address and
data may come together or apart, and the write starts once both are in. The
response follows once the write is done, OKAY or SLVERR as the register map
says, and the ready outputs rise again after it. When a read and a write are
offered together the order is free, and each completes as if alone. Every
write acts exactly once, and a write-1-to-clear or counter clear clears only
what was set before it.

The table gives the time of a transfer that finds the slave idle, outside a
datapath reset. It counts ``cfg_clk`` cycles from the edge that accepts the
transfer (for a write, address and data together) to the edge that launches
BVALID or RVALID.

.. list-table::
   :header-rows: 1

   * - Transfer
     - ``cfg_clk`` cycles
   * - ``ID``, ``LATENCY``, a ``HARMONIC`` read, a refused write, an address
       outside the map
     - 3
   * - a ``HARMONIC`` write, ``STATUS``, ``RELOCKS``, ``SKID_DROPS``,
       ``LATE_KICKS``, a lane write
     - 5
   * - a lane read, a table write
     - 6
   * - a table read
     - 7

A table access may wait up to three CLK_S cycles more for its SRAM, and a
transfer accepted while another is in progress also waits for that one. Your
AXI master should therefore allow 7 ``cfg_clk`` cycles plus three CLK_S cycles
for a response, twice that if it issues a read and a write together, and
longer for a CLK_S target during a datapath reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two buckets of one group in one bank
     - the lower sample index is granted, the other waits in the skid buffer
   * - a skid entry and a new bucket in one bank
     - the skid entry is granted
   * - more than four buckets left over
     - the four oldest stay, the newest are dropped and counted
   * - host table write against the datapath read
     - the write waits for its SRAM to be idle (see "AXI4-Lite behaviour")
       and the reads are never disturbed. A group whose row is written within
       8 cycles of its sampling may use the old or the new entry.
   * - one bunch named by two buckets
     - that bunch's history and kicks are undefined
   * - coefficient write while its set is in use
     - buckets reaching the lane between the write's acceptance and 8 cycles
       after its response use the old or the new value
   * - configuration reset while buckets are in a lane
     - each bucket uses the old or the cleared value of each coefficient,
       gain and shift
   * - read and write offered together on AXI
     - order free, both complete
   * - host access during a datapath reset
     - CLK_CFG registers and addresses outside the map respond without
       waiting for the reset, after any transfer already in progress. CLK_S
       targets wait for the reset to end. A read of ``STATUS`` or a counter
       that the reset overtakes returns the values from before the reset or
       from after it.
   * - host access during a configuration reset
     - not accepted, and a transfer in progress gets no response
   * - table write cut by the configuration reset
     - the addressed 32-bit word is written whole under its strobes or not at
       all
   * - table write overtaken by the datapath reset
     - the write waits and is written
   * - event in a CLK_S cycle that is not a ``cfg_clk`` edge
     - counted and flagged exactly once

Scan
----

With ``scan_mode`` high, ``tck`` clocks every register, the memories are
disabled, the reset synchronizers are held inactive, and ``scan_en`` shifts
``scan_in[c]`` to ``scan_out[c]`` through chain c. The chain lengths and
order come from the layout and are listed in the scan report of each build.

Lane partition ports
--------------------

``bbfb_lane`` is hardened once and placed four times (``u_lane0`` to
``u_lane3``, lane n holding bank n). Every input goes straight to a register
and every output comes straight from one, all on ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - CLK_S (``tck`` in scan mode)
   * - ``rst_n``
     - in
     - 1
     - datapath reset, synchronous to ``clk``, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - configuration reset, synchronous to ``clk``, active low
   * - ``in_valid``
     - in
     - 1
     - a granted bucket
   * - ``in_sample``
     - in
     - 12
     - its sample
   * - ``in_index``
     - in
     - 9
     - its state index. Two buckets with the same index must reach the lane
       at least 3 cycles apart, because the lane reads the history word at
       its input and writes it back two edges later. The top sends one bunch
       again no sooner than 12 cycles later.
   * - ``in_coef_set``
     - in
     - 2
     - its coefficient set
   * - ``in_drive``
     - in
     - 1
     - its drive enable
   * - ``in_tag``
     - in
     - 6
     - returned unchanged on ``out_tag``
   * - ``out_valid``
     - out
     - 1
     - a result, exactly 9 cycles after the bucket was sampled at the input
   * - ``out_kick``
     - out
     - 14
     - the kick (zero when the drive enable was 0)
   * - ``out_tag``
     - out
     - 6
     - the bucket's tag
   * - ``cfg_we``
     - in
     - 1
     - write strobe, one cycle
   * - ``cfg_addr``
     - in
     - 6
     - register a (see the lane configuration in the register map)
   * - ``cfg_wdata``
     - in
     - 16
     - write data
   * - ``cfg_rdata``
     - out
     - 16
     - the register that ``cfg_addr`` named at one edge, from the next edge
       on (address and read data are both registered)
   * - ``scan_mode``, ``scan_en``
     - in
     - 1, 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - two chains (``scan_out`` is low in the RTL)

After ``rst_n`` is released the lane writes zero to history words 0 to 511,
one per cycle, and discards every bucket that reaches its input until that
sweep has ended. A discarded bucket gives no ``out_valid``. The top never
sends a bucket during the sweep, because of ``SWEEP_GUARD``.
