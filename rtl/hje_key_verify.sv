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
  logic [HITQ_DEPTH-1:0]                 candidate;
  logic [HITQ_DEPTH-1:0]                 pick;
  logic [HITQ_DEPTH-1:0]                 retire;
  logic [HITQ_DEPTH-1:0][3:0]            remaining_after;
  logic [HITQ_DEPTH-1:0][10:0]           next_row_after;
  logic [10:0]                           first_hit_row;
  logic                                  any_first;
  logic                                  issue;

  // Read in flight and compare
  logic                                  flight_valid;
  logic [HITQ_DEPTH-1:0]                 flight_entry;
  logic [10:0]                           flight_row;
  logic [63:0]                           flight_key;
  logic [31:0]                           flight_row_id;
  logic                                  flight_last;
  logic                                  key_equal;

  logic [CREDIT_WIDTH-1:0]               egress_credits;
  logic [CREDIT_WIDTH-1:0]               credits_less;
  logic [CREDIT_WIDTH-1:0]               credits_more;
  logic [CREDIT_WIDTH-1:0]               credits_two_more;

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

  // Precompute the row after the one being issued
  always_comb begin
    for (int e = 0; e < HITQ_DEPTH; e++) begin
      remaining_after[e] = entry_remaining[e] & ~lowest(entry_remaining[e]);
      next_row_after[e] = '0;
      for (int k = 3; k >= 0; k--) begin
        if (remaining_after[e][k])
          next_row_after[e] = entry_rows[e][k];
      end
    end
  end

  // Choose the slot to read
  // First slots of waiting entries go ahead of later slots, each class oldest first.
  always_comb begin
    any_first = |entry_first;
    for (int e = 0; e < HITQ_DEPTH; e++) begin
      if (any_first)
        candidate[e] = entry_first[e];
      else
        candidate[e] = entry_valid[e] && entry_remaining[e] != 4'b0;
    end
    for (int e = 0; e < HITQ_DEPTH; e++) begin
      pick[e] = candidate[e];
      for (int f = 0; f < HITQ_DEPTH; f++) begin
        if (f != e && candidate[f] && older[f][e])
          pick[e] = 1'b0;
      end
    end
  end

  always_comb begin
    read_row = '0;
    for (int e = 0; e < HITQ_DEPTH; e++) begin
      if (pick[e])
        read_row = read_row | entry_next_row[e];
    end
  end

  assign read_request = |candidate && egress_credits != '0;
  assign issue = read_request && read_grant;

  // Retire an entry when its last slot is compared
  always_comb begin
    for (int e = 0; e < HITQ_DEPTH; e++) begin
      retire[e] = flight_valid && flight_entry[e] && entry_remaining[e] == 4'b0;
    end
  end

  assign flight_last = |retire;
  assign hit_release = flight_last;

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
        if (issue && pick[e])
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
      end else if (issue && pick[e]) begin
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
      flight_valid <= issue;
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
  // The grant, the key compare and the egress release all arrive late, so the
  // sums are formed ahead and they only select one.
  assign credits_less = egress_credits - 1'b1;
  assign credits_more = egress_credits + 1'b1;
  assign credits_two_more = egress_credits + 2'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      egress_credits <= CREDIT_WIDTH'(EGRESS_DEPTH);
    end else begin
      case ({issue, flight_valid && !key_equal, egress_release})
        3'b000:  egress_credits <= egress_credits;
        3'b001:  egress_credits <= credits_more;
        3'b010:  egress_credits <= credits_more;
        3'b011:  egress_credits <= credits_two_more;
        3'b100:  egress_credits <= credits_less;
        3'b101:  egress_credits <= egress_credits;
        3'b110:  egress_credits <= egress_credits;
        default: egress_credits <= credits_more;
      endcase
    end
  end

  assign idle = !(|entry_valid) && !flight_valid;

  function automatic logic [3:0] lowest(input logic [3:0] mask);
    lowest = mask & (~mask + 4'b1);
  endfunction

endmodule
