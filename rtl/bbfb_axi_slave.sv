// AXI4-Lite slave

module bbfb_axi_slave (
  input  logic        clk_cfg,
  input  logic        cfg_rst_n,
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
  output logic        host_start,
  output logic        host_write,
  output logic [15:0] host_address,
  output logic [31:0] host_wdata,
  output logic [3:0]  host_strb,
  input  logic        host_done,
  input  logic        host_error,
  input  logic [31:0] host_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        address_held_q;
  logic        data_held_q;
  logic        read_held_q;
  logic        write_started_q;
  logic        read_started_q;
  logic        active_q;
  logic        read_turn_q;
  logic [15:0] write_address_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strb_q;
  logic [15:0] read_address_q;

  logic        address_held_next;
  logic        data_held_next;
  logic        read_held_next;
  logic        write_ready_to_start;
  logic        read_ready_to_start;
  logic        start_write;
  logic        start_read;

  // Hold each accepted channel until its response has been taken
  assign address_held_next = (address_held_q | (s_axi_awvalid & s_axi_awready)) & ~(s_axi_bvalid & s_axi_bready);
  assign data_held_next = (data_held_q | (s_axi_wvalid & s_axi_wready)) & ~(s_axi_bvalid & s_axi_bready);
  assign read_held_next = (read_held_q | (s_axi_arvalid & s_axi_arready)) & ~(s_axi_rvalid & s_axi_rready);

  // Offer ready from registers while the channel holds nothing
  // The readies rise at the first CLK_CFG edge after a reset, before any valid is seen, and come straight from registers for the port budget.
  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      address_held_q <= 1'b0;
      data_held_q <= 1'b0;
      read_held_q <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      write_address_q <= 16'd0;
      write_data_q <= 32'd0;
      write_strb_q <= 4'd0;
      read_address_q <= 16'd0;
    end else begin
      address_held_q <= address_held_next;
      data_held_q <= data_held_next;
      read_held_q <= read_held_next;
      s_axi_awready <= ~address_held_next;
      s_axi_wready <= ~data_held_next;
      s_axi_arready <= ~read_held_next;
      if (s_axi_awvalid && s_axi_awready) begin
        write_address_q <= s_axi_awaddr;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        write_data_q <= s_axi_wdata;
        write_strb_q <= s_axi_wstrb;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        read_address_q <= s_axi_araddr;
      end
    end
  end

  // Run one transfer at a time, alternating when a read and a write wait together
  assign write_ready_to_start = address_held_q & data_held_q & ~write_started_q;
  assign read_ready_to_start = read_held_q & ~read_started_q;
  assign start_write = ~active_q & write_ready_to_start & ~(read_ready_to_start & read_turn_q);
  assign start_read = ~active_q & read_ready_to_start & ~start_write;

  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      write_started_q <= 1'b0;
      read_started_q <= 1'b0;
      active_q <= 1'b0;
      read_turn_q <= 1'b0;
      host_start <= 1'b0;
      host_write <= 1'b0;
      host_address <= 16'd0;
      host_wdata <= 32'd0;
      host_strb <= 4'd0;
    end else begin
      host_start <= 1'b0;
      if (start_write) begin
        write_started_q <= 1'b1;
        active_q <= 1'b1;
        read_turn_q <= 1'b1;
        host_start <= 1'b1;
        host_write <= 1'b1;
        host_address <= write_address_q;
        host_wdata <= write_data_q;
        host_strb <= write_strb_q;
      end
      if (start_read) begin
        read_started_q <= 1'b1;
        active_q <= 1'b1;
        read_turn_q <= 1'b0;
        host_start <= 1'b1;
        host_write <= 1'b0;
        host_address <= read_address_q;
      end
      if (host_done) begin
        active_q <= 1'b0;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        write_started_q <= 1'b0;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        read_started_q <= 1'b0;
      end
    end
  end

  // Return the response once the transfer is done
  always_ff @(posedge clk_cfg or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= 32'd0;
    end else begin
      if (s_axi_bvalid && s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
      if (host_done && host_write) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= host_error ? RESP_SLVERR : RESP_OKAY;
      end
      if (host_done && !host_write) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= host_error ? RESP_SLVERR : RESP_OKAY;
        s_axi_rdata <= host_error ? 32'd0 : host_rdata;
      end
    end
  end

endmodule
