// Through-bus stages

module pimc_thru #(
  parameter int WIDTH = 264
) (
  input  logic             clk_core,
  input  logic [WIDTH-1:0] dl_in,
  output logic [WIDTH-1:0] dl_out
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // Keep both stages free of reset, so the bus runs through rst_n
  always_ff @(posedge clk_core) begin
    stage1 <= dl_in;
    stage2 <= stage1;
  end

  assign dl_out = stage2;

endmodule
