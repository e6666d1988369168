// Host bridge into CLK_S

module bbfb_host_bridge (
  input  logic        clk,
  input  logic        cfg_rst_n,
  input  logic        datapath_ready,
  input  logic        request,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_wdata,
  input  logic [3:0]  request_strb,
  output logic        acknowledge,
  output logic [31:0] acknowledge_rdata,
  input  logic [31:0] status_word,
  input  logic [15:0] relocks,
  input  logic [15:0] skid_drops,
  input  logic [15:0] late_kicks,
  output logic        status_clear,
  output logic        relocks_clear,
  output logic        drops_clear,
  output logic        late_clear,
  output logic [7:0]  clear_mask,
  output logic [3:0]  cfg_we,
  output logic [5:0]  cfg_addr,
  output logic [15:0] cfg_wdata,
  input  logic [15:0] cfg_rdata [4],
  output logic        table_start,
  output logic        table_write,
  output logic [10:0] table_row,
  output logic        table_half,
  output logic [31:0] table_wdata,
  output logic [3:0]  table_strb,
  input  logic        table_done,
  input  logic [31:0] table_rdata
);

  logic        busy_q;
  logic [1:0]  step_q;
  logic        op_write_q;
  logic [15:0] op_address_q;

  logic        start;
  logic        is_status;
  logic        is_relocks;
  logic        is_drops;
  logic        is_late;
  logic        is_lane;
  logic        is_table;
  logic        op_is_lane;
  logic        op_is_table;
  logic        finish;
  logic [31:0] read_value;

  // Decode the CLK_S targets
  // The CLK_CFG side sends only addresses that it has checked.
  assign is_status = (request_address[15:2] == 14'h0003);
  assign is_relocks = (request_address[15:2] == 14'h0004);
  assign is_drops = (request_address[15:2] == 14'h0005);
  assign is_late = (request_address[15:2] == 14'h0006);
  assign is_lane = (request_address[15:10] == 6'b010000);
  assign is_table = request_address[15];

  // Take a new request only outside the datapath reset
  assign start = request & ~busy_q & ~acknowledge & datapath_ready;

  // Start the target access
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      busy_q <= 1'b0;
      step_q <= 2'd0;
      op_write_q <= 1'b0;
      op_address_q <= 16'd0;
      status_clear <= 1'b0;
      relocks_clear <= 1'b0;
      drops_clear <= 1'b0;
      late_clear <= 1'b0;
      clear_mask <= 8'd0;
      cfg_we <= 4'd0;
      cfg_addr <= 6'd0;
      cfg_wdata <= 16'd0;
      table_start <= 1'b0;
      table_write <= 1'b0;
      table_row <= 11'd0;
      table_half <= 1'b0;
      table_wdata <= 32'd0;
      table_strb <= 4'd0;
    end else begin
      status_clear <= 1'b0;
      relocks_clear <= 1'b0;
      drops_clear <= 1'b0;
      late_clear <= 1'b0;
      cfg_we <= 4'd0;
      table_start <= 1'b0;
      if (busy_q && (step_q != 2'd3)) begin
        step_q <= step_q + 2'd1;
      end
      if (busy_q && finish) begin
        busy_q <= 1'b0;
      end
      if (start) begin
        busy_q <= 1'b1;
        step_q <= 2'd0;
        op_write_q <= request_write;
        op_address_q <= request_address;
        status_clear <= request_write & is_status;
        relocks_clear <= request_write & is_relocks;
        drops_clear <= request_write & is_drops;
        late_clear <= request_write & is_late;
        clear_mask <= request_wdata[15:8];
        cfg_we <= {4{request_write & is_lane}} & (4'b0001 << request_address[9:8]);
        cfg_addr <= request_address[7:2];
        cfg_wdata <= request_wdata[15:0];
        table_start <= is_table;
        table_write <= request_write;
        table_row <= request_address[13:3];
        table_half <= request_address[2];
        table_wdata <= request_wdata;
        table_strb <= request_strb;
      end
    end
  end

  // Finish tables on their done, lane reads once the lane's address and read registers have both loaded, and the rest at once
  assign op_is_lane = (op_address_q[15:10] == 6'b010000);
  assign op_is_table = op_address_q[15];
  assign finish = op_is_table ? table_done : ((op_is_lane & ~op_write_q) ? (step_q == 2'd2) : 1'b1);

  // Select the read value
  always_comb begin
    read_value = 32'd0;
    if (op_is_table) begin
      read_value = table_rdata;
    end else if (op_is_lane) begin
      read_value = {16'd0, cfg_rdata[op_address_q[9:8]]};
    end else if (op_address_q[4:2] == 3'd3) begin
      read_value = status_word;
    end else if (op_address_q[4:2] == 3'd4) begin
      read_value = {16'd0, relocks};
    end else if (op_address_q[4:2] == 3'd5) begin
      read_value = {16'd0, skid_drops};
    end else if (op_address_q[4:2] == 3'd6) begin
      read_value = {16'd0, late_kicks};
    end
  end

  // Hold the completion until the request is withdrawn
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      acknowledge <= 1'b0;
      acknowledge_rdata <= 32'd0;
    end else if (busy_q && finish) begin
      acknowledge <= 1'b1;
      acknowledge_rdata <= op_write_q ? 32'd0 : read_value;
    end else if (!request) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
