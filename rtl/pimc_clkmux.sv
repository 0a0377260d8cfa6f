// Clock multiplexer

module pimc_clkmux (
  input  logic select,
  input  logic clk0,
  input  logic clk1,
  output logic clk_out
);

  logic select_n;

  assign select_n = ~select;

  // Use one AND-OR cell so that both clocks meet in a single known place
  AO22x2_ASAP7_75t_L u_cell (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
