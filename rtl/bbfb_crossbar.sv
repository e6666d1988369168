// Lane crossbar

module bbfb_crossbar (
  input  logic [3:0]  slot_valid,
  input  logic [31:0] slot_word [4],
  output logic [3:0]  lane_valid,
  output logic [11:0] lane_sample [4],
  output logic [8:0]  lane_index [4],
  output logic [1:0]  lane_coef_set [4],
  output logic [3:0]  lane_drive,
  output logic [5:0]  lane_tag [4]
);

  logic [3:0]  select [4];
  logic [31:0] lane_word [4];

  // Route each issue slot to the lane of its bank
  // The scheduler grants each bank at most once, so the selects of a lane are one-hot.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_word[lane] = 32'd0;
      for (int slot = 0; slot < 4; slot++) begin
        select[lane][slot] = slot_valid[slot] & (slot_word[slot][31:30] == 2'(lane));
        if (select[lane][slot]) begin
          lane_word[lane] = lane_word[lane] | slot_word[slot];
        end
      end
      lane_valid[lane] = |select[lane];
      lane_sample[lane] = lane_word[lane][11:0];
      lane_index[lane] = lane_word[lane][20:12];
      lane_coef_set[lane] = lane_word[lane][22:21];
      lane_drive[lane] = lane_word[lane][23];
      lane_tag[lane] = lane_word[lane][29:24];
    end
  end

endmodule
