// Tag bank queues, arbiter and insert pipeline
module hje_bank_sequencer
  import hje_pkg::*;
#(
  parameter int BANK = 0,
  parameter int LANES = 4,
  parameter int SUBQ_DEPTH = 2,
  parameter int CONT_DEPTH = 4,
  parameter int HITQ_DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_enable,
  input  logic                     probe_phase,

  // Lane requests
  input  logic [LANES-1:0]         lane_push,
  input  request_t [LANES-1:0]     lane_request,
  output logic [LANES-1:0][2:0]    lane_free_next,

  // Continuations from the previous bank
  input  logic                     continuation_push,
  input  request_t                 continuation_request,
  input  logic                     continuation_reserve,
  input  logic                     continuation_return,
  output logic                     continuation_room_one,
  output logic                     continuation_room_two,

  // Places in the next bank's continuation buffer
  input  logic                     next_room_one,
  input  logic                     next_room_two,

  // New insert arbitration
  output logic                     insert_request,
  input  logic                     insert_grant,

  // Tag bank port
  output logic                     read,
  output logic [ADDRESS_WIDTH-1:0] read_address,
  output logic                     write_back,
  output logic [ADDRESS_WIDTH-1:0] write_back_address,
  output logic [WORD_WIDTH-1:0]    write_back_word,

  // Read in flight and its compare
  output logic                     stage_insert,
  output request_t                 stage_request,
  input  logic                     compare_full,
  input  logic [SLOTS-1:0]         compare_match,
  input  logic [WORD_WIDTH-1:0]    compare_word,

  // Continuation to the next bank
  output logic                     next_push,
  output request_t                 next_request,
  output logic                     next_return,

  // Hit queue
  output logic                     hit_valid,
  input  logic                     hit_release,

  output logic                     idle
);

  localparam int SUBQ_COUNT_WIDTH = count_width(SUBQ_DEPTH);
  localparam int CONT_COUNT_WIDTH = count_width(CONT_DEPTH);
  localparam int HIT_COUNT_WIDTH = count_width(HITQ_DEPTH);
  localparam int WRITE_BACK_COUNT_WIDTH = count_width(WRITE_BACK_DEPTH);
  localparam int WRITE_BACK_WIDTH = ADDRESS_WIDTH + WORD_WIDTH;
  localparam int ADDRESS_LSB = KEY_WIDTH + ROW_ID_WIDTH;

  logic [LANES-1:0]                       lane_valid;
  request_t [LANES-1:0]                   lane_head;
  logic [LANES-1:0][ADDRESS_WIDTH-1:0]    lane_address;
  logic [LANES-1:0][SUBQ_COUNT_WIDTH-1:0] lane_count;
  logic [LANES-1:0]                       lane_pop;
  logic [LANES-1:0]                       lane_after;
  logic [LANES-1:0]                       lane_pick;
  logic [LANES-1:0]                       lane_blocked;
  logic                                   any_lane;
  logic                                   pick_blocked;

  logic                                   continuation_valid;
  request_t                               continuation_head;
  logic [ADDRESS_WIDTH-1:0]               continuation_address;
  logic                                   continuation_blocked;
  logic [CONT_COUNT_WIDTH-1:0]            continuation_free;

  logic                                   write_back_valid;
  logic [WRITE_BACK_WIDTH-1:0]            write_back_head;
  logic [WRITE_BACK_COUNT_WIDTH-1:0]      write_back_count;
  logic [WRITE_BACK_DEPTH-1:0]            write_back_entry_valid;
  logic [WRITE_BACK_DEPTH*WRITE_BACK_WIDTH-1:0] write_back_entries;
  logic                                   write_back_push;
  logic                                   write_back_room;
  logic [ADDRESS_WIDTH-1:0]               held_address;

  logic [HIT_COUNT_WIDTH-1:0]             hit_credits;
  logic                                   hit_credit;
  logic                                   miss_return;

  logic                                   probe_continuation_issue;
  logic                                   probe_lane_issue;
  logic                                   build_continuation_issue;
  logic                                   probe_read;
  logic                                   continuation_issue;
  logic                                   lane_issue;
  request_t                               issue_request;
  logic                                   stage_valid;
  logic                                   stage_clock;

  // Each queue leaves open the outputs that its use does not need
  /* verilator lint_off PINCONNECTEMPTY */

  // Lane sub-queues
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    hje_fifo #(
      .WIDTH     (REQUEST_WIDTH),
      .DEPTH     (SUBQ_DEPTH),
      .FAST_LSB  (ADDRESS_LSB),
      .FAST_WIDTH(ADDRESS_WIDTH)
    ) u_sub_queue (
      .clk        (clk),
      .reset      (reset),
      .test_enable(test_enable),
      .push       (lane_push[lane]),
      .push_data  (lane_request[lane]),
      .pop        (lane_pop[lane]),
      .head_valid (lane_valid[lane]),
      .head_data  (lane_head[lane]),
      .head_fast  (lane_address[lane]),
      .count      (lane_count[lane]),
      .entry_valid(),
      .entry_data ()
    );
  end

  // Continuation buffer
  hje_fifo #(
    .WIDTH     (REQUEST_WIDTH),
    .DEPTH     (CONT_DEPTH),
    .FAST_LSB  (ADDRESS_LSB),
    .FAST_WIDTH(ADDRESS_WIDTH)
  ) u_continuation (
    .clk        (clk),
    .reset      (reset),
    .test_enable(test_enable),
    .push       (continuation_push),
    .push_data  (continuation_request),
    .pop        (continuation_issue),
    .head_valid (continuation_valid),
    .head_data  (continuation_head),
    .head_fast  (continuation_address),
    .count      (),
    .entry_valid(),
    .entry_data ()
  );

  // Write-back buffer
  hje_fifo #(
    .WIDTH(WRITE_BACK_WIDTH),
    .DEPTH(WRITE_BACK_DEPTH)
  ) u_write_back (
    .clk        (clk),
    .reset      (reset),
    .test_enable(test_enable),
    .push       (write_back_push),
    .push_data  ({stage_request.address, compare_word}),
    .pop        (write_back),
    .head_valid (write_back_valid),
    .head_data  (write_back_head),
    .head_fast  (),
    .count      (write_back_count),
    .entry_valid(write_back_entry_valid),
    .entry_data (write_back_entries)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Pick a lane in round robin
  assign any_lane = |lane_valid;
  assign lane_pick = LANES'(round_robin(4'(lane_valid), 4'(lane_after)));

  always_ff @(posedge clk) begin
    if (reset)
      lane_after <= '0;
    else if (lane_issue)
      lane_after <= LANES'(after_of(4'(lane_pick)));
  end

  // Scoreboard: the read in flight and the write-back entries
  always_comb begin
    continuation_blocked = stage_valid & (stage_request.address == continuation_address);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_blocked[lane] = stage_valid & (stage_request.address == lane_address[lane]);
    end
    for (int entry = 0; entry < WRITE_BACK_DEPTH; entry++) begin
      held_address = write_back_entries[WRITE_BACK_WIDTH*entry+WORD_WIDTH +: ADDRESS_WIDTH];
      if (write_back_entry_valid[entry] && held_address == continuation_address)
        continuation_blocked = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (write_back_entry_valid[entry] && held_address == lane_address[lane])
          lane_blocked[lane] = 1'b1;
      end
    end
  end

  assign pick_blocked = |(lane_pick & lane_blocked);

  // Count the read in flight against the write-back places
  assign write_back_room = int'(write_back_count) + int'(stage_valid) < WRITE_BACK_DEPTH;

  // Grant a probe read: continuation first, then a lane
  assign hit_credit = hit_credits != '0;
  assign probe_continuation_issue = continuation_valid & hit_credit & next_room_one;
  assign probe_lane_issue = ~continuation_valid & any_lane & hit_credit & next_room_two;

  // Grant an insert read; a new insert also needs the engine's grant, taken a cycle earlier
  assign build_continuation_issue = continuation_valid & ~continuation_blocked & write_back_room & next_room_one;
  assign insert_request = ~probe_phase & ~continuation_valid & any_lane & ~pick_blocked & write_back_room & next_room_two;

  assign continuation_issue = probe_phase ? probe_continuation_issue : build_continuation_issue;
  assign lane_issue = probe_phase ? probe_lane_issue : insert_grant & insert_request;
  assign probe_read = probe_phase & (probe_continuation_issue | probe_lane_issue);
  assign read = continuation_issue | lane_issue;
  assign lane_pop = lane_pick & {LANES{lane_issue}};

  // Select the granted request
  always_comb begin
    issue_request = continuation_head & {REQUEST_WIDTH{continuation_issue}};
    for (int lane = 0; lane < LANES; lane++) begin
      issue_request = issue_request | (lane_head[lane] & {REQUEST_WIDTH{lane_pop[lane]}});
    end
  end

  // Address the macro from the head registers, which skip the head select
  always_comb begin
    read_address = continuation_address & {ADDRESS_WIDTH{continuation_issue}};
    for (int lane = 0; lane < LANES; lane++) begin
      read_address = read_address | (lane_address[lane] & {ADDRESS_WIDTH{lane_pop[lane]}});
    end
  end

  // Write back in a cycle without a read
  // The word is gated by the buffer's own valid bit, not by the late read, because the write enable already
  // keeps it out of a read cycle and an empty buffer gives the clear its zero word.
  assign write_back = write_back_valid & ~read;
  assign write_back_address = write_back_head[WORD_WIDTH +: ADDRESS_WIDTH];
  assign write_back_word = write_back_head[WORD_WIDTH-1:0] & {WORD_WIDTH{write_back_valid}};

  // Hold the read in flight
  hje_clock_gate u_stage_clock_gate (
    .clk        (clk),
    .enable     (read),
    .test_enable(test_enable),
    .gated_clk  (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_request <= issue_request;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_insert <= 1'b0;
    end else begin
      stage_valid <= read;
      stage_insert <= lane_issue & ~probe_phase;
    end
  end

  // Route the compare result
  assign next_push = stage_valid & compare_full;
  assign next_return = stage_valid & ~compare_full;
  assign write_back_push = stage_valid & ~probe_phase & ~compare_full;
  assign hit_valid = stage_valid & probe_phase & (|compare_match);
  assign miss_return = stage_valid & probe_phase & ~(|compare_match);

  // Move on to the next bucket, which wraps into the next address after bank 3
  always_comb begin
    next_request = stage_request;
    if (BANK == BANKS - 1)
      next_request.address = stage_request.address + 1'b1;
  end

  // Hit queue credits
  always_ff @(posedge clk) begin
    if (reset)
      hit_credits <= HIT_COUNT_WIDTH'(HITQ_DEPTH);
    else
      hit_credits <= hit_credits - HIT_COUNT_WIDTH'(probe_read) + HIT_COUNT_WIDTH'(miss_return)
                     + HIT_COUNT_WIDTH'(hit_release);
  end

  // Free places of the own continuation buffer, less the previous bank's reservations
  always_ff @(posedge clk) begin
    if (reset)
      continuation_free <= CONT_COUNT_WIDTH'(CONT_DEPTH);
    else
      continuation_free <= continuation_free - CONT_COUNT_WIDTH'(continuation_reserve)
                           + CONT_COUNT_WIDTH'(continuation_return) + CONT_COUNT_WIDTH'(continuation_issue);
  end

  assign continuation_room_one = continuation_free != '0;
  assign continuation_room_two = continuation_free > CONT_COUNT_WIDTH'(1);

  // Tell the ingress how many places each sub-queue keeps after this cycle's pops
  // The lane head's address comes from its own register, which keeps this path short enough for the
  // ingress to register s_axis_tready from it.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int places = 1; places <= 3; places++) begin
        if (lane_pop[lane])
          lane_free_next[lane][places-1] = int'(lane_count[lane]) <= SUBQ_DEPTH - places + 1;
        else
          lane_free_next[lane][places-1] = int'(lane_count[lane]) <= SUBQ_DEPTH - places;
      end
    end
  end

  assign idle = ~stage_valid & ~continuation_valid & ~any_lane & ~write_back_valid;

endmodule
