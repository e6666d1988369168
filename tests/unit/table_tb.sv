// Fill table unit testbench

`timescale 1ns / 1ps

module table_tb;

  localparam int ROWS = 2048;
  localparam int HOST_BUDGET = 8;
  localparam int MIXED_WINDOW = 8;
  localparam int RELOCK_GAP = 4;
  localparam int REPORT_LIMIT = 20;
  localparam int NEVER = -1;
  localparam int PENDING = 32'h7fffffff;

  localparam int PHASES = 15;
  localparam int SWEEP_PHASE = 13;

  localparam int HOST_IDLE = 0;
  localparam int HOST_FILL = 1;
  localparam int HOST_RANDOM = 2;
  localparam int HOST_SWEEP = 3;

  // Configuration reset sweep
  localparam int CFG_RESET_LENGTH = 8;
  localparam int SWEEP_OFFSETS = HOST_BUDGET + 1;
  localparam int SWEEP_REPEATS = 10;
  localparam int SWEEP_TRIALS = 2 * SWEEP_OFFSETS * SWEEP_REPEATS;
  localparam int SWEEP_EXTRA_LIMIT = 200;
  localparam int SWEEP_GAP = 0;
  localparam int SWEEP_ARMED = 1;
  localparam int SWEEP_RESET = 2;
  localparam int SWEEP_FIRST = 3;
  localparam int SWEEP_CHECK = 4;

  // Failure classes
  localparam int CHECK_ROW = 0;
  localparam int CHECK_HOST = 1;
  localparam int CHECK_CFG_RESET = 2;
  localparam int CHECK_COPY = 3;
  localparam int CHECK_ISSUE = 4;
  localparam int CHECKS = 5;

  logic        clk = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [10:0] read_row = 11'd0;
  logic        read_all = 1'b1;
  logic [1:0]  read_next_bank = 2'd0;
  logic        read_next_all = 1'b1;
  logic [1:0]  row_select = 2'd0;
  logic [1:0]  row_select_next = 2'd0;
  logic [63:0] row_data;
  logic        host_start = 1'b0;
  logic        host_write = 1'b0;
  logic [10:0] host_row = 11'd0;
  logic        host_half = 1'b0;
  logic [31:0] host_wdata = 32'd0;
  logic [3:0]  host_strb = 4'd0;
  logic        host_done;
  logic [31:0] host_rdata;

  bbfb_table u_dut (
    .clk             (clk),
    .cfg_rst_n       (cfg_rst_n),
    .scan_mode       (1'b0),
    .read_row        (read_row),
    .read_all        (read_all),
    .read_next_bank  (read_next_bank),
    .read_next_all   (read_next_all),
    .row_select      (row_select),
    .row_select_next (row_select_next),
    .row_data        (row_data),
    .host_start      (host_start),
    .host_write      (host_write),
    .host_row        (host_row),
    .host_half       (host_half),
    .host_wdata      (host_wdata),
    .host_strb       (host_strb),
    .host_done       (host_done),
    .host_rdata      (host_rdata)
  );

  // Run CLK_S at 120 MHz
  always #4.1665 clk = ~clk;

  // Table model
  // A write keeps the previous word as well, because a row read within
  // MIXED_WINDOW cycles of the write may give the old or the new entry. Writes
  // that follow each other within the window keep only the bits that agree.
  logic [63:0] model_word [ROWS];
  logic [63:0] model_known [ROWS];
  logic [63:0] old_word [ROWS];
  logic [63:0] old_known [ROWS];
  int          mixed_until [ROWS];

  // Slot counter model
  // next_row is the row register, the row of the next group, and row_select is
  // its bits [1:0]. row_after is the value it takes at the coming edge, and
  // row_select_next is its bits [1:0]. Out of reset the row advances by one
  // modulo h, a relock makes it 2, and a datapath reset makes it 0.
  // read_row is registered at the same edge from row_after + 2 modulo h, so at
  // the edge that registers row n into row_data, read_row takes row n + 3.
  // A relock therefore restarts the reads at row 4. read_next_bank is the bank
  // of the read_row value of the coming edge. In a datapath reset read_row is 0
  // with read_all set, and read_next_all is high in every reset cycle. The
  // bench drives read_next_bank at random then, since read_next_all covers it.
  int          harmonic = ROWS;
  int          next_row = 0;
  int          row_after = 0;
  int          read_row_now = 0;
  logic        read_all_now = 1'b1;
  int          read_row_after = 0;
  logic        read_all_after = 1'b1;
  logic        reset_now = 1'b1;
  logic        relock_now = 1'b0;
  int          last_relock = -100;
  logic        aim_relock = 1'b0;

  // Cycle history, indexed by cycle modulo 8
  int          history_next_row [8];
  int          history_read_row [8];
  logic        history_read_all [8];
  logic        history_reset [8];

  // Host access in flight
  logic        host_active = 1'b0;
  logic        access_write;
  int          access_row;
  logic        access_half;
  int          access_start;
  int          access_reset_cycles;
  logic        access_resolve = 1'b0;
  int          last_done = NEVER;

  // Host access chosen for this cycle
  logic        request_valid = 1'b0;
  logic        request_write;
  int          request_row;
  logic        request_half;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        request_resolve;

  // Initial fill position
  int          fill_slot = 0;
  logic        fill_second = 1'b0;
  logic [3:0]  fill_strobe = 4'd0;
  logic        fill_done = 1'b0;

  // Results
  int          cycle = -1;
  int          failures = 0;
  int          row_checks = 0;
  int          row_checks_full = 0;
  int          row_checks_mixed = 0;
  int          host_reads = 0;
  int          host_writes = 0;
  int          read_latency_max = 0;
  int          write_latency_max = 0;
  int          host_over_reset = 0;
  int          aimed_accesses = 0;
  int          phase_wraps = 0;
  int          phase_relocks = 0;
  int          phase_resets = 0;
  int          read_latency_count [16];
  int          write_latency_count [16];
  int          class_failures [CHECKS];
  int          host_class = CHECK_HOST;

  // Internal checks
  logic        datapath_started = 1'b0;
  int          copy_checks = 0;
  int          issue_checks = 0;
  int          issue_checks_read_all = 0;

  // Configuration reset sweep state
  // A trial starts one host access and asserts the configuration reset in the
  // cycle sweep_offset after host_start. An access not done by then is cut.
  // A cut write is read back first after the reset, since it may or may not
  // have reached its SRAM, then the other half of its row is read.
  int          sweep_state = SWEEP_GAP;
  int          sweep_wait = 20;
  int          sweep_trial = 0;
  int          sweep_extra = 0;
  logic        sweep_done = 1'b0;
  logic        sweep_write;
  int          sweep_offset;
  int          sweep_reset_cycle = -100;
  int          sweep_hold;
  logic        sweep_cut;
  logic        sweep_other_half;
  int          sweep_row;
  logic        sweep_half;
  int          sweep_aim = 0;
  int          sweep_aimed [4];
  logic        cut_pending = 1'b0;
  int          sweep_tried [2][SWEEP_OFFSETS];
  int          sweep_cuts [2][SWEEP_OFFSETS];
  int          sweep_inside [2][SWEEP_OFFSETS];
  int          sweep_new [SWEEP_OFFSETS];
  int          sweep_old [SWEEP_OFFSETS];
  int          sweep_latency_min [2];
  int          sweep_latency_max [2];
  int          first_reads = 0;
  int          first_writes = 0;
  int          first_at_release = 0;

  // Count and report one failure
  task automatic fail(input string message, input int check_class = CHECK_ROW);
    failures++;
    class_failures[check_class]++;
    if (failures <= REPORT_LIMIT) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // Name an access type
  function automatic string access_name(input logic write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  // Compare a word on its known bits
  function automatic logic agrees(input logic [63:0] seen, input logic [63:0] word, input logic [63:0] known);
    return ((seen ^ word) & known) == 64'd0;
  endfunction

  // Expand byte strobes into a 64-bit mask for one half
  function automatic logic [63:0] strobe_mask(input logic half, input logic [3:0] strobe);
    logic [31:0] mask;
    for (int b = 0; b < 4; b++) begin
      mask[8*b +: 8] = {8{strobe[b]}};
    end
    return half ? {mask, 32'd0} : {32'd0, mask};
  endfunction

  // Check the row registered at this cycle's edge
  // row_data registered at edge t belongs to the group registered at the same
  // edge, whose row was in the row register during cycle t-1. It is defined
  // when that group is taken (no datapath reset in cycle t-1) and the row was
  // read three edges earlier: read_row of cycle t-3 named it, or read_all of
  // cycle t-3 read address 0 of every SRAM and the row is 0 to 3. The rows
  // that a relock skips (its own group and rows 2 and 3) are not read and not
  // checked.
  task automatic check_row;
    int   row;
    int   slot_row;
    int   slot_read;
    logic defined;
    logic new_ok;
    logic old_ok;
    if (cycle < 4) begin
      return;
    end
    slot_row = (cycle - 1) % 8;
    slot_read = (cycle - 3) % 8;
    row = history_next_row[slot_row];
    if (history_read_all[slot_read]) begin
      defined = (row < 4);
    end else begin
      defined = (history_read_row[slot_read] == row);
    end
    if (history_reset[slot_row] || !defined) begin
      return;
    end
    new_ok = agrees(row_data, model_word[row], model_known[row]);
    old_ok = (cycle <= mixed_until[row]) && agrees(row_data, old_word[row], old_known[row]);
    row_checks++;
    if (model_known[row] == '1) begin
      row_checks_full++;
    end
    if (cycle <= mixed_until[row]) begin
      row_checks_mixed++;
    end
    if (!new_ok && !old_ok) begin
      fail($sformatf("row_data 0x%016h for row %0d, expected 0x%016h (known 0x%016h)", row_data, row, model_word[row], model_known[row]), CHECK_ROW);
    end
  endtask

  // Check the read-back of a write cut by the configuration reset
  // The word under the strobes must be all old or all new, and bytes outside
  // the strobes keep the old value. A write whose host_start cycle was already
  // in reset was never accepted, so it must leave the old word. The model then
  // takes the word found.
  task automatic check_cut_write;
    logic [31:0] new_half;
    logic [31:0] old_half;
    logic [31:0] new_known;
    logic [31:0] old_known_half;
    logic        new_ok;
    logic        old_ok;
    new_half = access_half ? model_word[access_row][63:32] : model_word[access_row][31:0];
    old_half = access_half ? old_word[access_row][63:32] : old_word[access_row][31:0];
    new_known = access_half ? model_known[access_row][63:32] : model_known[access_row][31:0];
    old_known_half = access_half ? old_known[access_row][63:32] : old_known[access_row][31:0];
    new_ok = (((host_rdata ^ new_half) & new_known) == 32'd0);
    old_ok = (((host_rdata ^ old_half) & old_known_half) == 32'd0);
    if (!new_ok && !old_ok) begin
      fail($sformatf("write to row %0d half %0d cut at offset %0d left a mixed word 0x%08h, old 0x%08h, new 0x%08h",
                     access_row, access_half, sweep_offset, host_rdata, old_half, new_half), CHECK_CFG_RESET);
    end else if (sweep_offset == 0 && !old_ok) begin
      fail($sformatf("write to row %0d half %0d with reset in its host_start cycle was written, 0x%08h", access_row, access_half, host_rdata), CHECK_CFG_RESET);
    end
    if (!new_ok && !old_ok) begin
      if (access_half) begin
        model_known[access_row][63:32] = 32'd0;
      end else begin
        model_known[access_row][31:0] = 32'd0;
      end
    end else if (old_ok && !new_ok) begin
      model_word[access_row] = old_word[access_row];
      model_known[access_row] = old_known[access_row];
      sweep_old[sweep_offset]++;
    end else if (new_ok) begin
      sweep_new[sweep_offset]++;
    end
    mixed_until[access_row] = NEVER;
    access_resolve = 1'b0;
  endtask

  // Check host completion and its waiting time
  // The table registers the request at the edge that samples host_start, waits
  // at most three cycles for its SRAM to be idle, and raises host_done three
  // edges after it issues, so an access is done within 8 cycles of host_start.
  // Every cycle of a datapath reset adds one cycle of waiting.
  task automatic check_host;
    int          latency;
    int          budget;
    logic [31:0] expected;
    logic [31:0] known;
    if (!host_active) begin
      if (host_done !== 1'b0) begin
        if (cut_pending) begin
          fail("host_done after a configuration reset, with no access since the access it cut", CHECK_CFG_RESET);
        end else if (!cfg_rst_n || cycle <= sweep_reset_cycle + CFG_RESET_LENGTH + 1) begin
          fail("host_done in or just after a configuration reset without an access", CHECK_CFG_RESET);
        end else begin
          fail("host_done without an access", host_class);
        end
      end
      return;
    end
    latency = cycle - access_start;
    budget = HOST_BUDGET + access_reset_cycles;
    if (host_done) begin
      last_done = cycle;
      cut_pending = 1'b0;
      if (latency > budget) begin
        fail($sformatf("host %s of row %0d done after %0d cycles, budget %0d", access_name(access_write), access_row, latency, budget), host_class);
      end
      if (access_write) begin
        mixed_until[access_row] = cycle + MIXED_WINDOW;
        host_writes++;
        if (access_reset_cycles == 0) begin
          write_latency_max = (latency > write_latency_max) ? latency : write_latency_max;
          write_latency_count[latency < 16 ? latency : 15]++;
        end
      end else if (access_resolve) begin
        check_cut_write();
        host_reads++;
      end else begin
        expected = access_half ? model_word[access_row][63:32] : model_word[access_row][31:0];
        known = access_half ? model_known[access_row][63:32] : model_known[access_row][31:0];
        if (((host_rdata ^ expected) & known) != 32'd0) begin
          fail($sformatf("host_rdata 0x%08h for row %0d half %0d, expected 0x%08h (known 0x%08h)", host_rdata, access_row, access_half, expected, known), host_class);
        end
        host_reads++;
        if (access_reset_cycles == 0) begin
          read_latency_max = (latency > read_latency_max) ? latency : read_latency_max;
          read_latency_count[latency < 16 ? latency : 15]++;
        end
      end
      if (access_reset_cycles != 0) begin
        host_over_reset++;
      end
      host_active = 1'b0;
    end else if (latency > budget) begin
      fail($sformatf("host %s of row %0d not done within %0d cycles", access_name(access_write), access_row, budget), host_class);
      if (access_write) begin
        mixed_until[access_row] = PENDING;
      end
      host_active = 1'b0;
    end
  endtask

  // Pick a row for a random host access
  // Most accesses aim at the bank of an upcoming datapath read, some at the
  // very rows about to be read, and some at rows at or above h.
  function automatic int host_pick_row;
    int choice;
    int upcoming;
    choice = $urandom_range(0, 9);
    upcoming = (next_row + 4 + $urandom_range(0, 2)) % harmonic;
    if (choice < 3) begin
      return (($urandom_range(0, harmonic - 1) & ~3) | (upcoming & 3)) % harmonic;
    end else if (choice < 5) begin
      return upcoming;
    end else if (choice < 6) begin
      return $urandom_range(0, ROWS - 1);
    end
    return $urandom_range(0, harmonic - 1);
  endfunction

  // Choose the host access of this cycle
  task automatic request(input logic write, input int row, input logic half, input logic [31:0] data, input logic [3:0] strobe);
    request_valid = 1'b1;
    request_write = write;
    request_row = row;
    request_half = half;
    request_data = data;
    request_strobe = strobe;
    request_resolve = 1'b0;
  endtask

  // Start the chosen host access
  // Every access starts here, from one call, which keeps the build short.
  task automatic host_issue;
    logic [63:0] mask;
    logic        write;
    int          row;
    logic        half;
    logic [31:0] data;
    logic [3:0]  strobe;
    write = request_write;
    row = request_row;
    half = request_half;
    data = request_data;
    strobe = request_strobe;
    host_start = 1'b1;
    host_write = write;
    host_row = 11'(row);
    host_half = half;
    host_wdata = data;
    host_strb = strobe;
    host_active = 1'b1;
    access_write = write;
    access_row = row;
    access_half = half;
    access_start = cycle;
    access_reset_cycles = 0;
    access_resolve = request_resolve;
    if (write) begin
      mask = strobe_mask(half, strobe);
      if (cycle <= mixed_until[row]) begin
        old_known[row] = old_known[row] & model_known[row] & ~(old_word[row] ^ model_word[row]);
      end else begin
        old_word[row] = model_word[row];
        old_known[row] = model_known[row];
      end
      model_word[row] = (model_word[row] & ~mask) | ({data, data} & mask);
      model_known[row] = model_known[row] | mask;
      mixed_until[row] = PENDING;
    end
  endtask

  // Pick a row for a sweep access, outside every write window
  // A negative bank leaves the bank free, otherwise the row is in that bank.
  function automatic int sweep_pick_row(input int bank);
    int row;
    for (int tries = 0; tries < 16; tries++) begin
      row = host_pick_row();
      if (bank >= 0) begin
        row = (row & ~3) | bank;
      end
      if (cycle > mixed_until[row]) begin
        return row;
      end
    end
    do begin
      row = $urandom_range(0, ROWS - 1);
      if (bank >= 0) begin
        row = (row & ~3) | bank;
      end
    end while (cycle <= mixed_until[row]);
    return row;
  endfunction

  // Pick how long the next sweep access is made to wait for its SRAM
  // Aim 1 names the SRAM of the datapath read in the cycle after the request
  // is registered. Aims 2 and 3 name SRAM 0 as rows h-1 and 0 are read when
  // h mod 4 is 1, and aim 3 adds a relock that reads SRAM 0 a third time.
  function automatic int sweep_pick_aim;
    int choice;
    choice = $urandom_range(0, 9);
    if (choice < 3) begin
      return 0;
    end else if (choice < 6 || harmonic % 4 != 1) begin
      return 1;
    end else if (choice < 8) begin
      return 2;
    end
    return 3;
  endfunction

  // Start a sweep write that changes every byte under its strobes
  task automatic sweep_issue_write(input int row, input logic half);
    logic [31:0] old_half;
    logic [31:0] flip;
    logic [3:0]  strobe;
    old_half = half ? model_word[row][63:32] : model_word[row][31:0];
    for (int b = 0; b < 4; b++) begin
      flip[8*b +: 8] = 8'($urandom_range(1, 255));
    end
    strobe = 4'($urandom_range(1, 15));
    request(1'b1, row, half, old_half ^ flip, strobe);
  endtask

  // Assert the configuration reset when the trial's offset is reached
  task automatic sweep_arm;
    int kind;
    if (cycle != sweep_reset_cycle) begin
      return;
    end
    kind = sweep_write ? 1 : 0;
    sweep_cut = host_active;
    sweep_tried[kind][sweep_offset]++;
    if (sweep_cut) begin
      sweep_cuts[kind][sweep_offset]++;
      sweep_inside[kind][sweep_offset]++;
      host_active = 1'b0;
      cut_pending = 1'b1;
    end else if (last_done == cycle) begin
      sweep_inside[kind][sweep_offset]++;
    end
    if (!sweep_cut && last_done - access_start < sweep_latency_min[kind]) begin
      sweep_latency_min[kind] = last_done - access_start;
    end
    if (!sweep_cut && last_done - access_start > sweep_latency_max[kind]) begin
      sweep_latency_max[kind] = last_done - access_start;
    end
    cfg_rst_n = 1'b0;
    sweep_hold = CFG_RESET_LENGTH;
    sweep_state = SWEEP_RESET;
  endtask

  // Start the first access after the configuration reset
  task automatic sweep_first_access;
    int choice;
    int row;
    if (sweep_cut && sweep_write) begin
      request(1'b0, sweep_row, sweep_half, $urandom, 4'd0);
      request_resolve = 1'b1;
      sweep_other_half = 1'b1;
      first_reads++;
      return;
    end
    sweep_other_half = 1'b0;
    choice = $urandom_range(0, 9);
    if (choice < 4) begin
      row = host_pick_row();
      request(1'b0, row, 1'($urandom_range(0, 1)), $urandom, 4'd0);
      first_reads++;
    end else if (choice < 6) begin
      request(1'b0, sweep_row, sweep_half, $urandom, 4'd0);
      first_reads++;
    end else begin
      row = sweep_pick_row(-1);
      sweep_issue_write(row, 1'($urandom_range(0, 1)));
      first_writes++;
    end
  endtask

  // Pick an extra sweep trial for an offset that no access has covered yet
  // An offset is covered when the reset fell inside an access, and every
  // offset up to the longest access seen must be. Extra trials take the
  // longest SRAM wait.
  function automatic logic sweep_pick_extra;
    if (sweep_extra == SWEEP_EXTRA_LIMIT) begin
      return 1'b0;
    end
    for (int kind = 0; kind < 2; kind++) begin
      for (int k = 0; k <= sweep_latency_max[kind] && k < SWEEP_OFFSETS; k++) begin
        if (sweep_inside[kind][k] == 0) begin
          sweep_write = 1'(kind);
          sweep_offset = k;
          sweep_aim = (harmonic % 4 == 1) ? 3 : 1;
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Run the configuration reset sweep, one step per cycle
  // The reset of a trial is asserted by sweep_arm once its access is issued.
  // Trial t is a read for even t and a write for odd t, with the reset at
  // offset (t / 2) mod SWEEP_OFFSETS from host_start. The reset is held for
  // its minimum length with the datapath running, and the first access
  // starts in the first cycle after it ends, or up to three cycles later.
  task automatic sweep_drive;
    int bank;
    case (sweep_state)
      SWEEP_GAP: begin
        if (host_active || reset_now) begin
          return;
        end
        if (sweep_wait > 0) begin
          sweep_wait--;
          return;
        end
        if (sweep_trial < SWEEP_TRIALS) begin
          sweep_write = 1'(sweep_trial % 2);
          sweep_offset = (sweep_trial / 2) % SWEEP_OFFSETS;
        end else if (!sweep_pick_extra()) begin
          sweep_done = 1'b1;
          return;
        end
        if (sweep_aim >= 2 && next_row != harmonic - 5) begin
          return;
        end
        sweep_half = 1'($urandom_range(0, 1));
        sweep_aimed[sweep_aim]++;
        if (sweep_aim == 3) begin
          aim_relock = 1'b1;
        end
        bank = (sweep_aim == 0) ? -1 : ((sweep_aim == 1) ? (next_row + 4) % harmonic % 4 : 0);
        sweep_row = sweep_pick_row(bank);
        if (sweep_write) begin
          sweep_issue_write(sweep_row, sweep_half);
        end else begin
          request(1'b0, sweep_row, sweep_half, $urandom, 4'd0);
        end
        sweep_reset_cycle = cycle + sweep_offset;
        sweep_state = SWEEP_ARMED;
      end
      SWEEP_ARMED: begin
      end
      SWEEP_RESET: begin
        sweep_hold--;
        if (sweep_hold == 0) begin
          cfg_rst_n = 1'b1;
          sweep_wait = ($urandom_range(0, 2) == 0) ? $urandom_range(1, 3) : 0;
          sweep_state = SWEEP_FIRST;
          if (sweep_wait == 0) begin
            first_at_release++;
            sweep_first_access();
            sweep_state = SWEEP_CHECK;
          end
        end
      end
      SWEEP_FIRST: begin
        sweep_wait--;
        if (sweep_wait == 0) begin
          sweep_first_access();
          sweep_state = SWEEP_CHECK;
        end
      end
      SWEEP_CHECK: begin
        if (host_active) begin
          return;
        end
        if (sweep_other_half) begin
          request(1'b0, sweep_row, ~sweep_half, $urandom, 4'd0);
          sweep_other_half = 1'b0;
          return;
        end
        if (sweep_trial < SWEEP_TRIALS) begin
          sweep_trial++;
        end else begin
          sweep_extra++;
        end
        sweep_aim = sweep_pick_aim();
        sweep_wait = $urandom_range(2, 6);
        sweep_state = SWEEP_GAP;
      end
      default: begin
        sweep_state = SWEEP_GAP;
      end
    endcase
  endtask

  // Choose a host access of the fill or random traffic
  task automatic host_choose(input int mode);
    int          row;
    logic        write;
    logic        half;
    logic [3:0]  strobe;
    if (host_active || !cfg_rst_n || mode == HOST_IDLE) begin
      return;
    end
    if (mode == HOST_FILL) begin
      if (fill_done || $urandom_range(0, 3) == 0) begin
        return;
      end
      if ($urandom_range(0, 4) == 0) begin
        request(1'b0, $urandom_range(0, ROWS - 1), 1'($urandom_range(0, 1)), 32'd0, 4'd0);
        return;
      end
      row = fill_slot / 2;
      half = 1'(fill_slot % 2);
      if (!fill_second) begin
        strobe = 4'($urandom_range(1, 15));
        fill_strobe = strobe;
        fill_second = (strobe != 4'hF);
      end else begin
        strobe = ~fill_strobe | 4'($urandom_range(0, 15));
        fill_second = 1'b0;
      end
      request(1'b1, row, half, $urandom, strobe);
      if (!fill_second) begin
        fill_slot++;
        fill_done = (fill_slot == 2 * ROWS);
        if (fill_slot % 1024 == 0) begin
          $display("  filled %0d rows at cycle %0d", fill_slot / 2, cycle);
        end
      end
      return;
    end

    // Aim some accesses at SRAM 0 just before rows h-1 and 0 when h mod 4 is 1
    // and relock after them, so that SRAM 0 is read three times in a row.
    if (harmonic % 4 == 1 && next_row >= harmonic - 6 && next_row <= harmonic - 4 && !aim_relock && $urandom_range(0, 1) == 0) begin
      row = $urandom_range(0, harmonic - 1) & ~3;
      write = ($urandom_range(0, 1) == 1) && (cycle > mixed_until[row]);
      request(write, row, 1'($urandom_range(0, 1)), $urandom, 4'($urandom_range(0, 15)));
      aim_relock = 1'b1;
      aimed_accesses++;
      return;
    end

    if ($urandom_range(0, 2) == 0) begin
      return;
    end
    row = host_pick_row();
    half = 1'($urandom_range(0, 1));
    write = ($urandom_range(0, 1) == 1) && (cycle > mixed_until[row]);
    strobe = 4'($urandom_range(0, 15));
    request(write, row, half, $urandom, strobe);
  endtask

  // Drive the host port for this cycle
  task automatic host_drive(input int mode);
    host_start = 1'b0;
    request_valid = 1'b0;
    if (mode == HOST_SWEEP) begin
      sweep_drive();
    end else begin
      host_choose(mode);
    end
    if (request_valid) begin
      host_issue();
    end
    if (mode == HOST_SWEEP && sweep_state == SWEEP_ARMED) begin
      sweep_arm();
    end
  endtask

  // Check the pair bank copies and the host issue of this cycle
  // Both pairs' row bank copies equal bit 0 of row_select in every cycle. A
  // host access never issues to an SRAM that the datapath reads in the same
  // cycle, so none issues while read_all is set.
  task automatic check_internal;
    logic [3:0] busy;
    if (u_dut.west_row_bank_q !== row_select[0] || u_dut.east_row_bank_q !== row_select[0]) begin
      fail($sformatf("row bank copies west %b east %b, row_select %b", u_dut.west_row_bank_q, u_dut.east_row_bank_q, row_select), CHECK_COPY);
    end
    copy_checks++;
    busy = read_all ? 4'b1111 : 4'(1 << read_row[1:0]);
    if (^u_dut.issue_q === 1'bx || (u_dut.issue_q & busy) != 4'd0) begin
      fail($sformatf("host issue %b with read_all %b and read_row bank %0d", u_dut.issue_q, read_all, read_row[1:0]), CHECK_ISSUE);
    end
    issue_checks++;
    if (read_all) begin
      issue_checks_read_all++;
    end
  endtask

  // Run one CLK_S cycle
  // Inputs change at the falling edge, so every value stands for the cycle
  // after the rising edge just passed, as a register of the slot counter would.
  task automatic step(input logic reset, input logic relock_allowed, input int host_mode);
    int  slot;
    logic near_wrap;

    // Take the edge into the model
    @(negedge clk);
    cycle++;
    slot = cycle % 8;
    next_row = row_after;
    read_row_now = read_row_after;
    read_all_now = read_all_after;
    history_next_row[slot] = next_row;
    history_read_row[slot] = read_row_now;
    history_read_all[slot] = read_all_now;

    // Check the outputs of the edge
    check_row();
    check_host();

    // Decide reset and relock for this cycle
    reset_now = reset;
    near_wrap = (next_row >= harmonic - 3) || (next_row <= 1);
    relock_now = 1'b0;
    if (relock_allowed && !reset && (cycle - last_relock >= RELOCK_GAP)) begin
      if (aim_relock && next_row == harmonic - 2) begin
        relock_now = 1'b1;
      end else begin
        relock_now = ($urandom_range(0, near_wrap ? 15 : 4 * harmonic - 1) == 0);
      end
    end
    if (relock_now || reset || next_row == harmonic - 2) begin
      aim_relock = 1'b0;
    end
    if (relock_now) begin
      last_relock = cycle;
      phase_relocks++;
    end
    if (!reset && !relock_now && next_row == harmonic - 1) begin
      phase_wraps++;
    end
    history_reset[slot] = reset_now;
    if (host_active && reset_now && cycle > access_start) begin
      access_reset_cycles++;
    end

    // Compute the slot counter outputs
    row_after = reset_now ? 0 : (relock_now ? 2 : (next_row + 1) % harmonic);
    read_row_after = reset_now ? 0 : (row_after + 2) % harmonic;
    read_all_after = reset_now;
    read_row = 11'(read_row_now);
    read_all = read_all_now;
    row_select = 2'(next_row);
    row_select_next = 2'(row_after);
    read_next_all = reset_now;
    read_next_bank = reset_now ? 2'($urandom_range(0, 3)) : 2'(read_row_after);

    // Check the table's bank copies and host issue
    if (!reset_now) begin
      datapath_started = 1'b1;
    end
    if (datapath_started) begin
      check_internal();
    end

    // Drive the host port
    host_drive(host_mode);
  endtask

  // Pick a random harmonic number with the given residue modulo 4
  function automatic int random_harmonic(input int residue);
    return 4 * $urandom_range(17, 510) + residue;
  endfunction

  // Print a latency histogram
  task automatic print_latency(input string name, input int counts [16], input int longest);
    string line;
    line = $sformatf("host %s latency (cycles:count)", name);
    for (int i = 0; i < 16; i++) begin
      if (counts[i] != 0) begin
        line = {line, $sformatf(" %0d:%0d", i, counts[i])};
      end
    end
    $display("%s, longest %0d", line, longest);
  endtask

  // Print the sweep table of one access type
  task automatic print_sweep(input int kind);
    string line;
    line = $sformatf("configuration reset in host %s (offset:trials/cut/inside)", {access_name(1'(kind)), "s"});
    for (int k = 0; k < SWEEP_OFFSETS; k++) begin
      line = {line, $sformatf(" %0d:%0d/%0d/%0d", k, sweep_tried[kind][k], sweep_cuts[kind][k], sweep_inside[kind][k])};
    end
    $display("%s, completed in %0d to %0d cycles", line, sweep_latency_min[kind], sweep_latency_max[kind]);
  endtask

  // Run the phases
  // Phase 0 fills the table at h = 2048 after the power-up resets. Every later
  // phase sets its h in a datapath reset, runs with random host traffic and
  // takes a second datapath reset in mid-run. h mod 4 takes 0, 1, 2 and 3 in
  // turn, at small, random and large h. The sweep phase cuts host accesses
  // with configuration resets instead. The last phase lets the last host
  // access finish.
  initial begin
    int   seed;
    int   phase_harmonic [PHASES];
    int   phase;
    int   phase_cycle;
    int   phase_length;
    int   first_reset;
    int   middle;
    int   middle_reset;
    int   failures_before;
    int   checks_before;
    int   reads_before;
    int   writes_before;
    logic reset;
    string line;
    logic last_phase;
    logic phase_over;
    int   host_mode;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int row = 0; row < ROWS; row++) begin
      model_word[row] = 64'd0;
      model_known[row] = 64'd0;
      old_word[row] = 64'd0;
      old_known[row] = 64'd0;
      mixed_until[row] = NEVER;
    end
    for (int i = 0; i < 16; i++) begin
      read_latency_count[i] = 0;
      write_latency_count[i] = 0;
    end
    for (int i = 0; i < CHECKS; i++) begin
      class_failures[i] = 0;
    end
    for (int k = 0; k < SWEEP_OFFSETS; k++) begin
      for (int kind = 0; kind < 2; kind++) begin
        sweep_tried[kind][k] = 0;
        sweep_cuts[kind][k] = 0;
        sweep_inside[kind][k] = 0;
      end
      sweep_new[k] = 0;
      sweep_old[k] = 0;
    end
    for (int aim = 0; aim < 4; aim++) begin
      sweep_aimed[aim] = 0;
    end
    sweep_latency_min[0] = PENDING;
    sweep_latency_min[1] = PENDING;
    sweep_latency_max[0] = 0;
    sweep_latency_max[1] = 0;
    phase_harmonic[0] = ROWS;
    phase_harmonic[1] = 64;
    phase_harmonic[2] = 65;
    phase_harmonic[3] = 66;
    phase_harmonic[4] = 67;
    for (int residue = 0; residue < 4; residue++) begin
      phase_harmonic[5 + residue] = random_harmonic(residue);
    end
    phase_harmonic[9] = 2048;
    phase_harmonic[10] = 2045;
    phase_harmonic[11] = 2046;
    phase_harmonic[12] = 2047;
    phase_harmonic[13] = 65;
    phase_harmonic[14] = 2047;
    $display("table bench: seed %0d", seed);

    phase = 0;
    phase_cycle = 0;
    phase_length = 0;
    first_reset = 12;
    middle = 20000;
    middle_reset = $urandom_range(8, 15);
    failures_before = 0;
    checks_before = 0;
    reads_before = 0;
    writes_before = 0;
    $display("fill: %0d rows at h=%0d with split byte strobes, datapath reset at the start and after cycle %0d", ROWS, harmonic, middle);
    forever begin
      last_phase = (phase == PHASES - 1);

      // Release the configuration reset inside the first datapath reset
      if (phase == 0 && phase_cycle == 6) begin
        cfg_rst_n = 1'b1;
      end

      // Run one cycle of the phase
      reset = !last_phase && ((phase_cycle < first_reset) || (phase_cycle >= middle && phase_cycle < middle + middle_reset));
      host_mode = last_phase ? HOST_IDLE : (phase == 0 ? HOST_FILL : (phase == SWEEP_PHASE ? HOST_SWEEP : HOST_RANDOM));
      step(reset, !reset && !last_phase, host_mode);
      if (reset && (phase_cycle == first_reset - 1 || phase_cycle == middle + middle_reset - 1)) begin
        phase_resets++;
      end
      phase_cycle++;

      // Close the phase
      if (phase == 0) begin
        phase_over = fill_done && !host_active && phase_cycle > middle + middle_reset;
      end else if (last_phase) begin
        phase_over = !host_active;
      end else if (phase == SWEEP_PHASE) begin
        phase_over = sweep_done && !host_active;
      end else begin
        phase_over = (phase_cycle == phase_length);
      end
      if (phase_over) begin
        host_class = CHECK_HOST;
        if (!last_phase) begin
          $display("  rows checked %0d, host reads %0d, host writes %0d, wraps %0d, relocks %0d, resets %0d, failures %0d",
                   row_checks - checks_before, host_reads - reads_before, host_writes - writes_before,
                   phase_wraps, phase_relocks, phase_resets, failures - failures_before);
        end
        phase++;
        if (phase == PHASES) begin
          break;
        end
        failures_before = failures;
        checks_before = row_checks;
        reads_before = host_reads;
        writes_before = host_writes;
        phase_wraps = 0;
        phase_relocks = 0;
        phase_resets = 0;
        phase_cycle = 0;
        harmonic = phase_harmonic[phase];
        first_reset = $urandom_range(8, 15);
        phase_length = first_reset + 4000 + 6 * harmonic;
        middle = $urandom_range(phase_length / 3, 2 * phase_length / 3);
        middle_reset = $urandom_range(8, 15);
        if (phase == SWEEP_PHASE) begin
          // Count host failures of the sweep against the configuration reset
          host_class = CHECK_CFG_RESET;
          middle = PENDING - 100;
          $display("phase %0d: h=%0d, configuration reset of %0d cycles at offsets 0 to %0d from host_start, %0d trials",
                   phase, harmonic, CFG_RESET_LENGTH, SWEEP_OFFSETS - 1, SWEEP_TRIALS);
        end else if (phase != PHASES - 1) begin
          $display("phase %0d: h=%0d (h mod 4 = %0d), %0d cycles, datapath reset at the start and after cycle %0d",
                   phase, harmonic, harmonic % 4, phase_length, middle);
        end
      end
    end

    // Summarize
    $display("rows checked %0d (%0d fully known, %0d in a write window), host reads %0d, host writes %0d, %0d across a datapath reset",
             row_checks, row_checks_full, row_checks_mixed, host_reads, host_writes, host_over_reset);
    $display("host accesses aimed at three reads of SRAM 0 in a row: %0d", aimed_accesses);
    print_latency("read", read_latency_count, read_latency_max);
    print_latency("write", write_latency_count, write_latency_max);
    print_sweep(0);
    print_sweep(1);
    line = "cut writes read back (offset:new/old)";
    for (int k = 0; k < SWEEP_OFFSETS; k++) begin
      line = {line, $sformatf(" %0d:%0d/%0d", k, sweep_new[k], sweep_old[k])};
    end
    $display("%s", line);
    $display("sweep accesses by aimed SRAM wait (none, 1, 2, 3): %0d %0d %0d %0d, %0d extra trials for uncovered offsets",
             sweep_aimed[0], sweep_aimed[1], sweep_aimed[2], sweep_aimed[3], sweep_extra);
    $display("first accesses after the configuration reset: %0d reads, %0d writes, %0d in the first cycle after it",
             first_reads, first_writes, first_at_release);
    $display("bank copy checks %0d, issue checks %0d (%0d with read_all)", copy_checks, issue_checks, issue_checks_read_all);
    if (row_checks_full == 0 || host_reads == 0 || copy_checks == 0 || issue_checks_read_all == 0) begin
      fail("nothing was checked", CHECK_HOST);
    end

    // Require every offset up to the longest access to fall inside one
    for (int kind = 0; kind < 2; kind++) begin
      if (sweep_latency_min[kind] == PENDING) begin
        fail($sformatf("no host %s completed before its configuration reset", access_name(1'(kind))), CHECK_CFG_RESET);
      end else begin
        for (int k = 0; k <= sweep_latency_max[kind] && k < SWEEP_OFFSETS; k++) begin
          if (sweep_inside[kind][k] == 0) begin
            fail($sformatf("no host %s had its configuration reset at offset %0d", access_name(1'(kind)), k), CHECK_CFG_RESET);
          end
        end
      end
    end
    $display("failures by check: row_data %0d, host %0d, configuration reset %0d, bank copies %0d, issue %0d",
             class_failures[CHECK_ROW], class_failures[CHECK_HOST], class_failures[CHECK_CFG_RESET],
             class_failures[CHECK_COPY], class_failures[CHECK_ISSUE]);
    if (failures == 0) begin
      $display("TABLE BENCH PASS");
      $finish;
    end else begin
      $display("TABLE BENCH FAIL %0d", failures);
      $fatal(1, "fill table bench failed");
    end
  end

endmodule
