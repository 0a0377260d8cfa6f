// Rx subtractor

module pimc_rx (
  input  logic         clk_quarter,
  input  logic         rst_quarter,
  input  logic         aligned_quarter,
  input  logic [63:0]  rx_in_data,
  input  logic         rx_in_valid,
  input  logic [63:0]  estimate,
  input  logic [127:0] basis,
  output logic [63:0]  rx_out_data,
  output logic         rx_out_valid,
  output logic [127:0] win_basis,
  output logic [63:0]  win_out,
  output logic         clipped
);

  localparam int LANES = 4;

  // Register the beat and its estimate at the same edge
  // A beat that is not valid, or arrives before alignment, enters as zero.
  logic        accepted;
  logic [63:0] received;
  logic        received_valid;
  logic [63:0] estimate_held;

  assign accepted = rx_in_valid & aligned_quarter & ~rst_quarter;

  always_ff @(posedge clk_quarter) begin
    received <= accepted ? rx_in_data : '0;
    estimate_held <= estimate;
  end

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter) begin
      received_valid <= 1'b0;
      rx_out_valid <= 1'b0;
    end else begin
      received_valid <= accepted;
      rx_out_valid <= received_valid;
    end
  end

  // Subtract and clip
  logic [63:0]      cancelled;
  logic [LANES-1:0] lane_clipped;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic signed [16:0] difference;

    assign difference = 17'(signed'(received[16*l +: 16])) - 17'(signed'(estimate_held[16*l +: 16]));
    assign cancelled[16*l +: 16] = (difference > 17'sd32767) ? 16'h7FFF :
                                   (difference < -17'sd32768) ? 16'h8000 : difference[15:0];
    assign lane_clipped[l] = (difference > 17'sd32767) || (difference < -17'sd32768);
  end

  // Flag a valid beat that clipped on any lane
  assign clipped = received_valid && (|lane_clipped);

  // Load the output and the window copies together
  always_ff @(posedge clk_quarter) begin
    rx_out_data <= cancelled;
    win_basis <= basis;
  end

  assign win_out = rx_out_data;

endmodule
