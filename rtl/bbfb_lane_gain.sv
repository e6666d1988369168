// Gain and rounding shift

module bbfb_lane_gain (
  input  logic        clk,
  input  logic [30:0] accumulator,
  input  logic [15:0] gain,
  input  logic [4:0]  shift,
  output logic [46:0] result
);

  logic signed [39:0] accumulator_low;
  logic signed [39:0] gain_low;
  logic signed [38:0] accumulator_high;
  logic signed [38:0] gain_high;
  logic        [39:0] round_value;
  logic signed [39:0] partial_low;
  logic signed [38:0] partial_high;
  logic signed [46:0] product;

  // Split the gain into bytes
  assign accumulator_low = {{9{accumulator[30]}}, accumulator};
  assign gain_low = {32'd0, gain[7:0]};
  assign accumulator_high = {{8{accumulator[30]}}, accumulator};
  assign gain_high = {{31{gain[15]}}, gain[15:8]};

  // Decode half of the last kept step
  assign round_value = (40'd1 << shift) >> 1;

  // Multiply and add the rounding value
  always_ff @(posedge clk) begin
    partial_low <= accumulator_low * gain_low + $signed(round_value);
    partial_high <= accumulator_high * gain_high;
  end

  // Join the partial products
  assign product = {partial_high, 8'd0} + {{7{partial_low[39]}}, partial_low};

  // Shift right with sign
  always_ff @(posedge clk) begin
    result <= product >>> shift;
  end

endmodule
