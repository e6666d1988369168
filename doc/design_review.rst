Design review
=============

Each row is a case in which an earlier version of the plan failed when it was
worked through step by step. Rows R1 to R8 were found before design work
started. Rows S1 to S4 were found in the later changes to port timing, resets,
locking and the history sweep. Rows T1 to T10 were found in the review of
release 1.3's fill-table buses, which select the row and host words at each
SRAM pair, and T11 in the first extracted layout of that change. The "Design plan" page carries every fix.

The last column says which of these tests and runs exist and pass. A test named ``+test=NAME`` is a run
of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 15 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - After a datapath reset at h = 1001 the marker comes only every fourth
       turn. For up to about 1,500 cycles the counter assigned samples to the
       wrong bunches, used the wrong coefficients and corrupted eight turns of
       history. After a relock the marked group and the skid entries still
       wrote history under the wrong index.
     - high
     - The slot counter has a locked state. While it is unlocked nothing is
       granted, no history is written and every kick is zero. The marker
       contract is stated in the integration notes.
     - ``+test=lock``
     - ``+test=lock`` passes in the sign-off build and in the four-state
       simulator. The reference model's lock tests exist and pass.
   * - R2
     - The divider phase was offered to the host as a status bit, which a host
       on CLK_S or on its own 60 MHz clock cannot use. In the wrong alignment
       the AXI inputs had 0.03 ns. A configuration reset could also restart
       the divider on the other phase.
     - high
     - CLK_CFG is forwarded on ``cfg_clk`` and the AXI budgets count from that
       pin. The phase is set only while both resets are asserted.
     - ``+test=resets`` and sign-off timing of ``s_axi_*`` against
       ``cfg_clk`` in mode func
     - ``+test=resets`` passes. The sign-off timing is planned.
   * - R3
     - A one-cycle CLK_S event such as a skid overflow was missed by the
       CLK_CFG register file half the time. A CLK_CFG strobe acted in two
       CLK_S cycles, which wrote a table row twice or cleared a counter twice.
     - medium
     - CLK_CFG strobes are qualified by the divider phase. Counters and sticky
       flags live on CLK_S and are read as levels. CLK_S completions are held
       until CLK_CFG has taken them.
     - ``+test=crossings``
     - ``+test=crossings`` passes.
   * - R4
     - The lane had one reset port for state of both domains. A datapath reset
       alone either wiped every coefficient and gain or failed to flush the
       lane and start the history sweep.
     - high
     - The lane has ``rst_n`` and ``cfg_rst_n``, both synchronized at the top.
       Its configuration leaves reset no later than the AXI slave.
     - ``+test=resets``
     - ``+test=resets`` passes.
   * - R5
     - A configuration reset asserted 0.3 ns before a CLK_S edge cut a
       fill-table write inside the SRAM's setup and hold window, and the
       corrupted row was used every fourth turn. A datapath reset cleared a
       request while the CLK_CFG side waited for it, so the host got no
       response or OKAY for a lost write.
     - high
     - SRAM controls and handshake registers are cleared from the synchronized
       resets. The "Interface" page says how a transfer in flight at a reset
       ends.
     - ``+test=crossings`` and ``+test=resets``
     - Both runs pass.
   * - R6
     - At h = 65 with every bucket filled one bank holds 17 bunches and
       receives 68 buckets per 65 grants. The skid buffer stays full and a
       quarter of the kicks are late or dropped. When h mod 4 is 1 SRAM 0 is
       read in two consecutive cycles, so a host write waits three cycles,
       not two.
     - medium
     - A bank may hold at most floor(h/4) filled bunches. The reference model
       checks the rule and ``STATUS.fill_overload`` flags a table that breaks
       it. Host table requests are held until done.
     - ``+test=harmonics``, ``+test=conflicts`` and the reference model's
       own tests
     - ``+test=harmonics`` and ``+test=conflicts`` pass. The reference
       model's tests exist and pass.
   * - R7
     - The 228 um band leaves a strip of 37 um under each fill-table SRAM. The
       first bus plan put 330 to 370 east-west nets across it against about
       400 usable tracks on Metal3 and Metal5.
     - medium
     - AXI is registered at the west edge and continues as one host bus. The
       fill-table SRAMs share one write bus and one read bus, and Metal5
       straps over them are sparse. About 225 nets remain (estimate).
     - band global-route trial and the top's routed runs
     - Run. The trial and the band runs (``runs/r7_band_trial.rst`` and
       ``runs/core_band.rst``) needed a floor of seven strip rows (a 58-row
       band) and Metal5 straps raised to 31 um above the SRAM edge. The band
       then routes with no violations. The fill-table reads still run as four
       registered buses to one central register, not as one shared bus.
   * - R8
     - The plan quoted best-case SRAM access (6.42 and 6.56 ns) and only the
       address hold. Write data and masks need 1.05 ns of hold at the slow
       corner, 0.13 ns more than the early clock covers.
     - medium
     - The plan uses the datasheet access times (6.48 and 6.62 ns) and the
       data hold. The hold delay on write data is counted in the hold-buffer
       budget.
     - routed timing at both corners and the hold-buffer area report of each
       level
     - Run. The lane's whole sign-off passes slack at every corner, and
       ``make clock-targets-lane`` and ``make clock-targets-core`` report hold
       buffers at 0.10% of the lane's and 0.33% of the top's cell area.
   * - S1
     - The kick budget of 3.8 ns counted from the clock's arrival at the kick
       registers, which can lie up to 5.1 ns after the ``clk_s`` edge. A DAC
       driver clocked by CLK_S sees the kicks up to that much later than its
       budget assumes and fails setup. The samples, sent with ``clk_s``, had
       the same fault for hold.
     - high
     - The sample and kick budgets count from the CLK_S edge at the ``clk_s``
       pin, so the block's insertion delay lies inside them. The 50 sample
       inputs carry hold delay sized at both corners, and each kick register
       drives its pin through one strong output buffer. The skew schedule
       keeps the port registers on the top's planned insertion.
     - timing of the sample and kick ports from the ``clk_s`` pin at every
       corner in the whole sign-off, and the hold-buffer area report
     - Run. In the whole sign-off of the release 1.2 layout (core_eco_7)
       the kicks meet setup by 0.563 ns (slow) and the samples meet hold by
       0.361 ns (slow) and 0.151 ns (fast). Hold buffers are 1.83% of the
       top's cell area (release 1.1: 0.591, 0.732 and 0.314 ns, 1.66%).
   * - S2
     - With resets asserted asynchronously, a configuration reset that fell
       just before a CLK_S edge cleared a fill-table write enable inside the
       SRAM's setup window and cleared handshake registers that the running
       CLK_S side was sampling.
     - high
     - Both synchronizers take assertion as well as release through two flops
       without an asynchronous clear. Every register uses only the
       synchronized resets. CLK_S must run during a reset.
     - ``+test=resets`` and ``+test=crossings``
     - Both runs pass.
   * - S3
     - Locked at h = 1001, the counter stayed locked through a configuration
       reset that set h to 2048, or through a write of a new h. It kept
       wrapping at the old row count and sent samples to the wrong bunches
       until a marker relocked it.
     - high
     - A configuration reset and every accepted write to ``HARMONIC`` unlock
       the counter. It stays unlocked until ``HARMONIC`` has been programmed.
     - ``+test=lock``
     - ``+test=lock`` passes. The reference model's tests
       of a ``HARMONIC`` write and a configuration reset
       that unlock the counter exist and pass.
   * - S4
     - A bucket whose history was read just before the sweep wrote its word
       wrote the old history back after the sweep. That bunch's kicks then
       used samples from before the reset for eight turns.
     - medium
     - The top schedules nothing from groups sampled before ``SWEEP_GUARD``
       (520) cycles after the datapath reset. The lane discards every bucket
       that reaches it before its sweep has ended.
     - ``+test=sweep`` of the top's testbench, and ``+test=sweep`` of the
       lane's own testbench, which sends buckets during the reset and in
       every cycle of the sweep
     - Both runs pass. The reference model's test of ``SWEEP_GUARD`` exists
       and passes. The lane's testbench is an extra bench of the lane's
       sign-off, so it does not count at a release.
   * - T1
     - The net count of the busiest section was taken only east of the pair
       selects. Grouped at the inner SRAM's centre end, the selects leave
       ``u_ram0``'s whole word and ``u_ram1``'s own bits running along
       ``u_ram1`` to them, about 287 nets at the cut just west of them
       against about 398 usable tracks. The band's figures were those of an
       earlier outline.
     - medium
     - Global placement holds each output register at its SRAM pin, and the
       placement step then moves each pair's select gates into the centre's
       rows just beyond the inner SRAM, and each copy to the middle of its
       gates (``flow/bbfb_core/table_selects.tcl``). Selects placed bit by bit
       at the inner SRAM's registers were tried and routed worse. Every cut
       along the band is counted at global route, and the "Band" section
       carries the router's measured capacities.
     - ``make strip-usage`` at global route of every band attempt
     - Run. The attempts core_bus_1 to core_bus_16 were counted
       (``runs/core_buses.rst``). In the release layout every climb is within
       TopMetal1's capacity, and the busiest strip cut (116 nets against 90)
       is still over it, which is listed as open.
   * - T2
     - Synthesis may merge the pair copies, which load the same value at the
       same edge, so that both pairs hang on one select and synthesis builds
       one four-way select at the centre again.
     - medium
     - Synthesis keeps every register as written. Each SRAM also has its
       own copy of the half bit, so that no two levels can fold into one
       cell across two SRAMs.
     - the synthesized netlist (copies and their loads), and the equivalence
       proof of sign-off
     - Checked once on the synthesized netlist by a query: each SRAM
       copy drives only its own pair's gates and each half copy only its own
       SRAM's. The query is not part of CI.
   * - T3
     - The "Memories" section had every SRAM input come from a register next
       to the pins, while the fill table drives its inputs from the centre
       through selects. Built as "Memories" said, the read would take one
       more cycle and the row would miss edge 0.
     - medium
     - "Memories" states that the fill-table inputs come from the centre's
       registers through the address select, enables, mask expansion and scan
       hold-off, with their hold from the wire, the early clock and the hold
       repair.
     - sign-off setup and hold at the SRAM pins at both corners
     - Run. The slack check of the top's sign-off passed all 42 items at
       both corners on the ECO products of release_5 and on that of
       release_6, the SRAM pins included.
   * - T4
     - The plan did not say what the pair copies and ``read_all`` do in a
       datapath reset. Copies without the row register's clear, or a
       ``read_all`` pulse only at the reset's end, give the first pass rows
       read before the reset, and the fill check counts the wrong row.
     - medium
     - The copies load the slot counter's next row, which the reset holds at
       row 0 together with the row register. ``read_all`` is 1 for the whole
       reset. Both are stated in "Fill-table buses".
     - the fill table's unit bench (datapath resets at the start and in
       mid-run, with a check that each copy equals bit 0 of ``row_select``)
       and ``+test=resets``
     - The unit bench (``make table-bench``, in CI) passes with
       167,273 row checks and 168,089 copy checks in its first seed, and its
       selftest catches a west copy loaded from ``row_select``.
       ``+test=resets`` passes.
   * - T5
     - The reset of the table's host access registers was not stated. A
       datapath reset that cleared them would return another SRAM's word, an
       access issued in the reset's first cycle could meet ``read_all``, and
       a completion kept across a configuration reset would finish the next
       read with an old word.
     - medium
     - Those registers take the configuration reset only, and the issue test
       excludes the cycles of the datapath reset. Stated in "Fill-table
       buses".
     - the fill table's unit bench (host accesses across datapath resets,
       configuration resets swept over each cycle of an access, and a check
       that no host issue meets ``read_all``)
     - The unit bench passes, with configuration resets at every
       offset of reads and writes and 14,874 host reads checked. Its selftest
       catches a configuration reset that leaves ``host_done`` set and a host
       issue during ``read_all``.
   * - T6
     - A ``HARMONIC`` write just before a wrap could start a fill-check pass
       on a row that was read under the old h.
     - low
     - No change. A pass starts only at a row 0 read at least seven cycles
       after h last changed (``pass_start_ok``), later than the three rows of
       read-ahead. The fault was in the plan's wording, not in the design.
     - no directed test. ``+test=harmonics`` writes h while the datapath runs
       but does not aim at the wrap
     - Open: no test aims at this case.
   * - T7
     - "The row is written whole or not at all" cannot hold for a 32-bit
       table write, which writes half a row.
     - low
     - The interface says that the addressed 32-bit word is written whole
       under its strobes, or not at all.
     - the fill table's unit bench (configuration resets swept over a write)
     - The unit bench passes: no cut write leaves a mixed word or
       changes the other half.
   * - T8
     - The "Band" section gave a band of 228 um with nine strip rows and
       about 410 usable tracks, figures of an earlier outline.
     - low
     - The section carries the stated outline and the router's capacities
       measured at global route.
     - ``make check-floorplan-core`` and ``make strip-usage``
     - ``make check-floorplan-core`` passes and the "Band" section
       carries the capacities that ``make strip-usage`` measured.
   * - T9
     - The path table left out the SRAM's setup, the host copies' path and
       the positions that its wire lengths rest on.
     - low
     - Added, with the enables' setup of up to 0.85 ns at the slow corner.
     - sign-off timing at both corners
     - Run, as T3.
   * - T10
     - Terms a verifier needs were missing: ``row_select`` was not defined,
       "bank" meant both an SRAM and a lane, and the relation of
       ``read_row`` to the row register was not given.
     - low
     - Defined in "Fill-table buses", where "the row's SRAM" replaces
       "bank".
     - the fill table's unit bench, written from these definitions
     - The unit bench, written from these definitions, passes.
   * - T11
     - The bit masks of each SRAM were held at 0 unless that SRAM was
       written, which put the issue decision on the paths from the centre to
       the far SRAMs' masks. After extraction ``u_ram0`` A_BM missed setup by
       0.725 ns (21 pins, and 8 of ``u_ram3``), behind chains of the repair's
       smallest cells.
     - medium
     - The masks follow the strobes and each SRAM's half copy only, as in
       release 1.2, and the SRAM ignores them unless it is written.
     - setup at the SRAM pins in the flow's final report and in sign-off
     - Run. After the change the flow's final report of release_5 gives
       +0.338 ns of setup, and sign-off's slack check passed on its ECO
       products and on that of release_6.
