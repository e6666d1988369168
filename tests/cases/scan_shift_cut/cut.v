// Two scan chains with chain 1 cut after its first flop

module cut_pair (clk, rst_n, scan_en, scan_mode, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input scan_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire a0;
 wire a1;
 wire b0;
 wire b1;

 sg13g2_sdfrbpq_1 chain0_flop0 (.Q(a0), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain0_flop1 (.Q(a1), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(a0), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain0_flop2 (.Q(scan_out[0]), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(a1), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain1_flop0 (.Q(b0), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain1_flop1 (.Q(b1), .CLK(clk), .D(b0), .RESET_B(rst_n), .SCD(1'b0), .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain1_flop2 (.Q(scan_out[1]), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(b1), .SCE(scan_en));
endmodule
