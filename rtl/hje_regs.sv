// AHB-Lite register file and clock crossings
module hje_regs #(
  parameter int LANES = 4
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [7:0]  haddr,
  // SEQ and NONSEQ are taken alike, and no register holds more than three writable bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        core_clk,
  input  logic        core_reset,
  output logic        control_request,
  output logic        control_phase,
  output logic        control_clear,
  input  logic        control_done,
  input  logic        core_phase,
  input  logic        core_busy,
  input  logic        stored_event,
  input  logic [2:0]  probe_events,
  input  logic [2:0]  match_events,
  input  logic        overflow_event,
  input  logic        keep_event,
  input  logic        counters_clear
);

  localparam logic [5:0] WORD_CTRL        = 6'd0;
  localparam logic [5:0] WORD_STATUS      = 6'd1;
  localparam logic [5:0] WORD_BUILD_COUNT = 6'd2;
  localparam logic [5:0] WORD_PROBE_COUNT = 6'd3;
  localparam logic [5:0] WORD_MATCH_COUNT = 6'd4;
  localparam logic [5:0] WORD_ERROR       = 6'd5;
  localparam logic [5:0] WORD_CONFIG      = 6'd6;

  // hclk side

  logic        bus_reset;
  logic        address_valid;
  logic [7:0]  address;
  logic        address_write;
  logic [2:0]  address_size;
  logic        error_second;
  logic        data_phase;
  logic [5:0]  word;
  logic        access_error;
  logic        write_taken;
  logic        ctrl_write;
  logic        ctrl_refused;
  logic        error_write;

  logic        ctrl_phase;
  logic        ctrl_pending;
  logic [3:0]  revision;
  logic        request_phase;
  logic        request_clear;
  logic        control_req;
  logic        control_acknowledged;
  logic        control_ack;
  logic        control_ack_sync;

  logic        status_req;
  logic        status_ack;
  logic        status_ack_sync;
  logic        status_copy;
  logic        core_reset_sync;

  logic        mirror_phase;
  logic        mirror_busy;
  logic        mirror_control;
  logic [31:0] mirror_build_count;
  logic [31:0] mirror_probe_count;
  logic [31:0] mirror_match_count;
  logic        error_overflow;
  logic        error_keep;
  logic        error_rejected;

  logic        held_phase;
  logic        held_busy;
  logic        held_control;
  logic [31:0] held_build_count;
  logic [31:0] held_probe_count;
  logic [31:0] held_match_count;
  logic        held_overflow;
  logic        held_keep;

  // Register the reset pin
  always_ff @(posedge hclk) begin
    bus_reset <= !hresetn;
  end

  // Capture the address phase
  // These flops reset from the raw pin, so a transfer in the first cycle after reset is taken.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      address_valid <= 1'b0;
      address <= '0;
      address_write <= 1'b0;
      address_size <= '0;
    end else if (hready) begin
      address_valid <= hsel && htrans[1];
      address <= haddr;
      address_write <= hwrite;
      address_size <= hsize;
    end
  end

  // Decode the data phase
  assign word = address[7:2];
  assign data_phase = address_valid && !error_second;

  always_comb begin
    access_error = 1'b0;
    if (word > WORD_CONFIG)
      access_error = 1'b1;
    if (address[1:0] != 2'b00)
      access_error = 1'b1;
    if (address_write && address_size != 3'b010)
      access_error = 1'b1;
    if (address_write && word == WORD_CTRL && ctrl_pending)
      access_error = 1'b1;
  end

  assign write_taken = data_phase && address_write && !access_error;
  assign ctrl_write = write_taken && word == WORD_CTRL;
  assign error_write = write_taken && word == WORD_ERROR;

  // A word write to CTRL refused only because a control change is pending
  assign ctrl_refused = data_phase && address_write && address == 8'h00 && address_size == 3'b010 && ctrl_pending;

  // Two-cycle error response
  always_ff @(posedge hclk) begin
    if (bus_reset)
      error_second <= 1'b0;
    else
      error_second <= data_phase && access_error;
  end

  assign hreadyout = !(data_phase && access_error);
  assign hresp = (data_phase && access_error) || error_second;

  // Revision number, from tie cells that stay in the layout
  hje_revision #(
    .VALUE(hje_pkg::REVISION)
  ) u_revision (
    .revision(revision)
  );

  // Read data
  always_comb begin
    case (word)
      WORD_CTRL:        hrdata = {31'b0, ctrl_phase};
      WORD_STATUS:      hrdata = {28'b0, core_reset_sync, ctrl_pending, mirror_busy || mirror_control, mirror_phase};
      WORD_BUILD_COUNT: hrdata = mirror_build_count;
      WORD_PROBE_COUNT: hrdata = mirror_probe_count;
      WORD_MATCH_COUNT: hrdata = mirror_match_count;
      WORD_ERROR:       hrdata = {29'b0, error_rejected, error_keep, error_overflow};
      WORD_CONFIG:      hrdata = {20'b0, revision, 4'b0, 4'(LANES)};
      default:          hrdata = '0;
    endcase
  end

  // CTRL register
  always_ff @(posedge hclk) begin
    if (bus_reset)
      ctrl_phase <= 1'b0;
    else if (ctrl_write)
      ctrl_phase <= hwdata[0];
  end

  // Request data, changed only while the request is down
  always_ff @(posedge hclk) begin
    if (ctrl_write) begin
      request_phase <= hwdata[0];
      request_clear <= hwdata[1];
    end
  end

  // Control handshake, hclk side
  // A new request waits for the acknowledge of any earlier one to fall, so an
  // acknowledge left over from before a reset is never taken for a new one.
  always_ff @(posedge hclk) begin
    if (bus_reset) begin
      ctrl_pending <= 1'b0;
      control_req <= 1'b0;
      control_acknowledged <= 1'b0;
    end else begin
      if (ctrl_write)
        ctrl_pending <= 1'b1;
      if (ctrl_pending && !control_req && !control_acknowledged && !control_ack_sync)
        control_req <= 1'b1;
      if (control_req && control_ack_sync) begin
        control_req <= 1'b0;
        control_acknowledged <= 1'b1;
      end
      if (control_acknowledged && !control_ack_sync) begin
        control_acknowledged <= 1'b0;
        ctrl_pending <= 1'b0;
      end
    end
  end

  hje_sync u_control_ack_sync (
    .clk     (hclk),
    .async_in(control_ack),
    .sync_out(control_ack_sync)
  );

  // Status handshake, hclk side
  always_ff @(posedge hclk) begin
    if (bus_reset)
      status_req <= 1'b0;
    else if (!status_req && !status_ack_sync)
      status_req <= 1'b1;
    else if (status_req && status_ack_sync)
      status_req <= 1'b0;
  end

  assign status_copy = status_req && status_ack_sync;

  hje_sync u_status_ack_sync (
    .clk     (hclk),
    .async_in(status_ack),
    .sync_out(status_ack_sync)
  );

  hje_sync u_core_reset_sync (
    .clk     (hclk),
    .async_in(core_reset),
    .sync_out(core_reset_sync)
  );

  // Copy the snapshot into the mirrors
  always_ff @(posedge hclk) begin
    if (bus_reset) begin
      mirror_phase <= 1'b0;
      mirror_busy <= 1'b0;
      mirror_control <= 1'b0;
      mirror_build_count <= '0;
      mirror_probe_count <= '0;
      mirror_match_count <= '0;
    end else if (status_copy) begin
      mirror_phase <= held_phase;
      mirror_busy <= held_busy;
      mirror_control <= held_control;
      mirror_build_count <= held_build_count;
      mirror_probe_count <= held_probe_count;
      mirror_match_count <= held_match_count;
    end
  end

  // ERROR register
  // A reported event wins over a write that clears the same bit in that cycle.
  always_ff @(posedge hclk) begin
    if (bus_reset) begin
      error_overflow <= 1'b0;
      error_keep <= 1'b0;
    end else begin
      if (error_write && hwdata[0])
        error_overflow <= 1'b0;
      if (error_write && hwdata[1])
        error_keep <= 1'b0;
      if (status_copy && held_overflow)
        error_overflow <= 1'b1;
      if (status_copy && held_keep)
        error_keep <= 1'b1;
    end
  end

  // Refused CTRL write, kept until written with 1
  // A set and a clear never meet, because each needs its own data phase.
  always_ff @(posedge hclk) begin
    if (bus_reset)
      error_rejected <= 1'b0;
    else if (ctrl_refused)
      error_rejected <= 1'b1;
    else if (error_write && hwdata[2])
      error_rejected <= 1'b0;
  end

  // core_clk side

  logic        control_req_sync;
  logic        hresetn_sync;
  logic        hresetn_sync_last;
  logic [2:0]  reset_hold;
  logic        control_capture;
  logic        stored_registered;
  logic [2:0]  probe_registered;
  logic [2:0]  match_registered;
  logic        clear_registered;
  logic        status_req_sync;
  logic        status_capture;
  logic [31:0] build_count;
  logic [31:0] probe_count;
  logic [31:0] match_count;
  logic        overflow_gathered;
  logic        keep_gathered;

  hje_sync u_control_req_sync (
    .clk     (core_clk),
    .async_in(control_req),
    .sync_out(control_req_sync)
  );

  // Register file reset, seen from the core
  hje_sync u_hresetn_sync (
    .clk     (core_clk),
    .async_in(hresetn),
    .sync_out(hresetn_sync)
  );

  // Hold off a take for three cycles after a core reset
  always_ff @(posedge core_clk) begin
    if (core_reset)
      reset_hold <= '1;
    else
      reset_hold <= {reset_hold[1:0], 1'b0};
  end

  // Control handshake, core side
  // A request is not taken while hresetn is low, nor just after a core reset:
  // by then an hresetn that overlapped the core reset has reached the core, so
  // a change that hresetn withdraws is never taken.
  assign control_capture = !control_ack && control_req_sync && hresetn_sync && !reset_hold[2];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      control_request <= 1'b0;
    end else begin
      if (control_capture)
        control_request <= 1'b1;
      if (control_request && control_done)
        control_request <= 1'b0;
    end
  end

  // Hold the acknowledge until the request has fallen, through a core reset too
  // It has no reset of its own, so the hclk side sees every take in full and ends the change once, whether the
  // core applies it or a core reset discards it. A power-up value falls once the request is seen low.
  always_ff @(posedge core_clk) begin
    control_ack <= (control_capture && !core_reset) || (control_ack && (control_request || control_req_sync));
  end

  always_ff @(posedge core_clk) begin
    if (control_capture) begin
      control_phase <= request_phase;
      control_clear <= request_clear;
    end
  end

  hje_sync u_status_req_sync (
    .clk     (core_clk),
    .async_in(status_req),
    .sync_out(status_req_sync)
  );

  // Status handshake, core side
  // The acknowledge follows the request with no reset of its own, so snapshots
  // go on through a core reset and the hclk side never meets a torn one.
  assign status_capture = status_req_sync && !status_ack;

  always_ff @(posedge core_clk) begin
    status_ack <= status_req_sync;
  end

  // Register the counter inputs
  // The events come from across the strip, and the match count follows m_axis_tready.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stored_registered <= 1'b0;
      probe_registered <= '0;
      match_registered <= '0;
      clear_registered <= 1'b0;
    end else begin
      stored_registered <= stored_event;
      probe_registered <= probe_events;
      match_registered <= match_events;
      clear_registered <= counters_clear;
    end
  end

  // Count events
  always_ff @(posedge core_clk) begin
    if (core_reset || clear_registered) begin
      build_count <= '0;
      probe_count <= '0;
      match_count <= '0;
    end else begin
      build_count <= build_count + 32'(stored_registered);
      probe_count <= probe_count + 32'(probe_registered);
      match_count <= match_count + 32'(match_registered);
    end
  end

  // Gather errors until the next snapshot
  // A core reset alone keeps what was gathered, because the snapshots run on through it. The start of a register
  // reset, and a core reset that meets one, drop it, so both resets leave every error bit clear.
  always_ff @(posedge core_clk) begin
    hresetn_sync_last <= hresetn_sync;
  end

  always_ff @(posedge core_clk) begin
    if (!hresetn_sync && (core_reset || hresetn_sync_last)) begin
      overflow_gathered <= 1'b0;
      keep_gathered <= 1'b0;
    end else if (status_capture) begin
      overflow_gathered <= 1'b0;
      keep_gathered <= 1'b0;
    end else begin
      overflow_gathered <= overflow_gathered || overflow_event;
      keep_gathered <= keep_gathered || keep_event;
    end
  end

  // Take the snapshot
  always_ff @(posedge core_clk) begin
    if (status_capture) begin
      held_phase <= core_phase;
      held_busy <= core_busy;
      held_control <= control_request;
      held_build_count <= build_count;
      held_probe_count <= probe_count;
      held_match_count <= match_count;
      held_overflow <= overflow_gathered || overflow_event;
      held_keep <= keep_gathered || keep_event;
    end
  end

endmodule
