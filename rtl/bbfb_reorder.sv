// Reorder buffer

module bbfb_reorder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic [4:0]  latency,
  input  logic        group_valid,
  input  logic [3:0]  group_sequence,
  input  logic [3:0]  lane_valid,
  input  logic [13:0] lane_kick [4],
  input  logic [5:0]  lane_tag [4],
  output logic [55:0] kick_data,
  output logic        kick_valid,
  output logic [3:0]  late
);

  logic [2:0]  release_offset_s;
  logic [4:0]  late_threshold_s;
  logic [4:0]  valid_tap_s;

  logic [13:0] entry_q [8][4];
  logic [55:0] release_q;
  logic [19:1] valid_line_q;

  logic [31:0] valid_line;
  logic [3:0]  age [4];
  logic [3:0]  on_time;
  logic [2:0]  release_entry;
  logic [55:0] release_word;

  // Follow the latency on CLK_S
  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      release_offset_s <= 3'(5'd16 - 5'd2);
      late_threshold_s <= 5'd16 - 5'd3;
      valid_tap_s <= 5'd16 - 5'd1;
    end else begin
      release_offset_s <= 3'(latency - 5'd2);
      late_threshold_s <= latency - 5'd3;
      valid_tap_s <= latency - 5'd1;
    end
  end

  // Check each kick against the release of its group
  // A kick that waited d cycles in the skid buffer arrives at age 11 + d and is late when d > L - 14.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      age[lane] = group_sequence - lane_tag[lane][5:2];
      on_time[lane] = lane_valid[lane] & ({1'b0, age[lane]} <= late_threshold_s);
    end
  end

  // Release the group sampled L - 1 edges ago
  assign release_entry = group_sequence[2:0] - release_offset_s;

  always_comb begin
    release_word = 56'd0;
    for (int entry = 0; entry < 8; entry++) begin
      if (release_entry == 3'(entry)) begin
        release_word = {entry_q[entry][3], entry_q[entry][2], entry_q[entry][1], entry_q[entry][0]};
      end
    end
  end

  // Clear the released entry and write the kicks on time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 8; entry++) begin
        for (int sample = 0; sample < 4; sample++) begin
          entry_q[entry][sample] <= 14'd0;
        end
      end
    end else begin
      for (int entry = 0; entry < 8; entry++) begin
        if (release_entry == 3'(entry)) begin
          for (int sample = 0; sample < 4; sample++) begin
            entry_q[entry][sample] <= 14'd0;
          end
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (on_time[lane]) begin
          entry_q[lane_tag[lane][4:2]][lane_tag[lane][1:0]] <= lane_kick[lane];
        end
      end
    end
  end

  // Delay the group valid by the latency
  assign valid_line = {12'd0, valid_line_q, group_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line_q <= 19'd0;
      release_q <= 56'd0;
      kick_data <= 56'd0;
      kick_valid <= 1'b0;
      late <= 4'd0;
    end else begin
      valid_line_q <= valid_line[18:0];
      release_q <= release_word;
      kick_data <= release_q;
      kick_valid <= valid_line[valid_tap_s];
      late <= lane_valid & ~on_time;
    end
  end

endmodule
