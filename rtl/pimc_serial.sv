// Antenna serializer

module pimc_serial (
  input  logic        clk_core,
  input  logic [1:0]  phase,
  input  logic [63:0] tx_sample,
  output logic [31:0] serial_sample,
  output logic        serial_antenna,
  output logic        serial_even
);

  // Take antenna 0 in the cycle after a clk_half edge (q even) and antenna 1 in the next.
  // Antenna 1 is read at the following clk_half edge, where the ingress register still shows the old word.
  always_ff @(posedge clk_core) begin
    if (!phase[0]) begin
      serial_sample <= tx_sample[31:0];
      serial_antenna <= 1'b0;
      serial_even <= ~phase[1];
    end else begin
      serial_sample <= tx_sample[63:32];
      serial_antenna <= 1'b1;
    end
  end

endmodule
