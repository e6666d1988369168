// Clocks and resets

module bbfb_clocks (
  input  logic clk_s,
  input  logic tck,
  input  logic scan_mode,
  input  logic rst_s_n,
  input  logic rst_cfg_n,
  output logic clk,
  output logic clk_cfg,
  output logic rst_s_sync_n,
  output logic rst_cfg_sync_n,
  output logic cfg_phase
);

  logic both_in_reset;

  // Select the scan clock at the root
  bbfb_clock_mux u_scan_mux (
    .clk_func    (clk_s),
    .clk_test    (tck),
    .select_test (scan_mode),
    .clk         (clk)
  );

  // Synchronize both resets to CLK_S
  bbfb_reset_sync u_rst_s_sync (
    .clk       (clk),
    .rst_in_n  (rst_s_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_s_sync_n)
  );

  bbfb_reset_sync u_rst_cfg_sync (
    .clk       (clk),
    .rst_in_n  (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_cfg_sync_n)
  );

  // Toggle the divider phase
  // Only a reset of both domains together clears it, so neither reset alone moves the CLK_CFG edges.
  assign both_in_reset = ~rst_s_sync_n & ~rst_cfg_sync_n;

  always_ff @(posedge clk) begin
    if (both_in_reset) begin
      cfg_phase <= 1'b0;
    end else begin
      cfg_phase <= ~cfg_phase;
    end
  end

  // Gate every other CLK_S pulse
  bbfb_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_phase),
    .test_enable (scan_mode),
    .gclk        (clk_cfg)
  );

endmodule
