// Reset synchronizer

module bbfb_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;

  // Pass the reset input through two stages
  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
  end

  // Hold the reset inactive in scan mode
  assign rst_out_n = stage2_n | scan_mode;

endmodule
