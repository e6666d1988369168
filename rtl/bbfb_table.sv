// Fill table

module bbfb_table (
  input  logic        clk,
  input  logic        cfg_rst_n,
  input  logic        scan_mode,
  input  logic [10:0] read_row,
  input  logic        read_all,
  input  logic [1:0]  read_next_bank,
  input  logic        read_next_all,
  input  logic [1:0]  row_select,
  input  logic [1:0]  row_select_next,
  output logic [63:0] row_data,
  input  logic        host_start,
  input  logic        host_write,
  input  logic [10:0] host_row,
  input  logic        host_half,
  input  logic [31:0] host_wdata,
  input  logic [3:0]  host_strb,
  output logic        host_done,
  output logic [31:0] host_rdata
);

  logic        pending_q;
  logic [3:0]  issue_q;
  logic        issue_write_q;
  logic [8:0]  bus_address_q;
  logic [3:0]  bus_half_q;
  logic [31:0] bus_data_q;
  logic [3:0]  bus_strb_q;
  logic        bus_pair_q;
  logic        west_host_bank_q;
  logic        east_host_bank_q;
  logic        west_row_bank_q;
  logic        east_row_bank_q;
  logic        read_wait1_q;
  logic        read_wait2_q;

  logic [63:0] read_data [4];
  logic [63:0] output_q [4];
  logic [63:0] west_row_word;
  logic [63:0] east_row_word;
  logic [31:0] host_half_word [4];
  logic [31:0] west_host_word;
  logic [31:0] east_host_word;
  logic        bank_free;

  // Wait for a cycle in which the datapath reads another SRAM
  assign bank_free = ~read_next_all & (read_next_bank != host_row[1:0]);

  // Issue the host access onto the shared bus
  // The request fields stay stable until done, and a reset clears the issue register only between edges.
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      pending_q <= 1'b0;
      issue_q <= 4'd0;
      issue_write_q <= 1'b0;
      bus_address_q <= 9'd0;
      bus_half_q <= 4'd0;
      bus_data_q <= 32'd0;
      bus_strb_q <= 4'd0;
      bus_pair_q <= 1'b0;
      west_host_bank_q <= 1'b0;
      east_host_bank_q <= 1'b0;
    end else begin
      issue_q <= 4'd0;
      if (host_start) begin
        pending_q <= 1'b1;
      end
      if (pending_q && bank_free) begin
        pending_q <= 1'b0;
        issue_q <= 4'b0001 << host_row[1:0];
        issue_write_q <= host_write;
        bus_address_q <= host_row[10:2];
        bus_half_q <= {4{host_half}};
        bus_data_q <= host_wdata;
        bus_strb_q <= host_strb;
        bus_pair_q <= host_row[1];
        west_host_bank_q <= host_row[0];
        east_host_bank_q <= host_row[0];
      end
    end
  end

  // Select the datapath or the host at each SRAM
  logic [3:0]  enable;
  logic [3:0]  write;
  logic [3:0]  read;
  logic [8:0]  address [4];
  logic [63:0] write_mask [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic        datapath_read;
    logic [31:0] half_mask;

    assign datapath_read = read_all | (read_row[1:0] == 2'(bank));
    assign enable[bank] = datapath_read | issue_q[bank];
    assign write[bank] = issue_q[bank] & issue_write_q;
    assign read[bank] = datapath_read | (issue_q[bank] & ~issue_write_q);
    assign address[bank] = issue_q[bank] ? bus_address_q : read_row[10:2];

    // Expand the byte strobes into bit masks at the SRAM
    // Each SRAM's half copy selects its masks, so the expansion stands at each
    // SRAM and only the strobes and the copy reach it. The masks are not
    // gated by the SRAM's write, which would put the issue decision on a
    // path to the far SRAMs' pins.
    assign half_mask = {{8{bus_strb_q[3]}}, {8{bus_strb_q[2]}}, {8{bus_strb_q[1]}}, {8{bus_strb_q[0]}}};
    assign write_mask[bank] = bus_half_q[bank] ? {half_mask, 32'd0} : {32'd0, half_mask};

    // Register the SRAM output
    // The macro holds its last read word, so the register loads every cycle and needs no enable.
    always_ff @(posedge clk) begin
      output_q[bank] <= read_data[bank];
    end
  end

  // Place the four SRAMs
  bbfb_table_ram u_ram0 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (enable[0]),
    .write      (write[0]),
    .read       (read[0]),
    .address    (address[0]),
    .write_data ({bus_data_q, bus_data_q}),
    .write_mask (write_mask[0]),
    .read_data  (read_data[0])
  );

  bbfb_table_ram u_ram1 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (enable[1]),
    .write      (write[1]),
    .read       (read[1]),
    .address    (address[1]),
    .write_data ({bus_data_q, bus_data_q}),
    .write_mask (write_mask[1]),
    .read_data  (read_data[1])
  );

  bbfb_table_ram u_ram2 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (enable[2]),
    .write      (write[2]),
    .read       (read[2]),
    .address    (address[2]),
    .write_data ({bus_data_q, bus_data_q}),
    .write_mask (write_mask[2]),
    .read_data  (read_data[2])
  );

  bbfb_table_ram u_ram3 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (enable[3]),
    .write      (write[3]),
    .read       (read[3]),
    .address    (address[3]),
    .write_data ({bus_data_q, bus_data_q}),
    .write_mask (write_mask[3]),
    .read_data  (read_data[3])
  );

  // Copy the row's bank bit for each SRAM pair
  // Each pair selects its word with a register of its own, so synthesis keeps
  // the pair's select next to the pair instead of one four-way select at the
  // centre, and one 64-bit word per pair runs to the centre.
  always_ff @(posedge clk) begin
    west_row_bank_q <= row_select_next[0];
    east_row_bank_q <= row_select_next[0];
  end

  // Select the row's word at each SRAM pair
  assign west_row_word = west_row_bank_q ? output_q[1] : output_q[0];
  assign east_row_word = east_row_bank_q ? output_q[3] : output_q[2];

  // Register the row of the next group at the centre
  always_ff @(posedge clk) begin
    row_data <= row_select[1] ? east_row_word : west_row_word;
  end

  // Select the host's half at each SRAM
  // Each SRAM has its own copy of the half bit, so that synthesis cannot fold
  // the half and the pair's bank into one four-way select across two SRAMs.
  for (genvar bank = 0; bank < 4; bank++) begin : g_half
    assign host_half_word[bank] = bus_half_q[bank] ? output_q[bank][63:32] : output_q[bank][31:0];
  end

  // Select the host word at each SRAM pair
  assign west_host_word = west_host_bank_q ? host_half_word[1] : host_half_word[0];
  assign east_host_word = east_host_bank_q ? host_half_word[3] : host_half_word[2];

  // Return host reads two cycles after the SRAM access
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      read_wait1_q <= 1'b0;
      read_wait2_q <= 1'b0;
      host_done <= 1'b0;
      host_rdata <= 32'd0;
    end else begin
      read_wait1_q <= (issue_q != 4'd0) & ~issue_write_q;
      read_wait2_q <= read_wait1_q;
      host_done <= ((issue_q != 4'd0) & issue_write_q) | read_wait2_q;
      if (read_wait2_q) begin
        host_rdata <= bus_pair_q ? east_host_word : west_host_word;
      end
    end
  end

endmodule
