// Decap probe logic
module decap_lane (clk, rst_n, in_sel, in_data, dout, addr, pattern, write, out_data, out_parity, out_flag);
  input clk;
  input rst_n;
  input in_sel;
  input [7:0] in_data;
  input [7:0] dout;
  output [8:0] addr;
  output [7:0] pattern;
  output write;
  output [7:0] out_data;
  output out_parity;
  output out_flag;

  wire [15:0] lfsr;
  wire [15:0] lfsr_n;
  wire [8:0] addr_n;
  wire [8:0] addr_next;
  wire [8:1] carry;
  wire [7:0] mixed;
  wire [7:0] capture;
  wire [7:0] out_data_n;
  wire [6:0] parity;
  wire feedback_a;
  wire feedback_b;
  wire feedback;
  wire flag_a;
  wire flag_b;
  wire flag_c;
  wire flag_d;
  wire flag;
  wire out_parity_n;
  wire out_flag_n;

  // Pattern and write strobe for the table
  sg13g2_buf_1 u_write (.X(write), .A(lfsr[0]));
  sg13g2_buf_1 u_pattern_0 (.X(pattern[0]), .A(lfsr[8]));
  sg13g2_buf_1 u_pattern_1 (.X(pattern[1]), .A(lfsr[9]));
  sg13g2_buf_1 u_pattern_2 (.X(pattern[2]), .A(lfsr[10]));
  sg13g2_buf_1 u_pattern_3 (.X(pattern[3]), .A(lfsr[11]));
  sg13g2_buf_1 u_pattern_4 (.X(pattern[4]), .A(lfsr[12]));
  sg13g2_buf_1 u_pattern_5 (.X(pattern[5]), .A(lfsr[13]));
  sg13g2_buf_1 u_pattern_6 (.X(pattern[6]), .A(lfsr[14]));
  sg13g2_buf_1 u_pattern_7 (.X(pattern[7]), .A(lfsr[15]));

  // Pattern register
  sg13g2_xor2_1 u_feedback_a (.X(feedback_a), .A(lfsr[15]), .B(lfsr[13]));
  sg13g2_xor2_1 u_feedback_b (.X(feedback_b), .A(lfsr[12]), .B(lfsr[10]));
  sg13g2_xnor2_1 u_feedback (.Y(feedback), .A(feedback_a), .B(feedback_b));
  sg13g2_dfrbp_1 u_lfsr_0 (.Q(lfsr[0]), .Q_N(lfsr_n[0]), .CLK(clk), .D(feedback), .RESET_B(rst_n));
  sg13g2_dfrbp_1 u_lfsr_1 (.Q(lfsr[1]), .Q_N(lfsr_n[1]), .CLK(clk), .D(lfsr[0]), .RESET_B(rst_n));
  sg13g2_dfrbp_1 u_lfsr_2 (.Q(lfsr[2]), .Q_N(lfsr_n[2]), .CLK(clk), .D(lfsr[1]), .RESET_B(rst_n));
  sg13g2_dfrbp_1 u_lfsr_3 (.Q(lfsr[3]), .Q_N(lfsr_n[3]), .CLK(clk), .D(lfsr[2]), .RESET_B(rst_n));
  sg13g2_dfrbp_1 u_lfsr_4 (.Q(lfsr[4]), .Q_N(lfsr_n[4]), .CLK(clk), .D(lfsr[3]), .RESET_B(rst_n));
  sg13g2_dfrbp_1 u_lfsr_5 (.Q(lfsr[5]), .Q_N(lfsr_n[5]), .CLK(clk), .D(lfsr[4]), .RESET_B(rst_n));
  sg13g2_dfrbp_1 u_lfsr_6 (.Q(lfsr[6]), .Q_N(lfsr_n[6]), .CLK(clk), .D(lfsr[5]), .RESET_B(rst_n));
  sg13g2_dfrbp_1 u_lfsr_7 (.Q(lfsr[7]), .Q_N(lfsr_n[7]), .CLK(clk), .D(lfsr[6]), .RESET_B(rst_n));
  sg13g2_dfrbp_1 u_lfsr_8 (.Q(lfsr[8]), .Q_N(lfsr_n[8]), .CLK(clk), .D(lfsr[7]), .RESET_B(rst_n));
  sg13g2_dfrbp_1 u_lfsr_9 (.Q(lfsr[9]), .Q_N(lfsr_n[9]), .CLK(clk), .D(lfsr[8]), .RESET_B(rst_n));
  sg13g2_dfrbp_1 u_lfsr_10 (.Q(lfsr[10]), .Q_N(lfsr_n[10]), .CLK(clk), .D(lfsr[9]), .RESET_B(rst_n));
  sg13g2_dfrbp_1 u_lfsr_11 (.Q(lfsr[11]), .Q_N(lfsr_n[11]), .CLK(clk), .D(lfsr[10]), .RESET_B(rst_n));
  sg13g2_dfrbp_1 u_lfsr_12 (.Q(lfsr[12]), .Q_N(lfsr_n[12]), .CLK(clk), .D(lfsr[11]), .RESET_B(rst_n));
  sg13g2_dfrbp_1 u_lfsr_13 (.Q(lfsr[13]), .Q_N(lfsr_n[13]), .CLK(clk), .D(lfsr[12]), .RESET_B(rst_n));
  sg13g2_dfrbp_1 u_lfsr_14 (.Q(lfsr[14]), .Q_N(lfsr_n[14]), .CLK(clk), .D(lfsr[13]), .RESET_B(rst_n));
  sg13g2_dfrbp_1 u_lfsr_15 (.Q(lfsr[15]), .Q_N(lfsr_n[15]), .CLK(clk), .D(lfsr[14]), .RESET_B(rst_n));

  // Address counter
  sg13g2_inv_1 u_addr_next_0 (.Y(addr_next[0]), .A(addr[0]));
  sg13g2_buf_1 u_carry_1 (.X(carry[1]), .A(addr[0]));
  sg13g2_and2_1 u_carry_2 (.X(carry[2]), .A(carry[1]), .B(addr[1]));
  sg13g2_and2_1 u_carry_3 (.X(carry[3]), .A(carry[2]), .B(addr[2]));
  sg13g2_and2_1 u_carry_4 (.X(carry[4]), .A(carry[3]), .B(addr[3]));
  sg13g2_and2_1 u_carry_5 (.X(carry[5]), .A(carry[4]), .B(addr[4]));
  sg13g2_and2_1 u_carry_6 (.X(carry[6]), .A(carry[5]), .B(addr[5]));
  sg13g2_and2_1 u_carry_7 (.X(carry[7]), .A(carry[6]), .B(addr[6]));
  sg13g2_and2_1 u_carry_8 (.X(carry[8]), .A(carry[7]), .B(addr[7]));
  sg13g2_xor2_1 u_addr_next_1 (.X(addr_next[1]), .A(addr[1]), .B(carry[1]));
  sg13g2_xor2_1 u_addr_next_2 (.X(addr_next[2]), .A(addr[2]), .B(carry[2]));
  sg13g2_xor2_1 u_addr_next_3 (.X(addr_next[3]), .A(addr[3]), .B(carry[3]));
  sg13g2_xor2_1 u_addr_next_4 (.X(addr_next[4]), .A(addr[4]), .B(carry[4]));
  sg13g2_xor2_1 u_addr_next_5 (.X(addr_next[5]), .A(addr[5]), .B(carry[5]));
  sg13g2_xor2_1 u_addr_next_6 (.X(addr_next[6]), .A(addr[6]), .B(carry[6]));
  sg13g2_xor2_1 u_addr_next_7 (.X(addr_next[7]), .A(addr[7]), .B(carry[7]));
  sg13g2_xor2_1 u_addr_next_8 (.X(addr_next[8]), .A(addr[8]), .B(carry[8]));
  sg13g2_dfrbp_1 u_addr_0 (.Q(addr[0]), .Q_N(addr_n[0]), .CLK(clk), .D(addr_next[0]), .RESET_B(rst_n));
  sg13g2_dfrbp_1 u_addr_1 (.Q(addr[1]), .Q_N(addr_n[1]), .CLK(clk), .D(addr_next[1]), .RESET_B(rst_n));
  sg13g2_dfrbp_1 u_addr_2 (.Q(addr[2]), .Q_N(addr_n[2]), .CLK(clk), .D(addr_next[2]), .RESET_B(rst_n));
  sg13g2_dfrbp_1 u_addr_3 (.Q(addr[3]), .Q_N(addr_n[3]), .CLK(clk), .D(addr_next[3]), .RESET_B(rst_n));
  sg13g2_dfrbp_1 u_addr_4 (.Q(addr[4]), .Q_N(addr_n[4]), .CLK(clk), .D(addr_next[4]), .RESET_B(rst_n));
  sg13g2_dfrbp_1 u_addr_5 (.Q(addr[5]), .Q_N(addr_n[5]), .CLK(clk), .D(addr_next[5]), .RESET_B(rst_n));
  sg13g2_dfrbp_1 u_addr_6 (.Q(addr[6]), .Q_N(addr_n[6]), .CLK(clk), .D(addr_next[6]), .RESET_B(rst_n));
  sg13g2_dfrbp_1 u_addr_7 (.Q(addr[7]), .Q_N(addr_n[7]), .CLK(clk), .D(addr_next[7]), .RESET_B(rst_n));
  sg13g2_dfrbp_1 u_addr_8 (.Q(addr[8]), .Q_N(addr_n[8]), .CLK(clk), .D(addr_next[8]), .RESET_B(rst_n));

  // Capture register
  sg13g2_xor2_1 u_mixed_0 (.X(mixed[0]), .A(out_data[0]), .B(in_data[0]));
  sg13g2_xor2_1 u_mixed_1 (.X(mixed[1]), .A(out_data[1]), .B(in_data[1]));
  sg13g2_xor2_1 u_mixed_2 (.X(mixed[2]), .A(out_data[2]), .B(in_data[2]));
  sg13g2_xor2_1 u_mixed_3 (.X(mixed[3]), .A(out_data[3]), .B(in_data[3]));
  sg13g2_xor2_1 u_mixed_4 (.X(mixed[4]), .A(out_data[4]), .B(in_data[4]));
  sg13g2_xor2_1 u_mixed_5 (.X(mixed[5]), .A(out_data[5]), .B(in_data[5]));
  sg13g2_xor2_1 u_mixed_6 (.X(mixed[6]), .A(out_data[6]), .B(in_data[6]));
  sg13g2_xor2_1 u_mixed_7 (.X(mixed[7]), .A(out_data[7]), .B(in_data[7]));
  sg13g2_mux2_1 u_capture_0 (.X(capture[0]), .A0(dout[0]), .A1(mixed[0]), .S(in_sel));
  sg13g2_mux2_1 u_capture_1 (.X(capture[1]), .A0(dout[1]), .A1(mixed[1]), .S(in_sel));
  sg13g2_mux2_1 u_capture_2 (.X(capture[2]), .A0(dout[2]), .A1(mixed[2]), .S(in_sel));
  sg13g2_mux2_1 u_capture_3 (.X(capture[3]), .A0(dout[3]), .A1(mixed[3]), .S(in_sel));
  sg13g2_mux2_1 u_capture_4 (.X(capture[4]), .A0(dout[4]), .A1(mixed[4]), .S(in_sel));
  sg13g2_mux2_1 u_capture_5 (.X(capture[5]), .A0(dout[5]), .A1(mixed[5]), .S(in_sel));
  sg13g2_mux2_1 u_capture_6 (.X(capture[6]), .A0(dout[6]), .A1(mixed[6]), .S(in_sel));
  sg13g2_mux2_1 u_capture_7 (.X(capture[7]), .A0(dout[7]), .A1(mixed[7]), .S(in_sel));
  sg13g2_dfrbp_1 u_out_0 (.Q(out_data[0]), .Q_N(out_data_n[0]), .CLK(clk), .D(capture[0]), .RESET_B(rst_n));
  sg13g2_dfrbp_1 u_out_1 (.Q(out_data[1]), .Q_N(out_data_n[1]), .CLK(clk), .D(capture[1]), .RESET_B(rst_n));
  sg13g2_dfrbp_1 u_out_2 (.Q(out_data[2]), .Q_N(out_data_n[2]), .CLK(clk), .D(capture[2]), .RESET_B(rst_n));
  sg13g2_dfrbp_1 u_out_3 (.Q(out_data[3]), .Q_N(out_data_n[3]), .CLK(clk), .D(capture[3]), .RESET_B(rst_n));
  sg13g2_dfrbp_1 u_out_4 (.Q(out_data[4]), .Q_N(out_data_n[4]), .CLK(clk), .D(capture[4]), .RESET_B(rst_n));
  sg13g2_dfrbp_1 u_out_5 (.Q(out_data[5]), .Q_N(out_data_n[5]), .CLK(clk), .D(capture[5]), .RESET_B(rst_n));
  sg13g2_dfrbp_1 u_out_6 (.Q(out_data[6]), .Q_N(out_data_n[6]), .CLK(clk), .D(capture[6]), .RESET_B(rst_n));
  sg13g2_dfrbp_1 u_out_7 (.Q(out_data[7]), .Q_N(out_data_n[7]), .CLK(clk), .D(capture[7]), .RESET_B(rst_n));

  // Parity of the capture register
  sg13g2_xor2_1 u_parity_0 (.X(parity[0]), .A(out_data[0]), .B(out_data[1]));
  sg13g2_xor2_1 u_parity_1 (.X(parity[1]), .A(out_data[2]), .B(out_data[3]));
  sg13g2_xor2_1 u_parity_2 (.X(parity[2]), .A(out_data[4]), .B(out_data[5]));
  sg13g2_xor2_1 u_parity_3 (.X(parity[3]), .A(out_data[6]), .B(out_data[7]));
  sg13g2_xor2_1 u_parity_4 (.X(parity[4]), .A(parity[0]), .B(parity[1]));
  sg13g2_xor2_1 u_parity_5 (.X(parity[5]), .A(parity[2]), .B(parity[3]));
  sg13g2_xnor2_1 u_parity_6 (.Y(parity[6]), .A(parity[4]), .B(parity[5]));
  sg13g2_dfrbp_1 u_out_parity (.Q(out_parity), .Q_N(out_parity_n), .CLK(clk), .D(parity[6]), .RESET_B(rst_n));

  // Flag when the capture register holds a marked pattern
  sg13g2_a21oi_1 u_flag_a (.Y(flag_a), .A1(out_data[0]), .A2(out_data[1]), .B1(out_data[2]));
  sg13g2_o21ai_1 u_flag_b (.Y(flag_b), .A1(out_data[3]), .A2(out_data[4]), .B1(out_data[5]));
  sg13g2_nand2_1 u_flag_c (.Y(flag_c), .A(out_data[6]), .B(flag_a));
  sg13g2_nor2_1 u_flag_d (.Y(flag_d), .A(out_data[7]), .B(flag_b));
  sg13g2_a22oi_1 u_flag (.Y(flag), .A1(flag_c), .A2(flag_d), .B1(lfsr[3]), .B2(addr[4]));
  sg13g2_dfrbp_1 u_out_flag (.Q(out_flag), .Q_N(out_flag_n), .CLK(clk), .D(flag), .RESET_B(rst_n));
endmodule

// Four lanes around one table SRAM
module decap_case (clk, rst_n, in_sel, in_data, out_data, out_parity, out_flag);
  input clk;
  input rst_n;
  input in_sel;
  input [7:0] in_data;
  output [31:0] out_data;
  output [3:0] out_parity;
  output [3:0] out_flag;

  wire [8:0] addr_0;
  wire [8:0] addr_1;
  wire [8:0] addr_2;
  wire [8:0] addr_3;
  wire [31:0] pattern;
  wire [3:0] write;
  wire [31:0] dout;
  wire read_enable;
  wire high;
  wire low;

  // Unused SRAM bits, which this probe leaves open
  wire [31:0] din_open;
  wire [31:0] dout_open;
  wire [31:0] mask_open;
  wire [8:0] bist_addr_open;
  wire [63:0] bist_din_open;
  wire [63:0] bist_mask_open;

  // Tie cells
  sg13g2_tiehi u_high (.L_HI(high));
  sg13g2_tielo u_low (.L_LO(low));

  // Lanes
  decap_lane u_lane_0 (.clk(clk), .rst_n(rst_n), .in_sel(in_sel), .in_data(in_data), .dout(dout[7:0]),
    .addr(addr_0), .pattern(pattern[7:0]), .write(write[0]),
    .out_data(out_data[7:0]), .out_parity(out_parity[0]), .out_flag(out_flag[0]));
  decap_lane u_lane_1 (.clk(clk), .rst_n(rst_n), .in_sel(in_sel), .in_data(out_data[7:0]), .dout(dout[15:8]),
    .addr(addr_1), .pattern(pattern[15:8]), .write(write[1]),
    .out_data(out_data[15:8]), .out_parity(out_parity[1]), .out_flag(out_flag[1]));
  decap_lane u_lane_2 (.clk(clk), .rst_n(rst_n), .in_sel(in_sel), .in_data(out_data[15:8]), .dout(dout[23:16]),
    .addr(addr_2), .pattern(pattern[23:16]), .write(write[2]),
    .out_data(out_data[23:16]), .out_parity(out_parity[2]), .out_flag(out_flag[2]));
  decap_lane u_lane_3 (.clk(clk), .rst_n(rst_n), .in_sel(in_sel), .in_data(out_data[23:16]), .dout(dout[31:24]),
    .addr(addr_3), .pattern(pattern[31:24]), .write(write[3]),
    .out_data(out_data[31:24]), .out_parity(out_parity[3]), .out_flag(out_flag[3]));

  // Table SRAM, written on odd patterns of the first lane and read on even ones
  sg13g2_inv_1 u_read_enable (.Y(read_enable), .A(write[0]));
  RM_IHPSG13_1P_512x64_c2_bm_bist u_table (
    .A_CLK(clk), .A_MEN(high), .A_WEN(write[0]), .A_REN(read_enable),
    .A_ADDR(addr_0), .A_DIN({din_open, pattern}), .A_DLY(high),
    .A_DOUT({dout_open, dout}), .A_BM({mask_open, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high, high}),
    .A_BIST_CLK(low), .A_BIST_EN(low), .A_BIST_MEN(low), .A_BIST_WEN(low), .A_BIST_REN(low),
    .A_BIST_ADDR(bist_addr_open), .A_BIST_DIN(bist_din_open), .A_BIST_BM(bist_mask_open));
endmodule
