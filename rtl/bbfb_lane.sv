// Lane partition

module bbfb_lane #(
  parameter int TAPS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic        in_valid,
  input  logic [11:0] in_sample,
  input  logic [8:0]  in_index,
  input  logic [1:0]  in_coef_set,
  input  logic        in_drive,
  input  logic [5:0]  in_tag,
  output logic        out_valid,
  output logic [13:0] out_kick,
  output logic [5:0]  out_tag,
  input  logic        cfg_we,
  input  logic [5:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic [15:0] cfg_rdata,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  localparam int STORED_BITS = 12 * TAPS;
  localparam int KEPT_BITS = 12 * (TAPS - 1);

  logic                       input_valid;
  logic [11:0]                input_sample;
  logic [8:0]                 input_index;
  logic [1:0]                 input_set;
  logic                       input_drive;
  logic [5:0]                 input_tag;

  logic                       sweep_busy;
  logic                       sweep_done;
  logic [8:0]                 sweep_address;
  logic                       read_enable;

  logic [8:1]                 valid_stage;
  logic [8:1]                 drive_stage;
  logic [8:1][5:0]            tag_stage;
  logic [5:1][1:0]            set_stage;
  logic [2:1][11:0]           sample_stage;
  logic [8:0]                 index_stage;

  logic [95:0]                read_word;
  logic [95-KEPT_BITS:0]      unused_read_word;
  logic [KEPT_BITS-1:0]       history_kept;
  logic [STORED_BITS-1:0]     new_history;
  logic                       write_enable;
  logic                       write_clear;
  logic [8:0]                 write_address;
  logic [95:0]                write_word;

  logic [3:0][TAPS-1:0][15:0] coefficient;
  logic [3:0][15:0]           gain;
  logic [4:0]                 shift;
  logic [TAPS-1:0][15:0]      tap_coefficient;
  logic [TAPS-1:0][11:0]      tap_sample;
  logic [TAPS-1:0][27:0]      product;
  logic [29:0]                sum_low_next;
  logic [29:0]                sum_high_next;
  logic [29:0]                sum_low;
  logic [29:0]                sum_high;
  logic [30:0]                accumulator;
  logic [15:0]                tap_gain;
  logic signed [46:0]         rounded;
  logic [8:7][4:0]            shift_stage;
  logic [46:0]                scaled;

  logic                       too_high;
  logic                       too_low;
  logic [13:0]                saturated;
  logic                       kick_enable;

  logic                       unused_scan;

  // Register the bucket
  // The input valid has no reset of its own, because the sweep gate holds every bucket off during and after a datapath reset.
  always_ff @(posedge clk) begin
    input_valid <= in_valid;
    input_sample <= in_sample;
    input_index <= in_index;
    input_set <= in_coef_set;
    input_drive <= in_drive;
    input_tag <= in_tag;
  end

  // Sweep the histories after a datapath reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy <= 1'b1;
      sweep_done <= 1'b0;
      sweep_address <= '0;
    end else begin
      if (sweep_busy) begin
        sweep_address <= sweep_address + 9'd1;
      end
      if (sweep_address == 9'd511) begin
        sweep_busy <= 1'b0;
      end
      sweep_done <= ~sweep_busy;
    end
  end

  // Take buckets only once the last sweep write is done
  assign read_enable = input_valid & sweep_done;

  // Advance the bucket valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[7:1], read_enable};
    end
  end

  // Advance the bucket fields
  always_ff @(posedge clk) begin
    drive_stage <= {drive_stage[7:1], input_drive};
    tag_stage <= {tag_stage[7:1], input_tag};
    set_stage <= {set_stage[4:1], input_set};
    sample_stage <= {sample_stage[1], input_sample};
    index_stage <= input_index;
  end

  // Read and write the history words
  bbfb_hist_ram u_hist0 (
    .clk(clk),
    .scan_mode(scan_mode),
    .read_enable(read_enable),
    .read_address(input_index),
    .read_data(read_word[31:0]),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_word[31:0])
  );

  bbfb_hist_ram u_hist1 (
    .clk(clk),
    .scan_mode(scan_mode),
    .read_enable(read_enable),
    .read_address(input_index),
    .read_data(read_word[63:32]),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_word[63:32])
  );

  bbfb_hist_ram u_hist2 (
    .clk(clk),
    .scan_mode(scan_mode),
    .read_enable(read_enable),
    .read_address(input_index),
    .read_data(read_word[95:64]),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_word[95:64])
  );

  // Register the history at the SRAM outputs
  always_ff @(posedge clk) begin
    history_kept <= read_word[KEPT_BITS-1:0];
  end

  assign unused_read_word = read_word[95:KEPT_BITS];

  // Register the write-back control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_clear <= 1'b0;
      write_address <= '0;
    end else begin
      write_enable <= sweep_busy | valid_stage[1];
      write_clear <= sweep_busy;
      write_address <= sweep_busy ? sweep_address : index_stage;
    end
  end

  // Shift the new sample into the history
  assign new_history = {history_kept, sample_stage[2]};
  assign write_word = {{(96 - STORED_BITS){1'b0}}, new_history & {STORED_BITS{~write_clear}}};

  // Select the coefficients of the bucket's set
  always_ff @(posedge clk) begin
    tap_coefficient <= coefficient[set_stage[1]];
  end

  // Multiply each tap
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    assign tap_sample[tap] = new_history[12 * tap +: 12];

    bbfb_lane_product u_product (
      .clk(clk),
      .sample(tap_sample[tap]),
      .coefficient(tap_coefficient[tap]),
      .product(product[tap])
    );
  end

  // Add the products in two halves
  always_comb begin
    sum_low_next = '0;
    sum_high_next = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      if (tap < 4) begin
        sum_low_next = sum_low_next + {{2{product[tap][27]}}, product[tap]};
      end else begin
        sum_high_next = sum_high_next + {{2{product[tap][27]}}, product[tap]};
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_low <= sum_low_next;
    sum_high <= sum_high_next;
  end

  // Join the halves and select the gain
  always_ff @(posedge clk) begin
    accumulator <= {sum_low[29], sum_low} + {sum_high[29], sum_high};
    tap_gain <= gain[set_stage[5]];
  end

  // Apply gain and rounding
  bbfb_lane_gain u_gain (
    .clk(clk),
    .accumulator(accumulator),
    .gain(tap_gain),
    .shift(shift),
    .rounded(rounded)
  );

  // Keep the shift that rounded the bucket
  always_ff @(posedge clk) begin
    shift_stage <= {shift_stage[7], shift};
  end

  // Shift right with sign and saturate to 14 bits
  assign scaled = rounded >>> shift_stage[8];
  assign too_high = ~scaled[46] & (|scaled[45:13]);
  assign too_low = scaled[46] & ~(&scaled[45:13]);
  assign kick_enable = valid_stage[8] & drive_stage[8];

  always_comb begin
    saturated = scaled[13:0];
    if (too_high) begin
      saturated = 14'h1FFF;
    end
    if (too_low) begin
      saturated = 14'h2000;
    end
  end

  // Register the outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_stage[8];
    end
  end

  always_ff @(posedge clk) begin
    out_kick <= kick_enable ? saturated : 14'd0;
    out_tag <= tag_stage[8];
  end

  // Hold the configuration
  bbfb_lane_config #(
    .TAPS(TAPS)
  ) u_config (
    .clk(clk),
    .cfg_rst_n(cfg_rst_n),
    .scan_mode(scan_mode),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .coefficient(coefficient),
    .gain(gain),
    .shift(shift)
  );

  // Leave scan to the chain stitching
  assign scan_out = 2'b00;
  assign unused_scan = ^{scan_en, scan_in};

endmodule
