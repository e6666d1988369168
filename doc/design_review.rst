Design review
=============

Each row is a case in which an earlier version of the plan failed when it was
worked through step by step. Rows R1 to R8 were found before design work
started. Rows S1 to S4 were found in the later changes to port timing, resets,
locking and the history sweep. Rows T1 to T10 were found in the review of
release 1.3's fill-table buses, which select the row and host words at each
SRAM pair, and T11 in the first extracted layout of that change. Rows G1 to
G7 were found in the review of the 130 MHz speed grade, which was given the
requirements, the changed plan, the constraints and sign-off configurations
of both grades and release 1.3's layout timed at 7.692 ns. Rows H1 to H3 were
found on release 1.4's design. The "Design plan" page carries every fix.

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
   * - G1
     - On release 1.3's layout at 7.692 ns, timed flat with sign-off's
       extraction and the kit's standard-cell Liberty (revision 0.1.4), the
       reorder buffer's write from ``out_tag`` of ``u_lane2`` to
       ``u_reorder.entry_q[7][9]`` missed setup by 0.012 ns. The lane's
       ``sg13g2_buf_1`` output buffer took 1.03 ns and one ``sg13g2_nor3_1``
       of the tag decode 1.79 ns. Sign-off, which reads revision 0.1.3,
       gave +0.239 ns, and a flow driven at 120 MHz never saw the path.
     - medium
     - The top's flow is driven at 7.692 ns, so its repairs see every
       CLK_S path at the faster grade.
     - sign-off timing of ``bbfb_core_130`` and ``make flat-timing`` at the
       130 MHz grade, which reads revision 0.1.4
     - Run. On release 1.4's layout sign-off at 130 MHz gives +0.436 ns of
       setup, and ``make flat-timing`` at 130 MHz gives +0.194 ns, +0.518 ns
       across the lane boundary (release_12, ``runs/release.rst``). With
       sign-off's extraction and revision 0.1.4 together, run by hand with
       the flat timing script in the functional mode, it gives +0.259 ns,
       +0.500 ns on the reorder buffer's write from a lane (grade_probe_6,
       ``runs/grades.rst``).
   * - G2
     - The functional constraints stop with an error unless
       ``CLK_S_PERIOD`` is set, and the hand-off copied that block, so the
       hand-off SDC no longer stood alone at either grade.
     - high
     - The hand-off writes one functional SDC per grade, with the period and
       the half-period budget as numbers, and its own timing models.
     - ``make handoff-readback``, which reads every hand-off SDC with
       ``CLK_S_PERIOD`` unset, and ``make handoff-grade-selftest``
     - ``make handoff-readback`` passes for both grades with ``CLK_S_PERIOD``
       unset, and its selftest fails on a copy that reads the variable and
       on the 120 MHz file read as the 130 MHz one.
   * - G3
     - The layout to be signed off at both grades had not been built: the
       plan's figures at 130 MHz are those of release 1.3's layout, and the
       first flow driven at 7.692 ns ended its detailed route with 1,313
       violations.
     - high
     - The band was changed until the flow at 7.692 ns routed clean
       (``runs/grades.rst``), and the release run builds and signs off the
       one layout at both grades.
     - the release run of release 1.4, ``make -k signoff`` with the release
       bars
     - Run. The layout of core_grade_7 signs off at both levels of both
       grades (record_1), and with the ECO of commit b95de20 the release run
       release_12 builds it again from a clean clone and signs it off at
       both levels of both grades (``runs/release.rst``).
   * - G4
     - The lane's port budgets give the top 5.0 ns of each path to the lane
       pins and 3.0 ns of the synchronized resets, but the top takes about
       5.8 ns on ``out_tag`` to ``entry_q`` and about 3.8 ns on the
       configuration reset into ``u_lane2``. A lane that used its whole
       share would pass its own sign-off and fail the block by about 0.8 ns.
     - medium
     - Not changed in release 1.4: the lane keeps release 1.3's layout and
       budgets. The whole path is held by the flat timing across the lane
       boundary.
     - ``make flat-timing`` at both grades, the figure "worst setup slack
       across a lane boundary"
     - Open, listed in the README. The flat figure across the lane boundary
       passes at both grades on release 1.4's layout (+0.518 ns at 130 MHz,
       +1.159 ns at 120 MHz).
   * - G5
     - The integration notes and the README gave the 120 MHz grade only: a
       DAC driver designed to them at 130 MHz would take the kicks 4.533 ns
       after the edge, where they settle by 3.892 ns at the latest.
     - medium
     - The integration notes give the clocks, the sample, kick, host, scan
       and reset timing and the CLK_S duty cycle for each grade, and the
       README has a column for each grade.
     - reading of the integration notes against the specification's
       "Speed grades"
     - The integration notes and the README carry both grades.
   * - G6
     - CI judged only the 120 MHz configurations, so a fault in the 130 MHz
       constraints or configurations showed only in a full sign-off.
     - low
     - CI runs the early sign-off of both levels at 130 MHz as well.
     - ``make ci`` (``ci-early``)
     - Written. ``make ci`` runs it on every commit; its result on the
       release commit is in ``runs/release.rst``.
   * - G7
     - The 130 MHz evidence had gaps: the lane's power check ran the workload
       at 8.334 ns and failed, so the top's power at 130 MHz (19.6 mW) left
       out the four lanes and its IR drop was computed without them, and
       ``runs/signoff.csv`` held no rows for the 130 MHz configurations, so
       their record check could not pass.
     - medium
     - The 130 MHz configurations run the workload at 7.692 ns, and both
       levels were signed off with ``--record`` on the release layout.
     - sign-off of ``bbfb_lane_130`` and ``bbfb_core_130``
     - Run. ``bbfb_lane_130`` and ``bbfb_core_130`` give SIGNOFF PASS on
       the release layout with every check, power 12.245 mW and 68.642 mW at
       the typical corner and IR drop 0.089% and 0.116% (record_1); in the
       release run release_12, with the record check comparing, 12.245 mW
       and 68.608 mW, IR drop 0.089% and 0.097%.
   * - H1
     - A ``HARMONIC`` write unlocked the counter at edge A+5, while the marker
       check still used the old h, so a marker consistent under the old h
       locked it again, and the rows read three ahead took the new h four
       cycles before the row count did. The write acted at several groups.
     - high
     - The slot counter carries h, the write strobe and the programmed flag
       through CLK_S registers, so that every effect starts with the group
       sampled at the edge that launches the response (the plan, "Lock and
       sweep").
     - ``+test=harmonic_write``
     - The run fails on release 1.4's RTL and passes on this release's, in
       both simulators (``runs/harmonic_write.rst``).
   * - H2
     - The lane's coefficient, gain and shift registers and the top's
       ``harmonic`` and its strobe took the configuration reset on clear
       pins and fed running registers that the reset does not clear, through
       clear-to-output arcs that no timing run checked.
     - high
     - The lane takes the configuration reset as a synchronous clear from a
       register of its own, and every CLK_S reader of a CLK_CFG register
       takes it as a synchronous clear (the plan, "Resets"). The project's
       flat timing times the clear arcs.
     - ``make flat-timing``, paths through a clear pin
     - Run. Before the fix the lane's paths through its clear pins failed
       by up to 3.938 ns at 130 MHz (``runs/config_reset_clears.rst``). In
       release_13 the flat timing finds one such path at both grades, into a
       scan lockup latch, which meets setup by borrowing.
   * - H3
     - Release 1.2 left the outline fixed at RTL freeze (4450.00 x
       1096.20 um) for one 3.78 um taller, and nothing failed.
     - medium
     - The floorplan check holds the die and every signal pin to the frozen
       outline and pins. The layout in the frozen outline was tried again.
     - ``make check-floorplan-core`` and ``check-floorplan-lane``
     - Open. The lane passes. The top fails, because its band does not route
       in the frozen outline (``runs/core_frozen_outline.rst``), and
       ``signoff/pending`` lists it.
