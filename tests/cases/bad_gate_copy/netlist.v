// Clock gate copy case: copy 1 takes another enable, copy 2 an inverted clock
module bad_gate_copy (clk, enable_a, enable_b, test_enable, d, q0, q1, q2);
  input clk;
  input enable_a;
  input enable_b;
  input test_enable;
  input d;
  output q0;
  output q1;
  output q2;
  wire clk_buffered;
  wire clk_inverted;
  wire gated;
  wire gated_copy1;
  wire gated_copy2;
  BUFx4_ASAP7_75t_SL u_clock_buffer (.A(clk), .Y(clk_buffered));
  INVx2_ASAP7_75t_SL u_clock_inverter (.A(clk), .Y(clk_inverted));
  ICGx4_ASAP7_75t_SL u_gate (.CLK(clk), .ENA(enable_a), .SE(test_enable), .GCLK(gated));
  ICGx4_ASAP7_75t_SL u_gate_copy1 (.CLK(clk_buffered), .ENA(enable_b), .SE(test_enable), .GCLK(gated_copy1));
  ICGx4_ASAP7_75t_SL u_gate_copy2 (.CLK(clk_inverted), .ENA(enable_a), .SE(test_enable), .GCLK(gated_copy2));
  DFFHQNx1_ASAP7_75t_L u_register0 (.CLK(gated), .D(d), .QN(q0));
  DFFHQNx1_ASAP7_75t_L u_register1 (.CLK(gated_copy1), .D(d), .QN(q1));
  DFFHQNx1_ASAP7_75t_L u_register2 (.CLK(gated_copy2), .D(d), .QN(q2));
endmodule
