// Fill-rule monitor

module bbfb_fill_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] row_data,
  input  logic        row_first,
  input  logic        row_last,
  input  logic        pass_abort,
  input  logic        pass_start_ok,
  input  logic [11:0] fill_limit,
  output logic [3:0]  overload
);

  logic [2:0]  named_q [4];
  logic        first_q;
  logic        last_q;
  logic        abort_q;
  logic [13:0] count_q [4];
  logic        pass_valid_q;

  logic [2:0]  named [4];
  logic [13:0] total [4];

  // Count the filled entries of the row by bank
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      named[bank] = 3'd0;
      for (int entry = 0; entry < 4; entry++) begin
        if (row_data[16 * entry + 15] && (row_data[16 * entry + 10 -: 2] == 2'(bank))) begin
          named[bank] = named[bank] + 3'd1;
        end
      end
    end
  end

  // Register the row counts and the pass marks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        named_q[bank] <= 3'd0;
      end
      first_q <= 1'b0;
      last_q <= 1'b0;
      abort_q <= 1'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        named_q[bank] <= named[bank];
      end
      first_q <= row_first & pass_start_ok;
      last_q <= row_last;
      abort_q <= pass_abort;
    end
  end

  // Add up the pass
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      total[bank] = (first_q ? 14'd0 : count_q[bank]) + 14'(named_q[bank]);
    end
  end

  // Flag each bank named more than 4 floor(h/4) times in a complete pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        count_q[bank] <= 14'd0;
      end
      pass_valid_q <= 1'b0;
      overload <= 4'd0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        count_q[bank] <= total[bank];
        overload[bank] <= pass_valid_q & ~abort_q & ~first_q & last_q & (total[bank] > {2'b00, fill_limit});
      end
      if (abort_q) begin
        pass_valid_q <= 1'b0;
      end else if (first_q) begin
        pass_valid_q <= 1'b1;
      end else if (last_q) begin
        pass_valid_q <= 1'b0;
      end
    end
  end

endmodule
