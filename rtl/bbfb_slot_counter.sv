// Slot counter

module bbfb_slot_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic        smp_valid,
  input  logic        smp_rev,
  input  logic [11:0] harmonic,
  input  logic        harmonic_programmed,
  input  logic        harmonic_write,
  output logic        group_valid,
  output logic [3:0]  group_sequence,
  output logic        group_eligible,
  output logic        skid_keep,
  output logic [1:0]  row_select,
  output logic [1:0]  row_select_next,
  output logic [10:0] read_row,
  output logic        read_all,
  output logic [1:0]  read_next_bank,
  output logic        read_next_all,
  output logic        row_first,
  output logic        row_last,
  output logic        pass_abort,
  output logic        pass_start_ok,
  output logic [11:0] fill_limit,
  output logic        locked,
  output logic        relock_event,
  output logic        sweep_busy
);

  localparam int SWEEP_GUARD = 520;

  logic [11:0] ahead_harmonic;
  logic [10:0] ahead_last_row;
  logic [11:0] harmonic_delay [3];
  logic [10:0] last_row_s;
  logic [11:0] harmonic_s;
  logic [12:0] double_s;
  logic [12:0] triple_s;
  logic [11:0] fill_limit_s;
  logic [4:0]  write_delay;
  logic [4:0]  programmed_delay;
  logic        programmed_s;
  logic        harmonic_switch;

  logic        group_rev_q;
  logic [10:0] next_row_q;
  logic        row_consistent_q;
  logic [2:0]  settle_q;
  logic [9:0]  guard_count_q;
  logic        guard_done_q;

  logic        marker;
  logic        relock_now;
  logic        consistent_marker;
  logic        unlock;
  logic [10:0] advanced_row;
  logic [10:0] row_next;
  logic [10:0] ahead_advanced;
  logic [10:0] ahead_reset;
  logic [10:0] ahead_next;
  logic [10:0] ahead_row_q;
  logic [12:0] next_row_times4;
  logic        next_row_consistent;
  logic        programmed_next;
  logic        consistent_next;
  logic        locked_next;
  logic        guard_next;
  logic        relock_next;

  // Carry a HARMONIC write on CLK_S to the group that it acts from
  // HARMONIC and its strobe change at CLK_CFG edge A+4, A being the edge that accepts the
  // write, and every effect starts with the group sampled at A+10, where the response is
  // launched. The read-ahead count runs three groups ahead of the row count, so it takes the
  // new h three cycles earlier, and a group's marker check follows one cycle after the step
  // that gives its row. The configuration reset selects the reset values as data, so that
  // no CLK_S register here sees the clear of a CLK_CFG register.
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      ahead_harmonic <= 12'd2048;
      ahead_last_row <= 11'd2047;
      harmonic_delay <= '{default: 12'd2048};
      last_row_s <= 11'd2047;
      harmonic_s <= 12'd2048;
      double_s <= 13'd4096;
      triple_s <= 13'd6144;
      fill_limit_s <= 12'd2048;
      write_delay <= 5'd0;
      programmed_delay <= 5'd0;
    end else begin
      ahead_harmonic <= harmonic;
      ahead_last_row <= 11'(harmonic - 12'd1);
      harmonic_delay[0] <= ahead_harmonic;
      harmonic_delay[1] <= harmonic_delay[0];
      harmonic_delay[2] <= harmonic_delay[1];
      last_row_s <= 11'(harmonic_delay[1] - 12'd1);
      harmonic_s <= harmonic_delay[2];
      double_s <= {harmonic_delay[2], 1'b0};
      triple_s <= {harmonic_delay[2], 1'b0} + {1'b0, harmonic_delay[2]};
      fill_limit_s <= {harmonic_s[11:2], 2'b00};
      write_delay <= {write_delay[3:0], harmonic_write};
      programmed_delay <= {programmed_delay[3:0], harmonic_programmed};
    end
  end

  always_ff @(posedge clk) begin
    programmed_s <= programmed_next;
  end

  assign harmonic_switch = write_delay[4];

  // Decide the marker of the current group
  assign marker = group_valid & group_rev_q;
  assign consistent_marker = marker & programmed_s & row_consistent_q;
  assign relock_now = marker & ~(programmed_s & row_consistent_q);
  assign unlock = harmonic_switch | ~programmed_s;

  // Advance the row modulo h
  // A row at or above a newly written h wraps to 0 here as well, in the group that the write acts from.
  assign advanced_row = (next_row_q >= last_row_s) ? 11'd0 : next_row_q + 11'd1;

  // Find the row of the next cycle
  assign row_next = !rst_n ? 11'd0 : (relock_now ? 11'd2 : advanced_row);

  // Count the rows three groups ahead for the table read
  // The register holds the row of the group sampled four edges later, so the SRAM idle check
  // starts from a register. It steps on its own under the read-ahead h, so that the rows read
  // across a HARMONIC write are those that the row count then reaches. While the configuration
  // reset is asserted every stage holds h = 2048, and the count is taken from the row count.
  assign ahead_advanced = (ahead_row_q >= ahead_last_row) ? 11'd0 : ahead_row_q + 11'd1;
  assign ahead_reset = (next_row_q >= last_row_s) ? 11'd3 : next_row_q + 11'd4;
  assign ahead_next = !rst_n ? 11'd3 : (relock_now ? 11'd5 : (cfg_rst_n ? ahead_advanced : ahead_reset));

  always_ff @(posedge clk) begin
    ahead_row_q <= ahead_next;
  end

  // Check the next row for bucket 0 at sample 0
  assign next_row_times4 = {next_row_q, 2'b00};
  assign next_row_consistent = (next_row_q == 11'd0) | (next_row_times4 == {1'b0, harmonic_s}) | (next_row_times4 == double_s) | (next_row_times4 == triple_s);

  // Register the sample controls and the rows
  // A relocking marker makes its own group row 0, so the next row is 2 ahead and the reads restart at row 4.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_rev_q <= 1'b0;
      next_row_q <= 11'd0;
      row_consistent_q <= 1'b0;
      row_first <= 1'b0;
      row_last <= 1'b0;
      read_row <= 11'd0;
      read_all <= 1'b1;
      locked <= 1'b0;
      group_sequence <= 4'd0;
    end else begin
      group_valid <= smp_valid;
      group_rev_q <= smp_rev;
      next_row_q <= row_next;
      row_consistent_q <= consistent_next;
      row_first <= ~relock_now & (next_row_q == 11'd0);
      row_last <= ~relock_now & (next_row_q == last_row_s);
      read_row <= relock_now ? 11'd4 : ahead_row_q;
      read_all <= 1'b0;
      locked <= locked_next;
      group_sequence <= group_sequence + 4'd1;
    end
  end

  // Count the groups of the sweep guard
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard_count_q <= 10'd0;
      guard_done_q <= 1'b0;
    end else begin
      guard_done_q <= guard_next;
      if (guard_count_q != 10'(SWEEP_GUARD)) begin
        guard_count_q <= guard_count_q + 10'd1;
      end
    end
  end

  // Count the cycles since h last changed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= 3'd7;
    end else if (harmonic_switch || !cfg_rst_n) begin
      settle_q <= 3'd0;
    end else if (settle_q != 3'd7) begin
      settle_q <= settle_q + 3'd1;
    end
  end

  // Qualify the next group from the next lock state and marker
  // The scheduler gets eligibility straight from registers, so its grant decision starts at the clock edge.
  assign programmed_next = cfg_rst_n & programmed_delay[4];
  assign consistent_next = ~relock_now & next_row_consistent;
  assign locked_next = ~unlock & ~relock_now & (locked | consistent_marker);
  assign guard_next = (guard_count_q == 10'(SWEEP_GUARD));
  assign relock_next = smp_valid & smp_rev & ~(programmed_next & consistent_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_eligible <= 1'b0;
      skid_keep <= 1'b0;
    end else begin
      group_eligible <= smp_valid & locked_next & guard_next & ~relock_next;
      skid_keep <= locked_next & ~relock_next;
    end
  end

  assign relock_event = relock_now;
  assign sweep_busy = ~guard_done_q;

  // Drive the table read ahead
  assign row_select = next_row_q[1:0];
  assign row_select_next = row_next[1:0];
  assign read_next_bank = relock_now ? 2'd0 : ahead_row_q[1:0];
  assign read_next_all = ~rst_n;

  // Mark the passes for the fill check
  // A pass counts only from a row 0 that was read with a settled h and no relock in its read-ahead.
  // A HARMONIC write and the configuration reset end the pass in progress.
  assign pass_abort = relock_now | harmonic_switch | ~cfg_rst_n;
  assign pass_start_ok = (settle_q == 3'd7);
  assign fill_limit = fill_limit_s;

endmodule
