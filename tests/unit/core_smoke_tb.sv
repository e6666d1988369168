// Core smoke test

`timescale 1ns / 1ps

module core_smoke_tb;

  localparam int HARMONIC = 64;
  localparam int GUARD = 520;

  logic        clk_s = 1'b0;
  logic        rst_s_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic [47:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        smp_rev = 1'b0;
  logic [55:0] kick_data;
  logic        kick_valid;
  logic        cfg_clk;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [7:0]  scan_out;

  int          edge_count = 0;
  int          failures = 0;
  int          checked = 0;
  int          nonzero = 0;

  bbfb_core u_dut (
    .clk_s         (clk_s),
    .rst_s_n       (rst_s_n),
    .rst_cfg_n     (rst_cfg_n),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .smp_rev       (smp_rev),
    .kick_data     (kick_data),
    .kick_valid    (kick_valid),
    .cfg_clk       (cfg_clk),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .tck           (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Run CLK_S at 120 MHz
  always #4.1665 clk_s = ~clk_s;

  always @(posedge clk_s) begin
    edge_count <= edge_count + 1;
  end

  // Write one register and check the response
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected);
    @(posedge cfg_clk);
    #1;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    do @(posedge cfg_clk); while (!(s_axi_awready && s_axi_wready));
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    do @(posedge cfg_clk); while (!s_axi_bvalid);
    if (s_axi_bresp !== expected) begin
      $display("FAIL write 0x%04h: response %0d, expected %0d", address, s_axi_bresp, expected);
      failures++;
    end
    #1;
    s_axi_bready = 1'b0;
  endtask

  // Read one register
  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    @(posedge cfg_clk);
    #1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    do @(posedge cfg_clk); while (!s_axi_arready);
    #1;
    s_axi_arvalid = 1'b0;
    do @(posedge cfg_clk); while (!s_axi_rvalid);
    data = s_axi_rdata;
    #1;
    s_axi_rready = 1'b0;
  endtask

  // Compare a read with its expected value
  task automatic check_read(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) begin
      $display("FAIL %s: read 0x%08h, expected 0x%08h", name, data, expected);
      failures++;
    end else begin
      $display("  %s = 0x%08h", name, data);
    end
  endtask

  // Give sample k of group n a value that names the group
  function automatic logic [11:0] sample_value(input int group, input int k);
    return 12'((group * 4 + k) % 2000);
  endfunction

  // Expected kicks of the groups in flight
  logic [55:0] expected_kick [int];
  logic        expected_valid [int];

  // Send groups from the first edge after the reset and check the kicks L edges later
  task automatic run_groups(input int latency, input int groups);
    int start;
    @(posedge clk_s);
    #1;
    rst_s_n = 1'b0;
    repeat (8) @(posedge clk_s);
    // Wait for edge R+1, so the next group is the one taken at R+2
    #1;
    rst_s_n = 1'b1;
    @(posedge clk_s);
    #1;
    start = edge_count + 2;
    @(posedge clk_s);
    for (int group = 0; group < groups + latency + 2; group++) begin
      #1;
      if (group < groups) begin
        smp_valid = 1'b1;
        smp_rev = ((4 * group) % HARMONIC) == 0;
        for (int k = 0; k < 4; k++) begin
          smp_data[12 * k +: 12] = sample_value(group, k);
        end
        expected_valid[start + group] = 1'b1;
        expected_kick[start + group] = '0;
        if (group >= GUARD) begin
          for (int k = 0; k < 4; k++) begin
            expected_kick[start + group][14 * k +: 14] = {2'b00, sample_value(group, k)};
          end
        end
      end else begin
        smp_valid = 1'b0;
        smp_rev = 1'b0;
      end
      @(posedge clk_s);
      // Check the group sampled L edges ago
      #0.5;
      if (expected_valid.exists(edge_count - latency)) begin
        checked++;
        if (kick_valid !== 1'b1 || kick_data !== expected_kick[edge_count - latency]) begin
          if (failures < 10) begin
            $display("FAIL edge %0d: kick 0x%014h valid %b, expected 0x%014h", edge_count, kick_data, kick_valid, expected_kick[edge_count - latency]);
          end
          failures++;
        end
        if (kick_data != '0) begin
          nonzero++;
        end
      end else if (group >= latency && (kick_valid !== 1'b0 || kick_data !== '0)) begin
        $display("FAIL edge %0d: kick 0x%014h valid %b, expected nothing", edge_count, kick_data, kick_valid);
        failures++;
      end
    end
  endtask

  // Stop a hung run
  initial begin
    #2ms;
    $display("FAIL time-out at edge %0d", edge_count);
    $display("0 passed, 1 failed");
    $error("smoke: time-out");
    $finish;
  end

  initial begin

    // Hold both resets for ten cycles
    $display("smoke: reset");
    repeat (10) @(posedge clk_s);
    #1;
    rst_cfg_n = 1'b1;
    rst_s_n = 1'b1;
    repeat (6) @(posedge clk_s);

    // Check the CLK_CFG registers
    $display("smoke: registers");
    check_read(16'h0000, 32'hBBFB0008, "ID");
    check_read(16'h0004, 32'd2048, "HARMONIC");
    check_read(16'h0008, 32'd16, "LATENCY");
    check_read(16'h0008, 32'd16, "LATENCY");
    axi_write(16'h0004, 32'd63, 2'b10);
    axi_write(16'h0004, 32'(HARMONIC), 2'b00);
    check_read(16'h0004, 32'(HARMONIC), "HARMONIC");
    axi_write(16'h0100, 32'd0, 2'b10);

    // Program lane n with c[0][0] = 1, g[0] = 1 and shift 0, so each kick equals its sample
    $display("smoke: lane configuration");
    for (int lane = 0; lane < 4; lane++) begin
      axi_write(16'(16'h4000 + 16'h100 * lane), 32'd1, 2'b00);
      axi_write(16'(16'h4000 + 16'h100 * lane + 4 * 32), 32'd1, 2'b00);
      axi_write(16'(16'h4000 + 16'h100 * lane + 4 * 36), 32'd0, 2'b00);
    end
    check_read(16'h4300, 32'd1, "lane 3 c[0][0]");
    axi_write(16'h4000 + 4 * 37, 32'd0, 2'b10);

    // Fill every bucket, bucket b in bank b mod 4 at index b div 4
    $display("smoke: fill table");
    for (int row = 0; row < HARMONIC; row++) begin
      logic [15:0] entry [4];
      for (int k = 0; k < 4; k++) begin
        int bucket;
        bucket = (4 * row + k) % HARMONIC;
        entry[k] = {1'b1, 1'b0, 1'b1, 2'd0, 2'(bucket % 4), 9'(bucket / 4)};
      end
      axi_write(16'(16'h8000 + 8 * row), {entry[1], entry[0]}, 2'b00);
      axi_write(16'(16'h8000 + 8 * row + 4), {entry[3], entry[2]}, 2'b00);
    end
    check_read(16'h8000 + 8 * 5 + 4, {16'hA000 | 16'(23 / 4) | 16'((23 % 4) << 9), 16'hA000 | 16'(22 / 4) | 16'((22 % 4) << 9)}, "table row 5 word 1");

    // Run at latency 16 after a datapath reset
    $display("smoke: samples at latency 16");
    run_groups(16, GUARD + 200);
    check_read(16'h000C, 32'h0000_0003, "STATUS");
    check_read(16'h0014, 32'd0, "SKID_DROPS");
    check_read(16'h0018, 32'd0, "LATE_KICKS");
    check_read(16'h0010, 32'd0, "RELOCKS");

    // Run at latency 14 after another datapath reset
    $display("smoke: samples at latency 14");
    axi_write(16'h0008, 32'd14, 2'b00);
    axi_write(16'h0008, 32'd21, 2'b10);
    expected_kick.delete();
    expected_valid.delete();
    run_groups(14, GUARD + 100);

    $display("smoke: %0d groups checked, %0d with kicks", checked, nonzero);
    if (nonzero == 0) begin
      $display("FAIL no kick came out");
      failures++;
    end
    $display("%0d passed, %0d failed", (failures == 0) ? 1 : 0, (failures == 0) ? 0 : 1);
    if (failures != 0) begin
      $error("smoke: %0d mismatches", failures);
    end
    $finish;
  end

endmodule
