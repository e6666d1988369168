// Four-state reset check of the netlist

`timescale 1ns / 1ps

module xprop_bench;

  // Reset length and run length in CLK_S cycles
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 600;
  localparam realtime CLK_S_PERIOD = 8.333;
  localparam realtime TCK_PERIOD = 40.0;

  logic clk_s = 1'b0;
  logic tck = 1'b0;
  logic rst_s_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic checking = 1'b0;
  int unknown_count = 0;
  int check_count = 0;

  logic [55:0] kick_data;
  logic kick_valid;
  logic cfg_clk;
  logic s_axi_awready;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic [7:0] scan_out;

  // Run both clocks
  always #(CLK_S_PERIOD / 2) clk_s = ~clk_s;
  always #(TCK_PERIOD / 2) tck = ~tck;

  // Hold every other input at 0
  bbfb_core dut (
    .clk_s(clk_s),
    .rst_s_n(rst_s_n),
    .rst_cfg_n(rst_cfg_n),
    .smp_data(48'd0),
    .smp_valid(1'b0),
    .smp_rev(1'b0),
    .kick_data(kick_data),
    .kick_valid(kick_valid),
    .cfg_clk(cfg_clk),
    .s_axi_awaddr(16'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_araddr(16'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .tck(tck),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Report one unknown control output
  task automatic report_unknown(input string name, input logic [63:0] value);
    unknown_count++;
    if (unknown_count <= 20) begin
      $display("xprop: %0t: %s is %b", $realtime, name, value);
    end
  endtask

  // Check the control outputs
  // They are sampled a quarter period after each CLK_S edge, so both
  // phases of cfg_clk, which is CLK_S gated, are seen.
  task automatic check_outputs();
    check_count++;
    // scan_out shows the last register of each chain, a data register without a reset, so it is not judged here.
    if ($isunknown(kick_valid)) report_unknown("kick_valid", 64'(kick_valid));
    if ($isunknown(kick_data)) report_unknown("kick_data", 64'(kick_data));
    if ($isunknown(cfg_clk)) report_unknown("cfg_clk", 64'(cfg_clk));
    if ($isunknown(s_axi_awready)) report_unknown("s_axi_awready", 64'(s_axi_awready));
    if ($isunknown(s_axi_wready)) report_unknown("s_axi_wready", 64'(s_axi_wready));
    if ($isunknown(s_axi_bvalid)) report_unknown("s_axi_bvalid", 64'(s_axi_bvalid));
    if ($isunknown(s_axi_arready)) report_unknown("s_axi_arready", 64'(s_axi_arready));
    if ($isunknown(s_axi_rvalid)) report_unknown("s_axi_rvalid", 64'(s_axi_rvalid));
  endtask

  always @(posedge clk_s or negedge clk_s) begin
    if (checking) begin
      #(CLK_S_PERIOD / 4);
      check_outputs();
    end
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Assert both resets for their minimum length
    $display("xprop: both resets low for %0d CLK_S cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk_s);

    // Release them together
    #1;
    rst_s_n = 1'b1;
    rst_cfg_n = 1'b1;
    $display("xprop: resets released at %0t", $realtime);

    // Check from the release on
    checking = 1'b1;
    $display("xprop: checking the control outputs for %0d cycles", RUN_CYCLES);
    repeat (RUN_CYCLES) @(posedge clk_s);
    checking = 1'b0;
    #(CLK_S_PERIOD);

    // Give the verdict
    if (check_count == 0) begin
      $error("xprop: no output was checked");
    end else if (unknown_count > 0) begin
      $error("xprop: %0d unknown control outputs in %0d checks", unknown_count, check_count);
    end else begin
      $display("xprop: no unknown control output in %0d checks", check_count);
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
