// Lane configuration registers

module bbfb_lane_config #(
  parameter int TAPS = 8
) (
  input  logic                          clk,
  input  logic                          cfg_rst_n,
  input  logic                          scan_mode,
  input  logic                          cfg_we,
  input  logic [5:0]                    cfg_addr,
  input  logic [15:0]                   cfg_wdata,
  output logic [15:0]                   cfg_rdata,
  output logic [3:0][TAPS-1:0][15:0]    coefficient,
  output logic [3:0][15:0]              gain,
  output logic [4:0]                    shift
);

  localparam logic [5:0] SHIFT_ADDRESS = 6'd36;

  logic             config_reset_q;
  logic             write_strobe;
  logic [5:0]       address;
  logic [15:0]      write_data;
  logic [31:0][15:0] coefficient_table;
  logic [15:0]      read_value;
  logic             shift_write_enable;
  logic             shift_gated_clock;

  // Register the configuration reset
  // The registers below take it as a synchronous clear, a full cycle after this register,
  // so that no register of the datapath sees a clear in its capture window.
  always_ff @(posedge clk) begin
    config_reset_q <= ~cfg_rst_n;
  end

  // Register the access
  // A write offered while the reset input is low is dropped, and one in the first cycle after it is taken.
  always_ff @(posedge clk) begin
    write_strobe <= cfg_rst_n & cfg_we;
  end

  always_ff @(posedge clk) begin
    address <= cfg_addr;
    write_data <= cfg_wdata;
  end

  // Coefficients, one gated register each
  for (genvar set = 0; set < 4; set++) begin : g_set
    for (genvar tap = 0; tap < 8; tap++) begin : g_tap
      if (tap < TAPS) begin : g_kept
        logic        write_enable;
        logic        gated_clock;
        logic [15:0] value;

        assign write_enable = config_reset_q | (write_strobe & (address == 6'(8 * set + tap)));

        bbfb_clock_gate u_gate (
          .clk(clk),
          .enable(write_enable),
          .test_enable(scan_mode),
          .gclk(gated_clock)
        );

        always_ff @(posedge gated_clock) begin
          if (config_reset_q) begin
            value <= '0;
          end else begin
            value <= write_data;
          end
        end

        assign coefficient[set][tap] = value;
        assign coefficient_table[8 * set + tap] = value;
      end else begin : g_absent
        assign coefficient_table[8 * set + tap] = '0;
      end
    end
  end

  // Gains, one gated register each
  for (genvar set = 0; set < 4; set++) begin : g_gain
    logic        write_enable;
    logic        gated_clock;
    logic [15:0] value;

    assign write_enable = config_reset_q | (write_strobe & (address == 6'(32 + set)));

    bbfb_clock_gate u_gate (
      .clk(clk),
      .enable(write_enable),
      .test_enable(scan_mode),
      .gclk(gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      if (config_reset_q) begin
        value <= '0;
      end else begin
        value <= write_data;
      end
    end

    assign gain[set] = value;
  end

  // Shift, one gated register
  assign shift_write_enable = config_reset_q | (write_strobe & (address == SHIFT_ADDRESS));

  bbfb_clock_gate u_shift_gate (
    .clk(clk),
    .enable(shift_write_enable),
    .test_enable(scan_mode),
    .gclk(shift_gated_clock)
  );

  always_ff @(posedge shift_gated_clock) begin
    if (config_reset_q) begin
      shift <= '0;
    end else begin
      shift <= write_data[4:0];
    end
  end

  // Select the read value
  always_comb begin
    read_value = '0;
    if (address[5] == 1'b0) begin
      read_value = coefficient_table[address[4:0]];
    end else if (address[4:2] == 3'd0) begin
      read_value = gain[address[1:0]];
    end else if (address == SHIFT_ADDRESS) begin
      read_value = {11'd0, shift};
    end
  end

  // Register the read data
  always_ff @(posedge clk) begin
    if (config_reset_q) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_value;
    end
  end

endmodule
