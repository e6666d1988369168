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

  logic [11:0] harmonic_s;
  logic [10:0] last_row_s;
  logic [12:0] double_s;
  logic [12:0] triple_s;
  logic        programmed_s;
  logic        harmonic_change;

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
  logic [11:0] ahead_next_sum;
  logic [10:0] ahead_next_wrapped;
  logic [10:0] ahead_advanced;
  logic [10:0] ahead_start;
  logic [10:0] ahead_restart;
  logic        ahead_first;
  logic [10:0] ahead_programmed;
  logic [10:0] ahead_default;
  logic [10:0] ahead_next;
  logic [10:0] ahead_row_q;
  logic [12:0] next_row_times4;
  logic        next_row_consistent;
  logic        programmed_next;
  logic        consistent_next;
  logic        locked_next;
  logic        guard_next;
  logic        relock_next;

  // Follow the harmonic number on CLK_S
  // The copies follow every cycle, so all CLK_S users switch to a new h at the same edge.
  assign harmonic_change = (harmonic != harmonic_s);

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      harmonic_s <= 12'd2048;
      last_row_s <= 11'd2047;
      double_s <= 13'd4096;
      triple_s <= 13'd6144;
      programmed_s <= 1'b0;
    end else begin
      harmonic_s <= harmonic;
      last_row_s <= 11'(harmonic - 12'd1);
      double_s <= {harmonic, 1'b0};
      triple_s <= {harmonic, 1'b0} + {1'b0, harmonic};
      programmed_s <= harmonic_programmed;
    end
  end

  // Decide the marker of the current group
  assign marker = group_valid & group_rev_q;
  assign consistent_marker = marker & programmed_s & row_consistent_q;
  assign relock_now = marker & ~(programmed_s & row_consistent_q);
  assign unlock = harmonic_write | ~programmed_s;

  // Advance the row modulo h
  // A row at or above a newly written h wraps to 0 here as well.
  assign advanced_row = (next_row_q >= last_row_s) ? 11'd0 : next_row_q + 11'd1;

  // Find the row of the next cycle
  assign row_next = !rst_n ? 11'd0 : (relock_now ? 11'd2 : advanced_row);

  // Look three rows ahead for the table read, one cycle early
  // The register holds (next_row_q + 3) mod h for the current next_row_q, so the SRAM idle check starts from a register.
  // The advancing row is added to in parallel with the wrap check, and rows 0 and 2 give fixed sums.
  // h is read from the CLK_CFG register itself, as harmonic_s is, so the lookahead follows a new h at the same edge.
  // The configuration reset selects the sums for h = 2048 only at the end, to keep the reset tree off the adder.
  assign ahead_next_sum = {1'b0, next_row_q} + 12'd4;
  assign ahead_next_wrapped = 11'(ahead_next_sum - harmonic);
  assign ahead_advanced = (ahead_next_sum >= harmonic) ? ahead_next_wrapped : ahead_next_sum[10:0];
  assign ahead_start = (12'd3 >= harmonic) ? 11'(12'd3 - harmonic) : 11'd3;
  assign ahead_restart = (12'd5 >= harmonic) ? 11'(12'd5 - harmonic) : 11'd5;
  assign ahead_first = !rst_n || (!relock_now && (next_row_q >= last_row_s));
  assign ahead_programmed = ahead_first ? ahead_start : (relock_now ? ahead_restart : ahead_advanced);
  assign ahead_default = ahead_first ? 11'd3 : (relock_now ? 11'd5 : ahead_next_sum[10:0]);
  assign ahead_next = cfg_rst_n ? ahead_programmed : ahead_default;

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
    end else if (harmonic_change) begin
      settle_q <= 3'd0;
    end else if (settle_q != 3'd7) begin
      settle_q <= settle_q + 3'd1;
    end
  end

  // Qualify the next group from the next lock state and marker
  // The scheduler gets eligibility straight from registers, so its grant decision starts at the clock edge.
  assign programmed_next = cfg_rst_n & harmonic_programmed;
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
  assign pass_abort = relock_now | harmonic_write | harmonic_change;
  assign pass_start_ok = (settle_q == 3'd7);
  assign fill_limit = {harmonic_s[11:2], 2'b00};

endmodule
