// Tx tap ingress

module pimc_tx_ingress (
  input  logic        clk_half,
  input  logic        rst_half,
  input  logic        aligned_half,
  input  logic [63:0] tx_tdata,
  input  logic        tx_tvalid,
  output logic        tx_tready,
  output logic [63:0] tx_sample
);

  assign tx_tready = aligned_half & ~rst_half;

  // Enter a zero sample for every cycle without a beat
  always_ff @(posedge clk_half) begin
    if (tx_tvalid && tx_tready) begin
      tx_sample <= tx_tdata;
    end else begin
      tx_sample <= '0;
    end
  end

endmodule
