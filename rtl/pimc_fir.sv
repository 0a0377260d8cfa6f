// Memory-polynomial FIR

module pimc_fir #(
  parameter int MEM_TAPS = 2,
  parameter int NCOEF = 2 * 2 * MEM_TAPS * 2,
  parameter int COPIES = 8
) (
  input  logic                   clk_half,
  input  logic                   rst_half,
  input  logic [1:0]             phase,
  input  logic [COPIES-1:0]      phase_one,
  input  logic [NCOEF*18-1:0]    coef,
  input  logic                   coef_load,
  input  logic [MEM_TAPS*64-1:0] taps,
  output logic [63:0]            estimate
);

  localparam int TERMS = 2 * MEM_TAPS;
  localparam int PRODUCT_WIDTH = 35;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + $clog2(TERMS);
  localparam int SET_WIDTH = NCOEF * 18 / 2;

  // Note whether the next clk_half edge is a common edge (q == 3 before it)
  logic common_next;

  always_ff @(posedge clk_half) begin
    common_next <= (phase == 2'd1);
  end

  // Load the shadow coefficients
  // Only a common edge loads them, so both antennas of an Rx beat use one set.
  logic [NCOEF*18-1:0] shadow;
  logic [NCOEF*18-1:0] shadow_next;

  always_comb begin
    if (rst_half) begin
      shadow_next = '0;
    end else if (coef_load && common_next) begin
      shadow_next = coef;
    end else begin
      shadow_next = shadow;
    end
  end

  always_ff @(posedge clk_half) begin
    shadow <= shadow_next;
  end

  // Load the set of the slot that the edge opens
  // Antenna 0's set is the lower half of the shadow. The slot after the edge
  // between common edges is antenna 1's, which phase_one marks one clk_core
  // cycle early, so the multipliers start from flops.
  logic [SET_WIDTH-1:0] weights;

  always_ff @(posedge clk_half) begin
    for (int b = 0; b < SET_WIDTH; b++) begin
      weights[b] <= phase_one[b * COPIES / SET_WIDTH] ? shadow_next[SET_WIDTH + b] : shadow_next[b];
    end
  end

  // Form the complex products
  logic signed [PRODUCT_WIDTH-1:0] real_part [TERMS];
  logic signed [PRODUCT_WIDTH-1:0] imag_part [TERMS];
  logic                            product_antenna;

  for (genvar o = 0; o < 2; o++) begin : g_order
    for (genvar m = 0; m < MEM_TAPS; m++) begin : g_tap
      localparam int INDEX = (o * MEM_TAPS + m) * 2;
      localparam int TERM = o * MEM_TAPS + m;

      logic signed [17:0] weight_i;
      logic signed [17:0] weight_q;
      logic signed [15:0] psi_i;
      logic signed [15:0] psi_q;
      logic signed [33:0] product_ii;
      logic signed [33:0] product_qq;
      logic signed [33:0] product_iq;
      logic signed [33:0] product_qi;

      assign weight_i = weights[18*INDEX +: 18];
      assign weight_q = weights[18*(INDEX+1) +: 18];
      assign psi_i = taps[64*m + 32*o +: 16];
      assign psi_q = taps[64*m + 32*o + 16 +: 16];
      assign product_ii = weight_i * psi_i;
      assign product_qq = weight_q * psi_q;
      assign product_iq = weight_i * psi_q;
      assign product_qi = weight_q * psi_i;

      always_ff @(posedge clk_half) begin
        real_part[TERM] <= PRODUCT_WIDTH'(product_ii) - PRODUCT_WIDTH'(product_qq);
        imag_part[TERM] <= PRODUCT_WIDTH'(product_iq) + PRODUCT_WIDTH'(product_qi);
      end
    end
  end

  // Carry the slot's antenna to the sum
  always_ff @(posedge clk_half) begin
    product_antenna <= common_next;
  end

  // Sum the terms
  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;

  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int t = 0; t < TERMS; t++) begin
      sum_i = sum_i + SUM_WIDTH'(real_part[t]);
      sum_q = sum_q + SUM_WIDTH'(imag_part[t]);
    end
  end

  // Scale by 2^-16 and clip
  function automatic logic [15:0] scale (input logic signed [SUM_WIDTH-1:0] value);
    logic signed [SUM_WIDTH-17:0] shifted;
    shifted = (SUM_WIDTH-16)'(value >>> 16);
    if (shifted > 32767) begin
      return 16'h7FFF;
    end else if (shifted < -32768) begin
      return 16'h8000;
    end else begin
      return shifted[15:0];
    end
  endfunction

  // Register each antenna's estimate
  always_ff @(posedge clk_half) begin
    if (product_antenna) begin
      estimate[63:32] <= {scale(sum_q), scale(sum_i)};
    end else begin
      estimate[31:0] <= {scale(sum_q), scale(sum_i)};
    end
  end

endmodule
