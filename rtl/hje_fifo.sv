// Queue with clock-gated entries
module hje_fifo
  import hje_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter int FAST_LSB = 0,
  parameter int FAST_WIDTH = 1
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          test_enable,
  input  logic                          push,
  input  logic [WIDTH-1:0]              push_data,
  input  logic                          pop,
  output logic                          head_valid,
  output logic [WIDTH-1:0]              head_data,
  output logic [FAST_WIDTH-1:0]         head_fast,
  output logic [count_width(DEPTH)-1:0] count,
  output logic [DEPTH-1:0]              entry_valid,
  output logic [DEPTH*WIDTH-1:0]        entry_data
);

  localparam int POINTER_WIDTH = DEPTH > 1 ? count_width(DEPTH - 1) : 1;
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(DEPTH - 1);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] second_pointer;
  logic [FAST_WIDTH-1:0]    second_fast;

  // Store each entry behind its own clock gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             write_enable;
    logic             entry_clock;
    logic [WIDTH-1:0] data;

    assign write_enable = push & (write_pointer == POINTER_WIDTH'(entry));

    hje_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (write_enable),
      .test_enable(test_enable),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= push_data;
    end

    assign entry_data[WIDTH*entry +: WIDTH] = data;
  end

  // Advance the pointers and the count
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer == LAST ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer == LAST ? '0 : read_pointer + 1'b1;
      if (push & ~pop)
        count <= count + 1'b1;
      else if (pop & ~push)
        count <= count - 1'b1;
    end
  end

  // Mark the entries from the head onward
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (entry >= int'(read_pointer))
        entry_valid[entry] = entry - int'(read_pointer) < int'(count);
      else
        entry_valid[entry] = entry + DEPTH - int'(read_pointer) < int'(count);
    end
  end

  // Select the head and the entry after it
  assign head_valid = count != '0;
  assign second_pointer = read_pointer == LAST ? '0 : read_pointer + 1'b1;

  always_comb begin
    head_data = '0;
    second_fast = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_pointer == POINTER_WIDTH'(entry))
        head_data = entry_data[WIDTH*entry +: WIDTH];
      if (second_pointer == POINTER_WIDTH'(entry))
        second_fast = entry_data[WIDTH*entry+FAST_LSB +: FAST_WIDTH];
    end
  end

  // Keep one field of the head in its own register, clear of the head select
  always_ff @(posedge clk) begin
    if (pop && count > 1)
      head_fast <= second_fast;
    else if (push && (count == '0 || (pop && count == 1)))
      head_fast <= push_data[FAST_LSB +: FAST_WIDTH];
  end

endmodule
