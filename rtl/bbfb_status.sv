// Status flags and event counters

module bbfb_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        locked,
  input  logic        harmonic_programmed,
  input  logic        sweep_busy,
  input  logic        relock_event,
  input  logic [1:0]  drop_count,
  input  logic [3:0]  late,
  input  logic [3:0]  overload,
  input  logic        status_clear,
  input  logic        relocks_clear,
  input  logic        drops_clear,
  input  logic        late_clear,
  input  logic [7:0]  clear_mask,
  output logic [31:0] status_word,
  output logic [15:0] relocks,
  output logic [15:0] skid_drops,
  output logic [15:0] late_kicks
);

  logic        skid_overflow_q;
  logic        late_kick_q;
  logic        relock_q;
  logic [3:0]  fill_overload_q;

  logic [2:0]  late_total;
  logic [16:0] relocks_sum;
  logic [16:0] drops_sum;
  logic [16:0] late_sum;

  // Count the late kicks of the cycle
  assign late_total = 3'(late[0]) + 3'(late[1]) + 3'(late[2]) + 3'(late[3]);

  // Add the events to the counters
  assign relocks_sum = {1'b0, relocks} + 17'(relock_event);
  assign drops_sum = {1'b0, skid_drops} + 17'(drop_count);
  assign late_sum = {1'b0, late_kicks} + 17'(late_total);

  // Update the flags and counters
  // A clear keeps the events of its own cycle, so it clears only what was set before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_overflow_q <= 1'b0;
      late_kick_q <= 1'b0;
      relock_q <= 1'b0;
      fill_overload_q <= 4'd0;
      relocks <= 16'd0;
      skid_drops <= 16'd0;
      late_kicks <= 16'd0;
    end else begin
      skid_overflow_q <= (skid_overflow_q & ~(status_clear & clear_mask[0])) | (drop_count != 2'd0);
      late_kick_q <= (late_kick_q & ~(status_clear & clear_mask[1])) | (late != 4'd0);
      relock_q <= (relock_q & ~(status_clear & clear_mask[2])) | relock_event;
      fill_overload_q <= (fill_overload_q & ~({4{status_clear}} & clear_mask[7:4])) | overload;
      if (relocks_clear) begin
        relocks <= 16'(relock_event);
      end else if (!relocks_sum[16]) begin
        relocks <= relocks_sum[15:0];
      end else begin
        relocks <= 16'hFFFF;
      end
      if (drops_clear) begin
        skid_drops <= 16'(drop_count);
      end else if (!drops_sum[16]) begin
        skid_drops <= drops_sum[15:0];
      end else begin
        skid_drops <= 16'hFFFF;
      end
      if (late_clear) begin
        late_kicks <= 16'(late_total);
      end else if (!late_sum[16]) begin
        late_kicks <= late_sum[15:0];
      end else begin
        late_kicks <= 16'hFFFF;
      end
    end
  end

  // Assemble the status register
  assign status_word = {16'd0, fill_overload_q, 1'b0, relock_q, late_kick_q, skid_overflow_q, 5'd0, sweep_busy, harmonic_programmed, locked};

endmodule
