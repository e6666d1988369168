// Gain product and rounding

module bbfb_lane_gain (
  input  logic        clk,
  input  logic [30:0] accumulator,
  input  logic [15:0] gain,
  input  logic [4:0]  shift,
  output logic [46:0] rounded
);

  logic signed [34:0]      accumulator_wide;
  logic signed [3:0][34:0] nibble;
  logic        [34:0]      round_value;
  logic signed [3:0][34:0] partial;

  // Split the gain into nibbles
  assign accumulator_wide = {{4{accumulator[30]}}, accumulator};
  assign nibble[0] = {31'd0, gain[3:0]};
  assign nibble[1] = {31'd0, gain[7:4]};
  assign nibble[2] = {31'd0, gain[11:8]};
  assign nibble[3] = {{31{gain[15]}}, gain[15:12]};

  // Decode half of the last bit that the shift keeps
  assign round_value = (35'd1 << shift) >> 1;

  // Multiply by each nibble and add the rounding value
  always_ff @(posedge clk) begin
    partial[0] <= accumulator_wide * nibble[0] + round_value;
    partial[1] <= accumulator_wide * nibble[1];
    partial[2] <= accumulator_wide * nibble[2];
    partial[3] <= accumulator_wide * nibble[3];
  end

  // Join the partial products
  always_ff @(posedge clk) begin
    rounded <= {partial[3], 12'd0} + {{4{partial[2][34]}}, partial[2], 8'd0} + {{8{partial[1][34]}}, partial[1], 4'd0} + {{12{partial[0][34]}}, partial[0]};
  end

endmodule
