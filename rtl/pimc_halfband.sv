// Half-band decimator

module pimc_halfband (
  input  logic        clk_core,
  input  logic [63:0] basis_sample,
  input  logic        basis_antenna,
  input  logic        basis_even,
  output logic [63:0] psi0,
  output logic [63:0] psi1
);

  localparam int LANES = 4;
  localparam int DEPTH = 12;

  // Shift the interleaved stream
  // Antennas alternate every cycle, so v(k - m) of the newest sample's antenna sits at position 2m.
  logic [63:0] history [1:DEPTH];

  always_ff @(posedge clk_core) begin
    history[1] <= basis_sample;
    for (int s = 2; s <= DEPTH; s++) begin
      history[s] <= history[s - 1];
    end
  end

  // Fold the symmetric taps and weight the middle ones
  logic signed [16:0] outer [LANES];
  logic signed [21:0] middle [LANES];
  logic               keep0;
  logic               keep1;

  always_ff @(posedge clk_core) begin
    for (int l = 0; l < LANES; l++) begin
      outer[l] <= 17'(signed'(basis_sample[16*l +: 16])) + 17'(signed'(history[12][16*l +: 16]));
      middle[l] <= (22'(signed'(history[4][16*l +: 16])) <<< 3)
                   + (22'(signed'(history[8][16*l +: 16])) <<< 3)
                   + 22'(signed'(history[4][16*l +: 16]))
                   + 22'(signed'(history[8][16*l +: 16]))
                   + (22'(signed'(history[6][16*l +: 16])) <<< 4);
    end
  end

  // Keep the outputs whose newest sample has an even index, so the centre tap is odd
  always_ff @(posedge clk_core) begin
    keep0 <= basis_even & ~basis_antenna;
    keep1 <= basis_even & basis_antenna;
  end

  // Subtract the outer taps, scale and clip
  logic [63:0] filtered;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic signed [21:0] total;
    logic signed [16:0] shifted;

    assign total = middle[l] - 22'(outer[l]);
    assign shifted = 17'(total >>> 5);
    assign filtered[16*l +: 16] = (shifted > 17'sd32767) ? 16'h7FFF :
                                  (shifted < -17'sd32768) ? 16'h8000 : shifted[15:0];
  end

  // Load each antenna's kept output
  always_ff @(posedge clk_core) begin
    if (keep0) begin
      psi0 <= filtered;
    end
    if (keep1) begin
      psi1 <= filtered;
    end
  end

endmodule
