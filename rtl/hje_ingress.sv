// Probe stream ingress and beat register
module hje_ingress
  import hje_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             reset_pin,
  input  logic                             test_enable,

  // Probe stream
  input  logic                             s_axis_tvalid,
  output logic                             s_axis_tready,
  input  logic [TUPLES*TUPLE_WIDTH-1:0]    s_axis_tdata,
  input  logic [TUPLES*12-1:0]             s_axis_tkeep,
  input  logic                             s_axis_tlast,

  // Engine state
  input  logic                             probe_phase,
  input  logic                             clearing,
  input  logic                             open_next,
  // Places left after pops: at least 1, 2 and 3; one place counts only when a beat takes two cycles
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANKS-1:0][LANES-1:0][2:0] bank_lane_free_next,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                             accept_tlast,
  output logic                             empty,

  // Lanes to the hash and the tag crossbar
  output logic [LANES-1:0]                 lane_valid,
  output logic [LANES-1:0][1:0]            lane_bank,
  output logic [LANES*KEY_WIDTH-1:0]       lane_key,
  output logic [LANES*ROW_ID_WIDTH-1:0]    lane_row,

  // Events
  output logic [2:0]                       probe_events,
  output logic                             overflow_event,
  output logic                             keep_event
);

  localparam int ROW_COUNT_WIDTH = count_width(ROWS);
  localparam bit SPLIT = LANES < TUPLES;
  localparam int REST = TUPLES - LANES;

  logic                                  accept;
  logic                                  advance;
  logic                                  lane_load;
  logic                                  lane_clock;
  logic [TUPLES-1:0]                     present;
  logic [TUPLES-1:0][1:0]                bank;
  logic                                  malformed;
  logic                                  beat_malformed;
  logic [LANES-1:0][TUPLE_WIDTH-1:0]     lane_tuple;
  logic [LANES-1:0][TUPLE_WIDTH-1:0]     lane_tuple_next;
  logic [LANES-1:0]                      lane_held;
  logic [LANES-1:0]                      lane_held_next;
  logic [LANES-1:0][1:0]                 lane_bank_next;

  logic                                  beat_valid;
  logic                                  beat_valid_next;
  logic                                  second;
  logic [LANES-1:0]                      active;
  logic [TUPLES-1:0]                     beat_present;
  logic                                  beat_free_next;
  logic [BANKS-1:0][LANES-1:0]           push;
  logic                                  space_two_next;

  logic [LANES-1:0]                      lane_present;
  logic [LANES-1:0]                      lane_kept;
  logic [LANES-1:0][ROW_INDEX_WIDTH-1:0] lane_index;
  logic [ROW_COUNT_WIDTH-1:0]            row_count;
  logic [LANES-1:0]                      row_left;
  logic [2:0]                            present_count;
  logic [2:0]                            kept_count;
  logic [2:0]                            accepted_count;

  // Take a beat
  assign accept = s_axis_tvalid & s_axis_tready;
  assign accept_tlast = accept & s_axis_tlast & probe_phase;

  // Sort the positions by their keep bytes
  always_comb begin
    malformed = 1'b0;
    for (int tuple = 0; tuple < TUPLES; tuple++) begin
      present[tuple] = &s_axis_tkeep[12*tuple +: 12];
      if (|s_axis_tkeep[12*tuple +: 12] && !present[tuple])
        malformed = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept)
      beat_malformed <= malformed;
  end

  // Hash the bank bits of every position as the beat arrives
  // The bank picks the sub-queue that a lane writes, so it must be ready early in the next cycle; the rest of
  // the hash follows in that cycle.
  for (genvar tuple = 0; tuple < TUPLES; tuple++) begin : g_tuple
    hje_hash #(
      .LOW (0),
      .HIGH(1)
    ) u_bank_hash (
      .key (s_axis_tdata[TUPLE_WIDTH*tuple +: KEY_WIDTH]),
      .hash(bank[tuple])
    );
  end

  // Lane registers, behind one clock gate
  // The second cycle's tuples move down into the lane registers, so that no select sits in front of the hash.
  assign lane_load = accept | advance;

  hje_clock_gate u_lane_clock_gate (
    .clk        (clk),
    .enable     (lane_load),
    .test_enable(test_enable),
    .gated_clk  (lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    lane_tuple <= lane_tuple_next;
    lane_held <= lane_held_next;
    lane_bank <= lane_bank_next;
  end

  if (SPLIT) begin : g_rest
    logic                             rest_clock;
    logic [REST-1:0][TUPLE_WIDTH-1:0] rest_tuple;
    logic [REST-1:0]                  rest_held;
    logic [REST-1:0][1:0]             rest_bank;
    logic [REST-1:0]                  rest_left;
    logic [REST-1:0]                  rest_left_next;
    logic [REST-1:0]                  rest_place;
    logic                             rest_blocked_next;
    logic [REST-1:0]                  second_go;
    logic [REST-1:0]                  second_go_next;
    logic                             second_next;

    // Hold the second cycle's tuples
    hje_clock_gate u_rest_clock_gate (
      .clk        (clk),
      .enable     (accept),
      .test_enable(test_enable),
      .gated_clk  (rest_clock)
    );

    always_ff @(posedge rest_clock) begin
      rest_tuple <= s_axis_tdata[TUPLE_WIDTH*LANES +: TUPLE_WIDTH*REST];
      rest_held <= present[TUPLES-1:LANES];
      rest_bank <= bank[TUPLES-1:LANES];
    end

    assign advance = beat_valid & ~second;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_tuple_next[lane] = s_axis_tdata[TUPLE_WIDTH*lane +: TUPLE_WIDTH];
        lane_held_next[lane] = present[lane] & ~advance;
        lane_bank_next[lane] = bank[lane];
        if (lane < REST && advance) begin
          lane_tuple_next[lane] = rest_tuple[lane];
          lane_held_next[lane] = rest_held[lane];
          lane_bank_next[lane] = rest_bank[lane];
        end
      end
    end

    // Track the second-cycle tuples still waiting
    always_comb begin
      if (advance)
        rest_left_next = rest_held;
      else if (second)
        rest_left_next = rest_left & ~second_go;
      else
        rest_left_next = rest_left;
    end

    // Find the second-cycle tuples whose sub-queue keeps a place after this cycle
    always_comb begin
      for (int lane = 0; lane < REST; lane++) begin
        rest_place[lane] = 1'b1;
        for (int bank_index = 0; bank_index < BANKS; bank_index++) begin
          if (rest_bank[lane] == 2'(bank_index)) begin
            if (push[bank_index][lane] && !bank_lane_free_next[bank_index][lane][1])
              rest_place[lane] = 1'b0;
            if (!push[bank_index][lane] && !bank_lane_free_next[bank_index][lane][0])
              rest_place[lane] = 1'b0;
          end
        end
      end
    end

    // Let each second-cycle tuple go on its own when it has a place
    // Build tuples go in position order, because their row indices follow it.
    always_comb begin
      for (int lane = 0; lane < REST; lane++) begin
        second_go_next[lane] = rest_left_next[lane] & rest_place[lane];
        for (int earlier = 0; earlier < lane; earlier++) begin
          if (!probe_phase && rest_left_next[earlier] && !second_go_next[earlier])
            second_go_next[lane] = 1'b0;
        end
      end
    end

    assign rest_blocked_next = |(rest_left_next & ~rest_place);

    // Step through the beat
    always_comb begin
      if (accept) begin
        beat_valid_next = 1'b1;
        second_next = 1'b0;
      end else if (advance) begin
        beat_valid_next = 1'b1;
        second_next = 1'b1;
      end else if (second && (rest_left & ~second_go) == '0) begin
        beat_valid_next = 1'b0;
        second_next = 1'b0;
      end else begin
        beat_valid_next = beat_valid;
        second_next = second;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        second <= 1'b0;
        second_go <= '0;
        rest_left <= '0;
      end else begin
        second <= second_next;
        second_go <= second_go_next;
        rest_left <= rest_left_next;
      end
    end

    assign beat_free_next = ~beat_valid_next | (second_next & ~rest_blocked_next);

    // Feed the lanes
    for (genvar lane = 0; lane < LANES; lane++) begin : g_active
      if (lane < REST) begin : g_shared
        assign active[lane] = beat_valid & (~second | second_go[lane]);
      end else begin : g_first
        assign active[lane] = beat_valid & ~second;
      end
    end

    assign beat_present = {rest_held, lane_held} & {TUPLES{beat_valid & ~second}};
  end else begin : g_whole
    // Hash the whole beat in one cycle
    assign advance = 1'b0;
    assign lane_tuple_next = s_axis_tdata;
    assign lane_held_next = present;
    assign lane_bank_next = bank;
    assign beat_valid_next = accept;
    assign second = 1'b0;
    assign beat_free_next = 1'b1;
    assign active = {LANES{beat_valid}};
    assign beat_present = lane_held & {TUPLES{beat_valid}};
  end

  always_ff @(posedge clk) begin
    if (reset)
      beat_valid <= 1'b0;
    else
      beat_valid <= beat_valid_next;
  end

  assign lane_present = lane_held & active;

  // Number present build tuples in position order and drop those past the last row
  // Comparing the count with constants keeps the adder out of the push path.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      row_left[lane] = row_count < ROW_COUNT_WIDTH'(ROWS - lane);
    end
  end

  always_comb begin
    present_count = '0;
    kept_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_index[lane] = row_count[ROW_INDEX_WIDTH-1:0] + ROW_INDEX_WIDTH'(present_count);
      lane_kept[lane] = 1'b0;
      for (int earlier = 0; earlier <= lane; earlier++) begin
        if (present_count == 3'(earlier))
          lane_kept[lane] = lane_present[lane] & row_left[earlier];
      end
      present_count = present_count + 3'(lane_present[lane]);
      kept_count = kept_count + 3'(lane_kept[lane]);
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_key[KEY_WIDTH*lane +: KEY_WIDTH] = lane_tuple[lane][KEY_WIDTH-1:0];
      if (probe_phase) begin
        lane_valid[lane] = lane_present[lane];
        lane_row[ROW_ID_WIDTH*lane +: ROW_ID_WIDTH] = lane_tuple[lane][TUPLE_WIDTH-1:KEY_WIDTH];
      end else begin
        lane_valid[lane] = lane_kept[lane];
        lane_row[ROW_ID_WIDTH*lane +: ROW_ID_WIDTH] = ROW_ID_WIDTH'(lane_index[lane]);
      end
    end
  end

  // Count the rows given out; only kept tuples count, so the count stops at the table's capacity
  always_ff @(posedge clk) begin
    if (reset || clearing)
      row_count <= '0;
    else if (!probe_phase)
      row_count <= row_count + ROW_COUNT_WIDTH'(kept_count);
  end

  // Count present tuples as their beat is accepted
  always_comb begin
    accepted_count = '0;
    for (int tuple = 0; tuple < TUPLES; tuple++) begin
      accepted_count = accepted_count + 3'(beat_present[tuple]);
    end
  end

  // Report events
  assign probe_events = probe_phase ? accepted_count : 3'd0;
  assign overflow_event = ~probe_phase & |(lane_present & ~lane_kept);
  assign keep_event = beat_valid & ~second & beat_malformed;

  // Count this cycle's pushes against the places the banks report
  always_comb begin
    space_two_next = 1'b1;
    for (int bank_index = 0; bank_index < BANKS; bank_index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        push[bank_index][lane] = lane_valid[lane] & (lane_bank[lane] == 2'(bank_index));
        if (push[bank_index][lane] && !bank_lane_free_next[bank_index][lane][2])
          space_two_next = 1'b0;
        if (!push[bank_index][lane] && !bank_lane_free_next[bank_index][lane][1])
          space_two_next = 1'b0;
      end
    end
  end

  // Ready for a beat when the beat register frees next cycle and every sub-queue keeps two places
  // The flop also resets from the pin itself, so no beat is taken after the edge that starts a reset.
  always_ff @(posedge clk) begin
    if (reset || reset_pin)
      s_axis_tready <= 1'b0;
    else
      s_axis_tready <= open_next & beat_free_next & space_two_next;
  end

  assign empty = ~beat_valid;

endmodule
