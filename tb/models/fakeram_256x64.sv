// Key bank macro model
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];
  logic [63:0] read_word;
  logic        read_taken;
  logic [63:0] noise;

  // Seed the pattern so that four-state runs start defined
  initial noise = 64'h1;

  // Write replaces the whole word
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
  end

  // Read data lasts one cycle
  always_ff @(posedge clk) begin
    read_taken <= ce_in && !we_in;
    if (ce_in && !we_in)
      read_word <= memory[addr_in];
  end

  // Step the pattern every cycle, restarting it if it ever reaches zero
  always_ff @(posedge clk) begin
    if (noise == '0)
      noise <= 64'h1;
    else
      noise <= {noise[62:0], noise[63] ^ noise[62] ^ noise[60] ^ noise[59]};
  end

  // Show the pattern after an idle or write cycle, so that held data is never usable
  assign rd_out = read_taken ? read_word : noise;

endmodule
