// Tap product

module bbfb_lane_product (
  input  logic        clk,
  input  logic [11:0] sample,
  input  logic [15:0] coefficient,
  output logic [27:0] product
);

  logic signed [20:0] sample_low;
  logic signed [20:0] coefficient_low;
  logic signed [19:0] sample_high;
  logic signed [19:0] coefficient_high;
  logic signed [20:0] partial_low;
  logic signed [19:0] partial_high;

  // Split the coefficient into bytes
  assign sample_low = {{9{sample[11]}}, sample};
  assign coefficient_low = {13'd0, coefficient[7:0]};
  assign sample_high = {{8{sample[11]}}, sample};
  assign coefficient_high = {{12{coefficient[15]}}, coefficient[15:8]};

  // Multiply by each byte
  always_ff @(posedge clk) begin
    partial_low <= sample_low * coefficient_low;
    partial_high <= sample_high * coefficient_high;
  end

  // Join the partial products
  always_ff @(posedge clk) begin
    product <= {partial_high, 8'd0} + {{7{partial_low[20]}}, partial_low};
  end

endmodule
