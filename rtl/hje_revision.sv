// Metal-programmable revision number
// Each bit has its own pair of tie cells, one high and one low, and takes its value from one of them. Both cells
// are kept through synthesis and layout, so that a change in the metal layers alone can move a bit to the other
// cell of its pair.
module hje_revision #(
  parameter logic [3:0] VALUE = 4'd0
) (
  output logic [3:0] revision
);

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_bit
    logic tie_high;
    logic tie_low;

    TIEHIx1_ASAP7_75t_L u_tie_high (
      .H(tie_high)
    );

    TIELOx1_ASAP7_75t_L u_tie_low (
      .L(tie_low)
    );

    assign revision[bit_index] = VALUE[bit_index] ? tie_high : tie_low;
  end

endmodule
