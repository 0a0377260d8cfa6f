// NCO and rotator

module pimc_nco (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        restart_mark,
  input  logic [31:0] nco_word,
  input  logic [31:0] serial_sample,
  input  logic        serial_antenna,
  input  logic        serial_even,
  output logic [31:0] rotated_sample,
  output logic        rotated_antenna,
  output logic        rotated_even
);

  localparam int WIDTH = 33;
  localparam int ROWS = 18;

  typedef logic [ROWS-1:0][WIDTH-1:0] rows_t;
  typedef logic [1:0][WIDTH-1:0] pair_t;

  // Build the quarter-wave table
  function automatic logic [14:0] quarter_wave (input int index);
    real value;
    value = 32767.0 * $sin(3.141592653589793 * index / 512.0) + 0.5;
    return 15'($rtoi($floor(value)));
  endfunction

  logic [14:0] quarter [257];

  for (genvar j = 0; j <= 256; j++) begin : g_quarter
    localparam logic [14:0] VALUE = quarter_wave(j);
    assign quarter[j] = VALUE;
  end

  // Fold an index into the first quadrant
  // Bit 9 of the result is the sign, bits 8:0 the table index.
  function automatic logic [9:0] fold (input logic [9:0] index);
    if (index <= 10'd256) begin
      return {1'b0, index[8:0]};
    end else if (index <= 10'd512) begin
      return {1'b0, 9'(10'd512 - index)};
    end else if (index <= 10'd768) begin
      return {1'b1, 9'(index - 10'd512)};
    end else begin
      return {1'b1, 9'(11'd1024 - 11'(index))};
    end
  endfunction

  // Form partial products, 17 x 17 signed
  function automatic rows_t product_rows (input logic signed [16:0] multiplicand, input logic signed [16:0] multiplier);
    rows_t rows;
    logic [WIDTH-1:0] extended;
    extended = WIDTH'(multiplicand);
    for (int j = 0; j < 16; j++) begin
      rows[j] = multiplier[j] ? extended << j : '0;
    end
    // The sign bit weighs -2^16, so add the inverted multiplicand and a one at that weight.
    rows[16] = multiplier[16] ? ~extended << 16 : '0;
    rows[17] = multiplier[16] ? WIDTH'(1) << 16 : '0;
    return rows;
  endfunction

  // Reduce rows to sum and carry
  function automatic pair_t compress (input rows_t rows);
    rows_t current;
    rows_t next;
    int count;
    int filled;
    int i;
    current = rows;
    count = ROWS;
    while (count > 2) begin
      next = '0;
      filled = 0;
      i = 0;
      while (i + 2 < count) begin
        next[filled] = current[i] ^ current[i + 1] ^ current[i + 2];
        next[filled + 1] = ((current[i] & current[i + 1]) | (current[i] & current[i + 2]) | (current[i + 1] & current[i + 2])) << 1;
        filled = filled + 2;
        i = i + 3;
      end
      while (i < count) begin
        next[filled] = current[i];
        filled = filled + 1;
        i = i + 1;
      end
      current = next;
      count = filled;
    end
    return {current[1], current[0]};
  endfunction

  // Scale by 2^-15 and clip
  function automatic logic [15:0] scale (input logic signed [WIDTH-1:0] value);
    logic signed [WIDTH-16:0] shifted;
    shifted = (WIDTH-15)'(value >>> 15);
    if (shifted > 32767) begin
      return 16'h7FFF;
    end else if (shifted < -32768) begin
      return 16'h8000;
    end else begin
      return shifted[15:0];
    end
  endfunction

  // Advance the phase one sample ahead
  // Antenna 0 leaves the serializer at each clk_half edge, so a low serial_antenna marks that edge.
  // The sum is formed in the cycle before it is needed, which keeps the adder out of the restart select.
  logic        sample_edge;
  logic [31:0] word;
  logic [31:0] lead_phase;
  logic [31:0] next_phase;
  logic        first;

  assign sample_edge = ~serial_antenna;

  always_ff @(posedge clk_core) begin
    next_phase <= lead_phase + word;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      word <= '0;
      lead_phase <= '0;
      first <= 1'b0;
    end else if (sample_edge) begin
      if (restart_mark) begin
        word <= nco_word;
        lead_phase <= nco_word;
        first <= 1'b1;
      end else begin
        lead_phase <= next_phase;
        first <= 1'b0;
      end
    end
  end

  // Fold the table indices
  logic [9:0] sine_fold;
  logic [9:0] cosine_fold;

  always_ff @(posedge clk_core) begin
    sine_fold <= fold(lead_phase[31:22]);
    cosine_fold <= fold(lead_phase[31:22] + 10'd256);
  end

  // Read the table
  logic [14:0] sine_magnitude;
  logic [14:0] cosine_magnitude;
  logic        sine_negative;
  logic        cosine_negative;

  always_ff @(posedge clk_core) begin
    sine_magnitude <= quarter[sine_fold[8:0]];
    cosine_magnitude <= quarter[cosine_fold[8:0]];
    sine_negative <= sine_fold[9];
    cosine_negative <= cosine_fold[9];
  end

  // Apply the signs for both antennas
  // Phase 0 follows a restart and has no table read behind it, so force cos = 32767, sin = 0.
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  always_ff @(posedge clk_core) begin
    if (!sample_edge) begin
      if (first) begin
        cosine <= 16'sd32767;
        sine <= 16'sd0;
      end else begin
        cosine <= cosine_negative ? -signed'({1'b0, cosine_magnitude}) : signed'({1'b0, cosine_magnitude});
        sine <= sine_negative ? -signed'({1'b0, sine_magnitude}) : signed'({1'b0, sine_magnitude});
      end
    end
  end

  // Form the products in carry-save form
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  pair_t i_cosine;
  pair_t q_sine;
  pair_t i_sine;
  pair_t q_cosine;
  logic  stage1_antenna;
  logic  stage1_even;

  assign sample_i = serial_sample[15:0];
  assign sample_q = serial_sample[31:16];

  always_ff @(posedge clk_core) begin
    i_cosine <= compress(product_rows(17'(sample_i), 17'(cosine)));
    q_sine <= compress(product_rows(17'(sample_q), 17'(sine)));
    i_sine <= compress(product_rows(17'(sample_i), 17'(sine)));
    q_cosine <= compress(product_rows(17'(sample_q), 17'(cosine)));
    stage1_antenna <= serial_antenna;
    stage1_even <= serial_even;
  end

  // Add the products
  logic signed [WIDTH-1:0] sum_i;
  logic signed [WIDTH-1:0] sum_q;
  logic                    stage2_antenna;
  logic                    stage2_even;

  always_ff @(posedge clk_core) begin
    sum_i <= i_cosine[0] + i_cosine[1] - q_sine[0] - q_sine[1];
    sum_q <= i_sine[0] + i_sine[1] + q_cosine[0] + q_cosine[1];
    stage2_antenna <= stage1_antenna;
    stage2_even <= stage1_even;
  end

  // Scale and clip
  always_ff @(posedge clk_core) begin
    rotated_sample <= {scale(sum_q), scale(sum_i)};
    rotated_antenna <= stage2_antenna;
    rotated_even <= stage2_even;
  end

endmodule
