// Key bank crossbar and return mux
module hje_key_xbar #(
  parameter int UNITS = 4
) (
  input  logic                clk,
  input  logic                reset,
  input  logic [UNITS-1:0]    read_request,
  input  logic [UNITS*11-1:0] read_row,
  output logic [UNITS-1:0]    read_grant,
  output logic [UNITS*64-1:0] read_key,
  input  logic                write_request,
  input  logic [10:0]         write_row,
  input  logic [63:0]         write_key,
  output logic [7:0]          ram_enable,
  output logic [7:0]          ram_write,
  output logic [8*8-1:0]      ram_address,
  output logic [8*64-1:0]     ram_write_data,
  input  logic [8*64-1:0]     ram_read_data
);

  localparam int BANKS = 8;
  localparam int POINTER_WIDTH = UNITS > 1 ? $clog2(UNITS) : 1;

  logic [BANKS-1:0][UNITS-1:0]         bank_request;
  logic [BANKS-1:0][UNITS-1:0]         bank_grant;
  logic [BANKS-1:0][POINTER_WIDTH-1:0] priority_unit;
  logic [UNITS-1:0][BANKS-1:0]         return_select;

  // Sort requests by key bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int u = 0; u < UNITS; u++) begin
        bank_request[b][u] = read_request[u] && read_row[11*u +: 3] == 3'(b);
      end
    end
  end

  // Rotating priority per key bank
  // Unit v is ahead of unit u when it comes first counting up from the bank's priority unit.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int u = 0; u < UNITS; u++) begin
        bank_grant[b][u] = bank_request[b][u];
        for (int v = 0; v < UNITS; v++) begin
          if (v != u && bank_request[b][v] && distance(v, priority_unit[b]) < distance(u, priority_unit[b]))
            bank_grant[b][u] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      read_grant[u] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        read_grant[u] = read_grant[u] || bank_grant[b][u];
      end
    end
  end

  // Move priority past the winner
  always_ff @(posedge clk) begin
    if (reset) begin
      priority_unit <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        for (int u = 0; u < UNITS; u++) begin
          if (bank_grant[b][u])
            priority_unit[b] <= POINTER_WIDTH'(u == UNITS - 1 ? 0 : u + 1);
        end
      end
    end
  end

  // Drive the banks
  // Reads and the build's key write never share a cycle, so the address is a plain AND-OR.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      ram_write[b] = write_request && write_row[2:0] == 3'(b);
      ram_enable[b] = ram_write[b] || |bank_request[b];
      ram_address[8*b +: 8] = ram_write[b] ? write_row[10:3] : 8'b0;
      for (int u = 0; u < UNITS; u++) begin
        if (bank_grant[b][u])
          ram_address[8*b +: 8] = ram_address[8*b +: 8] | read_row[11*u+3 +: 8];
      end
      ram_write_data[64*b +: 64] = write_key;
    end
  end

  // Register the return select
  always_ff @(posedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      for (int b = 0; b < BANKS; b++) begin
        return_select[u][b] <= read_row[11*u +: 3] == 3'(b);
      end
    end
  end

  // Return mux
  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      read_key[64*u +: 64] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (return_select[u][b])
          read_key[64*u +: 64] = read_key[64*u +: 64] | ram_read_data[64*b +: 64];
      end
    end
  end

  function automatic int distance(input int unit, input logic [POINTER_WIDTH-1:0] first);
    distance = unit >= int'(first) ? unit - int'(first) : unit + UNITS - int'(first);
  endfunction

endmodule
