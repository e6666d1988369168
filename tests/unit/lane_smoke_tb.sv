// Lane smoke test

`timescale 1ns / 1ps

module lane_smoke_tb #(
  parameter int TAPS = 8
);

  localparam int LATENCY = 9;
  localparam int SWEEP_CYCLES = 512;
  localparam int REUSE_GAP = 16;
  localparam int POOL = 24;

  logic        clk;
  logic        rst_n;
  logic        cfg_rst_n;
  logic        in_valid;
  logic [11:0] in_sample;
  logic [8:0]  in_index;
  logic [1:0]  in_coef_set;
  logic        in_drive;
  logic [5:0]  in_tag;
  logic        out_valid;
  logic [13:0] out_kick;
  logic [5:0]  out_tag;
  logic        cfg_we;
  logic [5:0]  cfg_addr;
  logic [15:0] cfg_wdata;
  logic [15:0] cfg_rdata;
  logic        scan_mode;
  logic        scan_en;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;

  bbfb_lane #(
    .TAPS(TAPS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .in_valid(in_valid),
    .in_sample(in_sample),
    .in_index(in_index),
    .in_coef_set(in_coef_set),
    .in_drive(in_drive),
    .in_tag(in_tag),
    .out_valid(out_valid),
    .out_kick(out_kick),
    .out_tag(out_tag),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Model state
  int          history [512][8];
  int          last_use [512];
  int          coefficient [4][8];
  int          gain [4];
  int          shift;
  int          pool [POOL];

  // Expected outputs by edge
  bit          expect_valid [int];
  bit          expect_known [int];
  logic [13:0] expect_kick [int];
  logic [5:0]  expect_tag [int];

  int          edge_count;
  int          sweep_end;
  int          errors;
  int          checked;
  int          saturated_high;
  int          saturated_low;
  int          in_range;
  int          driven_off;
  int          discarded;

  // Run the clock
  initial begin
    clk = 1'b0;
    forever #4.1665 clk = ~clk;
  end

  always @(posedge clk) begin
    edge_count = edge_count + 1;
  end

  // Compare the outputs after every edge
  always @(negedge clk) begin
    if (edge_count > 0) begin
      if (expect_valid.exists(edge_count)) begin
        if (out_valid !== 1'b1) begin
          errors++;
          $display("ERROR edge %0d: out_valid %b, expected 1", edge_count, out_valid);
        end else if (out_tag !== expect_tag[edge_count]) begin
          errors++;
          $display("ERROR edge %0d: out_tag %0d, expected %0d", edge_count, out_tag, expect_tag[edge_count]);
        end else if (expect_known[edge_count] && out_kick !== expect_kick[edge_count]) begin
          errors++;
          $display("ERROR edge %0d: out_kick %0d, expected %0d (tag %0d)", edge_count,
                   $signed(out_kick), $signed(expect_kick[edge_count]), out_tag);
        end else begin
          checked++;
        end
        expect_valid.delete(edge_count);
      end else if (out_valid !== 1'b0) begin
        errors++;
        $display("ERROR edge %0d: out_valid %b, expected 0", edge_count, out_valid);
      end
    end
  end

  // Wait for a number of edges
  task automatic step(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Sign-extend a field
  function automatic int extend(input int value, input int width);
    int shifted;
    shifted = value << (32 - width);
    return shifted >>> (32 - width);
  endfunction

  // Compute the kick of a bucket
  function automatic logic [13:0] model_kick(input int set, input int index, input int sample, input bit drive);
    longint accumulator;
    longint product;
    longint rounded;
    int taps [8];
    accumulator = 0;
    taps[0] = sample;
    for (int k = 1; k < 8; k++) begin
      taps[k] = history[index][k-1];
    end
    for (int k = 0; k < TAPS; k++) begin
      accumulator += longint'(coefficient[set][k]) * longint'(taps[k]);
    end
    product = accumulator * longint'(gain[set]);
    if (shift == 0) begin
      rounded = product;
    end else begin
      rounded = (product + (longint'(1) <<< (shift - 1))) >>> shift;
    end
    if (rounded > 8191) begin
      saturated_high++;
      rounded = 8191;
    end else if (rounded < -8192) begin
      saturated_low++;
      rounded = -8192;
    end else begin
      in_range++;
    end
    if (!drive) begin
      driven_off++;
      rounded = 0;
    end
    return rounded[13:0];
  endfunction

  // Shift a sample into the model history
  task automatic model_update(input int index, input int sample);
    for (int k = 7; k > 0; k--) begin
      history[index][k] = history[index][k-1];
    end
    history[index][0] = sample;
    for (int k = TAPS; k < 8; k++) begin
      history[index][k] = 0;
    end
  endtask

  // Clear the model history
  task automatic model_clear();
    for (int i = 0; i < 512; i++) begin
      for (int k = 0; k < 8; k++) begin
        history[i][k] = 0;
      end
      last_use[i] = -1000;
    end
  endtask

  // Write one lane register
  task automatic write_register(input int address, input int data);
    cfg_we = 1'b1;
    cfg_addr = 6'(address);
    cfg_wdata = 16'(data);
    step(1);
    cfg_we = 1'b0;
    if (address < 32 && (address % 8) < TAPS) begin
      coefficient[address / 8][address % 8] = extend(data, 16);
    end else if (address >= 32 && address < 36) begin
      gain[address - 32] = extend(data, 16);
    end else if (address == 36) begin
      shift = data & 31;
    end
  endtask

  // Read one lane register and compare
  task automatic check_register(input int address, input int expected);
    cfg_addr = 6'(address);
    step(2);
    if (cfg_rdata !== 16'(expected)) begin
      errors++;
      $display("ERROR register %0d reads %h, expected %h", address, cfg_rdata, 16'(expected));
    end
  endtask

  // Draw a value of random width
  function automatic int random_value(input int width);
    int value;
    value = int'($urandom);
    return extend(value, width);
  endfunction

  // Program every set with values of the given widths
  task automatic program_sets(input int coefficient_width, input int gain_width, input int new_shift);
    for (int set = 0; set < 4; set++) begin
      for (int k = 0; k < 8; k++) begin
        write_register(8 * set + k, random_value(coefficient_width + set));
      end
      write_register(32 + set, random_value(gain_width + set));
    end
    write_register(36, new_shift);
  endtask

  // Pick an index unused for the last cycles
  function automatic int pick_index();
    int candidate;
    for (int attempt = 0; attempt < 100; attempt++) begin
      candidate = pool[$urandom_range(POOL - 1)];
      if (edge_count + 1 - last_use[candidate] >= REUSE_GAP) begin
        return candidate;
      end
    end
    return -1;
  endfunction

  // Offer one bucket in the next cycle
  task automatic send_bucket(input bit valid, input int index, input int set, input int sample, input bit drive);
    int sample_edge;
    sample_edge = edge_count + 1;
    in_valid = valid;
    in_index = 9'(index);
    in_coef_set = 2'(set);
    in_sample = 12'(sample);
    in_drive = drive;
    in_tag = 6'($urandom);
    if (valid) begin
      if (rst_n !== 1'b1 || sample_edge < sweep_end) begin
        discarded++;
      end else begin
        expect_valid[sample_edge + LATENCY] = 1'b1;
        expect_known[sample_edge + LATENCY] = 1'b1;
        expect_tag[sample_edge + LATENCY] = in_tag;
        expect_kick[sample_edge + LATENCY] = model_kick(set, index, sample, drive);
        model_update(index, sample);
        last_use[index] = sample_edge;
      end
    end
    step(1);
    in_valid = 1'b0;
  endtask

  // Offer random buckets, some cycles idle
  task automatic send_traffic(input int count, input int idle_percent, input int extreme_percent);
    int index;
    int sample;
    for (int i = 0; i < count; i++) begin
      index = pick_index();
      if (index < 0 || $urandom_range(99) < idle_percent) begin
        send_bucket(1'b0, 0, 0, 0, 1'b0);
      end else begin
        sample = extend(int'($urandom), 12);
        if ($urandom_range(99) < extreme_percent) begin
          sample = ($urandom_range(1) == 1) ? 2047 : -2048;
        end
        send_bucket(1'b1, index, $urandom_range(3), sample, $urandom_range(9) != 0);
      end
    end
  endtask

  // Drop expectations from an edge on
  task automatic cancel_from(input int first_edge);
    int cancelled [$];
    foreach (expect_valid[t]) begin
      if (t >= first_edge) begin
        cancelled.push_back(t);
      end
    end
    foreach (cancelled[i]) begin
      expect_valid.delete(cancelled[i]);
    end
  endtask

  // Mark kicks in flight as unknown
  task automatic forget_kicks();
    foreach (expect_valid[t]) begin
      expect_known[t] = 1'b0;
    end
  endtask

  // Apply the datapath reset for a number of cycles
  task automatic datapath_reset(input int cycles);
    rst_n = 1'b0;
    cancel_from(edge_count + 1);
    step(cycles);
    rst_n = 1'b1;
    model_clear();
    sweep_end = edge_count + 1 + SWEEP_CYCLES;
  endtask

  // Check every coefficient, gain and the shift
  task automatic check_all_registers(input bit zero);
    for (int set = 0; set < 4; set++) begin
      for (int k = 0; k < 8; k++) begin
        check_register(8 * set + k, (zero || k >= TAPS) ? 0 : coefficient[set][k]);
      end
      check_register(32 + set, zero ? 0 : gain[set]);
    end
    check_register(36, zero ? 0 : shift);
    check_register(37, 0);
    check_register(63, 0);
  endtask

  int count_before;
  int phase_shift [7] = '{0, 1, 2, 7, 13, 20, 31};

  initial begin
    errors = 0;
    checked = 0;
    edge_count = 0;
    saturated_high = 0;
    saturated_low = 0;
    in_range = 0;
    driven_off = 0;
    discarded = 0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    in_valid = 1'b0;
    in_sample = '0;
    in_index = '0;
    in_coef_set = '0;
    in_drive = 1'b0;
    in_tag = '0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    sweep_end = 1 << 30;
    for (int i = 0; i < POOL; i++) begin
      pool[i] = (i * 37 + 5) % 512;
    end
    pool[0] = 0;
    pool[1] = 511;
    for (int set = 0; set < 4; set++) begin
      gain[set] = 0;
      for (int k = 0; k < 8; k++) begin
        coefficient[set][k] = 0;
      end
    end
    shift = 0;
    model_clear();
    $display("lane smoke test, TAPS = %0d", TAPS);

    // Reset both domains together
    step(8);
    cfg_rst_n = 1'b1;
    datapath_reset(0);
    $display("edge %0d: resets released, sweep ends at edge %0d", edge_count, sweep_end);

    // Check reset values
    check_all_registers(1'b1);
    $display("edge %0d: registers read zero after the configuration reset", edge_count);

    // Program and read back during the sweep
    program_sets(6, 4, 3);
    check_all_registers(1'b0);
    $display("edge %0d: registers read back, absent taps read zero", edge_count);

    // Offer buckets across the end of the sweep
    while (edge_count + 1 < sweep_end - 40) begin
      send_traffic(1, 0, 0);
    end
    count_before = discarded;
    send_traffic(80, 0, 0);
    $display("edge %0d: %0d buckets discarded during the sweep", edge_count, discarded);
    if (discarded == 0 || discarded == count_before) begin
      errors++;
      $display("ERROR no bucket was offered during the sweep");
    end

    // Run traffic at several shifts
    for (int phase = 0; phase < 7; phase++) begin
      step(LATENCY + 2);
      program_sets(4 + 2 * phase, 3 + phase, phase_shift[phase]);
      send_traffic(300, 20, 10);
      $display("edge %0d: traffic at shift %0d done, %0d kicks checked", edge_count, phase_shift[phase], checked);
    end

    // Drive both saturation limits
    step(LATENCY + 2);
    for (int set = 0; set < 4; set++) begin
      for (int k = 0; k < 8; k++) begin
        write_register(8 * set + k, (set == 1) ? 16'h7fff : 16'h8000);
      end
      write_register(32 + set, (set == 2) ? 16'h8000 : 16'h7fff);
    end
    write_register(36, 0);
    send_traffic(200, 0, 50);
    $display("edge %0d: saturation traffic done", edge_count);

    // Apply a datapath reset in mid-traffic
    step(LATENCY + 2);
    program_sets(10, 8, 9);
    send_traffic(40, 0, 0);
    datapath_reset(8);
    $display("edge %0d: datapath reset released, sweep ends at edge %0d", edge_count, sweep_end);
    check_all_registers(1'b0);
    $display("edge %0d: registers kept across the datapath reset", edge_count);
    while (edge_count + 1 < sweep_end + 300) begin
      send_traffic(1, 10, 5);
    end
    $display("edge %0d: traffic after the second sweep done", edge_count);

    // Apply a configuration reset in mid-traffic
    send_traffic(20, 0, 0);
    forget_kicks();
    cfg_rst_n = 1'b0;
    for (int set = 0; set < 4; set++) begin
      gain[set] = 0;
      for (int k = 0; k < 8; k++) begin
        coefficient[set][k] = 0;
      end
    end
    shift = 0;
    send_traffic(8, 0, 0);
    cfg_rst_n = 1'b1;
    forget_kicks();
    send_traffic(30, 0, 0);
    check_all_registers(1'b1);
    step(LATENCY + 2);
    program_sets(8, 6, 11);
    send_traffic(200, 10, 5);
    $display("edge %0d: traffic after the configuration reset done", edge_count);

    // Drain and report
    step(LATENCY + 4);
    if (expect_valid.num() != 0) begin
      errors++;
      $display("ERROR %0d expected kicks never came out", expect_valid.num());
    end
    if (saturated_high == 0 || saturated_low == 0 || in_range == 0 || driven_off == 0) begin
      errors++;
      $display("ERROR coverage: high %0d, low %0d, in range %0d, drive off %0d", saturated_high, saturated_low,
               in_range, driven_off);
    end
    $display("kicks checked %0d, saturated high %0d, low %0d, in range %0d, drive off %0d, discarded %0d",
             checked, saturated_high, saturated_low, in_range, driven_off, discarded);
    if (errors == 0) begin
      $display("PASS lane smoke test, TAPS = %0d", TAPS);
    end else begin
      $error("FAIL lane smoke test, %0d errors", errors);
    end
    $finish;
  end

endmodule
