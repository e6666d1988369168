// Tap product

module bbfb_lane_product (
  input  logic        clk,
  input  logic [11:0] sample,
  input  logic [15:0] coefficient,
  output logic [27:0] product
);

  logic signed [19:0] coefficient_wide;
  logic signed [19:0] nibble_low;
  logic signed [19:0] nibble_middle;
  logic signed [19:0] nibble_high;
  logic signed [19:0] partial_low;
  logic signed [19:0] partial_middle;
  logic signed [19:0] partial_high;

  // Split the sample into nibbles
  assign coefficient_wide = {{4{coefficient[15]}}, coefficient};
  assign nibble_low = {16'd0, sample[3:0]};
  assign nibble_middle = {16'd0, sample[7:4]};
  assign nibble_high = {{16{sample[11]}}, sample[11:8]};

  // Multiply by each nibble
  always_ff @(posedge clk) begin
    partial_low <= coefficient_wide * nibble_low;
    partial_middle <= coefficient_wide * nibble_middle;
    partial_high <= coefficient_wide * nibble_high;
  end

  // Join the partial products
  always_ff @(posedge clk) begin
    product <= {partial_high, 8'd0} + {{4{partial_middle[19]}}, partial_middle, 4'd0} + {{8{partial_low[19]}}, partial_low};
  end

endmodule
