// Minimal case for generated-clock latency with two corners loaded in one OpenSTA session.
// A register on clk launches into a register on a clock gate's output, where a generated clock is created.
module genclk_corners (clk, en, d, q);
  input clk, en, d;
  output q;
  wire gclk, n0, n1, n2, n3;
  BUFx12_ASAP7_75t_L b0 (.A(clk), .Y(n0));
  BUFx12_ASAP7_75t_L b1 (.A(n0), .Y(n1));
  BUFx12_ASAP7_75t_L b2 (.A(n1), .Y(n2));
  ICGx2_ASAP7_75t_L gate (.CLK(n2), .ENA(en), .SE(1'b0), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_L launch (.CLK(clk), .D(d), .QN(n3));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(gclk), .D(n3), .QN(q));
endmodule
