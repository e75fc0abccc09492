// Tag bank macro model
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];
  logic [127:0] read_word;
  logic         read_taken;
  logic [127:0] noise;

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
  // The seed keeps four-state runs defined, so this process is a plain always.
  initial noise = 128'h1;

  always @(posedge clk) begin
    if (noise == '0)
      noise <= 128'h1;
    else
      noise <= {noise[126:0], noise[127] ^ noise[125] ^ noise[100] ^ noise[98]};
  end

  // Show the pattern after an idle or write cycle, so that held data is never usable
  assign rd_out = read_taken ? read_word : noise;

endmodule
