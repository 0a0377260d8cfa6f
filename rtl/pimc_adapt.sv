// Correlator, coefficient store and counters

module pimc_adapt #(
  parameter int MEM_TAPS = 2,
  parameter int NCOEF = 8 * MEM_TAPS
) (
  input  logic                clk_quarter,
  input  logic                rst_quarter,
  input  logic                aligned_quarter,

  input  logic                adapt_en,
  input  logic [4:0]          step,
  input  logic                coef_we,
  input  logic [4:0]          coef_index,
  input  logic [17:0]         coef_wdata,

  input  logic                flush,
  input  logic                scheduled,
  input  logic                origin_start,
  input  logic                pair_error,
  input  logic                count_scheduled,
  input  logic                count_skipped,
  input  logic                count_returned,
  input  logic                count_discarded,

  input  logic                pass_start,
  output logic                pass_busy,
  output logic                pass_done,
  output logic                pass_read,
  output logic [8:0]          pass_basis_index,
  output logic [8:0]          pass_output_index,
  input  logic [127:0]        pass_basis_word,
  input  logic [63:0]         pass_output_word,

  output logic [NCOEF*18-1:0] coef,
  output logic                coef_load,
  output logic [31:0]         status,
  output logic [31:0]         win_count,
  output logic [31:0]         ret_count,
  output logic [31:0]         discard_count
);

  localparam int NTAPS = 4 * MEM_TAPS;

  logic [NCOEF-1:0][17:0] coef_store;
  logic [NCOEF-1:0][17:0] coef_next;

  logic               abort;
  logic               apply;
  logic               apply_pending;
  logic [4:0]         pass_step;

  logic               reading;
  logic               antenna;
  logic               order;
  logic [1:0]         tap;
  logic [4:0]         tap_coef;
  logic [8:0]         sample;
  logic [1:0]         phase;
  logic               last_read;

  logic               read_valid;
  logic               read_antenna;
  logic               read_order;
  logic               read_first;
  logic               read_last;
  logic [4:0]         read_coef;

  logic signed [15:0] psi_i;
  logic signed [15:0] psi_q;
  logic signed [15:0] error_i;
  logic signed [15:0] error_q;
  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  logic [4:0]         operand_coef;
  logic [1:0]         mac_step;

  logic signed [15:0] multiplicand;
  logic signed [15:0] multiplier;
  logic signed [31:0] product;
  logic               product_valid;
  logic [1:0]         product_step;
  logic               product_first;
  logic               product_last;
  logic [4:0]         product_coef;

  logic               mac_negate;
  logic signed [41:0] mac_base;
  logic signed [41:0] mac_sum;
  logic signed [41:0] sum_i;
  logic signed [41:0] sum_q;
  logic               gradient_valid;
  logic               gradient_q;
  logic [4:0]         gradient_coef;
  logic signed [41:0] gradient;
  logic signed [41:0] gradient_shifted;

  logic signed [18:0] delta;
  logic               delta_valid;
  logic [4:0]         delta_coef;
  logic [17:0]        coef_old;
  logic signed [19:0] coef_sum;
  logic [17:0]        coef_updated;

  logic [15:0]        scheduled_count;
  logic [15:0]        skipped_count;
  logic [15:0]        returned_count;
  logic [15:0]        update_count;
  logic [15:0]        discarded_count;

  // Start, finish or abandon a pass
  assign abort = pass_busy && (!adapt_en || pair_error || flush);
  assign apply = apply_pending && !abort;
  assign pass_done = abort || apply;

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter || pass_done) begin
      pass_busy <= 1'b0;
    end else if (pass_start) begin
      pass_busy <= 1'b1;
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter) begin
      pass_step <= 5'd0;
    end else if (pass_start) begin
      pass_step <= step;
    end
  end

  // Walk taps in coefficient order, four cycles per sample
  assign last_read = (sample == 9'd511) && (phase == 2'd3) && (tap_coef == 5'(2 * (NTAPS - 1)));

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter || abort) begin
      reading <= 1'b0;
      antenna <= 1'b0;
      order <= 1'b0;
      tap <= 2'd0;
      tap_coef <= 5'd0;
      sample <= 9'd0;
      phase <= 2'd0;
    end else if (pass_start) begin
      reading <= 1'b1;
      antenna <= 1'b0;
      order <= 1'b0;
      tap <= 2'd0;
      tap_coef <= 5'd0;
      sample <= 9'd0;
      phase <= 2'd0;
    end else if (reading) begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        sample <= sample + 9'd1;
        if (sample == 9'd511) begin
          tap_coef <= tap_coef + 5'd2;
          if (tap == 2'(MEM_TAPS - 1)) begin
            tap <= 2'd0;
            order <= !order;
            if (order) begin
              antenna <= !antenna;
            end
          end else begin
            tap <= tap + 2'd1;
          end
        end
      end
      if (last_read) begin
        reading <= 1'b0;
      end
    end
  end

  // Read psi(i - m) and e(i), skipping i < m
  assign pass_read = reading && (phase == 2'd0) && (sample >= 9'(tap));
  assign pass_basis_index = sample - 9'(tap);
  assign pass_output_index = sample;

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter || abort) begin
      read_valid <= 1'b0;
      read_antenna <= 1'b0;
      read_order <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_coef <= 5'd0;
    end else begin
      read_valid <= pass_read;
      read_antenna <= antenna;
      read_order <= order;
      read_first <= (sample == 9'(tap));
      read_last <= (sample == 9'd511);
      read_coef <= tap_coef;
    end
  end

  // Register the SRAM fields ahead of the multiplier
  always_ff @(posedge clk_quarter) begin
    if (rst_quarter || abort) begin
      psi_i <= 16'sd0;
      psi_q <= 16'sd0;
      error_i <= 16'sd0;
      error_q <= 16'sd0;
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      operand_coef <= 5'd0;
      mac_step <= 2'd0;
    end else if (read_valid) begin
      psi_i <= pass_basis_word[64*read_antenna + 32*read_order +: 16];
      psi_q <= pass_basis_word[64*read_antenna + 32*read_order + 16 +: 16];
      error_i <= pass_output_word[32*read_antenna +: 16];
      error_q <= pass_output_word[32*read_antenna + 16 +: 16];
      operand_valid <= 1'b1;
      operand_first <= read_first;
      operand_last <= read_last;
      operand_coef <= read_coef;
      mac_step <= 2'd0;
    end else if (operand_valid) begin
      mac_step <= mac_step + 2'd1;
      if (mac_step == 2'd3) begin
        operand_valid <= 1'b0;
      end
    end
  end

  // Pick the operands of each step and multiply
  always_comb begin
    case (mac_step)
      2'd0: begin
        multiplicand = psi_i;
        multiplier = error_i;
      end
      2'd1: begin
        multiplicand = psi_q;
        multiplier = error_q;
      end
      2'd2: begin
        multiplicand = psi_i;
        multiplier = error_q;
      end
      default: begin
        multiplicand = psi_q;
        multiplier = error_i;
      end
    endcase
  end

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter || abort) begin
      product <= 32'sd0;
      product_valid <= 1'b0;
      product_step <= 2'd0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_coef <= 5'd0;
    end else begin
      product <= multiplicand * multiplier;
      product_valid <= operand_valid;
      product_step <= mac_step;
      product_first <= operand_first;
      product_last <= operand_last;
      product_coef <= operand_coef;
    end
  end

  // Accumulate gI over steps 0 and 1, gQ over steps 2 and 3
  // Step 3 subtracts through the inverted addend and a carry in, so that one
  // adder serves all four steps.
  assign mac_negate = (product_step == 2'd3);
  assign mac_base = (product_first && !product_step[0]) ? 42'sd0 : (product_step[1] ? sum_q : sum_i);
  assign mac_sum = mac_base + (42'(product) ^ {42{mac_negate}}) + 42'(mac_negate);

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter || abort) begin
      sum_i <= 42'sd0;
      sum_q <= 42'sd0;
      gradient_valid <= 1'b0;
      gradient_q <= 1'b0;
      gradient_coef <= 5'd0;
    end else begin
      if (product_valid && !product_step[1]) begin
        sum_i <= mac_sum;
      end
      if (product_valid && product_step[1]) begin
        sum_q <= mac_sum;
      end
      gradient_valid <= product_valid && product_last && product_step[0];
      gradient_q <= product_step[1];
      gradient_coef <= product_coef + 5'(product_step[1]);
    end
  end

  // Scale by 2^-(14 + STEP) and clip to 19 bits
  // A clipped delta saturates the 18-bit sum exactly where the full one does.
  assign gradient = gradient_q ? sum_q : sum_i;
  assign gradient_shifted = gradient >>> (6'd14 + 6'(pass_step));

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter || abort) begin
      delta <= 19'sd0;
      delta_valid <= 1'b0;
      delta_coef <= 5'd0;
    end else begin
      if (gradient_shifted > 42'sd262143) begin
        delta <= 19'sd262143;
      end else if (gradient_shifted < -42'sd262144) begin
        delta <= -19'sd262144;
      end else begin
        delta <= gradient_shifted[18:0];
      end
      delta_valid <= gradient_valid;
      delta_coef <= gradient_coef;
    end
  end

  // Stage the new coefficient, w + delta saturated to 18 bits
  assign coef_old = coef_store[delta_coef];
  assign coef_sum = $signed({{2{coef_old[17]}}, coef_old}) + $signed({delta[18], delta});
  assign coef_updated = (coef_sum > 20'sd131071) ? 18'h1ffff : (coef_sum < -20'sd131072) ? 18'h20000 : coef_sum[17:0];

  always_ff @(posedge clk_quarter) begin
    for (int k = 0; k < NCOEF; k++) begin
      if (rst_quarter) begin
        coef_next[k] <= 18'd0;
      end else if (delta_valid && (delta_coef == 5'(k))) begin
        coef_next[k] <= coef_updated;
      end
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter || abort || apply) begin
      apply_pending <= 1'b0;
    end else if (delta_valid && (delta_coef == 5'(NCOEF - 1))) begin
      apply_pending <= 1'b1;
    end
  end

  // Load all coefficients at once, or one preload write
  // Preloads are refused here as well while ADAPT is set, so that a pass
  // never sees its coefficients change.
  always_ff @(posedge clk_quarter) begin
    for (int k = 0; k < NCOEF; k++) begin
      if (rst_quarter) begin
        coef_store[k] <= 18'd0;
      end else if (apply) begin
        coef_store[k] <= coef_next[k];
      end else if (coef_we && !adapt_en && (coef_index == 5'(k))) begin
        coef_store[k] <= coef_wdata;
      end
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter) begin
      coef_load <= 1'b0;
    end else begin
      coef_load <= apply || (coef_we && !adapt_en && (coef_index < 5'(NCOEF)));
    end
  end

  assign coef = coef_store;

  // Count events, saturating, cleared by the hold
  always_ff @(posedge clk_quarter) begin
    if (rst_quarter || flush) begin
      scheduled_count <= 16'd0;
      skipped_count <= 16'd0;
      returned_count <= 16'd0;
      update_count <= 16'd0;
      discarded_count <= 16'd0;
    end else begin
      scheduled_count <= increment(scheduled_count, count_scheduled);
      skipped_count <= increment(skipped_count, count_skipped);
      returned_count <= increment(returned_count, count_returned);
      update_count <= increment(update_count, apply);
      discarded_count <= increment(discarded_count, count_discarded);
    end
  end

  function automatic logic [15:0] increment(input logic [15:0] count, input logic event_seen);
    if (event_seen && (count != 16'hffff)) begin
      return count + 16'd1;
    end else begin
      return count;
    end
  endfunction

  // Pack the status and count words
  // A window that starts at the origin is counted one edge late, while the
  // count is still 0, so origin_start stands in for it during that cycle.
  assign status = {28'd0, pass_busy, scheduled, pair_error, aligned_quarter};
  assign win_count = {skipped_count, scheduled_count | 16'(origin_start)};
  assign ret_count = {update_count, returned_count};
  assign discard_count = {16'd0, discarded_count};

endmodule
