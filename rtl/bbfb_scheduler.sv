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
  logic [3:0]  candidate_match [8];
  logic [3:0]  seen [9];
  logic [7:0]  granted;
  logic [7:0]  leftover;
  logic [2:0]  grant_count [9];
  logic [3:0]  valid_count [9];
  logic [4:0]  grant_is [8];
  logic [8:0]  valid_is [8];
  logic [3:0]  grant_at [8];
  logic [3:0]  leftover_at [8];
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
  end

  // Decode the bank of each valid candidate
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      for (int bank = 0; bank < 4; bank++) begin
        candidate_match[index][bank] = candidate_valid[index] & (candidate_word[index][BANK_LSB +: 2] == 2'(bank));
      end
    end
  end

  // Collect the banks named by the older candidates
  // Each candidate gets its own OR of the older ones, so no chain runs through the candidates.
  always_comb begin
    for (int index = 0; index < 9; index++) begin
      seen[index] = 4'd0;
      for (int older = 0; older < index; older++) begin
        seen[index] = seen[index] | candidate_match[older];
      end
    end
  end

  // Grant each bank to its first candidate
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      granted[index] = |(candidate_match[index] & ~seen[index]);
      leftover[index] = |(candidate_match[index] & seen[index]);
    end
  end

  // Count the grants and the valid candidates ahead of each candidate
  // Each bank named by an older candidate was granted to exactly one of them, and the other older valid candidates are leftovers.
  always_comb begin
    for (int index = 0; index < 9; index++) begin
      grant_count[index] = 3'(seen[index][0]) + 3'(seen[index][1]) + 3'(seen[index][2]) + 3'(seen[index][3]);
      valid_count[index] = 4'd0;
      for (int older = 0; older < index; older++) begin
        valid_count[index] = valid_count[index] + 4'(candidate_valid[older]);
      end
    end
    leftover_total = 3'(valid_count[8] - 4'(grant_count[8]));
  end

  // Decode the counts
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      for (int value = 0; value < 5; value++) begin
        grant_is[index][value] = (grant_count[index] == 3'(value));
      end
      for (int value = 0; value < 9; value++) begin
        valid_is[index][value] = (valid_count[index] == 4'(value));
      end
    end
  end

  // Select the slot of each grant and the skid entry of each leftover
  // A leftover goes to entry s when s more valid candidates than grants are ahead of it, which is matched on the decoded counts without a subtraction.
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      for (int slot = 0; slot < 4; slot++) begin
        grant_at[index][slot] = granted[index] & grant_is[index][slot];
        leftover_at[index][slot] = 1'b0;
        for (int grants = 0; grants < 5; grants++) begin
          leftover_at[index][slot] = leftover_at[index][slot] | (grant_is[index][grants] & valid_is[index][grants + slot]);
        end
        leftover_at[index][slot] = leftover[index] & leftover_at[index][slot];
      end
    end
  end

  // Pack the grants into issue slots and the four oldest leftovers into the skid buffer
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      next_slot_valid[slot] = 1'b0;
      next_slot_word[slot] = 32'd0;
      next_skid_valid[slot] = 1'b0;
      next_skid_word[slot] = 32'd0;
      for (int index = 0; index < 8; index++) begin
        next_slot_valid[slot] = next_slot_valid[slot] | grant_at[index][slot];
        next_slot_word[slot] = next_slot_word[slot] | ({32{grant_at[index][slot]}} & candidate_word[index]);
        next_skid_valid[slot] = next_skid_valid[slot] | leftover_at[index][slot];
        next_skid_word[slot] = next_skid_word[slot] | ({32{leftover_at[index][slot]}} & candidate_word[index]);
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
