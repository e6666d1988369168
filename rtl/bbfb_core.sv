// Bunch-by-bunch feedback core

module bbfb_core (
  input  logic        clk_s,
  input  logic        rst_s_n,
  input  logic        rst_cfg_n,
  input  logic [47:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_rev,
  output logic [55:0] kick_data,
  output logic        kick_valid,
  output logic        cfg_clk,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  input  logic        tck,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int TAPS = 8;

  // Clocks and resets
  logic        clk;
  logic        clk_cfg;
  logic        rst_s_sync_n;
  logic        rst_cfg_sync_n;
  logic        cfg_phase;

  // Host side
  logic        host_start;
  logic        host_write;
  logic [15:0] host_address;
  logic [31:0] host_wdata;
  logic [3:0]  host_strb;
  logic        host_done;
  logic        host_error;
  logic [31:0] host_rdata;
  logic [11:0] harmonic;
  logic        harmonic_programmed;
  logic        harmonic_write_cfg;
  logic        harmonic_write;
  logic [4:0]  latency;
  logic        request;
  logic        acknowledge;
  logic [31:0] acknowledge_rdata;

  // Status
  logic [31:0] status_word;
  logic [15:0] relocks;
  logic [15:0] skid_drops;
  logic [15:0] late_kicks;
  logic        status_clear;
  logic        relocks_clear;
  logic        drops_clear;
  logic        late_clear;
  logic [7:0]  clear_mask;

  // Lane configuration bus
  logic [3:0]  cfg_we;
  logic [5:0]  cfg_addr;
  logic [15:0] cfg_wdata;
  logic [15:0] cfg_rdata [4];

  // Table access
  logic        table_start;
  logic        table_write;
  logic [10:0] table_row;
  logic        table_half;
  logic [31:0] table_wdata;
  logic [3:0]  table_strb;
  logic        table_done;
  logic [31:0] table_rdata;

  // Slot counter
  logic        group_valid;
  logic [3:0]  group_sequence;
  logic        group_eligible;
  logic        skid_keep;
  logic [1:0]  row_select;
  logic [1:0]  row_select_next;
  logic [10:0] read_row;
  logic        read_all;
  logic [1:0]  read_next_bank;
  logic        read_next_all;
  logic        row_first;
  logic        row_last;
  logic        pass_abort;
  logic        pass_start_ok;
  logic [11:0] fill_limit;
  logic        locked;
  logic        relock_event;
  logic        sweep_busy;
  logic [63:0] row_data;
  logic [3:0]  overload;

  // Scheduler and lanes
  logic [3:0]  slot_valid;
  logic [31:0] slot_word [4];
  logic [1:0]  drop_count;
  logic [3:0]  lane_in_valid;
  logic [11:0] lane_in_sample [4];
  logic [8:0]  lane_in_index [4];
  logic [1:0]  lane_in_coef_set [4];
  logic [3:0]  lane_in_drive;
  logic [5:0]  lane_in_tag [4];
  logic [3:0]  lane_out_valid;
  logic [13:0] lane_out_kick [4];
  logic [5:0]  lane_out_tag [4];
  logic [3:0]  late;

  // Generate the clocks and synchronize the resets
  bbfb_clocks u_clocks (
    .clk_s          (clk_s),
    .tck            (tck),
    .scan_mode      (scan_mode),
    .rst_s_n        (rst_s_n),
    .rst_cfg_n      (rst_cfg_n),
    .clk            (clk),
    .clk_cfg        (clk_cfg),
    .rst_s_sync_n   (rst_s_sync_n),
    .rst_cfg_sync_n (rst_cfg_sync_n),
    .cfg_phase      (cfg_phase)
  );

  // Forward CLK_CFG to the host
  assign cfg_clk = clk_cfg;

  // Terminate the AXI port at the west edge
  bbfb_axi_slave u_axi (
    .clk_cfg       (clk_cfg),
    .cfg_rst_n     (rst_cfg_sync_n),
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
    .host_start    (host_start),
    .host_write    (host_write),
    .host_address  (host_address),
    .host_wdata    (host_wdata),
    .host_strb     (host_strb),
    .host_done     (host_done),
    .host_error    (host_error),
    .host_rdata    (host_rdata)
  );

  // Decode the registers on CLK_CFG
  bbfb_regfile #(
    .TAPS (TAPS)
  ) u_regfile (
    .clk_cfg             (clk_cfg),
    .cfg_rst_n           (rst_cfg_sync_n),
    .host_start          (host_start),
    .host_write          (host_write),
    .host_address        (host_address),
    .host_wdata          (host_wdata),
    .host_done           (host_done),
    .host_error          (host_error),
    .host_rdata          (host_rdata),
    .harmonic            (harmonic),
    .harmonic_programmed (harmonic_programmed),
    .harmonic_write      (harmonic_write_cfg),
    .latency             (latency),
    .request             (request),
    .acknowledge         (acknowledge),
    .acknowledge_rdata   (acknowledge_rdata)
  );

  // Act on a HARMONIC write in the first CLK_S cycle of its CLK_CFG cycle only
  assign harmonic_write = harmonic_write_cfg & ~cfg_phase;

  // Carry host accesses into CLK_S
  bbfb_host_bridge u_bridge (
    .clk               (clk),
    .cfg_rst_n         (rst_cfg_sync_n),
    .datapath_ready    (rst_s_sync_n),
    .request           (request),
    .request_write     (host_write),
    .request_address   (host_address),
    .request_wdata     (host_wdata),
    .request_strb      (host_strb),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata),
    .status_word       (status_word),
    .relocks           (relocks),
    .skid_drops        (skid_drops),
    .late_kicks        (late_kicks),
    .status_clear      (status_clear),
    .relocks_clear     (relocks_clear),
    .drops_clear       (drops_clear),
    .late_clear        (late_clear),
    .clear_mask        (clear_mask),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata),
    .table_start       (table_start),
    .table_write       (table_write),
    .table_row         (table_row),
    .table_half        (table_half),
    .table_wdata       (table_wdata),
    .table_strb        (table_strb),
    .table_done        (table_done),
    .table_rdata       (table_rdata)
  );

  // Count rows and lock to the revolution marker
  bbfb_slot_counter u_counter (
    .clk                 (clk),
    .rst_n               (rst_s_sync_n),
    .cfg_rst_n           (rst_cfg_sync_n),
    .smp_valid           (smp_valid),
    .smp_rev             (smp_rev),
    .harmonic            (harmonic),
    .harmonic_programmed (harmonic_programmed),
    .harmonic_write      (harmonic_write),
    .group_valid         (group_valid),
    .group_sequence      (group_sequence),
    .group_eligible      (group_eligible),
    .skid_keep           (skid_keep),
    .row_select          (row_select),
    .row_select_next     (row_select_next),
    .read_row            (read_row),
    .read_all            (read_all),
    .read_next_bank      (read_next_bank),
    .read_next_all       (read_next_all),
    .row_first           (row_first),
    .row_last            (row_last),
    .pass_abort          (pass_abort),
    .pass_start_ok       (pass_start_ok),
    .fill_limit          (fill_limit),
    .locked              (locked),
    .relock_event        (relock_event),
    .sweep_busy          (sweep_busy)
  );

  // Read the fill table ahead of the samples
  bbfb_table u_table (
    .clk             (clk),
    .cfg_rst_n       (rst_cfg_sync_n),
    .scan_mode       (scan_mode),
    .read_row        (read_row),
    .read_all        (read_all),
    .read_next_bank  (read_next_bank),
    .read_next_all   (read_next_all),
    .row_select      (row_select),
    .row_select_next (row_select_next),
    .row_data        (row_data),
    .host_start      (table_start),
    .host_write      (table_write),
    .host_row        (table_row),
    .host_half       (table_half),
    .host_wdata      (table_wdata),
    .host_strb       (table_strb),
    .host_done       (table_done),
    .host_rdata      (table_rdata)
  );

  // Check the fill rule over complete passes
  bbfb_fill_monitor u_fill (
    .clk           (clk),
    .rst_n         (rst_s_sync_n),
    .row_data      (row_data),
    .row_first     (row_first),
    .row_last      (row_last),
    .pass_abort    (pass_abort),
    .pass_start_ok (pass_start_ok),
    .fill_limit    (fill_limit),
    .overload      (overload)
  );

  // Grant the banks
  bbfb_scheduler u_scheduler (
    .clk            (clk),
    .rst_n          (rst_s_sync_n),
    .smp_data       (smp_data),
    .row_data       (row_data),
    .group_eligible (group_eligible),
    .skid_keep      (skid_keep),
    .group_sequence (group_sequence),
    .slot_valid     (slot_valid),
    .slot_word      (slot_word),
    .drop_count     (drop_count)
  );

  // Route the grants to the lanes
  bbfb_crossbar u_crossbar (
    .slot_valid    (slot_valid),
    .slot_word     (slot_word),
    .lane_valid    (lane_in_valid),
    .lane_sample   (lane_in_sample),
    .lane_index    (lane_in_index),
    .lane_coef_set (lane_in_coef_set),
    .lane_drive    (lane_in_drive),
    .lane_tag      (lane_in_tag)
  );

  // Filter in four lanes
  // Each top chain starts with a lane chain, so a lane's scan inputs come straight from the top's scan inputs.
  bbfb_lane u_lane0 (
    .clk         (clk),
    .rst_n       (rst_s_sync_n),
    .cfg_rst_n   (rst_cfg_sync_n),
    .in_valid    (lane_in_valid[0]),
    .in_sample   (lane_in_sample[0]),
    .in_index    (lane_in_index[0]),
    .in_coef_set (lane_in_coef_set[0]),
    .in_drive    (lane_in_drive[0]),
    .in_tag      (lane_in_tag[0]),
    .out_valid   (lane_out_valid[0]),
    .out_kick    (lane_out_kick[0]),
    .out_tag     (lane_out_tag[0]),
    .cfg_we      (cfg_we[0]),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[0]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    ()
  );

  bbfb_lane u_lane1 (
    .clk         (clk),
    .rst_n       (rst_s_sync_n),
    .cfg_rst_n   (rst_cfg_sync_n),
    .in_valid    (lane_in_valid[1]),
    .in_sample   (lane_in_sample[1]),
    .in_index    (lane_in_index[1]),
    .in_coef_set (lane_in_coef_set[1]),
    .in_drive    (lane_in_drive[1]),
    .in_tag      (lane_in_tag[1]),
    .out_valid   (lane_out_valid[1]),
    .out_kick    (lane_out_kick[1]),
    .out_tag     (lane_out_tag[1]),
    .cfg_we      (cfg_we[1]),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[1]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    ()
  );

  bbfb_lane u_lane2 (
    .clk         (clk),
    .rst_n       (rst_s_sync_n),
    .cfg_rst_n   (rst_cfg_sync_n),
    .in_valid    (lane_in_valid[2]),
    .in_sample   (lane_in_sample[2]),
    .in_index    (lane_in_index[2]),
    .in_coef_set (lane_in_coef_set[2]),
    .in_drive    (lane_in_drive[2]),
    .in_tag      (lane_in_tag[2]),
    .out_valid   (lane_out_valid[2]),
    .out_kick    (lane_out_kick[2]),
    .out_tag     (lane_out_tag[2]),
    .cfg_we      (cfg_we[2]),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[2]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    ()
  );

  bbfb_lane u_lane3 (
    .clk         (clk),
    .rst_n       (rst_s_sync_n),
    .cfg_rst_n   (rst_cfg_sync_n),
    .in_valid    (lane_in_valid[3]),
    .in_sample   (lane_in_sample[3]),
    .in_index    (lane_in_index[3]),
    .in_coef_set (lane_in_coef_set[3]),
    .in_drive    (lane_in_drive[3]),
    .in_tag      (lane_in_tag[3]),
    .out_valid   (lane_out_valid[3]),
    .out_kick    (lane_out_kick[3]),
    .out_tag     (lane_out_tag[3]),
    .cfg_we      (cfg_we[3]),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[3]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    ()
  );

  // Release the kicks in bucket order
  bbfb_reorder u_reorder (
    .clk            (clk),
    .rst_n          (rst_s_sync_n),
    .cfg_rst_n      (rst_cfg_sync_n),
    .latency        (latency),
    .group_valid    (group_valid),
    .group_sequence (group_sequence),
    .lane_valid     (lane_out_valid),
    .lane_kick      (lane_out_kick),
    .lane_tag       (lane_out_tag),
    .kick_data      (kick_data),
    .kick_valid     (kick_valid),
    .late           (late)
  );

  // Collect the status
  bbfb_status u_status (
    .clk                 (clk),
    .rst_n               (rst_s_sync_n),
    .locked              (locked),
    .harmonic_programmed (harmonic_programmed),
    .sweep_busy          (sweep_busy),
    .relock_event        (relock_event),
    .drop_count          (drop_count),
    .late                (late),
    .overload            (overload),
    .status_clear        (status_clear),
    .relocks_clear       (relocks_clear),
    .drops_clear         (drops_clear),
    .late_clear          (late_clear),
    .clear_mask          (clear_mask),
    .status_word         (status_word),
    .relocks             (relocks),
    .skid_drops          (skid_drops),
    .late_kicks          (late_kicks)
  );

  // Leave the scan chains to be stitched after synthesis
  assign scan_out = 8'd0;

endmodule
