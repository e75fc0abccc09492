// Engine control, clear, drain and insert arbitration
module hje_sequencer
  import hje_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,

  // Register file
  input  logic                         control_request,
  input  logic                         control_phase,
  input  logic                         control_clear,
  output logic                         control_done,
  output logic                         core_phase,
  output logic                         core_busy,
  output logic                         stored_event,
  output logic                         counters_clear,

  // Ingress
  input  logic                         ingress_empty,
  input  logic                         accept_tlast,
  output logic                         ingress_open_next,

  // Tag banks
  input  logic [BANKS-1:0]             bank_idle,
  input  logic [BANKS-1:0]             insert_request,
  output logic [BANKS-1:0]             insert_grant,
  input  logic [BANKS-1:0]             stage_insert,
  input  request_t [BANKS-1:0]         stage_request,
  output logic                         clearing,
  output logic [ADDRESS_WIDTH-1:0]     clear_address,

  // Key write of a new insert
  output logic                         key_write,
  output logic [ROW_INDEX_WIDTH-1:0]   key_write_row,
  output logic [KEY_WIDTH-1:0]         key_write_key,

  // Key verify and egress
  input  logic [BANKS-1:0]             verify_idle,
  input  logic                         egress_empty,
  output logic                         tlast_request,
  input  logic                         tlast_sent
);

  typedef enum logic [1:0] {
    STATE_CLEAR,
    STATE_RUN,
    STATE_DRAIN
  } state_t;

  state_t                   state;
  state_t                   state_next;
  logic                     applying;
  logic                     control_taken;
  logic                     control_start;
  logic                     apply;
  logic                     clear_last;
  logic                     tlast_pending;
  logic                     tlast_pending_next;
  logic                     pipeline_empty;
  logic                     drained;
  logic [BANKS-1:0]         bank_after;

  assign pipeline_empty = ingress_empty & (&bank_idle) & (&verify_idle);
  assign drained = pipeline_empty & egress_empty & ~tlast_pending;
  assign clearing = state == STATE_CLEAR;
  assign clear_last = clear_address == '1;
  assign control_start = control_request & ~control_taken;

  // Sequence a clear and each control change
  // A change taken during the clear after a core reset goes through the drain, so the ingress stays shut until
  // the change is applied.
  always_comb begin
    state_next = state;
    apply = 1'b0;
    if (state == STATE_CLEAR) begin
      if (clear_last) begin
        if (applying) begin
          state_next = STATE_RUN;
          apply = 1'b1;
        end else if (control_start) begin
          state_next = STATE_DRAIN;
        end else begin
          state_next = STATE_RUN;
        end
      end
    end else if (state == STATE_RUN) begin
      if (control_start)
        state_next = STATE_DRAIN;
    end else if (drained) begin
      if (control_clear) begin
        state_next = STATE_CLEAR;
      end else begin
        state_next = STATE_RUN;
        apply = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_CLEAR;
      clear_address <= '0;
      applying <= 1'b0;
      control_taken <= 1'b0;
      control_done <= 1'b0;
      core_phase <= 1'b0;
    end else begin
      state <= state_next;
      if (clearing)
        clear_address <= clear_address + 1'b1;
      if (state_next == STATE_CLEAR)
        applying <= (state == STATE_DRAIN) | applying;
      else
        applying <= 1'b0;
      if (apply)
        control_taken <= 1'b1;
      else if (!control_request)
        control_taken <= 1'b0;
      control_done <= apply;
      if (apply)
        core_phase <= control_phase;
    end
  end

  assign counters_clear = clearing & (clear_address == '0);

  // Close the ingress after a probe TLAST until its result packet has left
  assign tlast_pending_next = accept_tlast | (tlast_pending & ~tlast_sent);
  assign ingress_open_next = (state_next == STATE_RUN) & ~tlast_pending_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      tlast_pending <= 1'b0;
      tlast_request <= 1'b0;
      core_busy <= 1'b1;
    end else begin
      tlast_pending <= tlast_pending_next;
      tlast_request <= tlast_pending & ~tlast_sent & (tlast_request | pipeline_empty);
      core_busy <= (state != STATE_RUN) | ~pipeline_empty | ~egress_empty | tlast_pending | control_start;
    end
  end

  // Grant one new insert a cycle, in round robin over the banks
  // The grant is registered and the bank checks its request again when it issues. The request and grant wires
  // span the strip, too far for the cycle that drives the tag address, and a grant that finds its bank no
  // longer ready is lost.
  always_ff @(posedge clk) begin
    if (reset) begin
      insert_grant <= '0;
      bank_after <= '0;
    end else begin
      insert_grant <= round_robin(insert_request, bank_after);
      if (insert_request != '0)
        bank_after <= after_of(round_robin(insert_request, bank_after));
    end
  end

  // Write the key of the new insert whose read is in flight
  always_comb begin
    key_write_row = '0;
    key_write_key = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      key_write_row = key_write_row | (stage_request[bank].row[ROW_INDEX_WIDTH-1:0] & {ROW_INDEX_WIDTH{stage_insert[bank]}});
      key_write_key = key_write_key | (stage_request[bank].key & {KEY_WIDTH{stage_insert[bank]}});
    end
  end

  assign key_write = |stage_insert;
  assign stored_event = key_write;

endmodule
