Design review
=============

Each row is a case in which an earlier version of the plan failed when it was
worked through step by step. Rows R1 to R8 were found before design work
started. Rows S1 to S4 were found in the later changes to port timing, resets,
locking and the history sweep. The "Design plan" page carries every fix.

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
