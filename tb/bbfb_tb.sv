// Feedback core testbench

`timescale 1ns/1ps

module bbfb_tb;

  // Specification constants
  localparam int TAPS = 8;
  localparam int SWEEP_GUARD = 520;
  localparam int INF = 32'h3fff_ffff;
  localparam int ID_VALUE = 32'hBBFB_0008;
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_HARMONIC = 16'h0004;
  localparam logic [15:0] A_LATENCY = 16'h0008;
  localparam logic [15:0] A_STATUS = 16'h000C;
  localparam logic [15:0] A_RELOCKS = 16'h0010;
  localparam logic [15:0] A_SKID_DROPS = 16'h0014;
  localparam logic [15:0] A_LATE_KICKS = 16'h0018;

  // Pattern kinds
  localparam int PAT_FREE = 0;
  localparam int PAT_ONEBANK = 1;
  localparam int PAT_PAIRS = 2;
  localparam int PAT_FULL = 3;
  localparam int PAT_RANDOM = 4;
  localparam int PAT_SPREAD = 5;

  // Ports
  logic clk_s = 1'b0;

  // Start the resets high, as a power-on reset does, so two-state simulators see the edge async clears need
  logic rst_s_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic [47:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic smp_rev = 1'b0;
  logic [55:0] kick_data;
  logic kick_valid;
  logic cfg_clk;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic tck = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  bbfb_core dut (
    .clk_s(clk_s),
    .rst_s_n(rst_s_n),
    .rst_cfg_n(rst_cfg_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_rev(smp_rev),
    .kick_data(kick_data),
    .kick_valid(kick_valid),
    .cfg_clk(cfg_clk),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .tck(tck),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  real period_ns = 8.333;
  string test_name = "workload";
  int seed = 1;
  bit tck_on = 1'b0;
  bit scan_pause = 1'b0;
  int debug_lo = 32'h3fff_ffff;
  int debug_hi = 32'h3fff_ffff;

  // Generate the sample clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_s = ~clk_s;
    end
  end

  // Toggle the scan clock at 40 ns when asked
  initial begin
    forever begin
      #20.0;
      if (tck_on)
        tck = ~tck;
    end
  end

  // Count clock edges
  int edge_n = 0;
  int cfg_edges = 0;
  int cfg_edges_seen = 0;
  always @(posedge clk_s) edge_n = edge_n + 1;
  always @(posedge cfg_clk) cfg_edges = cfg_edges + 1;

  // Random numbers, identical in every simulator
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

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
  bit keep_going = 1'b0;

  function automatic void fail(string msg);
    if (failed)
      return;
    if (keep_going) begin
      $display("MISMATCH (kept going): edge %0d: %s", edge_n, msg);
      return;
    end
    failed = 1'b1;
    $display("BENCH FAIL: test %s, edge %0d: %s", test_name, edge_n, msg);
    $error("bench mismatch");
    $finish;
  endfunction

  function automatic void progress(string msg);
    $display("[edge %0d] %s: %s", edge_n, test_name, msg);
  endfunction

  // ---------------------------------------------------------------
  // Model state
  // ---------------------------------------------------------------

  // Configuration as the host set it
  int cur_h = 2048;
  bit cur_prog = 1'b0;
  int cur_lat = 16;
  int coef [4][4][8];
  int gain [4][4];
  int shift_val [4];
  bit lane_unsure [4];

  // Fill table, entry index row*4+k
  int tbl [8192];
  bit tbl_known [8192];
  int struct_lo [2048];
  int struct_hi [2048];

  // Histories, mask bit k set when tap k is known
  int hist [4][512][8];
  int hist_mask [4][512];

  // Windows in which an outcome is free
  typedef struct {
    int kind;
    int key;
    int lo;
    int hi;
    int id;
  } win_t;
  localparam int W_COEF = 0;
  localparam int W_TABLE = 1;
  localparam int W_LATENCY = 2;
  localparam int W_STRUCT = 3;
  win_t wins [$];

  // Slot counter candidates
  typedef struct {
    int row;
    bit locked;
    int h;
    bit prog;
    bit applied;
    bit start;
    bit wrapped;
  } cand_t;
  cand_t cands [$];
  bit pend_on = 1'b0;
  int pend_h;
  bit pend_prog;
  int pend_hi;
  int pend_lo;
  int pend_id;

  // Group from which a pending harmonic change acts, or -1 to fork over its window
  int pend_at = -1;

  // Skid buffer
  typedef struct {
    int e;
    int k;
    int x;
    int ent;
    int out;
  } bucket_t;
  bucket_t skid [$];
  bit skid_unsure = 1'b0;
  int skid_quiet = 0;

  // Expected kicks by output edge
  typedef struct {
    bit valid;
    int e;
    int row;
    int kick [4];
    bit chk [4];
    int grant [4];
    int lane [4];
  } expect_t;
  expect_t expect_q [int];

  // Event logs of counters (0 relocks, 1 drops, 2 late) and flags (0 relock, 1 overflow, 2 late, 3..6 overload)
  typedef struct {
    int counter;
    int flag;
    int lo;
    int hi;
    int wmin;
    int wmax;
  } event_t;
  event_t evq [$];
  int cnt_clr_lo [3];
  int cnt_clr_hi [3];
  int cnt_clr_id [3];
  int flg_clr_lo [7];
  int flg_clr_hi [7];
  int flg_clr_id [7];

  // Status levels by edge (2 is unknown)
  byte lvl_locked [int];
  byte lvl_prog [int];
  byte lvl_sweep [int];

  // Reset bookkeeping
  logic [15:0] cut_addr;
  logic [31:0] cut_new, cut_old;
  bit cut_pending = 1'b0;
  int cands_old_h = 2048;
  bit cands_old_prog = 1'b0;
  bit want_s = 1'b0;
  bit want_cfg = 1'b0;
  bit dp_in_reset = 1'b1;
  int dp_A = -100;
  int dp_R = INF;
  int zero_lo = -100;
  int zero_hi = INF;
  int skip_edge = -100;
  int guard_edge = INF;
  bit cf_in_reset = 1'b1;
  int cf_A = -100;
  // Judge no AXI output before the power-on reset has acted, since a netlist starts in a random state
  int axi_judge_from = -1;
  int cf_R = INF;
  int both_lo = -100;
  int both_hi = INF;
  int cfg_parity = -1;

  // Fill pass
  bit pass_on = 1'b0;
  bit pass_unknown = 1'b0;
  int pass_start = 0;
  int pass_count [4];
  int fill_unknown_until = -100;

  // Generator
  bit gen_on = 1'b0;
  int gen_h = 2048;
  int gen_pvalid = 100;
  int ring_pos = 0;
  bit gen_suppress = 1'b0;
  int gen_misplace = 0;
  int gen_sample_range = 2048;

  // Marker placed a set number of groups after BVALID rises, and the logs that judge it
  int mark_after_response = 0;
  int response_edge = -1;
  int mark_edge = -1;
  bit wrap_log_on = 1'b0;
  logic [47:0] sample_log [int];
  logic [55:0] kick_log [int];

  // Groups held back from the model after a HARMONIC write until the group it acts from is known
  typedef struct {
    bit valid;
    bit rev;
    int x [4];
  } group_t;
  bit hold_armed = 1'b0;
  bit hold_on = 1'b0;
  int hold_from = INF;
  int hold_response = -1;
  group_t held [int];
  logic [55:0] held_kick [int];
  logic held_kick_valid [int];

  // Statistics
  int meas_lo = INF;
  int meas_hi = INF;
  int meas_grants = 0;
  int kicks_checked = 0;
  int kicks_nonzero = 0;
  int groups_uncertain = 0;
  int total_grants = 0;

  // ---------------------------------------------------------------
  // AXI master
  // ---------------------------------------------------------------

  typedef struct {
    bit write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    logic [1:0] low;
    int id;
    int wdelay;
    int awdelay;
  } req_t;
  req_t wq [$];
  req_t rq [$];
  bit tr_done [int];
  bit tr_lost [int];
  logic [1:0] tr_resp [int];
  logic [31:0] tr_rdata [int];
  int tr_acc [int];
  int tr_end [int];
  logic [1:0] tr_exp [int];
  int next_id = 1;

  bit w_busy = 1'b0;
  req_t w_cur;
  bit aw_ok = 1'b0;
  bit w_ok = 1'b0;
  bit b_wait = 1'b0;
  int w_start = 0;
  int w_acc = 0;
  bit r_busy = 1'b0;
  req_t r_cur;
  bit r_wait = 1'b0;
  int r_start = 0;
  int r_acc = 0;
  bit ready_random = 1'b0;
  int offer_deadline = INF;
  int offer_id = 0;
  bit offer_read = 1'b0;
  int idle_from = INF;

  // Reads completed while groups are held, judged after the replay
  typedef struct {
    req_t rq;
    int ar;
    int rr;
    logic [31:0] data;
    logic [1:0] resp;
  } read_t;
  read_t held_reads [$];

  // Inputs and outputs as they stood before the last edge
  logic p_awvalid, p_awready, p_wvalid, p_wready, p_bvalid, p_bready;
  logic p_arvalid, p_arready, p_rvalid, p_rready;
  logic [1:0] p_bresp, p_rresp;
  logic [31:0] p_rdata;

  function automatic int submit_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF,
                                      int wdelay = 0, int awdelay = 0);
    req_t r;
    r.write = 1'b1;
    r.addr = {addr[15:2], 2'b00};
    r.low = addr[1:0] ^ 2'(next_id);
    r.data = data;
    r.strb = strb;
    r.id = next_id;
    r.wdelay = wdelay;
    r.awdelay = awdelay;
    next_id++;
    wq.push_back(r);
    return r.id;
  endfunction

  function automatic int submit_read(logic [15:0] addr);
    req_t r;
    r.write = 1'b0;
    r.addr = {addr[15:2], 2'b00};
    r.low = addr[1:0] ^ 2'(next_id);
    r.data = 0;
    r.strb = 0;
    r.id = next_id;
    r.wdelay = 0;
    r.awdelay = 0;
    next_id++;
    rq.push_back(r);
    return r.id;
  endfunction

  // Address decoding
  function automatic bit is_lane(logic [15:0] addr, output int lane, output int a);
    lane = addr[9:8];
    a = addr[7:2];
    return addr[15:10] == 6'b010000;
  endfunction

  function automatic bit is_table(logic [15:0] addr);
    return addr[15:14] == 2'b10;
  endfunction

  function automatic bit is_counter(logic [15:0] addr);
    return addr == A_RELOCKS || addr == A_SKID_DROPS || addr == A_LATE_KICKS;
  endfunction

  function automatic logic [1:0] write_resp(logic [15:0] addr, logic [31:0] data);
    int lane, a;
    if (addr == A_HARMONIC)
      return (data[11:0] >= 64 && data[11:0] <= 2048) ? 2'b00 : 2'b10;
    if (addr == A_LATENCY)
      return (data[4:0] >= 14 && data[4:0] <= 20) ? 2'b00 : 2'b10;
    if (addr == A_STATUS || is_counter(addr))
      return 2'b00;
    if (is_lane(addr, lane, a))
      return a <= 36 ? 2'b00 : 2'b10;
    if (is_table(addr))
      return 2'b00;
    return 2'b10;
  endfunction

  function automatic logic [1:0] read_resp(logic [15:0] addr);
    int lane, a;
    if (addr == A_ID || addr == A_HARMONIC || addr == A_LATENCY || addr == A_STATUS || is_counter(addr))
      return 2'b00;
    if (is_lane(addr, lane, a))
      return a <= 36 ? 2'b00 : 2'b10;
    if (is_table(addr))
      return 2'b00;
    return 2'b10;
  endfunction

  // Register shadows with the window of their last write
  logic [31:0] sh_val [int];
  logic [31:0] sh_prev [int];
  int sh_lo [int];
  int sh_hi [int];
  int sh_id [int];
  bit sh_unknown [int];

  function automatic void shadow_set(int addr, logic [31:0] value, int lo, int id);
    sh_prev[addr] = sh_val.exists(addr) ? sh_val[addr] : value;
    sh_val[addr] = value;
    sh_lo[addr] = lo;
    sh_hi[addr] = INF;
    sh_id[addr] = id;
    sh_unknown[addr] = 1'b0;
  endfunction

  function automatic void close_windows(int id, int b);
    foreach (wins[i])
      if (wins[i].id == id && wins[i].hi == INF) begin
        case (wins[i].kind)
          W_LATENCY: wins[i].hi = b + 26;
          W_COEF: wins[i].hi = b + 12;
          default: wins[i].hi = b + 10;
        endcase
      end
    foreach (struct_hi[r])
      if (struct_hi[r] == INF)
        struct_hi[r] = b + 10;
    foreach (sh_id[addr])
      if (sh_id[addr] == id && sh_hi[addr] == INF)
        sh_hi[addr] = b + 2;
    if (pend_on && pend_id == id && pend_hi == INF)
      pend_hi = b + 10;
    if (fill_unknown_until == INF)
      fill_unknown_until = b + 10;
    for (int c = 0; c < 3; c++)
      if (cnt_clr_id[c] == id && cnt_clr_hi[c] == INF)
        cnt_clr_hi[c] = b + 2;
    for (int f = 0; f < 7; f++)
      if (flg_clr_id[f] == id && flg_clr_hi[f] == INF)
        flg_clr_hi[f] = b + 2;
  endfunction

  // ---------------------------------------------------------------
  // Events and levels
  // ---------------------------------------------------------------

  function automatic void add_event(int counter, int flag, int lo, int hi, int wmin, int wmax);
    event_t ev;
    ev.lo = lo;
    ev.hi = hi;
    ev.wmin = wmin;
    ev.wmax = wmax;
    ev.counter = counter;
    ev.flag = flag;
    evq.push_back(ev);
    if (evq.size() > 20000)
      fold_event(evq.pop_front());
  endfunction

  // Fold the oldest event into sums for its counter and flag, which the next clear empties
  longint fold_cnt_min [3];
  longint fold_cnt_max [3];
  longint fold_flg_min [7];
  longint fold_flg_max [7];

  function automatic void fold_event(event_t ev);
    if (ev.counter >= 0) begin
      if (ev.lo > cnt_clr_hi[ev.counter])
        fold_cnt_min[ev.counter] += ev.wmin;
      if (ev.hi >= cnt_clr_lo[ev.counter])
        fold_cnt_max[ev.counter] += ev.wmax;
    end
    if (ev.flag >= 0) begin
      if (ev.lo > flg_clr_hi[ev.flag])
        fold_flg_min[ev.flag] += ev.wmin;
      if (ev.hi >= flg_clr_lo[ev.flag])
        fold_flg_max[ev.flag] += ev.wmax;
    end
  endfunction

  function automatic void clear_counter(int c, int lo, int id);
    cnt_clr_lo[c] = lo;
    cnt_clr_hi[c] = INF;
    cnt_clr_id[c] = id;
    fold_cnt_min[c] = 0;
    fold_cnt_max[c] = 0;
  endfunction

  function automatic void clear_flag(int f, int lo, int id);
    flg_clr_lo[f] = lo;
    flg_clr_hi[f] = INF;
    flg_clr_id[f] = id;
    fold_flg_min[f] = 0;
    fold_flg_max[f] = 0;
  endfunction

  // Bound an event count between a clear and a read
  function automatic void bound_events(int counter, int flag, int clo, int chi, int slo, int shi,
                                       output longint cmin, output longint cmax);
    cmin = counter >= 0 ? fold_cnt_min[counter] : fold_flg_min[flag];
    cmax = counter >= 0 ? fold_cnt_max[counter] : fold_flg_max[flag];
    foreach (evq[i]) begin
      if (!((counter >= 0 && evq[i].counter == counter) || (flag >= 0 && evq[i].flag == flag)))
        continue;
      if (evq[i].lo > chi && evq[i].hi <= slo)
        cmin += evq[i].wmin;
      if (evq[i].hi >= clo && evq[i].lo <= shi)
        cmax += evq[i].wmax;
    end
    if (cmin > 65535)
      cmin = 65535;
    if (cmax > 65535)
      cmax = 65535;
  endfunction

  function automatic int level_over(ref byte lv [int], input int lo, input int hi);
    int v;
    v = -1;
    for (int m = lo; m <= hi; m++) begin
      if (!lv.exists(m))
        return 2;
      if (v < 0)
        v = lv[m];
      else if (v != lv[m])
        return 2;
    end
    return v < 0 ? 2 : v;
  endfunction

  // ---------------------------------------------------------------
  // Lane arithmetic
  // ---------------------------------------------------------------

  function automatic int lane_result(int lane, int s, int h [8]);
    longint acc, p, q;
    int sh;
    acc = 0;
    for (int k = 0; k < TAPS; k++)
      acc += longint'(coef[lane][s][k]) * longint'(h[k]);
    p = acc * longint'(gain[lane][s]);
    sh = shift_val[lane];
    if (sh == 0)
      q = p;
    else
      q = (p + (longint'(1) <<< (sh - 1))) >>> sh;
    if (q > 8191)
      q = 8191;
    if (q < -8192)
      q = -8192;
    return int'(q);
  endfunction

  function automatic bit taps_known(int lane, int s, int mask);
    for (int k = 0; k < TAPS; k++)
      if (!mask[k] && coef[lane][s][k] != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void forget_bunch(int ent);
    hist_mask[ent[10:9]][ent[8:0]] = 0;
  endfunction

  function automatic void forget_all_bunches();
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 512; i++)
        hist_mask[b][i] = 0;
  endfunction

  function automatic void unchecked_bucket(bucket_t bk);
    if (expect_q.exists(bk.out))
      expect_q[bk.out].chk[bk.k] = 1'b0;
  endfunction

  // Process one granted bucket in its lane
  function automatic void grant(bucket_t bk, int g);
    int lane, idx, s, d, value;
    int hn [8];
    int mask;
    bit late, known;
    lane = bk.ent[10:9];
    idx = bk.ent[8:0];
    s = bk.ent[12:11];
    d = g - bk.e;
    late = d > cur_lat - 14;
    hn[0] = bk.x;
    for (int k = 1; k < 8; k++)
      hn[k] = hist[lane][idx][k - 1];
    mask = ((hist_mask[lane][idx] << 1) | 1) & 8'hFF;
    for (int k = 0; k < 8; k++)
      hist[lane][idx][k] = hn[k];
    hist_mask[lane][idx] = mask;
    total_grants++;
    if (debug_lo <= g && g <= debug_hi)
      $display("[edge %0d] grant e %0d k %0d lane %0d index %0d drive %0d late %0d", g, bk.e, bk.k, lane, idx, bk.ent[13],
               late);
    if (g >= meas_lo && g < meas_hi)
      meas_grants++;
    if (late) begin
      value = 0;
      known = 1'b1;
      add_event(2, 2, g, bk.out + 4, 1, 1);
    end else if (!bk.ent[13]) begin
      value = 0;
      known = 1'b1;
    end else begin
      value = lane_result(lane, s, hn);
      known = taps_known(lane, s, mask) && !lane_unsure[lane];
    end
    if (expect_q.exists(bk.out)) begin
      expect_q[bk.out].kick[bk.k] = value;
      expect_q[bk.out].chk[bk.k] = known;
      expect_q[bk.out].grant[bk.k] = g;
      expect_q[bk.out].lane[bk.k] = lane;
    end
  endfunction

  // ---------------------------------------------------------------
  // Slot counter, scheduler and release for one group
  // ---------------------------------------------------------------

  // Give the group from which the change acts the previous row plus one, or 0 if that is the new h or more,
  // and start no fill pass there
  function automatic cand_t apply_pending(cand_t c);
    if (c.wrapped)
      c.row = c.h;
    if (c.wrapped || c.row >= pend_h)
      c.start = 1'b0;
    if (c.row >= pend_h)
      c.row = 0;
    c.wrapped = 1'b0;
    c.h = pend_h;
    c.prog = pend_prog;
    c.locked = 1'b0;
    c.applied = 1'b1;
    return c;
  endfunction

  function automatic void dedupe_cands();
    cand_t out [$];
    bit same;
    foreach (cands[i]) begin
      same = 1'b0;
      foreach (out[j]) begin
        if (out[j] == cands[i])
          same = 1'b1;

        // Merge locked counters that read the same table rows
        if (out[j].locked && cands[i].locked && out[j].h == cands[i].h && out[j].prog == cands[i].prog &&
            out[j].applied == cands[i].applied && (4 * (out[j].row - cands[i].row + out[j].h)) % out[j].h == 0)
          same = 1'b1;
      end
      if (!same)
        out.push_back(cands[i]);
    end
    cands = out;
  endfunction

  function automatic void make_unsure_group(int e, bit any_eligible, int rows [$]);
    groups_uncertain++;
    if (expect_q.exists(e + cur_lat) && any_eligible)
      for (int k = 0; k < 4; k++)
        expect_q[e + cur_lat].chk[k] = 1'b0;
    if (any_eligible)
      foreach (rows[i])
        for (int k = 0; k < 4; k++) begin
          if (!tbl_known[rows[i] * 4 + k])
            forget_all_bunches();
          else if (tbl[rows[i] * 4 + k][15])
            forget_bunch(tbl[rows[i] * 4 + k]);
        end
    if (skid.size() > 0 || any_eligible) begin
      foreach (skid[i]) begin
        unchecked_bucket(skid[i]);
        forget_bunch(skid[i].ent);
      end
      skid.delete();
      skid_unsure = 1'b1;
      skid_quiet = 0;
      add_event(1, 1, e, e + 4, 0, 65535);
      add_event(2, 2, e, e + 30, 0, 65535);
    end
  endfunction

  function automatic void model_group(int e, bit valid, bit rev, int x [4]);
    expect_t ex;
    int rows [$];
    int rres [$];
    bit elig [$];
    bit rlk [$];
    bit flush [$];
    bit st [$];
    bit certain, any_el, all_rl, any_rl, mk;
    int r, out;
    bucket_t cl [$];
    bucket_t left [$];
    bucket_t bk;
    bit [3:0] taken;

    out = e + cur_lat;
    ex.valid = valid;
    ex.e = e;
    ex.row = -1;
    for (int k = 0; k < 4; k++) begin
      ex.kick[k] = 0;
      ex.chk[k] = 1'b1;
      ex.grant[k] = -1;
      ex.lane[k] = -1;
    end

    // Ignore groups inside a datapath reset
    if (dp_in_reset || (e >= dp_A && e <= dp_R + 1))
      return;
    expect_q[out] = ex;

    // Apply or fork a pending harmonic change, or apply it at its chosen group
    if (pend_on) begin
      if (pend_at >= 0 ? e >= pend_at : e > pend_hi) begin
        foreach (cands[i])
          if (!cands[i].applied)
            cands[i] = apply_pending(cands[i]);
        pend_on = 1'b0;

        // End a pass that began before the change, and leave one that began in its window open
        if (pass_on && pass_start < pend_lo - 4)
          pass_on = 1'b0;
        else if (pass_on)
          pass_unknown = 1'b1;
        pend_at = -1;
      end else if (pend_at < 0) begin
        int n;
        n = cands.size();
        for (int i = 0; i < n; i++)
          if (!cands[i].applied) begin
            cand_t c;
            c = cands[i];
            cands.push_back(apply_pending(c));
          end
        pass_unknown = 1'b1;
      end
      dedupe_cands();
    end

    // Step every candidate counter
    mk = valid && rev;
    if (mk && debug_lo <= e && e <= debug_hi)
      foreach (cands[i])
        $display("[edge %0d] marker: candidate %0d row %0d locked %0d h %0d prog %0d applied %0d", e, i, cands[i].row,
                 cands[i].locked, cands[i].h, cands[i].prog, cands[i].applied);
    foreach (cands[i]) begin
      bit lb, rl;
      r = cands[i].row;
      st.push_back(cands[i].start);
      lb = cands[i].locked;
      rl = mk && !(cands[i].prog && ((4 * r) % cands[i].h == 0));
      if (rl)
        r = 0;
      rres.push_back(r);
      rows.push_back(r);
      elig.push_back(lb && !rl && valid && e >= guard_edge);
      rlk.push_back(rl);
      flush.push_back(!lb || rl);
      if (mk && !rl)
        cands[i].locked = 1'b1;
      if (rl)
        cands[i].locked = 1'b0;
      cands[i].row = (r + 1) % cands[i].h;
      cands[i].start = r + 1 == cands[i].h;
      cands[i].wrapped = r + 1 == cands[i].h;
    end

    // Record status levels
    begin
      bit l0, p0;
      byte lv, pv;
      l0 = cands[0].locked;
      p0 = cands[0].prog;
      lv = l0;
      pv = p0;
      foreach (cands[i]) begin
        if (cands[i].locked != l0)
          lv = 2;
        if (cands[i].prog != p0)
          pv = 2;
      end
      lvl_locked[e] = lv;
      lvl_prog[e] = pv;
    end

    // Decide whether every candidate agrees
    certain = 1'b1;
    any_el = 1'b0;
    all_rl = 1'b1;
    any_rl = 1'b0;
    foreach (cands[i]) begin
      any_el |= elig[i];
      any_rl |= rlk[i];
      all_rl &= rlk[i];
      if (elig[i] != elig[0] || rlk[i] != rlk[0] || flush[i] != flush[0])
        certain = 1'b0;
      if (elig[i])
        for (int k = 0; k < 4; k++) begin
          if (!tbl_known[rres[i] * 4 + k])
            certain = 1'b0;
          else if (tbl[rres[i] * 4 + k] != tbl[rres[0] * 4 + k])
            certain = 1'b0;
        end
      if (elig[i] && e >= struct_lo[rres[i]] && e <= struct_hi[rres[i]])
        certain = 1'b0;
    end

    // Count relocks
    if (all_rl)
      add_event(0, 0, e, e + 4, 1, 1);
    else if (any_rl)
      add_event(0, 0, e, e + 4, 0, 1);

    // Track the fill pass
    begin
      int r0, h0;
      r0 = rres[0];
      h0 = cands[0].h;
      if (all_rl)
        pass_on = 1'b0;
      else if (any_rl)
        pass_unknown = 1'b1;
      else if (r0 == 0 && st[0]) begin
        pass_on = 1'b1;
        pass_start = e;
        pass_unknown = cands.size() > 1;
        for (int b = 0; b < 4; b++)
          pass_count[b] = 0;
      end
      if (cands.size() > 1 || e <= fill_unknown_until)
        pass_unknown = 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (!tbl_known[r0 * 4 + k])
          pass_unknown = 1'b1;
        else if (tbl[r0 * 4 + k][15])
          pass_count[tbl[r0 * 4 + k][10:9]]++;
      end
      if (pass_on && r0 == h0 - 1) begin
        for (int b = 0; b < 4; b++) begin
          if (pass_unknown)
            add_event(-1, 3 + b, e, e + 10, 0, 1);
          else if (pass_count[b] > 4 * (h0 / 4))
            add_event(-1, 3 + b, e, e + 10, 1, 1);
        end
        pass_on = 1'b0;
      end
    end

    // Handle a group whose outcome is free
    if (!certain || (skid_unsure && any_el)) begin
      make_unsure_group(e, any_el, rows);
      return;
    end
    if (skid_unsure) begin
      skid_quiet++;
      if (flush[0] || skid_quiet >= 8) begin
        skid_unsure = 1'b0;
        skid.delete();
      end
    end

    // Drop the skid buffer while unlocked or at a relock, with zero kicks and no history
    if (flush[0])
      skid.delete();

    // Schedule oldest first
    r = rres[0];
    if (elig[0])
      expect_q[out].row = r;
    cl = skid;
    if (elig[0])
      for (int k = 0; k < 4; k++)
        if (tbl[r * 4 + k][15]) begin
          bk.e = e;
          bk.k = k;
          bk.x = x[k];
          bk.ent = tbl[r * 4 + k];
          bk.out = out;
          cl.push_back(bk);
        end
    taken = '0;
    foreach (cl[i]) begin
      int b;
      b = cl[i].ent[10:9];
      if (!taken[b]) begin
        taken[b] = 1'b1;
        grant(cl[i], e);
      end else
        left.push_back(cl[i]);
    end
    if (debug_lo <= e && e <= debug_hi)
      $display("[edge %0d] group v%0d r%0d row %0d cands %0d elig %0d flush %0d relock %0d skid in %0d left %0d",
               e, valid, rev, r, cands.size(), elig[0], flush[0], rlk[0], cl.size(), left.size());
    skid.delete();
    foreach (left[i]) begin
      if (i < 4)
        skid.push_back(left[i]);
      else
        add_event(1, 1, e, e + 4, 1, 1);
    end
  endfunction

  // ---------------------------------------------------------------
  // Replay of held groups
  // ---------------------------------------------------------------

  cand_t saved_cands [$];
  bit saved_pend_on;
  bucket_t saved_skid [$];
  bit saved_skid_unsure;
  int saved_skid_quiet;
  int saved_hist [4][512][8];
  int saved_hist_mask [4][512];
  expect_t saved_expect [int];
  event_t saved_evq [$];
  longint saved_fold [4][7];
  bit saved_pass_on;
  bit saved_pass_unknown;
  int saved_pass_start;
  int saved_pass_count [4];
  int saved_uncertain;
  int saved_grants;

  // Keep the model as it stood at the accepted write
  function automatic void save_model();
    saved_cands = cands;
    saved_pend_on = pend_on;
    saved_skid = skid;
    saved_skid_unsure = skid_unsure;
    saved_skid_quiet = skid_quiet;
    saved_hist = hist;
    saved_hist_mask = hist_mask;
    saved_expect = expect_q;
    saved_evq = evq;
    for (int c = 0; c < 3; c++) begin
      saved_fold[0][c] = fold_cnt_min[c];
      saved_fold[1][c] = fold_cnt_max[c];
    end
    for (int f = 0; f < 7; f++) begin
      saved_fold[2][f] = fold_flg_min[f];
      saved_fold[3][f] = fold_flg_max[f];
    end
    saved_pass_on = pass_on;
    saved_pass_unknown = pass_unknown;
    saved_pass_start = pass_start;
    saved_pass_count = pass_count;
    saved_uncertain = groups_uncertain;
    saved_grants = total_grants;
  endfunction

  function automatic void restore_model();
    cands = saved_cands;
    pend_on = saved_pend_on;
    skid = saved_skid;
    skid_unsure = saved_skid_unsure;
    skid_quiet = saved_skid_quiet;
    hist = saved_hist;
    hist_mask = saved_hist_mask;
    expect_q = saved_expect;
    evq = saved_evq;
    for (int c = 0; c < 3; c++) begin
      fold_cnt_min[c] = saved_fold[0][c];
      fold_cnt_max[c] = saved_fold[1][c];
    end
    for (int f = 0; f < 7; f++) begin
      fold_flg_min[f] = saved_fold[2][f];
      fold_flg_max[f] = saved_fold[3][f];
    end
    pass_on = saved_pass_on;
    pass_unknown = saved_pass_unknown;
    pass_start = saved_pass_start;
    pass_count = saved_pass_count;
    groups_uncertain = saved_uncertain;
    total_grants = saved_grants;
  endfunction

  // Replay the held groups with the write acting from group g, and count the cycles whose kicks differ
  function automatic int replay_held(int g, int last_out, output string first, output int checked,
                                     output int nonzero);
    int misses;
    restore_model();
    pend_at = g;
    for (int e = hold_from; held.exists(e); e++)
      model_group(e, held[e].valid, held[e].rev, held[e].x);
    misses = 0;
    first = "";
    checked = 0;
    nonzero = 0;
    for (int n = hold_from + cur_lat; n <= last_out; n++) begin
      string msg;
      msg = judge_kicks(expect_q[n], held_kick_valid[n], held_kick[n], checked, nonzero);
      if (msg != "") begin
        if (misses == 0)
          first = msg;
        misses++;
      end
    end
    return misses;
  endfunction

  // Resume the model from the last replay, and judge the reads held back meanwhile
  function automatic void release_hold(int last_out);
    int keys [$];
    foreach (expect_q[n])
      if (n <= last_out)
        keys.push_back(n);
    foreach (keys[i])
      expect_q.delete(keys[i]);
    held.delete();
    held_kick.delete();
    held_kick_valid.delete();
    hold_on = 1'b0;
    hold_from = INF;
    foreach (held_reads[i])
      check_read(held_reads[i].rq, held_reads[i].ar, held_reads[i].rr, held_reads[i].data, held_reads[i].resp);
    held_reads.delete();
  endfunction

  // ---------------------------------------------------------------
  // Resets in the model
  // ---------------------------------------------------------------

  function automatic void dp_assert(int a);
    dp_in_reset = 1'b1;
    dp_A = a;
    dp_R = INF;
    zero_lo = a + 2;
    zero_hi = INF;
    skip_edge = a + 1;
    skid.delete();
    skid_unsure = 1'b0;
    pass_on = 1'b0;
    guard_edge = INF;
  endfunction

  function automatic void dp_release(int r);
    cand_t c;
    dp_in_reset = 1'b0;
    dp_R = r;
    zero_hi = r + 1 + cur_lat;
    guard_edge = r + 2 + SWEEP_GUARD;
    cands.delete();
    c.row = 0;
    c.start = 1'b1;
    c.wrapped = 1'b0;
    c.locked = 1'b0;
    c.h = cur_h;
    c.prog = cur_prog;
    c.applied = 1'b1;
    if (pend_on) begin
      c.applied = 1'b0;
      c.h = cands_old_h;
      c.prog = cands_old_prog;
      cands.push_back(c);
      c.applied = 1'b1;
      c.h = pend_h;
      c.prog = pend_prog;
    end
    cands.push_back(c);
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 512; i++) begin
        hist_mask[b][i] = 8'hFF;
        for (int k = 0; k < 8; k++)
          hist[b][i][k] = 0;
      end
    evq.delete();
    for (int ct = 0; ct < 3; ct++) begin
      cnt_clr_lo[ct] = dp_A;
      cnt_clr_hi[ct] = r + 2;
      cnt_clr_id[ct] = -1;
      fold_cnt_min[ct] = 0;
      fold_cnt_max[ct] = 0;
    end
    for (int f = 0; f < 7; f++) begin
      flg_clr_lo[f] = dp_A;
      flg_clr_hi[f] = r + 2;
      flg_clr_id[f] = -1;
      fold_flg_min[f] = 0;
      fold_flg_max[f] = 0;
    end
  endfunction


  function automatic void start_pending(int h, bit prog, int lo, int id);
    if (pend_on)
      foreach (cands[i])
        if (!cands[i].applied)
          cands[i] = apply_pending(cands[i]);
    cands_old_h = cur_h;
    cands_old_prog = cur_prog;
    foreach (cands[i])
      cands[i].applied = 1'b0;
    pend_on = 1'b1;
    pend_h = h;
    pend_prog = prog;
    pend_hi = INF;
    pend_lo = lo;
    pend_id = id;
    cur_h = h;
    cur_prog = prog;
    fill_unknown_until = INF;
  endfunction

  function automatic void cfg_assert(int a);
    win_t w;
    if (axi_judge_from < 0)
      axi_judge_from = a + 2;
    cf_in_reset = 1'b1;
    cf_A = a;
    cf_R = INF;
    idle_from = INF;
    start_pending(2048, 1'b0, a, -2);
    pend_hi = a + 12;
    fill_unknown_until = a + 12;
    if (cur_lat != 16) begin
      w.kind = W_LATENCY;
      w.key = 0;
      w.lo = a;
      w.hi = a + 30;
      w.id = -2;
      wins.push_back(w);
      add_event(2, 2, a, a + 40, 0, 65535);
      cur_lat = 16;
    end
    for (int lane = 0; lane < 4; lane++) begin
      w.kind = W_COEF;
      w.key = lane;
      w.lo = a - 10;
      w.hi = a + 12;
      w.id = -2;
      wins.push_back(w);
      shift_val[lane] = 0;
      for (int s = 0; s < 4; s++) begin
        gain[lane][s] = 0;
        for (int k = 0; k < 8; k++)
          coef[lane][s][k] = 0;
      end
    end
    foreach (sh_val[addr]) begin
      int lane, aa;
      if (is_lane(addr[15:0], lane, aa))
        shadow_set(addr, 0, a, -2);
    end
    shadow_set(A_HARMONIC, 2048, a, -2);
    shadow_set(A_LATENCY, 16, a, -2);
    foreach (sh_hi[addr])
      if (sh_id[addr] == -2)
        sh_hi[addr] = a + 6;
  endfunction

  // ---------------------------------------------------------------
  // Effects of an accepted write
  // ---------------------------------------------------------------

  function automatic void write_accepted(req_t rq_w, int a);
    logic [1:0] resp;
    int lane, aa, value;
    win_t w;
    resp = write_resp(rq_w.addr, rq_w.data);
    tr_exp[rq_w.id] = resp;
    if (debug_lo <= a && a <= debug_hi)
      $display("[edge %0d] write 0x%04h data 0x%08h strobes %h accepted", a, rq_w.addr, rq_w.data, rq_w.strb);
    if (resp != 2'b00)
      return;
    w.id = rq_w.id;
    w.hi = INF;
    if (rq_w.addr == A_HARMONIC) begin
      shadow_set(A_HARMONIC, rq_w.data[11:0], a, rq_w.id);
      start_pending(rq_w.data[11:0], 1'b1, a, rq_w.id);
    end else if (rq_w.addr == A_LATENCY) begin
      shadow_set(A_LATENCY, rq_w.data[4:0], a, rq_w.id);
      if (rq_w.data[4:0] != cur_lat) begin
        w.kind = W_LATENCY;
        w.key = 0;
        w.lo = a;
        wins.push_back(w);
        cur_lat = rq_w.data[4:0];
      end
    end else if (rq_w.addr == A_STATUS) begin
      if (rq_w.data[8])
        clear_flag(1, a - 1, rq_w.id);
      if (rq_w.data[9])
        clear_flag(2, a - 1, rq_w.id);
      if (rq_w.data[10])
        clear_flag(0, a - 1, rq_w.id);
      for (int b = 0; b < 4; b++)
        if (rq_w.data[12 + b])
          clear_flag(3 + b, a - 1, rq_w.id);
    end else if (rq_w.addr == A_RELOCKS)
      clear_counter(0, a - 1, rq_w.id);
    else if (rq_w.addr == A_SKID_DROPS)
      clear_counter(1, a - 1, rq_w.id);
    else if (rq_w.addr == A_LATE_KICKS)
      clear_counter(2, a - 1, rq_w.id);
    else if (is_lane(rq_w.addr, lane, aa)) begin
      value = $signed(rq_w.data[15:0]);
      if (aa < 32)
        coef[lane][aa / 8][aa % 8] = aa % 8 < TAPS ? value : 0;
      else if (aa < 36)
        gain[lane][aa - 32] = value;
      else
        shift_val[lane] = rq_w.data[4:0];
      if (aa == 36)
        shadow_set(rq_w.addr, {27'd0, rq_w.data[4:0]}, a, rq_w.id);
      else
        shadow_set(rq_w.addr, {16'd0, rq_w.data[15:0]}, a, rq_w.id);
      w.kind = W_COEF;
      w.key = lane;
      w.lo = a - 10;
      wins.push_back(w);
    end else if (is_table(rq_w.addr)) begin
      int row, j;
      logic [31:0] old_word, new_word;
      bit structural;
      row = rq_w.addr[13:3];
      j = rq_w.addr[2];
      old_word = {tbl[row * 4 + 2 * j + 1][15:0], tbl[row * 4 + 2 * j][15:0]};
      new_word = old_word;
      for (int by = 0; by < 4; by++)
        if (rq_w.strb[by])
          new_word[8 * by +: 8] = rq_w.data[8 * by +: 8];
      structural = 1'b0;
      for (int half = 0; half < 2; half++) begin
        int idx;
        bit was_known;
        logic [15:0] ov, nv;
        idx = row * 4 + 2 * j + half;
        was_known = tbl_known[idx];
        ov = old_word[16 * half +: 16];
        nv = new_word[16 * half +: 16];
        tbl_known[idx] = was_known || (rq_w.strb[2 * half] && rq_w.strb[2 * half + 1]);
        if (!was_known || ov[15] != nv[15] || ov[10:0] != nv[10:0])
          structural = 1'b1;
        tbl[idx] = nv;
      end
      if (sh_val.exists(rq_w.addr) || (tbl_known[row * 4 + 2 * j] && tbl_known[row * 4 + 2 * j + 1]))
        shadow_set(rq_w.addr, new_word, a, rq_w.id);
      if (!(tbl_known[row * 4 + 2 * j] && tbl_known[row * 4 + 2 * j + 1]))
        sh_unknown[rq_w.addr] = 1'b1;
      if (structural) begin
        struct_lo[row] = a;
        struct_hi[row] = INF;
        if (row < 2048)
          fill_unknown_until = INF;
      end else begin
        // Cover every row that a counter locked a quarter or half turn away reads in its place
        w.kind = W_TABLE;
        w.lo = a - 10;
        for (int other = 0; other < cur_h; other++)
          if ((4 * (other - row + cur_h)) % cur_h == 0) begin
            w.key = other;
            wins.push_back(w);
          end
      end
    end
  endfunction

  // ---------------------------------------------------------------
  // Read checks
  // ---------------------------------------------------------------

  function automatic void check_read(req_t rq_r, int ar, int rr, logic [31:0] data, logic [1:0] resp);
    logic [1:0] exp_resp;
    logic [31:0] mask, value;
    int lane, aa, slo, shi;
    string what;
    exp_resp = read_resp(rq_r.addr);
    if (resp != exp_resp)
      fail($sformatf("read 0x%04h: RRESP %0d, expected %0d", rq_r.addr, resp, exp_resp));
    slo = ar - 4;
    shi = rr;
    if (exp_resp != 2'b00) begin
      if (data != 0)
        fail($sformatf("read 0x%04h (SLVERR): RDATA 0x%08h, expected 0", rq_r.addr, data));
      return;
    end
    if (rq_r.addr == A_ID) begin
      if (data != ID_VALUE)
        fail($sformatf("ID read 0x%08h, expected 0x%08h", data, ID_VALUE));
      return;
    end
    if (is_counter(rq_r.addr)) begin
      int c;
      longint cmin, cmax;
      c = rq_r.addr == A_RELOCKS ? 0 : rq_r.addr == A_SKID_DROPS ? 1 : 2;
      bound_events(c, -1, cnt_clr_lo[c], cnt_clr_hi[c], slo, shi, cmin, cmax);
      if (debug_lo <= rr && rr <= debug_hi)
        $display("[edge %0d] counter %0d: %0d events, clear %0d to %0d, read %0d to %0d, bounds %0d to %0d", rr, c,
                 evq.size(), cnt_clr_lo[c], cnt_clr_hi[c], slo, shi, cmin, cmax);
      if (data[15:0] < cmin || data[15:0] > cmax)
        fail($sformatf("counter 0x%04h read %0d, expected %0d to %0d", rq_r.addr, data[15:0], cmin, cmax));
      if (data[31:16] != 0)
        fail($sformatf("counter 0x%04h read 0x%08h, bits 31 to 16 set", rq_r.addr, data));
      return;
    end
    if (rq_r.addr == A_STATUS) begin
      int fbit [7];
      if ((data & ~32'h0000_F707) != 0)
        fail($sformatf("STATUS 0x%08h: bits outside the fields set", data));
      fbit = '{10, 8, 9, 12, 13, 14, 15};
      for (int f = 0; f < 7; f++) begin
        longint cmin, cmax;
        bound_events(-1, f, flg_clr_lo[f], flg_clr_hi[f], slo, shi, cmin, cmax);
        if (cmin > 0 && !data[fbit[f]])
          fail($sformatf("STATUS 0x%08h: bit %0d clear, expected set", data, fbit[f]));
        if (cmax == 0 && data[fbit[f]])
          fail($sformatf("STATUS 0x%08h: bit %0d set, expected clear", data, fbit[f]));
      end
      begin
        int lv;
        lv = level_over(lvl_locked, slo - 4, shi);
        if (lv != 2 && data[0] != lv[0])
          fail($sformatf("STATUS 0x%08h: locked %0d, expected %0d", data, data[0], lv));
        lv = level_over(lvl_prog, slo - 4, shi);
        if (lv != 2 && data[1] != lv[0])
          fail($sformatf("STATUS 0x%08h: h_programmed %0d, expected %0d", data, data[1], lv));
        lv = level_over(lvl_sweep, slo - 4, shi);
        if (lv != 2 && data[2] != lv[0])
          fail($sformatf("STATUS 0x%08h: sweep_busy %0d, expected %0d", data, data[2], lv));
      end
      return;
    end
    if (rq_r.addr == A_HARMONIC)
      mask = 32'h0000_0FFF;
    else if (rq_r.addr == A_LATENCY)
      mask = 32'h0000_001F;
    else if (is_lane(rq_r.addr, lane, aa))
      mask = aa == 36 ? 32'h0000_001F : 32'h0000_FFFF;
    else
      mask = 32'hFFFF_FFFF;
    if (!sh_val.exists(rq_r.addr)) begin
      if (is_table(rq_r.addr))
        return;
      value = 0;
    end else begin
      if (sh_unknown[rq_r.addr])
        return;
      value = sh_val[rq_r.addr];
      if (sh_hi[rq_r.addr] >= slo && (data & mask) == (sh_prev[rq_r.addr] & mask))
        value = sh_prev[rq_r.addr];
    end
    if (data != (value & mask))
      fail($sformatf("read 0x%04h: 0x%08h, expected 0x%08h (fields 0x%08h)", rq_r.addr, data, value & mask, mask));
  endfunction

  // ---------------------------------------------------------------
  // AXI observation and drive, once per CLK_S cycle
  // ---------------------------------------------------------------

  function automatic void axi_observe(int n);
    bit in_cfg_reset, busy_before;
    if (axi_judge_from < 0 || n < axi_judge_from)
      return;
    in_cfg_reset = n >= cf_A + 2 && (cf_in_reset || n <= cf_R + 1);
    if (in_cfg_reset && ((p_awvalid && p_awready) || (p_wvalid && p_wready) || (p_arvalid && p_arready)))
      fail("AXI transfer accepted during the configuration reset");
    if (in_cfg_reset && (p_bvalid || p_rvalid))
      fail("AXI response during the configuration reset");

    // Check the readies against the slave's state
    busy_before = (w_busy && (aw_ok || w_ok)) || r_wait;
    if (!in_cfg_reset && !busy_before && n > idle_from && !(p_awready && p_wready && p_arready))
      fail($sformatf("idle slave with AWREADY %0d WREADY %0d ARREADY %0d, expected all high", p_awready, p_wready,
                     p_arready));
    if (w_busy && aw_ok && p_awready)
      fail("AWREADY high after the write address was accepted");
    if (w_busy && w_ok && p_wready)
      fail("WREADY high after the write data was accepted");
    if (r_wait && p_arready)
      fail("ARREADY high after the read address was accepted");

    // Write channel
    if (w_busy && p_awvalid && p_awready)
      aw_ok = 1'b1;
    if (w_busy && p_wvalid && p_wready)
      w_ok = 1'b1;
    if (!w_busy && ((p_awready && p_awvalid) || (p_wready && p_wvalid)))
      fail("AXI write handshake without a transfer");
    if (w_busy && !b_wait && aw_ok && w_ok) begin
      b_wait = 1'b1;
      w_acc = n;
      tr_acc[w_cur.id] = n;
      write_accepted(w_cur, n);

      // Hold the groups after a HARMONIC write when a run asks
      if (hold_armed && w_cur.addr == A_HARMONIC && tr_exp[w_cur.id] == 2'b00) begin
        hold_armed = 1'b0;
        hold_on = 1'b1;
        hold_from = n + 1;
        hold_response = -1;
        save_model();
      end
      if (w_cur.id == offer_id && n > offer_deadline)
        fail($sformatf("transfer after the configuration reset accepted at edge %0d, after R+5 = %0d", n, offer_deadline));
    end
    if (p_bvalid && p_bready) begin
      if (!b_wait)
        fail("BVALID without an accepted write");
      if (p_bresp != tr_exp[w_cur.id])
        fail($sformatf("write 0x%04h data 0x%08h: BRESP %0d, expected %0d", w_cur.addr, w_cur.data, p_bresp,
                       tr_exp[w_cur.id]));
      tr_resp[w_cur.id] = p_bresp;
      tr_end[w_cur.id] = n;
      tr_done[w_cur.id] = 1'b1;
      close_windows(w_cur.id, n);
      w_busy = 1'b0;
      b_wait = 1'b0;
    end else if (p_bvalid && !b_wait)
      fail("BVALID without an accepted write");

    // Read channel
    if (!r_busy && p_arready && p_arvalid)
      fail("AXI read handshake without a transfer");
    if (r_busy && !r_wait && p_arvalid && p_arready) begin
      r_wait = 1'b1;
      r_acc = n;
      tr_acc[r_cur.id] = n;
      if (r_cur.id == offer_id && n > offer_deadline)
        fail($sformatf("transfer after the configuration reset accepted at edge %0d, after R+5 = %0d", n, offer_deadline));
    end
    if (p_rvalid && p_rready) begin
      if (!r_wait)
        fail("RVALID without an accepted read");
      if (hold_on) begin
        read_t hr;
        hr.rq = r_cur;
        hr.ar = r_acc;
        hr.rr = n;
        hr.data = p_rdata;
        hr.resp = p_rresp;
        held_reads.push_back(hr);
      end else
        check_read(r_cur, r_acc, n, p_rdata, p_rresp);
      tr_rdata[r_cur.id] = p_rdata;
      tr_resp[r_cur.id] = p_rresp;
      tr_end[r_cur.id] = n;
      tr_done[r_cur.id] = 1'b1;
      r_busy = 1'b0;
      r_wait = 1'b0;
    end else if (p_rvalid && !r_wait)
      fail("RVALID without an accepted read");

    // Note when the slave becomes idle
    if (busy_before && !((w_busy && (aw_ok || w_ok)) || r_wait))
      idle_from = n;
  endfunction

  // Abandon transfers that the configuration reset cut
  function automatic void axi_cut(int n);
    if (w_busy && !b_wait && (aw_ok || w_ok)) begin
      tr_lost[w_cur.id] = 1'b1;
      tr_done[w_cur.id] = 1'b1;
      w_busy = 1'b0;
    end
    if (w_busy && b_wait) begin
      tr_lost[w_cur.id] = 1'b1;
      tr_done[w_cur.id] = 1'b1;
      w_busy = 1'b0;
      b_wait = 1'b0;
      mark_cut_write(w_cur);
    end
    if (r_busy && r_wait) begin
      tr_lost[r_cur.id] = 1'b1;
      tr_done[r_cur.id] = 1'b1;
      r_busy = 1'b0;
      r_wait = 1'b0;
    end
  endfunction

  // A cut write leaves its register old or new
  function automatic void mark_cut_write(req_t c);
    int lane, aa;
    if (is_lane(c.addr, lane, aa)) begin
      sh_unknown[c.addr] = 1'b1;
      lane_unsure[lane] = 1'b1;
    end
    if (is_table(c.addr)) begin
      cut_addr = c.addr;
      cut_new = sh_val.exists(c.addr) ? sh_val[c.addr] : 0;
      cut_old = sh_prev.exists(c.addr) ? sh_prev[c.addr] : 0;
      cut_pending = 1'b1;
      sh_unknown[c.addr] = 1'b1;
    end
    close_windows(c.id, edge_n + 10);
  endfunction


  function automatic void axi_drive(int n);
    if (!w_busy && wq.size() > 0) begin
      w_cur = wq.pop_front();
      w_busy = 1'b1;
      aw_ok = 1'b0;
      w_ok = 1'b0;
      b_wait = 1'b0;
      w_start = n;
    end
    if (!r_busy && rq.size() > 0) begin
      r_cur = rq.pop_front();
      r_busy = 1'b1;
      r_wait = 1'b0;
      r_start = n;
    end
    s_axi_awvalid = w_busy && !aw_ok && (n - w_start >= w_cur.awdelay);
    s_axi_awaddr = w_busy ? (w_cur.addr | 16'(w_cur.low)) : 16'h0;
    s_axi_wvalid = w_busy && !w_ok && (n - w_start >= w_cur.wdelay);
    s_axi_wdata = w_busy ? w_cur.data : 32'h0;
    s_axi_wstrb = w_busy ? w_cur.strb : 4'h0;
    s_axi_arvalid = r_busy && !r_wait;
    s_axi_araddr = r_busy ? (r_cur.addr | 16'(r_cur.low)) : 16'h0;
    s_axi_bready = ready_random ? (rnd() % 4 != 0) : 1'b1;
    s_axi_rready = ready_random ? (rnd() % 4 != 0) : 1'b1;

    // Watch for transfers that never finish
    if (!cf_in_reset && !dp_in_reset && n > cf_R + 8 && n > dp_R + 8) begin
      if (w_busy && n - w_start > 600 && n - cf_R > 600 && n - dp_R > 600)
        fail($sformatf("write 0x%04h has not completed after %0d cycles", w_cur.addr, n - w_start));
      if (r_busy && n - r_start > 600 && n - cf_R > 600 && n - dp_R > 600)
        fail($sformatf("read 0x%04h has not completed after %0d cycles", r_cur.addr, n - r_start));
    end
  endfunction

  // ---------------------------------------------------------------
  // Per-cycle work at the falling edge
  // ---------------------------------------------------------------

  function automatic bit in_window(int kind, int key, int m);
    foreach (wins[i])
      if (wins[i].kind == kind && (wins[i].key == key || kind == W_LATENCY) && m >= wins[i].lo && m <= wins[i].hi)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_kicks(int n);
    if (n == skip_edge || n <= 2 || in_window(W_LATENCY, 0, n))
      return;
    if (n >= zero_lo && n <= zero_hi) begin
      if (kick_valid !== 1'b0 || kick_data !== 56'd0)
        fail($sformatf("kicks during or after a datapath reset: valid %b data 0x%014h, expected zero", kick_valid,
                       kick_data));
      void'(expect_q.delete(n));
      return;
    end

    // Keep the kicks of held groups for their replay
    if (hold_on && n - cur_lat >= hold_from) begin
      held_kick[n] = kick_data;
      held_kick_valid[n] = kick_valid;
      return;
    end
    if (!expect_q.exists(n)) begin
      if (kick_valid !== 1'b0 || kick_data !== 56'd0)
        fail($sformatf("kicks with no group: valid %b data 0x%014h", kick_valid, kick_data));
      return;
    end
    begin
      string msg;
      msg = judge_kicks(expect_q[n], kick_valid, kick_data, kicks_checked, kicks_nonzero);
      if (msg != "")
        fail(msg);
      expect_q.delete(n);
    end
  endfunction

  // Compare one cycle's kicks with its group, count what was judged, and give the first difference
  function automatic string judge_kicks(expect_t ex, logic valid, logic [55:0] data, inout int checked,
                                        inout int nonzero);
    logic signed [13:0] got;
    string msg;
    msg = "";
    if (valid !== ex.valid)
      msg = $sformatf("kick_valid %b, expected %b (group sampled at edge %0d)", valid, ex.valid, ex.e);
    for (int k = 0; k < 4; k++) begin
      got = data[14 * k +: 14];
      if ($isunknown(data[14 * k +: 14]) && msg == "")
        msg = $sformatf("kick %0d unknown (group sampled at edge %0d)", k, ex.e);
      if (!ex.chk[k])
        continue;
      if (ex.grant[k] >= 0 && in_window(W_COEF, ex.lane[k], ex.grant[k]))
        continue;
      if (ex.row >= 0 && in_window(W_TABLE, ex.row, ex.e))
        continue;
      checked++;
      if (ex.kick[k] != 0)
        nonzero++;
      if (int'(got) != ex.kick[k] && msg == "")
        msg = $sformatf("kick %0d of the group sampled at edge %0d (row %0d): got %0d, expected %0d", k, ex.e,
                        ex.row, got, ex.kick[k]);
    end
    return msg;
  endfunction

  function automatic void check_cfg_clock(int n, bit cfg_edge);
    bit in_both;
    in_both = n >= both_lo && n <= both_hi;
    if (in_both) begin
      if (cfg_edge && n >= both_lo + 4 && both_hi - 6 != INF - 6 && n <= both_hi - 6)
        fail("cfg_clk pulses while both resets are asserted");
      if (cfg_edge && both_hi == INF && n >= both_lo + 4)
        fail("cfg_clk pulses while both resets are asserted");
      cfg_parity = -1;
      return;
    end
    if (cfg_parity < 0) begin
      if (cfg_edge)
        cfg_parity = n % 2;
      return;
    end
    if (cfg_edge && n % 2 != cfg_parity)
      fail("cfg_clk phase moved");
    if (!cfg_edge && n % 2 == cfg_parity)
      fail("cfg_clk missed an edge");
  endfunction

  function automatic void record_sweep(int m);
    if (m < dp_A + 2)
      lvl_sweep[m] = 2;
    else if (dp_in_reset || m < dp_R + 2 + SWEEP_GUARD)
      lvl_sweep[m] = 1;
    else
      lvl_sweep[m] = 0;
    void'(lvl_sweep.delete(m - 3000));
    void'(lvl_locked.delete(m - 3000));
    void'(lvl_prog.delete(m - 3000));
  endfunction

  function automatic void generate_group(int e);
    bit valid, rev;
    int x [4];
    logic [47:0] data;
    valid = gen_on && (rnd() % 100 < gen_pvalid);
    rev = ring_pos == 0 && !gen_suppress;
    if (e == mark_edge) begin
      valid = 1'b1;
      rev = 1'b1;
    end
    if (gen_misplace > 0 && ring_pos != 0 && valid) begin
      rev = 1'b1;
      gen_misplace--;
    end
    for (int k = 0; k < 4; k++) begin
      x[k] = rnd_range(-gen_sample_range, gen_sample_range - 1);
      data[12 * k +: 12] = x[k][11:0];
    end
    if (wrap_log_on)
      sample_log[e] = data;
    smp_valid = valid;
    smp_rev = rev;
    smp_data = data;
    ring_pos = (ring_pos + 4) % gen_h;
    record_sweep(e);
    if (hold_on) begin
      held[e].valid = valid;
      held[e].rev = rev;
      held[e].x = x;
    end else
      model_group(e, valid, rev, x);
  endfunction

  function automatic void tick();
    int n;
    bit cfg_edge;
    n = edge_n;
    if (cfg_edges - cfg_edges_seen > 1)
      fail("more than one cfg_clk edge in one CLK_S cycle");
    cfg_edge = cfg_edges != cfg_edges_seen;
    cfg_edges_seen = cfg_edges;
    if (!scan_pause)
      check_cfg_clock(n, cfg_edge);
    if (debug_lo <= n && n <= debug_hi)
      $display("[edge %0d] cfg %0d smp v%0d r%0d kick v%0d 0x%014h aw %0d%0d w %0d%0d b %0d%0d ar %0d%0d r %0d%0d", n, cfg_edge,
               smp_valid, smp_rev, kick_valid, kick_data, s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready,
               s_axi_bvalid, s_axi_bready, s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready);
    if (!scan_pause)
      check_kicks(n);
    if (cfg_edge && !scan_pause)
      axi_observe(n);
    if (n == cf_A + 1 && !scan_pause)
      axi_cut(n);

    // Apply requested resets between edges
    if (want_s != rst_s_n) begin
      rst_s_n = want_s;
      if (!want_s)
        dp_assert(n + 1);
      else
        dp_release(n + 1);
    end
    if (want_cfg != rst_cfg_n) begin
      rst_cfg_n = want_cfg;
      if (!want_cfg)
        cfg_assert(n + 1);
      else begin
        cf_in_reset = 1'b0;
        cf_R = n + 1;
        idle_from = n + 1 + 4;
        offer_deadline = n + 5;
      end
    end
    if (!rst_s_n && !rst_cfg_n && both_hi != INF) begin
      both_lo = n + 1;
      both_hi = INF;
    end
    if ((rst_s_n || rst_cfg_n) && both_hi == INF)
      both_hi = n + 1 + 6;

    if (!scan_pause)
      axi_drive(n);
    if (offer_deadline == n + 5 && cf_R == n + 1) begin
      offer_id = (w_busy && !aw_ok) ? w_cur.id : (r_busy && !r_wait) ? r_cur.id : 0;
      if (dp_in_reset)
        offer_id = 0;
      offer_deadline = n + 1 + 5;
    end

    // Find the edge at which BVALID rose, and mark the group that many edges later
    if (mark_after_response > 0 && response_edge < 0 && s_axi_bvalid && !p_bvalid) begin
      response_edge = n;
      mark_edge = n + mark_after_response;
    end
    if (hold_on && hold_response < 0 && s_axi_bvalid && !p_bvalid)
      hold_response = n;
    if (wrap_log_on)
      kick_log[n] = kick_data;
    generate_group(n + 1);

    // Keep the values that the next edge samples
    p_awvalid = s_axi_awvalid;
    p_awready = s_axi_awready;
    p_wvalid = s_axi_wvalid;
    p_wready = s_axi_wready;
    p_bvalid = s_axi_bvalid;
    p_bready = s_axi_bready;
    p_bresp = s_axi_bresp;
    p_arvalid = s_axi_arvalid;
    p_arready = s_axi_arready;
    p_rvalid = s_axi_rvalid;
    p_rready = s_axi_rready;
    p_rresp = s_axi_rresp;
    p_rdata = s_axi_rdata;
  endfunction

  // Run the model once per cycle from a single process
  event ticked;

  always @(negedge clk_s) begin
    tick();
    ->ticked;
  end

  // Bucket pattern and host test values
  int pat [2048];
  int refused_h [6] = '{0, 1, 63, 2049, 3000, 4095};
  logic [15:0] bad_addr [8] = '{16'h001C, 16'h0020, 16'h0100, 16'h3FFC, 16'h4400, 16'h7FFC, 16'hC000, 16'hFFFC};

  // Keep the runs in a class, because Verilator inlines every module task into one coroutine whose C++
  // takes minutes to compile, while class methods stay apart
  class runner;

    task automatic step();
      @(ticked);
    endtask

    task automatic cycles(int count);
      repeat (count) step();
    endtask

    task automatic wait_done(int id);
      while (!tr_done.exists(id))
        step();
    endtask

    task automatic wr(logic [15:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
      int id;
      id = submit_write(addr, data, strb);
      wait_done(id);
    endtask

    task automatic rd(logic [15:0] addr, output logic [31:0] data);
      int id;
      id = submit_read(addr);
      wait_done(id);
      data = tr_rdata.exists(id) ? tr_rdata[id] : 32'h0;
    endtask

    task automatic rd_check(logic [15:0] addr);
      logic [31:0] data;
      rd(addr, data);
    endtask

    task automatic drain_host();
      while (w_busy || r_busy || wq.size() > 0 || rq.size() > 0)
        step();
    endtask

    // ---------------------------------------------------------------
    // Scenario helpers
    // ---------------------------------------------------------------

    function automatic int make_entry(bit filled, int bank, int idx, int set, bit drive);
      int reserved;
      reserved = rnd() % 2;
      return (filled << 15) | (reserved << 14) | (drive << 13) | (set << 11) | (bank << 9) | idx;
    endfunction

    function automatic void build_pattern(int kind, int h);
      int used [4];
      int cap, bank;
      for (int b = 0; b < 4; b++)
        used[b] = 0;
      cap = h / 4;
      for (int b = 0; b < h; b++) begin
        int set;
        bit drive;
        set = rnd() % 4;
        drive = rnd() % 10 != 0;
        case (kind)
          PAT_FREE: begin
            if (b < 4 * cap)
              pat[b] = make_entry(1, b % 4, (b / 4) % 512, set, drive);
            else
              pat[b] = make_entry(0, 0, 0, set, drive);
          end
          PAT_ONEBANK: pat[b] = make_entry(1, 0, b % 512, set, drive);
          PAT_PAIRS: begin
            bank = (b % 8 == 1) ? 0 : b % 4;
            pat[b] = make_entry(1, bank, used[bank] % 512, set, drive);
            used[bank]++;
          end
          PAT_FULL: begin
            pat[b] = make_entry(1, b % 4, used[b % 4] % 512, set, drive);
            used[b % 4]++;
          end
          PAT_RANDOM: begin
            bank = rnd() % 4;
            if (rnd() % 4 != 0 && used[bank] < cap) begin
              pat[b] = make_entry(1, bank, (used[bank] * 37 + 5) % 512, set, drive);
              used[bank]++;
            end else
              pat[b] = make_entry(0, bank, 0, set, drive);
          end
          default: begin
            if (b < 4 * cap)
              pat[b] = make_entry(1, b % 4, (511 - (b / 4) * 29) & 511, set, drive);
            else
              pat[b] = make_entry(0, 0, 0, set, drive);
          end
        endcase
      end
    endfunction

    // Write rows 0 to h-1 from the bucket pattern
    task automatic program_table(int h);
      int last;
      for (int r = 0; r < h; r++) begin
        int e [4];
        for (int k = 0; k < 4; k++)
          e[k] = pat[(4 * r + k) % h] & 16'hFFFF;
        void'(submit_write(16'h8000 + 16'(8 * r), {e[1][15:0], e[0][15:0]}));
        last = submit_write(16'h8000 + 16'(8 * r + 4), {e[3][15:0], e[2][15:0]});
      end
      wait_done(last);
    endtask

    function automatic logic [15:0] lane_addr(int lane, int a);
      return 16'h4000 + 16'(lane * 256 + a * 4);
    endfunction

    // Offer a write to rows 4 to 7 (one in each table SRAM) in scan mode, on tck, with the model paused, then
    // leave scan mode through both resets
    task automatic scan_mode_writes();
      bit aw_take, w_take;
      gen_on = 1'b0;
      drain_host();
      cycles(40);
      scan_pause = 1'b1;
      tck_on = 1'b1;
      @(negedge tck);
      scan_mode = 1'b1;
      repeat (4) @(negedge tck);

      // Drop each valid after the tck edge that took it
      for (int row = 4; row < 8; row++) begin
        s_axi_awaddr = 16'h8000 + 16'(8 * row);
        s_axi_awvalid = 1'b1;
        s_axi_wdata = ~{tbl[row * 4 + 1][15:0], tbl[row * 4][15:0]};
        s_axi_wstrb = 4'hF;
        s_axi_wvalid = 1'b1;
        s_axi_bready = 1'b1;
        aw_take = 1'b0;
        w_take = 1'b0;
        repeat (40) begin
          @(negedge tck);
          if (aw_take)
            s_axi_awvalid = 1'b0;
          if (w_take)
            s_axi_wvalid = 1'b0;
          aw_take = s_axi_awvalid && s_axi_awready;
          w_take = s_axi_wvalid && s_axi_wready;
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      scan_mode = 1'b0;
      tck_on = 1'b0;

      // Resume the model inside both resets
      want_s = 1'b0;
      want_cfg = 1'b0;
      cycles(4);
      scan_pause = 1'b0;
      cycles(8);
      want_s = 1'b1;
      want_cfg = 1'b1;
      drain_host();
    endtask

    // Write every coefficient, gain and shift with values that rarely saturate, and junk above the fields
    task automatic program_lanes();
      int last;
      for (int lane = 0; lane < 4; lane++) begin
        for (int s = 0; s < 4; s++)
          for (int k = 0; k < 8; k++)
            void'(submit_write(lane_addr(lane, 8 * s + k), {16'(rnd()), 16'(rnd_range(-4096, 4095))}));
        for (int s = 0; s < 4; s++)
          void'(submit_write(lane_addr(lane, 32 + s), {16'(rnd()), 16'(rnd_range(-1024, 1023))}));
        last = submit_write(lane_addr(lane, 36), {27'(rnd()), lane == 3 ? 5'd0 : 5'(rnd_range(18, 24))});
        lane_unsure[lane] = 1'b0;
      end
      wait_done(last);
    endtask

    task automatic set_harmonic(int h);
      wr(A_HARMONIC, h);

      // Keep the ring position on a bucket that can reach sample 0, as the capture block does
      if (h != gen_h)
        ring_pos = (4 * ring_pos) % h;
      gen_h = h;
    endtask

    task automatic set_latency(int l);
      bit was_on;
      was_on = gen_on;
      gen_on = 1'b0;
      cycles(30);
      wr(A_LATENCY, l);
      cycles(30);
      gen_on = was_on;
    endtask

    function automatic bit model_locked();
      bit all_locked;
      all_locked = !pend_on && edge_n >= guard_edge;
      foreach (cands[i])
        all_locked &= cands[i].locked;
      return all_locked;
    endfunction

    task automatic wait_lock(int limit = 20000);
      int start;
      start = edge_n;
      while (!model_locked()) begin
        step();
        if (edge_n - start > limit)
          fail("the model never locked; check the marker generator");
      end
    endtask

    task automatic quiet_read_counters();
      bit was_on;
      was_on = gen_on;
      gen_on = 1'b0;
      cycles(40);
      rd_check(A_RELOCKS);
      rd_check(A_SKID_DROPS);
      rd_check(A_LATE_KICKS);
      rd_check(A_STATUS);
      gen_on = was_on;
    endtask

    task automatic pulse_reset(bit datapath, bit configuration, int length);
      if (datapath)
        want_s = 1'b0;
      if (configuration)
        want_cfg = 1'b0;
      cycles(length);
      want_s = 1'b1;
      want_cfg = 1'b1;
    endtask

    task automatic power_on();
      want_s = 1'b0;
      want_cfg = 1'b0;
      cycles(12);
      want_s = 1'b1;
      want_cfg = 1'b1;
      cycles(4);
      progress("out of reset");
    endtask

    task automatic restore_config(int h, int l);
      set_harmonic(h);
      if (l != 16)
        wr(A_LATENCY, l);
      program_lanes();
    endtask

    // Change a bunch's coefficient set and drive enable in every row that names it, as the host must
    task automatic neutral_table_writes(int h, int count);
      for (int i = 0; i < count; i++) begin
        int b;
        b = rnd() % h;
        pat[b] = (pat[b] & ~(32'h7 << 11)) | ((rnd() % 8) << 11);
        for (int r = 0; r < h; r++)
          for (int j = 0; j < 2; j++)
            if ((4 * r + 2 * j) % h == b || (4 * r + 2 * j + 1) % h == b)
              wr(16'h8000 + 16'(8 * r + 4 * j), {pat[(4 * r + 2 * j + 1) % h][15:0], pat[(4 * r + 2 * j) % h][15:0]});
        cycles(rnd_range(0, 20));
      end
    endtask

    // ---------------------------------------------------------------
    // Runs
    // ---------------------------------------------------------------

    task automatic require_checks(int minimum);
      if (kicks_nonzero < minimum)
        fail($sformatf("only %0d nonzero kicks were checked, expected at least %0d", kicks_nonzero, minimum));
    endtask

    task automatic test_workload();
      int cycles_measured;
      power_on();
      program_lanes();
      set_harmonic(2048);
      build_pattern(PAT_FREE, 2048);
      progress("writing the fill table for h = 2048");
      program_table(2048);
      gen_on = 1'b1;
      gen_pvalid = 100;
      wait_lock();
      progress("locked, measuring");
      cycles(50);
      meas_lo = edge_n + 2;
      meas_grants = 0;
      cycles_measured = 4096;
      meas_hi = meas_lo + cycles_measured;
      cycles(cycles_measured + 40);
      $display("FIGURE throughput_msps %0.1f", 120.0 * meas_grants / cycles_measured);
      if (meas_grants < 4 * cycles_measured)
        fail($sformatf("throughput %0d buckets in %0d cycles, expected 4 per cycle", meas_grants, cycles_measured));
      quiet_read_counters();
      require_checks(10000);
    endtask

    task automatic test_conflicts();
      logic [31:0] data;
      power_on();
      program_lanes();
      set_harmonic(64);
      build_pattern(PAT_PAIRS, 64);
      program_table(64);
      gen_on = 1'b1;
      wait_lock();
      progress("two buckets in one bank, latency 16");
      cycles(400);
      quiet_read_counters();
      progress("two buckets in one bank, latency 14: late kicks");
      set_latency(14);
      cycles(400);
      quiet_read_counters();
      wr(A_LATE_KICKS, 0);
      wr(A_STATUS, 32'h0000_FF00);
      quiet_read_counters();
      progress("all buckets in one bank, latency 20: skid overflow");
      gen_on = 1'b0;
      build_pattern(PAT_ONEBANK, 64);
      program_table(64);
      set_latency(20);
      gen_on = 1'b1;
      cycles(300);
      quiet_read_counters();
      wr(A_SKID_DROPS, 0);
      quiet_read_counters();
      progress("skid drops past 65535, so SKID_DROPS saturates");
      cycles(23000);
      quiet_read_counters();
      progress("sparse traffic in one bank");
      gen_pvalid = 30;
      cycles(500);
      quiet_read_counters();
      gen_pvalid = 100;
      set_latency(16);
      cycles(300);
      quiet_read_counters();
      progress("the table word whose address bits 14 to 2 are those of STATUS");

      // A write to 0x800C is a table write alone: the sticky STATUS bits keep their values, so some must
      // be set beforehand for the read to show a clear
      gen_on = 1'b0;
      cycles(40);
      rd(A_STATUS, data);
      if (data[9:8] == 2'b00)
        fail($sformatf("STATUS 0x%08h before the table write: neither skid_overflow nor late_kick set", data));
      wr(16'h800C, 32'h0000_FF00);
      rd_check(A_STATUS);
      rd_check(16'h800C);
      require_checks(500);
    endtask

    task automatic test_harmonics();
      int hs [5];
      hs = '{64, 65, 1001, 2046, 2048};
      power_on();
      program_lanes();
      foreach (hs[i]) begin
        int h;
        h = hs[i];
        gen_on = 1'b0;
        build_pattern(h % 4 == 0 ? PAT_FREE : PAT_RANDOM, h);
        progress($sformatf("writing the fill table for h = %0d", h));
        program_table(h);
        gen_on = 1'b1;
        set_harmonic(h);
        wait_lock(6 * h + 2000);
        progress($sformatf("locked at h = %0d", h));
        if (h == 65 || h == 1001) begin
          progress("table writes while traffic runs");
          neutral_table_writes(h, 40);
        end
        cycles(h < 200 ? 600 : h);
        quiet_read_counters();
      end
      progress("h = 65 fully filled breaks the fill rule");
      gen_on = 1'b0;
      build_pattern(PAT_FULL, 65);
      program_table(65);
      set_harmonic(65);
      gen_on = 1'b1;
      wait_lock();
      cycles(65 * 6);
      quiet_read_counters();
      wr(A_STATUS, 32'h0000_FF00);
      cycles(65 * 3);
      quiet_read_counters();
      require_checks(3000);
    endtask

    task automatic test_lock();
      int hs [2];
      hs = '{1001, 2046};
      power_on();
      program_lanes();
      foreach (hs[i]) begin
        int h;
        h = hs[i];
        gen_on = 1'b0;
        build_pattern(PAT_RANDOM, h);
        progress($sformatf("writing the fill table for h = %0d", h));
        program_table(h);
        set_harmonic(h);
        gen_on = 1'b1;
        wait_lock(6 * h + 2000);
        progress($sformatf("locked at h = %0d, datapath reset in mid-traffic", h));
        cycles(rnd_range(10, 200));
        pulse_reset(1'b1, 1'b0, 10);
        wait_lock(6 * h + 2000);
        cycles(h / 2);
        quiet_read_counters();
        progress("missing markers");
        gen_suppress = 1'b1;
        cycles(h + 200);
        gen_suppress = 1'b0;
        cycles(h);
        progress("misplaced marker");
        gen_misplace = 1;
        cycles(20);
        wait_lock(6 * h + 2000);
        cycles(h);
        quiet_read_counters();
        progress("HARMONIC write unlocks the counter");
        set_harmonic(h);
        wait_lock(6 * h + 2000);
        cycles(h / 2);
        quiet_read_counters();
      end
      progress("configuration reset, then h = 2048 written again");
      pulse_reset(1'b0, 1'b1, 10);
      cycles(3000);
      quiet_read_counters();

      // Leave the coefficients at zero, so the rows written for h = 2046 serve as they stand
      wr(16'h8000 + 16'(8 * 2046), 0);
      wr(16'h8000 + 16'(8 * 2046 + 4), 0);
      wr(16'h8000 + 16'(8 * 2047), 0);
      wr(16'h8000 + 16'(8 * 2047 + 4), 0);
      set_harmonic(2048);
      wait_lock(8000);
      cycles(1000);
      quiet_read_counters();
      progress("HARMONIC writes below the current row, marked 1 to 3 groups after the response");
      program_lanes();
      for (int d = 1; d <= 3; d++)
        wrap_trial(d);
      require_checks(2000);
    endtask

    // Give each quarter-turn row of h = 64 its own coefficient sets in buckets 0 and 1
    function automatic void build_row_signature();
      for (int b = 0; b < 64; b++) begin
        int q, set;
        q = (b / 4) % 16;
        case (b % 4)
          0: set = q % 4;
          1: set = q / 4;
          default: set = rnd() % 4;
        endcase
        pat[b] = make_entry(1, b % 4, b / 4, set, 1'b1);
      end
    endfunction

    // Lower h from 256 to 64 while the row stands near 110, mark the group d edges after BVALID rises, and
    // judge the marker by RELOCKS. Groups after the response have the new h and the row wraps to 0, so a
    // marker 3 or more groups after the response lands on row 1 or later and must relock. A marker that does
    // not relock stood on row 0, so the next groups are eligible rows 1, 2 and so on.
    task automatic wrap_trial(int d);
      logic [31:0] relocks;
      int first;
      gen_on = 1'b0;
      gen_suppress = 1'b1;
      build_row_signature();
      program_table(64);
      wr(A_HARMONIC, 256);
      gen_h = 256;
      cycles(20);

      // Clear the histories and start the rows at 0
      gen_on = 1'b1;
      gen_pvalid = 100;
      pulse_reset(1'b1, 1'b0, 8);
      cycles(2);
      while (edge_n < dp_R + 2 + 512 + 100)
        step();

      // Lower h and mark the chosen group
      wrap_log_on = 1'b1;
      response_edge = -1;
      mark_edge = -1;
      mark_after_response = d;
      wr(A_HARMONIC, 64);
      gen_h = 64;
      while (mark_edge < 0 || edge_n < mark_edge + 40)
        step();
      mark_after_response = 0;
      wrap_log_on = 1'b0;
      rd(A_RELOCKS, relocks);
      progress($sformatf("BVALID at edge %0d, marker at edge %0d, RELOCKS %0d", response_edge, mark_edge, relocks));
      if (d >= 3 && relocks != 1)
        fail($sformatf("marker %0d groups after the HARMONIC response: RELOCKS %0d, expected 1", d, relocks));

      // Judge the eight groups after the marker
      first = mark_edge + 1;
      for (int e = first; e < first + 8; e++) begin
        int row;
        row = e - mark_edge;
        for (int k = 0; k < 4; k++) begin
          int ent, expected;
          logic signed [13:0] got;
          int hn [8];
          ent = tbl[row * 4 + k];
          hn[0] = $signed(sample_log[e][12 * k +: 12]);
          for (int t = 1; t < 8; t++)
            hn[t] = 0;
          expected = relocks == 0 && ent[15] && ent[13] ? lane_result(ent[10:9], ent[12:11], hn) : 0;
          got = kick_log[e + cur_lat][14 * k +: 14];
          if (int'(got) != expected)
            fail($sformatf("kick %0d of the group at edge %0d, %0d after the marker (RELOCKS %0d): got %0d, expected %0d",
                           k, e, row, relocks, got, expected));
        end
      end
      sample_log.delete();
      kick_log.delete();
      mark_edge = -1;
    endtask

    // Write every coefficient and gain nonzero, with a shift that keeps most kicks below saturation
    task automatic program_steady_lanes();
      int last;
      for (int lane = 0; lane < 4; lane++) begin
        for (int s = 0; s < 4; s++) begin
          for (int k = 0; k < 8; k++)
            void'(submit_write(lane_addr(lane, 8 * s + k), 16'(signed_nonzero(256, 4095))));
          void'(submit_write(lane_addr(lane, 32 + s), 16'(signed_nonzero(64, 1023))));
        end
        last = submit_write(lane_addr(lane, 36), 22);
        lane_unsure[lane] = 1'b0;
      end
      wait_done(last);
    endtask

    function automatic int signed_nonzero(int lo, int hi);
      int value;
      value = rnd_range(lo, hi);
      return rnd() % 2 == 0 ? value : -value;
    endfunction

    // Fill and drive every bucket of a ring of h that the fill rule allows, one bank per bucket of a group
    function automatic void build_driven_ring(int h, int index_base);
      for (int b = 0; b < h; b++)
        pat[b] = make_entry(b < 4 * (h / 4), b % 4, index_base + b / 4, rnd() % 4, 1'b1);
    endfunction

    // Give rows 65 to 129 the buckets of rows 0 to 64 with other bunches, 256 indices further on
    task automatic program_other_rows();
      int last;
      for (int r = 65; r < 130; r++) begin
        int e [4];
        for (int k = 0; k < 4; k++)
          e[k] = pat[(4 * r + k) % 65] ^ (1 << 8);
        void'(submit_write(16'h8000 + 16'(8 * r), {e[1][15:0], e[0][15:0]}));
        last = submit_write(16'h8000 + 16'(8 * r + 4), {e[3][15:0], e[2][15:0]});
      end
      wait_done(last);
    endtask

    // Move the ring one group earlier while its next marker would fall on row 0, so that the relock puts every
    // later marker on the other CLK_CFG phase
    task automatic move_ring();
      int ahead;
      do begin
        step();
        ahead = 0;
        while ((ring_pos + 4 * ahead) % gen_h != 0)
          ahead++;
      end while (ahead == 0 || (cands[0].row + ahead) % cands[0].h != 0);
      ring_pos = (ring_pos + 4) % gen_h;
      cycles(ahead + 2);
      wait_lock();
      dedupe_cands();
    endtask

    // Step until a write offered now is accepted at an edge A whose group A+d carries the ring's marker, on
    // the given row unless it is negative
    task automatic wait_for_phase(int d, int row, output int planned);
      for (int tries = 0; tries < 2; tries++) begin
        for (int i = 0; i < 2 * (cur_h + gen_h) + 8; i++) begin
          int a, ahead;
          a = edge_n + 2;
          if (a % 2 != cfg_parity)
            a++;
          ahead = a + d - (edge_n + 2);
          if ((ring_pos + 4 * ahead) % gen_h == 0 && (row < 0 || (cands[0].row + ahead) % cands[0].h == row)) begin
            planned = a;
            return;
          end
          step();
        end
        progress("moving the ring's markers by one group to reach the other phase");
        move_ring();
      end
      fail($sformatf("no phase of the write puts the marker at A+%0d", d));
    endtask

    // Write HARMONIC, with the ring's marker on the group sampled d edges after the write is accepted at edge
    // A unless d is negative. Hold the groups from A+1 on for span groups, then replay them with the write
    // acting from each group G from three edges before the one that launches BVALID to the edge after it, and
    // keep the first G that explains every kick.
    task automatic write_trial(int h_new, int d, int row, int span, bit check_unlocked);
      int planned, id, a, last_out, g_lo, g_hi, found;
      int checked, nonzero, misses;
      string first, fitting, marker;
      string missed [$];
      cand_t ends [$];
      logic [31:0] data;
      drain_host();
      dedupe_cands();
      planned = -1;
      if (d >= 0) begin
        wait_for_phase(d, row, planned);
        if (!model_locked())
          fail("the counter is not locked before the HARMONIC write");
      end
      if (cands.size() != 1 || skid_unsure)
        fail("the model has no single counter with a known skid buffer before the HARMONIC write");
      hold_armed = 1'b1;
      id = submit_write(A_HARMONIC, h_new);
      wait_done(id);
      a = tr_acc[id];
      if (planned >= 0 && a != planned)
        fail($sformatf("HARMONIC write accepted at edge %0d, planned for edge %0d", a, planned));

      // Read the lock bit once the response is in
      if (check_unlocked) begin
        rd(A_STATUS, data);
        if (data[1:0] != 2'b10)
          fail($sformatf("STATUS 0x%08h read after the HARMONIC = %0d response, expected locked 0, h_programmed 1",
                         data, h_new));
      end

      // Hold the groups and collect their kicks
      while (edge_n < a + span + cur_lat)
        step();
      last_out = edge_n;
      if (d >= 0 && !held[a + d].rev)
        fail($sformatf("no marker on the group sampled at A+%0d", d));
      marker = d >= 0 ? $sformatf("marker at A+%0d", d) : "no marker placed";
      g_lo = hold_response - 3 < hold_from ? hold_from : hold_response - 3;
      g_hi = hold_response + 1;

      // Replay with each group G in turn
      found = -1;
      fitting = "";
      for (int g = g_lo; g <= g_hi; g++) begin
        misses = replay_held(g, last_out, first, checked, nonzero);
        if (misses == 0) begin
          if (found < 0)
            found = g;
          fitting = {fitting, $sformatf(" A+%0d", g - a)};
          ends.push_back(cands[0]);
        end else
          missed.push_back($sformatf("acting from A+%0d: %0d cycles differ, first %s", g - a, misses, first));
      end
      if (found < 0) begin
        foreach (missed[i])
          progress(missed[i]);
        fail($sformatf("HARMONIC = %0d accepted at edge A = %0d, BVALID at A+%0d, %s: no single group from A+%0d to A+%0d explains the kicks",
                       h_new, a, hold_response - a, marker, g_lo - a, g_hi - a));
        found = g_hi;
      end

      // Require the groups that fit to leave one counter state, so that the next trial starts from it
      foreach (ends[i])
        if (ends[i] != ends[0])
          fail($sformatf("HARMONIC = %0d at edge A = %0d: the groups that fit (%s) leave different counter states",
                         h_new, a, fitting.substr(1, fitting.len() - 1)));

      // Resume the model from the first group that fits, and require every held kick to have been judged
      misses = replay_held(found, last_out, first, checked, nonzero);
      kicks_checked += checked;
      kicks_nonzero += nonzero;
      release_hold(last_out);
      if (checked < 4 * (last_out - cur_lat - a))
        fail($sformatf("only %0d of the %0d held kicks were judged", checked, 4 * (last_out - cur_lat - a)));
      progress($sformatf("HARMONIC = %0d at edge A = %0d, BVALID at A+%0d, %s: acts from A+%0d (fits%s), %0d kicks judged",
                         h_new, a, hold_response - a, marker, found - a, fitting, checked));
      if (check_unlocked) begin
        rd(A_STATUS, data);
        if (data[0])
          fail($sformatf("STATUS 0x%08h at the end of the trial, expected locked 0 under HARMONIC = %0d", data, h_new));
      end
    endtask

    // Write HARMONIC with the samples invalid, reset the datapath and relock. The reset leaves the model one
    // counter and an empty skid buffer, where the window of the write would leave several.
    task automatic restore_harmonic(int h);
      gen_on = 1'b0;
      cycles(20);
      wr(A_HARMONIC, h);
      cycles(20);
      pulse_reset(1'b1, 1'b0, 8);
      gen_on = 1'b1;
      wait_lock();
      cycles(20);
    endtask

    task automatic test_harmonic_write();
      int phases_a [10];
      int phases_b [6];
      int phases_c [4];
      phases_a = '{6, 8, 10, 12, 4, 5, 7, 9, 11, 13};
      phases_b = '{5, 3, 7, 9, 11, 8};
      phases_c = '{7, 5, 7, 5};
      power_on();
      program_steady_lanes();
      gen_pvalid = 100;
      build_driven_ring(64, 0);
      progress("writing the fill table for a ring of 64 buckets");
      program_table(64);
      gen_h = 64;
      ring_pos = 0;
      restore_harmonic(64);
      progress("HARMONIC = 64 written again while locked under 64");
      foreach (phases_a[i])
        write_trial(64, phases_a[i], -1, 64, 1'b0);
      progress("HARMONIC = 1293 written while locked under 64, then 64 while unlocked");
      foreach (phases_b[i]) begin
        write_trial(1293, phases_b[i], -1, 80, 1'b1);
        write_trial(64, -1, -1, 80, 1'b0);
      end
      progress("ring of 65 buckets under HARMONIC = 130, rows 65 to 129 naming other bunches");
      gen_on = 1'b0;
      cycles(20);
      build_driven_ring(65, 16);
      program_table(65);
      program_other_rows();
      gen_h = 65;
      ring_pos = 0;
      restore_harmonic(130);
      progress("HARMONIC = 65 written with the marker on row 65, then 130 while locked under 65");
      foreach (phases_c[i]) begin
        write_trial(65, phases_c[i], 65, 200, 1'b0);
        write_trial(130, -1, -1, 200, 1'b0);
      end
      require_checks(3000);
    endtask

    task automatic test_resets();
      logic [31:0] data;
      power_on();
      program_lanes();
      set_harmonic(64);
      build_pattern(PAT_RANDOM, 64);
      program_table(64);
      gen_on = 1'b1;
      wait_lock();
      cycles(300);
      progress("datapath reset alone in mid-traffic, read in its first cycle after");
      pulse_reset(1'b1, 1'b0, 12);
      void'(submit_read(lane_addr(1, 3)));
      wait_lock();
      cycles(300);
      quiet_read_counters();
      progress("configuration reset alone in mid-traffic, write in its first cycle after");
      pulse_reset(1'b0, 1'b1, 12);
      void'(submit_write(lane_addr(2, 5), {16'(rnd()), 16'(rnd_range(-4096, 4095))}));
      void'(submit_write(A_HARMONIC, 64));
      gen_h = 64;
      drain_host();
      cycles(200);

      // Read back every lane register, which the reset returned to zero
      for (int lane = 0; lane < 4; lane++)
        for (int a = 0; a <= 36; a++)
          rd_check(lane_addr(lane, a));
      restore_config(64, 16);
      wait_lock();
      cycles(300);
      quiet_read_counters();
      progress("both resets together");
      pulse_reset(1'b1, 1'b1, 12);
      void'(submit_read(A_ID));
      drain_host();
      restore_config(64, 16);
      wait_lock();
      cycles(300);
      progress("a table write offered in scan mode, then both resets: the memories were disabled");
      scan_mode_writes();
      for (int row = 4; row < 8; row++)
        rd_check(16'h8000 + 16'(8 * row));
      restore_config(64, 16);
      gen_on = 1'b1;
      wait_lock();
      cycles(300);
      progress("resets at their minimum length from random states");
      for (int i = 0; i < 12; i++) begin
        int kind;
        kind = rnd() % 3;
        cycles(rnd_range(0, 40));
        if (rnd() % 2 == 0)
          void'(submit_write(lane_addr(rnd() % 4, rnd() % 37), rnd() & 16'hFFFF));
        if (rnd() % 2 == 0)
          void'(submit_read(16'h8000 + 16'(8 * (rnd() % 64))));
        cycles(rnd_range(0, 6));
        pulse_reset(kind != 1, kind != 0, 8);
        if (rnd() % 2 == 0)
          void'(submit_read(kind == 0 ? lane_addr(0, 1) : A_LATENCY));
        drain_host();
        if (kind != 0) begin
          restore_config(64, 16);
          gen_h = 64;
        end
        if (cut_pending) begin
          rd(cut_addr, data);
          resolve_cut(data);
        end
        wait_lock();
        cycles(rnd_range(50, 200));
        quiet_read_counters();
      end
      require_checks(1500);
    endtask

    // Accept a table word cut by a reset only if it is whole
    function automatic void resolve_cut(logic [31:0] data);
      int row, j;
      if (data != cut_new && data != cut_old)
        fail($sformatf("table word 0x%04h reads 0x%08h after a cut write, expected 0x%08h or 0x%08h", cut_addr, data,
                       cut_new, cut_old));
      row = cut_addr[13:3];
      j = cut_addr[2];
      tbl[row * 4 + 2 * j] = data[15:0];
      tbl[row * 4 + 2 * j + 1] = data[31:16];
      tbl_known[row * 4 + 2 * j] = 1'b1;
      tbl_known[row * 4 + 2 * j + 1] = 1'b1;
      sh_val[cut_addr] = data;
      sh_prev[cut_addr] = data;
      sh_unknown[cut_addr] = 1'b0;
      cut_pending = 1'b0;
    endfunction

    task automatic test_crossings();
      logic [31:0] data;
      power_on();
      program_lanes();
      set_harmonic(65);
      build_pattern(PAT_PAIRS, 65);
      program_table(65);
      wr(A_LATENCY, 14);
      gen_on = 1'b1;
      wait_lock(2000);
      progress("late kicks in both CLK_S phases");
      cycles(65 * 8);
      quiet_read_counters();
      progress("relocks in both phases");
      for (int i = 0; i < 4; i++) begin
        gen_misplace = 1;
        cycles(rnd_range(1, 3));
        wait_lock(2000);
      end
      quiet_read_counters();
      progress("relocks before every pass ends, so no fill verdict");
      wr(A_STATUS, 32'h0000_F000);
      for (int i = 0; i < 10; i++) begin
        gen_misplace = 1;
        cycles(rnd_range(20, 50));
        rd_check(A_STATUS);
      end

      // Read at once after the lock, before the first whole pass ends
      wait_lock(2000);
      rd_check(A_STATUS);
      cycles(20);
      rd_check(A_STATUS);
      quiet_read_counters();
      progress("counter clears and write-1-to-clear while events arrive");
      for (int i = 0; i < 8; i++) begin
        cycles(rnd_range(0, 7));
        if (i % 2 == 0)
          wr(A_LATE_KICKS, 0);
        else
          wr(A_STATUS, 32'h0000_0200);
        cycles(rnd_range(0, 3));
        rd_check(A_LATE_KICKS);
        rd_check(A_STATUS);
      end
      quiet_read_counters();
      progress("table and coefficient writes cut by each reset in each cycle");
      for (int kind = 0; kind < 3; kind++)
        for (int offset = 0; offset < 12; offset++) begin
          int row;
          logic [31:0] word;
          row = 100 + offset;
          word = rnd();
          void'(submit_write(16'h8000 + 16'(8 * row), word));
          if (offset % 3 == 0)
            void'(submit_write(lane_addr(offset % 4, offset), rnd() & 16'h0FFF));
          cycles(offset);
          pulse_reset(kind != 1, kind != 0, 8);
          drain_host();
          cycles(4);
          rd(16'h8000 + 16'(8 * row), data);
          if (cut_pending)
            resolve_cut(data);
          else if (kind == 0 && data != word && sh_unknown.exists(16'h8000 + 16'(8 * row)))
            ;
        end
      restore_config(65, 14);
      gen_h = 65;
      wait_lock(3000);
      cycles(400);
      quiet_read_counters();
      require_checks(500);
    endtask

    task automatic test_sweep();
      power_on();
      program_lanes();
      set_harmonic(64);
      build_pattern(PAT_SPREAD, 64);
      program_table(64);
      gen_on = 1'b1;
      wait_lock();
      cycles(400);
      for (int i = 0; i < 2; i++) begin
        progress("datapath reset with nonzero histories, traffic and early markers during the sweep");
        pulse_reset(1'b1, 1'b0, 8 + i);
        begin
          int sweep_end;
          sweep_end = edge_n + SWEEP_GUARD + 40;
          while (edge_n < sweep_end)
            rd_check(A_STATUS);
        end
        wait_lock();
        cycles(200);
        quiet_read_counters();
        gen_on = 1'b0;
        build_pattern(PAT_SPREAD, 64);
        for (int b = 0; b < 64; b++)
          pat[b] = (pat[b] & ~32'h1FF) | ((pat[b] + 7 * i + 3) & 32'h1FF);
        program_table(64);
        gen_on = 1'b1;
        cycles(200);
      end
      require_checks(1000);
    endtask

    task automatic test_host();
      logic [31:0] data;
      int id_w, id_r;
      power_on();
      progress("register map and reset values");
      rd_check(A_ID);
      rd_check(A_HARMONIC);
      rd_check(A_LATENCY);
      rd_check(A_STATUS);
      rd_check(A_RELOCKS);
      rd_check(A_SKID_DROPS);
      rd_check(A_LATE_KICKS);
      progress("refused values");
      foreach (refused_h[i])
        wr(A_HARMONIC, refused_h[i]);
      rd_check(A_HARMONIC);
      wr(A_HARMONIC, 64);
      wr(A_HARMONIC, 2048);
      wr(A_HARMONIC, 1001);
      rd_check(A_HARMONIC);

      // Take HARMONIC from bits 11 to 0 alone
      wr(A_HARMONIC, 32'hFFFF_F040);
      rd_check(A_HARMONIC);
      wr(A_HARMONIC, 32'h0001_0000);
      rd_check(A_HARMONIC);
      wr(A_HARMONIC, 32'h8000_07D0);
      rd_check(A_HARMONIC);
      wr(A_LATENCY, 32'hFFFF_FFF1);
      rd_check(A_LATENCY);
      for (int l = 0; l < 32; l++) begin
        wr(A_LATENCY, l);
        rd_check(A_LATENCY);
      end
      wr(A_LATENCY, 16);

      // Read LATENCY after a write whose data is a valid latency
      wr(lane_addr(0, 0), 18);
      rd_check(A_LATENCY);
      rd_check(A_LATENCY);
      progress("addresses that give SLVERR");
      foreach (bad_addr[i]) begin
        wr(bad_addr[i], 32'hFFFF_FFFF);
        rd_check(bad_addr[i]);
      end
      for (int lane = 0; lane < 4; lane++)
        for (int a = 37; a < 64; a += 5) begin
          wr(lane_addr(lane, a), 32'h1234);
          rd_check(lane_addr(lane, a));
        end
      progress("lane coefficients, gains and shifts");
      program_lanes();
      for (int lane = 0; lane < 4; lane++)
        for (int a = 0; a <= 36; a++)
          rd_check(lane_addr(lane, a));
      progress("fill table with byte strobes");
      for (int i = 0; i < 40; i++) begin
        int row;
        row = rnd() % 2048;
        wr(16'h8000 + 16'(8 * row), rnd());
        wr(16'h8000 + 16'(8 * row) + 4, rnd());
        rd_check(16'h8000 + 16'(8 * row));
        wr(16'h8000 + 16'(8 * row), rnd(), 4'(rnd() % 16));
        rd_check(16'h8000 + 16'(8 * row));
        rd_check(16'h8000 + 16'(8 * row) + 4);
      end
      progress("read and write offered together");
      for (int i = 0; i < 30; i++) begin
        logic [15:0] addr;
        case (i % 4)
          0: addr = A_HARMONIC;
          1: addr = A_LATENCY;
          2: addr = lane_addr(rnd() % 4, rnd() % 37);
          default: addr = 16'h8000 + 16'(4 * (rnd() % 4096));
        endcase
        id_w = submit_write(addr, i % 4 == 0 ? 64 + rnd() % 1985 : i % 4 == 1 ? 14 + rnd() % 7 : rnd());
        id_r = submit_read(i % 3 == 0 ? addr : A_ID);
        wait_done(id_w);
        wait_done(id_r);
        rd_check(addr);
      end
      progress("status with traffic");
      set_harmonic(64);
      build_pattern(PAT_FREE, 64);
      program_table(64);
      gen_on = 1'b1;
      rd_check(A_STATUS);
      wait_lock();
      cycles(200);
      rd_check(A_STATUS);
      quiet_read_counters();
      ready_random = 1'b1;
      for (int i = 0; i < 40; i++)
        rd_check(16'h8000 + 16'(4 * (rnd() % 128)));
      ready_random = 1'b0;
      progress("write data before and after the address");
      for (int i = 0; i < 16; i++) begin
        int id;
        id = submit_write(lane_addr(i % 4, i), rnd(), 4'hF, i < 8 ? i : 0, i < 8 ? 0 : i - 8);
        wait_done(id);
        rd_check(lane_addr(i % 4, i));
      end
      require_checks(200);
    endtask

    task automatic test_random();
      int hs [6];
      int h;
      hs = '{64, 65, 66, 67, 100, 257};
      tck_on = 1'b1;
      power_on();
      program_lanes();
      h = hs[rnd() % 6];
      build_pattern(rnd() % 2 == 0 ? PAT_RANDOM : PAT_PAIRS, h);
      program_table(h);
      set_harmonic(h);
      gen_on = 1'b1;
      for (int step_count = 0; step_count < 40; step_count++) begin
        int op;
        op = rnd() % 12;
        case (op)
          0: begin
            progress("datapath reset");
            pulse_reset(1'b1, 1'b0, rnd_range(8, 20));
          end
          1: begin
            progress("configuration reset");
            pulse_reset(1'b0, 1'b1, rnd_range(8, 20));
            drain_host();
            restore_config(h, 16);
          end
          2: begin
            progress("misplaced marker");
            gen_misplace = 1;
          end
          3: begin
            progress("missing markers");
            gen_suppress = 1'b1;
            cycles(rnd_range(100, 600));
            gen_suppress = 1'b0;
          end
          4: begin
            progress("coefficient write in traffic");
            wr(lane_addr(rnd() % 4, rnd() % 37), rnd_range(-2048, 2047) & 16'hFFFF);
          end
          5: begin
            progress("counters and flags cleared");
            wr(A_RELOCKS, 0);
            wr(A_STATUS, rnd());
          end
          6: begin
            progress("latency change");
            set_latency(rnd_range(14, 20));
          end
          7: begin
            progress("new harmonic number");
            gen_on = 1'b0;
            h = hs[rnd() % 6];
            build_pattern(rnd() % 2 == 0 ? PAT_RANDOM : PAT_PAIRS, h);
            program_table(h);
            set_harmonic(h);
            gen_on = 1'b1;
          end
          8: begin
            progress("table writes in traffic");
            neutral_table_writes(h, 5);
          end
          9: begin
            gen_pvalid = rnd_range(20, 100);
            progress($sformatf("valid rate %0d%%", gen_pvalid));
          end
          10: begin
            progress("both resets");
            pulse_reset(1'b1, 1'b1, rnd_range(8, 20));
            drain_host();
            restore_config(h, 16);
          end
          default: begin
            ready_random = rnd() % 2;
            rd_check(A_STATUS);
            rd_check(A_SKID_DROPS);
          end
        endcase
        if (cut_pending) begin
          logic [31:0] data;
          rd(cut_addr, data);
          resolve_cut(data);
        end
        cycles(rnd_range(50, 400));
        if (rnd() % 4 == 0)
          quiet_read_counters();
      end
      wait_lock(6000);
      cycles(300);
      quiet_read_counters();
      require_checks(300);
    endtask

  endclass

  // ---------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------

  initial begin
    int watchdog_cycles;
    runner run;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("debug_lo=%d", debug_lo));
    keep_going = $test$plusargs("keep_going");
    void'($value$plusargs("debug_hi=%d", debug_hi));
    rng_state = rng_state ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
    for (int i = 0; i < 8192; i++)
      tbl_known[i] = 1'b0;
    for (int r = 0; r < 2048; r++) begin
      struct_lo[r] = INF;
      struct_hi[r] = INF;
    end
    for (int c = 0; c < 3; c++) begin
      cnt_clr_lo[c] = 0;
      cnt_clr_hi[c] = 0;
      cnt_clr_id[c] = -1;
    end
    for (int f = 0; f < 7; f++) begin
      flg_clr_lo[f] = 0;
      flg_clr_hi[f] = 0;
      flg_clr_id[f] = -1;
    end
    dp_assert(-100);
    both_lo = 1;
    both_hi = INF;
    cf_A = -100;
    watchdog_cycles = 400000;
    fork
      begin
        #(period_ns * watchdog_cycles);
        fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
      end
    join_none
    progress($sformatf("start, seed %0d, CLK_S period %0.3f ns", seed, period_ns));
    run = new();
    case (test_name)
      "workload": run.test_workload();
      "conflicts": run.test_conflicts();
      "harmonics": run.test_harmonics();
      "lock": run.test_lock();
      "resets": run.test_resets();
      "crossings": run.test_crossings();
      "sweep": run.test_sweep();
      "host": run.test_host();
      "random": run.test_random();
      "harmonic_write": run.test_harmonic_write();
      default: fail({"unknown test ", test_name});
    endcase
    run.drain_host();
    gen_on = 1'b0;
    run.cycles(40);
    progress($sformatf("%0d kicks checked (%0d nonzero), %0d buckets granted, %0d groups with a free outcome",
                       kicks_checked, kicks_nonzero, total_grants, groups_uncertain));
    $display("FIGURE cycles %0d", edge_n);
    $display("BENCH PASS");
    $finish;
  end

endmodule
