// Match packing and output stream
module hje_egress #(
  parameter int UNITS = 4,
  parameter int EGRESS_DEPTH = 4
) (
  input  logic                clk,
  input  logic                reset,
  input  logic [UNITS-1:0]    match_valid,
  input  logic [UNITS*32-1:0] match_row_id,
  input  logic [UNITS*11-1:0] match_row_index,
  output logic [UNITS-1:0]    match_release,
  input  logic                tlast_request,
  output logic                tlast_sent,
  output logic                empty,
  output logic [2:0]          sent_count,
  output logic                m_axis_tvalid,
  input  logic                m_axis_tready,
  output logic [255:0]        m_axis_tdata,
  output logic [31:0]         m_axis_tkeep,
  output logic                m_axis_tlast
);

  localparam int POSITIONS = 4;
  localparam int MATCH_WIDTH = 43;
  localparam int POINTER_WIDTH = EGRESS_DEPTH > 1 ? $clog2(EGRESS_DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(EGRESS_DEPTH + 1);

  logic [UNITS-1:0][EGRESS_DEPTH-1:0][MATCH_WIDTH-1:0] storage;
  logic [UNITS-1:0][POINTER_WIDTH-1:0]                 read_pointer;
  logic [UNITS-1:0][POINTER_WIDTH-1:0]                 write_pointer;
  logic [UNITS-1:0][COUNT_WIDTH-1:0]                   count;

  logic [UNITS-1:0][MATCH_WIDTH-1:0]                   incoming;
  logic [UNITS-1:0][MATCH_WIDTH-1:0]                   head;
  logic [UNITS-1:0]                                    buffered;
  logic [UNITS-1:0]                                    waiting;
  logic [UNITS-1:0]                                    single;
  logic [UNITS-1:0]                                    push;
  logic [UNITS-1:0]                                    pop;
  logic [UNITS-1:0][2:0]                               position;
  logic [2:0]                                          waiting_count;
  logic [POSITIONS-1:0][MATCH_WIDTH-1:0]               packed_data;
  logic [POSITIONS-1:0]                                packed_keep;

  logic                                                load;
  logic                                                last_now;
  logic                                                tlast_done;
  logic [POSITIONS-1:0][MATCH_WIDTH-1:0]               output_data;
  logic [POSITIONS-1:0]                                output_keep;
  logic [2:0]                                          output_count;

  // Queue heads
  // A match that arrives at an empty buffer is offered in the same cycle.
  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      incoming[u] = {match_row_index[11*u +: 11], match_row_id[32*u +: 32]};
      buffered[u] = count[u] != '0;
      waiting[u] = buffered[u] || match_valid[u];
      single[u] = count[u] == '0 || (count[u] == COUNT_WIDTH'(1) && !match_valid[u]);
      head[u] = buffered[u] ? storage[u][read_pointer[u]] : incoming[u];
    end
  end

  // Pack from position 0 upward
  always_comb begin
    waiting_count = '0;
    for (int u = 0; u < UNITS; u++) begin
      position[u] = waiting_count;
      waiting_count = waiting_count + 3'(waiting[u]);
    end
    for (int j = 0; j < POSITIONS; j++) begin
      packed_data[j] = '0;
      packed_keep[j] = waiting_count > 3'(j);
      for (int u = 0; u < UNITS; u++) begin
        if (waiting[u] && position[u] == 3'(j))
          packed_data[j] = packed_data[j] | head[u];
      end
    end
  end

  // Output register load
  // Only this gate stands between m_axis_tready and the output register enables.
  assign load = !m_axis_tvalid || m_axis_tready;

  // Close the packet when this load takes everything left
  assign last_now = tlast_request && !tlast_done && &single;

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= |waiting || last_now;
      m_axis_tlast <= last_now;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      output_data <= packed_data;
      output_keep <= packed_keep;
      output_count <= waiting_count;
    end
  end

  // One closing beat per request
  always_ff @(posedge clk) begin
    if (reset)
      tlast_done <= 1'b0;
    else if (!tlast_request)
      tlast_done <= 1'b0;
    else if (load && last_now)
      tlast_done <= 1'b1;
  end

  always_comb begin
    for (int j = 0; j < POSITIONS; j++) begin
      m_axis_tdata[64*j +: 64] = {21'b0, output_data[j]};
      m_axis_tkeep[8*j +: 8] = {8{output_keep[j]}};
    end
  end

  assign sent_count = m_axis_tvalid && m_axis_tready ? output_count : 3'b0;

  // Buffer pointers
  assign pop = buffered & {UNITS{load}};
  assign push = match_valid & (buffered | {UNITS{!load}});

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      for (int u = 0; u < UNITS; u++) begin
        if (pop[u])
          read_pointer[u] <= advance(read_pointer[u]);
        if (push[u])
          write_pointer[u] <= advance(write_pointer[u]);
        count[u] <= count[u] + COUNT_WIDTH'(push[u]) - COUNT_WIDTH'(pop[u]);
      end
    end
  end

  // Buffer storage
  // Every arriving match is written at the tail, so the load enables never see
  // m_axis_tready. A match taken at once leaves the tail pointer where it was.
  always_ff @(posedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      for (int d = 0; d < EGRESS_DEPTH; d++) begin
        if (match_valid[u] && write_pointer[u] == POINTER_WIDTH'(d))
          storage[u][d] <= incoming[u];
      end
    end
  end

  // Free the places of departing matches
  assign match_release = waiting & {UNITS{load}};

  // Report the closing beat a cycle late, to keep m_axis_tready away from the ingress
  always_ff @(posedge clk) begin
    if (reset)
      tlast_sent <= 1'b0;
    else
      tlast_sent <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
  end

  assign empty = !m_axis_tvalid && !(|waiting);

  function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer);
    advance = pointer == POINTER_WIDTH'(EGRESS_DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

endmodule
