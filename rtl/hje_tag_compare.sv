// Four-slot tag compare of one bank
module hje_tag_compare
  import hje_pkg::*;
(
  input  logic [WORD_WIDTH-1:0]            read_word,
  input  logic [TAG_WIDTH-1:0]             tag,
  input  logic [ROW_INDEX_WIDTH-1:0]       row_index,
  output logic [SLOTS-1:0]                 match,
  output logic                             full,
  output logic [SLOTS*ROW_INDEX_WIDTH-1:0] rows,
  output logic [WORD_WIDTH-1:0]            insert_word
);

  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] tag_equal;
  logic [SLOTS-1:0] free_slot;

  // Split the word into slots and compare every tag at once
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_valid[slot] = read_word[SLOT_WIDTH*slot+31];
      tag_equal[slot] = read_word[SLOT_WIDTH*slot+11 +: TAG_WIDTH] == tag;
      rows[ROW_INDEX_WIDTH*slot +: ROW_INDEX_WIDTH] = read_word[SLOT_WIDTH*slot +: ROW_INDEX_WIDTH];
    end
  end

  assign match = slot_valid & tag_equal;
  assign full = &slot_valid;

  // Find the first free slot
  assign free_slot = first_of(~slot_valid);

  // Fill that slot, keep the others
  // Slots fill in order and are never emptied, so the last slot of a word that is written back is still empty
  // unless the insert takes it, and it is not copied from the read word.
  always_comb begin
    for (int slot = 0; slot < SLOTS - 1; slot++) begin
      if (free_slot[slot])
        insert_word[SLOT_WIDTH*slot +: SLOT_WIDTH] = {1'b1, tag, row_index};
      else
        insert_word[SLOT_WIDTH*slot +: SLOT_WIDTH] = read_word[SLOT_WIDTH*slot +: SLOT_WIDTH];
    end
    insert_word[SLOT_WIDTH*(SLOTS-1) +: SLOT_WIDTH] = {1'b1, tag, row_index} & {SLOT_WIDTH{free_slot[SLOTS-1]}};
  end

endmodule
