// Conflict scheduler

module bbfb_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] smp_data,
  input  logic [63:0] row_data,
  input  logic        group_eligible,
  input  logic        skid_keep,
  input  logic [3:0]  group_sequence,
  output logic [3:0]  slot_valid,
  output logic [31:0] slot_word [4],
  output logic [1:0]  drop_count
);

  // Bucket word fields
  localparam int SAMPLE_LSB = 0;
  localparam int INDEX_LSB = 12;
  localparam int COEF_LSB = 21;
  localparam int DRIVE_BIT = 23;
  localparam int TAG_LSB = 24;
  localparam int BANK_LSB = 30;

  logic [47:0] sample_q;
  logic [3:0]  skid_valid_q;
  logic [31:0] skid_word_q [4];

  logic [7:0]  candidate_valid;
  logic [31:0] candidate_word [8];
  logic [1:0]  candidate_bank [8];
  logic [7:0]  granted;
  logic [7:0]  leftover;
  logic [2:0]  grant_rank [8];
  logic [2:0]  leftover_rank [8];
  logic [3:0]  next_slot_valid;
  logic [31:0] next_slot_word [4];
  logic [3:0]  next_skid_valid;
  logic [31:0] next_skid_word [4];
  logic [2:0]  leftover_total;

  // Register the samples
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_q <= 48'd0;
    end else begin
      sample_q <= smp_data;
    end
  end

  // Line up the candidates, skid buffer oldest first, then the new group sample 0 first
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      candidate_valid[entry] = skid_valid_q[entry] & skid_keep;
      candidate_word[entry] = skid_word_q[entry];
    end
    for (int sample = 0; sample < 4; sample++) begin
      candidate_valid[4 + sample] = group_eligible & row_data[16 * sample + 15];
      candidate_word[4 + sample][SAMPLE_LSB +: 12] = sample_q[12 * sample +: 12];
      candidate_word[4 + sample][INDEX_LSB +: 9] = row_data[16 * sample +: 9];
      candidate_word[4 + sample][BANK_LSB +: 2] = row_data[16 * sample + 9 +: 2];
      candidate_word[4 + sample][COEF_LSB +: 2] = row_data[16 * sample + 11 +: 2];
      candidate_word[4 + sample][DRIVE_BIT] = row_data[16 * sample + 13];
      candidate_word[4 + sample][TAG_LSB +: 6] = {group_sequence, 2'(sample)};
    end
    for (int index = 0; index < 8; index++) begin
      candidate_bank[index] = candidate_word[index][BANK_LSB +: 2];
    end
  end

  // Grant each bank to its first candidate
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      granted[index] = candidate_valid[index];
      for (int older = 0; older < index; older++) begin
        if (candidate_valid[older] && (candidate_bank[older] == candidate_bank[index])) begin
          granted[index] = 1'b0;
        end
      end
      leftover[index] = candidate_valid[index] & ~granted[index];
    end
  end

  // Rank the granted and the leftover candidates in age order
  always_comb begin
    grant_rank[0] = 3'd0;
    leftover_rank[0] = 3'd0;
    for (int index = 1; index < 8; index++) begin
      grant_rank[index] = grant_rank[index - 1] + 3'(granted[index - 1]);
      leftover_rank[index] = leftover_rank[index - 1] + 3'(leftover[index - 1]);
    end
    leftover_total = leftover_rank[7] + 3'(leftover[7]);
  end

  // Pack the grants into issue slots and the four oldest leftovers into the skid buffer
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      next_slot_valid[slot] = 1'b0;
      next_slot_word[slot] = 32'd0;
      next_skid_valid[slot] = 1'b0;
      next_skid_word[slot] = 32'd0;
      for (int index = 0; index < 8; index++) begin
        if (granted[index] && (grant_rank[index] == 3'(slot))) begin
          next_slot_valid[slot] = 1'b1;
          next_slot_word[slot] = next_slot_word[slot] | candidate_word[index];
        end
        if (leftover[index] && (leftover_rank[index] == 3'(slot))) begin
          next_skid_valid[slot] = 1'b1;
          next_skid_word[slot] = next_skid_word[slot] | candidate_word[index];
        end
      end
    end
  end

  // Register the grants, the skid buffer and the drops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 4'd0;
      skid_valid_q <= 4'd0;
      drop_count <= 2'd0;
      for (int slot = 0; slot < 4; slot++) begin
        slot_word[slot] <= 32'd0;
        skid_word_q[slot] <= 32'd0;
      end
    end else begin
      slot_valid <= next_slot_valid;
      skid_valid_q <= next_skid_valid;
      drop_count <= (leftover_total > 3'd4) ? 2'(leftover_total - 3'd4) : 2'd0;
      for (int slot = 0; slot < 4; slot++) begin
        slot_word[slot] <= next_slot_word[slot];
        skid_word_q[slot] <= next_skid_word[slot];
      end
    end
  end

endmodule
