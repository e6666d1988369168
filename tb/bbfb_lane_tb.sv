// Lane partition testbench

`timescale 1ns/1ps

module bbfb_lane_tb;

  // Specification constants
  localparam int TAPS = 8;
  localparam int LATENCY = 9;
  localparam int WORDS = 512;
  localparam int SWEEP_GUARD = 520;
  localparam int REUSE_GAP = 16;
  localparam int SHIFT_ADDRESS = 36;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic [11:0] in_sample = '0;
  logic [8:0] in_index = '0;
  logic [1:0] in_coef_set = '0;
  logic in_drive = 1'b0;
  logic [5:0] in_tag = '0;
  logic out_valid;
  logic [13:0] out_kick;
  logic [5:0] out_tag;
  logic cfg_we = 1'b0;
  logic [5:0] cfg_addr = '0;
  logic [15:0] cfg_wdata = '0;
  logic [15:0] cfg_rdata;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;

  bbfb_lane dut (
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

  // Run options
  real period_ns = 8.333;
  string test_name = "sweep";
  int seed = 1;

  // Generate the clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Count clock edges
  int edge_n = 0;
  always @(posedge clk) edge_n = edge_n + 1;

  // Random numbers, identical in every simulator
  longint unsigned rng_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic int rnd_range(int lo, int hi);
    return lo + int'(rnd() % (hi - lo + 1));
  endfunction

  // Fail on the first mismatch
  bit failed = 1'b0;

  function automatic void fail(string msg);
    if (failed)
      return;
    failed = 1'b1;
    $display("BENCH FAIL: test %s, edge %0d: %s", test_name, edge_n, msg);
    $error("bench mismatch");
    $finish;
  endfunction

  function automatic void progress(string msg);
    $display("[edge %0d] %s: %s", edge_n, test_name, msg);
  endfunction

  // ---------------------------------------------------------------
  // Model
  // ---------------------------------------------------------------

  // Registers and history words
  int coef [4][8];
  int gain [4];
  int shift_val = 0;
  int hist [WORDS][8];
  int last_use [WORDS];

  // Reset bookkeeping
  // Outputs are judged once the first datapath reset has acted, since the lane starts in a random state.
  bit judge_on = 1'b0;
  int dp_low_from = 0;
  int dp_release = -1;

  // Expected outputs by edge
  bit exp_valid [int];
  int exp_kick [int];
  logic [5:0] exp_tag [int];

  // Statistics
  int kicks_checked = 0;
  int kicks_nonzero = 0;
  int discarded = 0;

  // Compute a bucket's kick
  function automatic int lane_result(int s, int x, int h [8]);
    longint acc, p, q;
    int hn [8];
    hn[0] = x;
    for (int k = 1; k < 8; k++)
      hn[k] = h[k - 1];
    acc = 0;
    for (int k = 0; k < TAPS; k++)
      acc += longint'(coef[s][k]) * longint'(hn[k]);
    p = acc * longint'(gain[s]);
    if (shift_val == 0)
      q = p;
    else
      q = (p + (longint'(1) <<< (shift_val - 1))) >>> shift_val;
    if (q > 8191)
      q = 8191;
    if (q < -8192)
      q = -8192;
    return int'(q);
  endfunction

  function automatic void clear_histories();
    for (int i = 0; i < WORDS; i++) begin
      last_use[i] = -1000;
      for (int k = 0; k < 8; k++)
        hist[i][k] = 0;
    end
  endfunction

  function automatic void clear_config();
    shift_val = 0;
    for (int s = 0; s < 4; s++) begin
      gain[s] = 0;
      for (int k = 0; k < 8; k++)
        coef[s][k] = 0;
    end
  endfunction

  // Read value of register a
  function automatic logic [15:0] reg_value(int a);
    if (a < 32)
      return (a % 8) < TAPS ? 16'(coef[a / 8][a % 8]) : 16'h0;
    if (a < 36)
      return 16'(gain[a - 32]);
    if (a == SHIFT_ADDRESS)
      return 16'(shift_val);
    return 16'h0;
  endfunction

  // Check the outputs after every edge
  always @(negedge clk) begin
    if (judge_on) begin
      if (exp_valid.exists(edge_n)) begin
        if (out_valid !== 1'b1)
          fail($sformatf("out_valid %b, expected 1", out_valid));
        if (out_tag !== exp_tag[edge_n])
          fail($sformatf("out_tag %0d, expected %0d", out_tag, exp_tag[edge_n]));
        if ($isunknown(out_kick) || int'($signed(out_kick)) != exp_kick[edge_n])
          fail($sformatf("out_kick %0d, expected %0d (tag %0d)", $signed(out_kick), exp_kick[edge_n], out_tag));
        kicks_checked++;
        if (exp_kick[edge_n] != 0)
          kicks_nonzero++;
        exp_valid.delete(edge_n);
      end else if (out_valid !== 1'b0)
        fail($sformatf("out_valid %b with no bucket taken %0d edges before", out_valid, LATENCY));
    end
  end

  // ---------------------------------------------------------------
  // Drivers, stepping to falling edges
  // ---------------------------------------------------------------

  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  // Judge the end of the sweep
  // A bucket in the 512 cycles after the release is discarded and one SWEEP_GUARD cycles after it is taken, as the
  // top relies on. The cycles between are left to the write pipeline, and the bench offers nothing in them.
  function automatic bit taken_at(int e);
    return dp_release >= 0 && e >= dp_release + SWEEP_GUARD;
  endfunction

  function automatic bit discarded_at(int e);
    return dp_release < 0 || e <= dp_release + WORDS;
  endfunction

  // Offer one bucket for the next edge
  task automatic offer(int idx, int s, int x, bit drive);
    int e;
    logic [5:0] tag;
    e = edge_n + 1;
    tag = 6'(rnd());
    in_valid = 1'b1;
    in_index = 9'(idx);
    in_coef_set = 2'(s);
    in_sample = 12'(x);
    in_drive = drive;
    in_tag = tag;
    if (discarded_at(e))
      discarded++;
    else if (taken_at(e)) begin
      if (e - last_use[idx] < REUSE_GAP)
        fail($sformatf("bench offered bunch %0d again after %0d cycles", idx, e - last_use[idx]));
      exp_valid[e + LATENCY] = 1'b1;
      exp_tag[e + LATENCY] = tag;
      exp_kick[e + LATENCY] = drive ? lane_result(s, x, hist[idx]) : 0;
      for (int k = 7; k > 0; k--)
        hist[idx][k] = hist[idx][k - 1];
      hist[idx][0] = x;
      last_use[idx] = e;
    end else
      fail("bench offered a bucket in the cycles where the end of the sweep is free");
    step();
    in_valid = 1'b0;
  endtask

  // Offer a bucket with a random set and sample
  // The fields are drawn one statement at a time, because simulators order a call's arguments differently.
  task automatic offer_random(int idx, bit drive);
    int s, x;
    s = rnd() % 4;
    x = rnd_range(-2048, 2047);
    offer(idx, s, x, drive);
  endtask

  task automatic idle(int count);
    in_valid = 1'b0;
    step(count);
  endtask

  // Offer random buckets from a pool of bunches
  // A bunch comes back no sooner than one turn at h = 64, so a read never meets its own pending write.
  task automatic traffic(int count, int pool_lo, int pool_size, int busy_percent);
    for (int i = 0; i < count; i++) begin
      int idx;
      bit found;
      found = 1'b0;
      for (int t = 0; t < 8 && !found; t++) begin
        idx = (pool_lo + rnd() % pool_size) % WORDS;
        found = edge_n + 1 - last_use[idx] >= REUSE_GAP;
      end
      if (found && rnd() % 100 < busy_percent) begin
        bit drive;
        drive = rnd() % 10 != 0;
        offer_random(idx, drive);
      end else
        idle(1);
    end
  endtask

  // Write one register
  task automatic write_reg(int a, logic [15:0] data);
    cfg_we = 1'b1;
    cfg_addr = 6'(a);
    cfg_wdata = data;
    if (cfg_rst_n) begin
      if (a < 32 && a % 8 < TAPS)
        coef[a / 8][a % 8] = $signed(data);
      else if (a >= 32 && a < 36)
        gain[a - 32] = $signed(data);
      else if (a == SHIFT_ADDRESS)
        shift_val = data[4:0];
    end
    step();
    cfg_we = 1'b0;
  endtask

  // Read one register and compare
  task automatic read_check(int a);
    cfg_addr = 6'(a);
    step(3);
    if (cfg_rdata !== reg_value(a))
      fail($sformatf("register %0d reads 0x%04h, expected 0x%04h", a, cfg_rdata, reg_value(a)));
  endtask

  task automatic read_all();
    for (int a = 0; a < 64; a++)
      read_check(a);
  endtask

  // Write values that rarely saturate
  task automatic program_all();
    logic [10:0] junk;
    for (int a = 0; a < 32; a++)
      write_reg(a, 16'(rnd_range(-4096, 4095)));
    for (int s = 0; s < 4; s++)
      write_reg(32 + s, 16'(rnd_range(-1024, 1023)));
    junk = 11'(rnd());
    write_reg(SHIFT_ADDRESS, {junk, 5'(rnd_range(18, 22))});
  endtask

  // Assert the datapath reset, dropping cleared results
  function automatic void assert_datapath_reset();
    int cleared [$];
    rst_n = 1'b0;
    dp_low_from = edge_n + 1;
    dp_release = -1;
    foreach (exp_valid[n])
      if (n >= dp_low_from)
        cleared.push_back(n);
    foreach (cleared[i])
      exp_valid.delete(cleared[i]);
  endfunction

  // Pulse the datapath reset
  task automatic datapath_reset(int length);
    assert_datapath_reset();
    step(length);
    rst_n = 1'b1;
    dp_release = edge_n;
    judge_on = 1'b1;
    clear_histories();
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    step(8);
    cfg_rst_n = 1'b1;
    clear_config();
    datapath_reset(1);
    progress("out of reset");
  endtask

  task automatic wait_sweep();
    in_valid = 1'b0;
    while (edge_n + 1 < dp_release + SWEEP_GUARD)
      step();
  endtask

  task automatic require_checks(int minimum);
    if (kicks_nonzero < minimum)
      fail($sformatf("only %0d nonzero kicks were checked, expected at least %0d", kicks_nonzero, minimum));
  endtask

  // ---------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------

  // Discard during reset and sweep
  task automatic test_sweep();
    power_on();
    program_all();
    wait_sweep();
    for (int round = 0; round < 3; round++) begin
      int late_lo;
      progress("traffic builds histories in every word the sweep writes first and last");
      traffic(600, 0, 64, 90);
      traffic(600, WORDS - 64, 64, 90);
      idle(LATENCY + 2);

      // Reset in mid-traffic, offering buckets throughout
      progress($sformatf("datapath reset in mid-traffic, length %0d", 8 + round));
      traffic(10, 0, 64, 100);
      assert_datapath_reset();
      for (int i = 0; i < 8 + round; i++)
        offer_random(rnd() % WORDS, 1'b1);
      rst_n = 1'b1;
      dp_release = edge_n;
      clear_histories();
      progress("buckets in every cycle of the sweep");
      late_lo = WORDS - 16 * (round + 1);
      while (edge_n + 1 <= dp_release + WORDS) begin
        int idx;
        if (edge_n + 1 > dp_release + WORDS - 24)
          idx = late_lo + rnd() % 16;
        else
          idx = rnd() % 2 == 0 ? rnd() % 64 : WORDS - 64 + rnd() % 64;
        offer_random(idx, 1'b1);
      end
      wait_sweep();

      // Check that every history starts from zero
      progress("the same bunches after the sweep");
      traffic(600, 0, 64, 90);
      traffic(600, WORDS - 64, 64, 90);
      idle(LATENCY + 2);
    end
    if (discarded < 1500)
      fail($sformatf("only %0d buckets were offered while they had to be discarded", discarded));
    require_checks(3000);
  endtask

  // Registers and each reset alone
  task automatic test_config();
    logic [15:0] data;
    power_on();
    progress("registers read zero after the configuration reset");
    read_all();
    progress("every register written and read back");
    for (int a = 0; a <= SHIFT_ADDRESS; a++)
      write_reg(a, 16'(rnd()));
    read_all();
    program_all();
    read_all();

    // Write every unused address
    progress("writes to addresses 37 to 63 change nothing");
    for (int a = SHIFT_ADDRESS + 1; a < 64; a++) begin
      write_reg(a, 16'(rnd()));
      read_all();
    end

    // Strobe until the last reset cycle
    progress("writes offered while the configuration reset is in effect");
    wait_sweep();
    traffic(100, 0, 128, 80);
    idle(LATENCY + 2);
    cfg_rst_n = 1'b0;
    clear_config();
    for (int i = 0; i < 8; i++) begin
      int a;
      a = rnd() % (SHIFT_ADDRESS + 1);
      write_reg(a, 16'(rnd() | 1));
    end
    cfg_we = 1'b1;
    cfg_addr = 6'(rnd() % (SHIFT_ADDRESS + 1));
    cfg_wdata = 16'(rnd() | 1);
    step();
    cfg_rst_n = 1'b1;
    cfg_we = 1'b0;
    read_all();

    // Write in the first cycle after
    progress("write in the first cycle after the configuration reset");
    cfg_rst_n = 1'b0;
    clear_config();
    step(8);
    cfg_rst_n = 1'b1;
    data = 16'(rnd() | 1);
    write_reg(rnd() % 32, data);
    read_all();

    // Keep histories and configuration across the other reset
    progress("traffic with histories kept across the configuration reset");
    program_all();
    traffic(400, 0, 128, 80);
    idle(LATENCY + 2);
    progress("datapath reset keeps the configuration");
    datapath_reset(8);
    read_all();
    wait_sweep();
    traffic(400, 0, 128, 80);
    idle(LATENCY + 2);
    require_checks(300);
  endtask

  // ---------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------

  initial begin
    int watchdog_cycles;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = rng_state ^ (longint'(seed) * 64'h9E37_79B9_7F4A_7C15);
    clear_histories();
    clear_config();
    watchdog_cycles = 100000;
    fork
      begin
        #(period_ns * watchdog_cycles);
        fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
      end
    join_none
    progress($sformatf("start, seed %0d, clock period %0.3f ns", seed, period_ns));
    step();
    case (test_name)
      "sweep": test_sweep();
      "config": test_config();
      default: fail({"unknown test ", test_name});
    endcase
    idle(LATENCY + 4);
    if (exp_valid.num() != 0)
      fail($sformatf("%0d expected results never came out", exp_valid.num()));
    progress($sformatf("%0d results checked (%0d nonzero), %0d buckets discarded", kicks_checked, kicks_nonzero,
                       discarded));
    $display("BENCH PASS");
    $finish;
  end

endmodule
