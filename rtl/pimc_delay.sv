// Basis delay lines

module pimc_delay #(
  parameter int MEM_TAPS = 2,
  parameter int COPIES = 8
) (
  input  logic                   clk_half,
  input  logic                   rst_half,
  input  logic [1:0]             phase,
  input  logic [COPIES-1:0]      phase_one,
  input  logic [5:0]             delay0,
  input  logic [5:0]             delay1,
  input  logic [63:0]            psi0,
  input  logic [63:0]            psi1,
  output logic [MEM_TAPS*64-1:0] taps,
  output logic [127:0]           basis
);

  // The window copy leaves the chain at position 2, so the chain has at least three positions.
  localparam int CHAIN = (MEM_TAPS > 3) ? MEM_TAPS : 3;

  logic [63:0] psi [2];
  logic [5:0]  delay [2];
  logic [63:0] chain [2][CHAIN];
  logic [63:0] chain_next [2][CHAIN];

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
    logic [63:0] source;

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
    assign source = bypass ? psi[a] : valid ? read_data : '0;

    always_comb begin
      chain_next[a][0] = advance ? source : chain[a][0];
      for (int m = 1; m < CHAIN; m++) begin
        chain_next[a][m] = advance ? chain[a][m - 1] : chain[a][m];
      end
    end

    always_ff @(posedge clk_half) begin
      for (int m = 0; m < CHAIN; m++) begin
        chain[a][m] <= chain_next[a][m];
      end
    end
  end

  // Load the taps of the slot that the edge opens
  // The FIR multipliers then start from flops. The slot after the edge between
  // common edges is antenna 1's, which phase_one marks one clk_core cycle early.
  always_ff @(posedge clk_half) begin
    for (int m = 0; m < MEM_TAPS; m++) begin
      for (int b = 0; b < 64; b++) begin
        taps[64*m + b] <= phase_one[(64*m + b) * COPIES / (64*MEM_TAPS)] ? chain_next[1][m][b] : chain_next[0][m][b];
      end
    end
  end

  // Pack the window copy
  assign basis = {chain[1][2], chain[0][2]};

endmodule
