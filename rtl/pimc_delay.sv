// Basis delay lines

module pimc_delay #(
  parameter int MEM_TAPS = 2
) (
  input  logic                   clk_half,
  input  logic                   rst_half,
  input  logic [1:0]             phase,
  input  logic [5:0]             delay0,
  input  logic [5:0]             delay1,
  input  logic [63:0]            psi0,
  input  logic [63:0]            psi1,
  output logic [MEM_TAPS*64-1:0] taps0,
  output logic [MEM_TAPS*64-1:0] taps1,
  output logic [127:0]           basis
);

  // The window copy leaves the chain at position 2, so the chain has at least three positions.
  localparam int CHAIN = (MEM_TAPS > 3) ? MEM_TAPS : 3;

  logic [63:0] psi [2];
  logic [5:0]  delay [2];
  logic [63:0] chain [2][CHAIN];

  assign psi[0] = psi0;
  assign psi[1] = psi1;
  assign delay[0] = delay0;
  assign delay[1] = delay1;

  // Note whether the next clk_half edge is a common edge (q == 3 before it)
  logic common_next;

  always_ff @(posedge clk_half) begin
    common_next <= (phase == 2'd1);
  end

  // Antenna 0 is written at the clk_half edge between common edges and antenna 1 at the common edge.
  // The half-band loads psi0 one clk_core cycle before that edge and psi1 two cycles before, and each holds four cycles.
  for (genvar a = 0; a < 2; a++) begin : g_antenna
    logic        access;
    logic        advance;
    logic [5:0]  write_address;
    logic [5:0]  written;
    logic        bypass;
    logic        valid;
    logic [63:0] read_data;

    assign access = (a == 0) ? ~common_next : common_next;
    assign advance = ~access;

    // Count the words written since reset, up to 63
    always_ff @(posedge clk_half) begin
      if (rst_half) begin
        write_address <= '0;
        written <= '0;
      end else if (access) begin
        write_address <= write_address + 6'd1;
        if (written != 6'd63) begin
          written <= written + 6'd1;
        end
      end
    end

    // Record the source of each read
    // The flags take the same DELAY value as the read address, so a change applies at one Rx index.
    always_ff @(posedge clk_half) begin
      if (rst_half) begin
        bypass <= 1'b0;
        valid <= 1'b0;
      end else if (access) begin
        bypass <= (delay[a] == 6'd0);
        valid <= (delay[a] <= written);
      end
    end

    pimc_rf_64x64 u_rf (
      .clk           (clk_half),
      .read_enable   (access),
      .read_address  (write_address - delay[a]),
      .read_data     (read_data),
      .write_enable  (access),
      .write_address (write_address),
      .write_data    (psi[a])
    );

    // Shift the memory taps
    // A zero delay takes psi straight from the half-band register, which still holds the word written at the access edge.
    always_ff @(posedge clk_half) begin
      if (advance) begin
        if (bypass) begin
          chain[a][0] <= psi[a];
        end else if (valid) begin
          chain[a][0] <= read_data;
        end else begin
          chain[a][0] <= '0;
        end
        for (int m = 1; m < CHAIN; m++) begin
          chain[a][m] <= chain[a][m - 1];
        end
      end
    end
  end

  // Pack the taps and window copy
  for (genvar m = 0; m < MEM_TAPS; m++) begin : g_taps
    assign taps0[64*m +: 64] = chain[0][m];
    assign taps1[64*m +: 64] = chain[1][m];
  end

  assign basis = {chain[1][2], chain[0][2]};

endmodule
