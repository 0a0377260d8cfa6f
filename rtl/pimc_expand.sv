// Third- and fifth-order expansion

module pimc_expand (
  input  logic        clk_core,
  input  logic [31:0] rotated_sample,
  input  logic        rotated_antenna,
  input  logic        rotated_even,
  output logic [63:0] basis_sample,
  output logic        basis_antenna,
  output logic        basis_even
);

  localparam int WIDTH = 32;
  localparam int ROWS = 18;
  localparam int STAGES = 7;

  typedef logic [ROWS-1:0][WIDTH-1:0] rows_t;
  typedef logic [1:0][WIDTH-1:0] pair_t;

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

  // Carry the sample and tags along
  logic [31:0] rotated [1:5];
  logic        antenna [1:STAGES];
  logic        even [1:STAGES];

  always_ff @(posedge clk_core) begin
    rotated[1] <= rotated_sample;
    antenna[1] <= rotated_antenna;
    even[1] <= rotated_even;
    for (int s = 2; s <= 5; s++) begin
      rotated[s] <= rotated[s - 1];
    end
    for (int s = 2; s <= STAGES; s++) begin
      antenna[s] <= antenna[s - 1];
      even[s] <= even[s - 1];
    end
  end

  // Square I and Q
  pair_t square_i;
  pair_t square_q;

  always_ff @(posedge clk_core) begin
    square_i <= compress(product_rows(17'(signed'(rotated_sample[15:0])), 17'(signed'(rotated_sample[15:0]))));
    square_q <= compress(product_rows(17'(signed'(rotated_sample[31:16])), 17'(signed'(rotated_sample[31:16]))));
  end

  // Merge the squares into one pair
  logic [WIDTH-1:0] partial_sum;
  logic [WIDTH-1:0] partial_carry;
  pair_t            energy;

  assign partial_sum = square_i[0] ^ square_i[1] ^ square_q[0];
  assign partial_carry = ((square_i[0] & square_i[1]) | (square_i[0] & square_q[0]) | (square_i[1] & square_q[0])) << 1;

  always_ff @(posedge clk_core) begin
    energy[0] <= partial_sum ^ partial_carry ^ square_q[1];
    energy[1] <= ((partial_sum & partial_carry) | (partial_sum & square_q[1]) | (partial_carry & square_q[1])) << 1;
  end

  // Add up the power p
  logic [WIDTH-1:0] energy_sum;
  logic [15:0]      power;

  assign energy_sum = energy[0] + energy[1];

  always_ff @(posedge clk_core) begin
    power <= 16'(energy_sum >> 16);
  end

  // Multiply by p
  pair_t power_square;
  pair_t cubic_i;
  pair_t cubic_q;

  always_ff @(posedge clk_core) begin
    power_square <= compress(product_rows(17'(power), 17'(power)));
    cubic_i <= compress(product_rows(17'(signed'(rotated[3][15:0])), 17'(power)));
    cubic_q <= compress(product_rows(17'(signed'(rotated[3][31:16])), 17'(power)));
  end

  // Add up p2 and the third-order products
  logic [WIDTH-1:0] power_square_sum;
  logic [15:0]      power2;
  logic [WIDTH-1:0] cubic_sum_i;
  logic [WIDTH-1:0] cubic_sum_q;

  assign power_square_sum = power_square[0] + power_square[1];

  always_ff @(posedge clk_core) begin
    power2 <= 16'(power_square_sum >> 15);
    cubic_sum_i <= cubic_i[0] + cubic_i[1];
    cubic_sum_q <= cubic_q[0] + cubic_q[1];
  end

  // Multiply by p2, clip the third order
  pair_t       quintic_i;
  pair_t       quintic_q;
  logic [31:0] third;
  logic [31:0] third_delayed;

  always_ff @(posedge clk_core) begin
    quintic_i <= compress(product_rows(17'(signed'(rotated[5][15:0])), 17'(power2)));
    quintic_q <= compress(product_rows(17'(signed'(rotated[5][31:16])), 17'(power2)));
    third <= {scale(cubic_sum_q), scale(cubic_sum_i)};
  end

  // Clip the fifth order
  logic [31:0] fifth;

  always_ff @(posedge clk_core) begin
    fifth <= {scale(quintic_q[0] + quintic_q[1]), scale(quintic_i[0] + quintic_i[1])};
    third_delayed <= third;
  end

  assign basis_sample = {fifth, third_delayed};
  assign basis_antenna = antenna[STAGES];
  assign basis_even = even[STAGES];

endmodule
