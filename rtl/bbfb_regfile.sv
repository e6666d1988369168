// Register file

module bbfb_regfile #(
  parameter int TAPS = 8
) (
  input  logic        clk_cfg,
  input  logic        cfg_rst_n,
  input  logic        host_start,
  input  logic        host_write,
  input  logic [15:0] host_address,
  input  logic [31:0] host_wdata,
  output logic        host_done,
  output logic        host_error,
  output logic [31:0] host_rdata,
  output logic [11:0] harmonic,
  output logic        harmonic_programmed,
  output logic        harmonic_write,
  output logic [4:0]  latency,
  output logic        request,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_rdata
);

  localparam logic [31:0] IDENTITY = 32'hBBFB0000 | 32'(TAPS);

  logic        is_identity;
  logic        is_harmonic;
  logic        is_latency;
  logic        is_counter;
  logic        is_lane;
  logic        is_table;
  logic        harmonic_ok;
  logic        latency_ok;
  logic        local_error;
  logic [31:0] local_rdata;
  logic [1:0]  harmonic_wait;

  // Decode the address
  assign is_identity = (host_address[15:2] == 14'h0000);
  assign is_harmonic = (host_address[15:2] == 14'h0001);
  assign is_latency = (host_address[15:2] == 14'h0002);
  assign is_counter = (host_address[15:2] >= 14'h0003) & (host_address[15:2] <= 14'h0006);
  assign is_lane = (host_address[15:10] == 6'b010000) & (host_address[7:2] <= 6'd36);
  assign is_table = (host_address[15:14] == 2'b10);

  // Check the written values
  assign harmonic_ok = (host_wdata[11:0] >= 12'd64) & (host_wdata[11:0] <= 12'd2048);
  assign latency_ok = (host_wdata[4:0] >= 5'd14) & (host_wdata[4:0] <= 5'd20);

  // Answer the CLK_CFG registers and refuse everything unmapped
  always_comb begin
    local_error = 1'b1;
    local_rdata = 32'd0;
    if (is_identity) begin
      local_error = 1'b0;
      local_rdata = IDENTITY;
    end else if (is_harmonic) begin
      local_error = host_write & ~harmonic_ok;
      local_rdata = {20'd0, harmonic};
    end else if (is_latency) begin
      local_error = host_write & ~latency_ok;
      local_rdata = {27'd0, latency};
    end
  end

  // Run the transfer
  // A CLK_S target gets a request level that stays up until its completion has been taken.
  // A HARMONIC write answers two cycles after the new h is written, at the CLK_S edge that samples the first group under the new h.
  // The clear is asynchronous because CLK_CFG stops while both resets are asserted.
  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      harmonic <= 12'd2048;
      harmonic_programmed <= 1'b0;
      harmonic_write <= 1'b0;
      latency <= 5'd16;
      request <= 1'b0;
      harmonic_wait <= 2'd0;
      host_done <= 1'b0;
      host_error <= 1'b0;
      host_rdata <= 32'd0;
    end else begin
      harmonic_write <= 1'b0;
      host_done <= 1'b0;
      if (host_start && (is_counter || is_lane || is_table)) begin
        request <= 1'b1;
      end else if (host_start && host_write && is_harmonic && harmonic_ok) begin
        harmonic <= host_wdata[11:0];
        harmonic_programmed <= 1'b1;
        harmonic_write <= 1'b1;
        harmonic_wait <= 2'd2;
        host_error <= 1'b0;
        host_rdata <= 32'd0;
      end else if (host_start) begin
        host_done <= 1'b1;
        host_error <= local_error;
        host_rdata <= host_write ? 32'd0 : local_rdata;
        if (host_write && is_latency && latency_ok) begin
          latency <= host_wdata[4:0];
        end
      end
      if (harmonic_wait != 2'd0) begin
        harmonic_wait <= harmonic_wait - 2'd1;
        host_done <= (harmonic_wait == 2'd1);
      end
      if (request && acknowledge) begin
        request <= 1'b0;
        host_done <= 1'b1;
        host_error <= 1'b0;
        host_rdata <= acknowledge_rdata;
      end
    end
  end

endmodule
