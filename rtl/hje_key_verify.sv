// Hit queue and key compare of one tag bank
module hje_key_verify #(
  parameter int HITQ_DEPTH = 4,
  parameter int EGRESS_DEPTH = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        hit_valid,
  input  logic [3:0]  hit_mask,
  input  logic [43:0] hit_rows,
  input  logic [63:0] hit_key,
  input  logic [31:0] hit_row_id,
  output logic        hit_release,
  output logic        read_request,
  output logic [10:0] read_row,
  input  logic        read_grant,
  input  logic [63:0] read_key,
  output logic        match_valid,
  output logic [31:0] match_row_id,
  output logic [10:0] match_row_index,
  input  logic        egress_release,
  output logic        idle
);

  localparam int CREDIT_WIDTH = $clog2(EGRESS_DEPTH + 1);

  // Hit queue
  logic [HITQ_DEPTH-1:0]                 entry_valid;
  logic [HITQ_DEPTH-1:0]                 entry_first;
  logic [HITQ_DEPTH-1:0][3:0]            entry_remaining;
  logic [HITQ_DEPTH-1:0][10:0]           entry_next_row;
  logic [HITQ_DEPTH-1:0][63:0]           entry_key;
  logic [HITQ_DEPTH-1:0][31:0]           entry_row_id;
  logic [HITQ_DEPTH-1:0][3:0][10:0]      entry_rows;
  logic [HITQ_DEPTH-1:0][HITQ_DEPTH-1:0] older;

  logic [HITQ_DEPTH-1:0]                 free_select;
  logic [HITQ_DEPTH-1:0]                 allocate;
  logic [10:0]                           first_hit_row;

  // Entry state as seen by this cycle's pick
  logic [HITQ_DEPTH-1:0]                 flight_on;
  logic [HITQ_DEPTH-1:0][3:0]            remaining_after;
  logic [HITQ_DEPTH-1:0][10:0]           next_row_after;
  logic [HITQ_DEPTH-1:0]                 waiting_first;
  logic [HITQ_DEPTH-1:0]                 waiting_any;
  logic [HITQ_DEPTH-1:0][10:0]           waiting_row;
  logic [HITQ_DEPTH-1:0]                 pick_first;
  logic [HITQ_DEPTH-1:0]                 pick_any;
  logic [HITQ_DEPTH-1:0]                 pick;
  logic [10:0]                           row_first;
  logic [10:0]                           row_any;
  logic [HITQ_DEPTH-1:0]                 retire;
  logic                                  any_first;
  logic                                  credit_free;

  // Read in flight and compare
  logic                                  flight_valid;
  logic [HITQ_DEPTH-1:0]                 flight_entry;
  logic [10:0]                           flight_row;
  logic [63:0]                           flight_key;
  logic [31:0]                           flight_row_id;
  logic                                  key_equal;

  logic [CREDIT_WIDTH-1:0]               egress_credits;
  logic [CREDIT_WIDTH-1:0]               credits_less;
  logic [CREDIT_WIDTH-1:0]               credits_more;

  // Pick the lowest free entry
  always_comb begin
    free_select = '0;
    for (int e = HITQ_DEPTH - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_select = '0;
        free_select[e] = 1'b1;
      end
    end
  end

  assign allocate = free_select & {HITQ_DEPTH{hit_valid}};

  // Precompute the first row to read
  always_comb begin
    first_hit_row = '0;
    for (int k = 3; k >= 0; k--) begin
      if (hit_mask[k])
        first_hit_row = hit_rows[11*k +: 11];
    end
  end

  // Take the read in flight out of its entry
  // An entry's state follows a granted read one cycle late, so the grant only
  // sets flight_valid and never reaches the wide entry registers in its own cycle.
  always_comb begin
    for (int e = 0; e < HITQ_DEPTH; e++) begin
      flight_on[e] = flight_valid && flight_entry[e];
      remaining_after[e] = entry_remaining[e] & ~lowest(entry_remaining[e]);
      next_row_after[e] = '0;
      for (int k = 3; k >= 0; k--) begin
        if (remaining_after[e][k])
          next_row_after[e] = entry_rows[e][k];
      end
      waiting_first[e] = entry_first[e] && !flight_on[e];
      if (flight_on[e]) begin
        waiting_any[e] = remaining_after[e] != 4'b0;
        waiting_row[e] = next_row_after[e];
      end else begin
        waiting_any[e] = entry_valid[e] && entry_remaining[e] != 4'b0;
        waiting_row[e] = entry_next_row[e];
      end
    end
  end

  // Choose the slot to read
  // First slots of waiting entries go ahead of later slots, each class oldest first.
  // Both classes are picked side by side and the choice between them comes last.
  always_comb begin
    for (int e = 0; e < HITQ_DEPTH; e++) begin
      pick_first[e] = waiting_first[e];
      pick_any[e] = waiting_any[e];
      for (int f = 0; f < HITQ_DEPTH; f++) begin
        if (f != e && waiting_first[f] && older[f][e])
          pick_first[e] = 1'b0;
        if (f != e && waiting_any[f] && older[f][e])
          pick_any[e] = 1'b0;
      end
    end
  end

  always_comb begin
    row_first = '0;
    row_any = '0;
    for (int e = 0; e < HITQ_DEPTH; e++) begin
      if (pick_first[e])
        row_first = row_first | waiting_row[e];
      if (pick_any[e])
        row_any = row_any | waiting_row[e];
    end
  end

  assign any_first = |waiting_first;
  assign pick = any_first ? pick_first : pick_any;
  assign read_row = any_first ? row_first : row_any;

  // The read in flight holds an egress place until its compare
  assign credit_free = egress_credits > CREDIT_WIDTH'(flight_valid);
  assign read_request = |waiting_any && credit_free;

  // Retire an entry when its last slot is compared
  always_comb begin
    for (int e = 0; e < HITQ_DEPTH; e++) begin
      retire[e] = flight_on[e] && remaining_after[e] == 4'b0;
    end
  end

  assign hit_release = |retire;

  // Entry control
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_first <= '0;
    end else begin
      for (int e = 0; e < HITQ_DEPTH; e++) begin
        if (allocate[e]) begin
          entry_valid[e] <= 1'b1;
          entry_first[e] <= 1'b1;
        end
        if (flight_on[e])
          entry_first[e] <= 1'b0;
        if (retire[e])
          entry_valid[e] <= 1'b0;
      end
    end
  end

  // Entry data
  // A free entry takes the compare's outputs every cycle, so the late hit flag
  // only drives the valid bit and never the load enables of the wide fields.
  always_ff @(posedge clk) begin
    for (int e = 0; e < HITQ_DEPTH; e++) begin
      if (free_select[e]) begin
        entry_key[e] <= hit_key;
        entry_row_id[e] <= hit_row_id;
        entry_rows[e] <= hit_rows;
        entry_remaining[e] <= hit_mask;
        entry_next_row[e] <= first_hit_row;
      end else if (flight_on[e]) begin
        entry_remaining[e] <= remaining_after[e];
        entry_next_row[e] <= next_row_after[e];
      end
    end
  end

  // Age order
  always_ff @(posedge clk) begin
    for (int e = 0; e < HITQ_DEPTH; e++) begin
      if (allocate[e]) begin
        for (int f = 0; f < HITQ_DEPTH; f++) begin
          if (f != e) begin
            older[f][e] <= 1'b1;
            older[e][f] <= 1'b0;
          end
        end
      end
    end
  end

  // Read in flight
  always_ff @(posedge clk) begin
    if (reset)
      flight_valid <= 1'b0;
    else
      flight_valid <= read_grant;
  end

  always_ff @(posedge clk) begin
    flight_entry <= pick;
    flight_row <= read_row;
  end

  // Select the waiting key and row id
  always_comb begin
    flight_key = '0;
    flight_row_id = '0;
    for (int e = 0; e < HITQ_DEPTH; e++) begin
      if (flight_entry[e]) begin
        flight_key = flight_key | entry_key[e];
        flight_row_id = flight_row_id | entry_row_id[e];
      end
    end
  end

  // Compare and pass the match on
  assign key_equal = read_key == flight_key;

  always_ff @(posedge clk) begin
    if (reset)
      match_valid <= 1'b0;
    else
      match_valid <= flight_valid && key_equal;
  end

  always_ff @(posedge clk) begin
    if (flight_valid) begin
      match_row_id <= flight_row_id;
      match_row_index <= flight_row;
    end
  end

  // Egress places
  // A match keeps its place until the egress releases it, and a mismatch never
  // takes one. The compare and the release arrive late, so they only select a sum.
  assign credits_less = egress_credits - 1'b1;
  assign credits_more = egress_credits + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      egress_credits <= CREDIT_WIDTH'(EGRESS_DEPTH);
    end else begin
      case ({flight_valid && key_equal, egress_release})
        2'b01:   egress_credits <= credits_more;
        2'b10:   egress_credits <= credits_less;
        default: egress_credits <= egress_credits;
      endcase
    end
  end

  assign idle = !(|entry_valid) && !flight_valid;

  function automatic logic [3:0] lowest(input logic [3:0] mask);
    lowest = mask & (~mask + 4'b1);
  endfunction

endmodule
