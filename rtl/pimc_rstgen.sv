// Domain resets

module pimc_rstgen (
  input  logic clk_core,
  input  logic clk_half,
  input  logic clk_quarter,
  input  logic hclk,
  input  logic rst_n,
  input  logic hresetn,
  input  logic restart_mark,
  output logic rst_core,
  output logic rst_half,
  output logic rst_quarter,
  output logic rst_hclk,
  output logic rst_core_hclk,
  output logic aligned_half,
  output logic aligned_quarter
);

  logic rst_n_sync;

  // Synchronize rst_n
  // Both edges of rst_n pass the synchronizer, because no flop has an asynchronous reset.
  pimc_sync2 u_rst_sync (
    .clk (clk_core),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign rst_core = ~rst_n_sync;

  // Synchronize rst_n on hclk as well
  // The AHB slave takes an hresetn that it sees together with this as both resets.
  logic rst_n_hclk;

  pimc_sync2 u_rst_hclk_sync (
    .clk (hclk),
    .d   (rst_n),
    .q   (rst_n_hclk)
  );

  assign rst_core_hclk = ~rst_n_hclk;

  // Carry the reset into the divided domains
  always_ff @(posedge clk_half)
    rst_half <= rst_core;

  always_ff @(posedge clk_quarter)
    rst_quarter <= rst_core;

  // Use hresetn directly, because the system releases it on an hclk edge
  assign rst_hclk = ~hresetn;

  // Track alignment in the divided domains
  always_ff @(posedge clk_half) begin
    if (rst_half)
      aligned_half <= 1'b0;
    else if (restart_mark)
      aligned_half <= 1'b1;
  end

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter)
      aligned_quarter <= 1'b0;
    else if (restart_mark)
      aligned_quarter <= 1'b1;
  end

endmodule
