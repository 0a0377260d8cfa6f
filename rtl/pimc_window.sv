// Window schedule, buffers and decode return

module pimc_window (
  input  logic         clk_quarter,
  input  logic         rst_quarter,
  input  logic         aligned_quarter,
  input  logic         restart_mark,

  input  logic         run_we,
  input  logic         run_wdata,
  input  logic         adapt_en,
  input  logic [23:0]  win_start,
  input  logic [23:0]  win_period,
  input  logic [23:0]  timeout,

  input  logic [127:0] win_basis,
  input  logic [63:0]  win_out,

  input  logic [63:0]  dec_data,
  input  logic         dec_valid,
  output logic         dec_ready,

  output logic         pass_start,
  input  logic         pass_busy,
  input  logic         pass_done,
  input  logic         pass_read,
  input  logic [8:0]   pass_basis_index,
  input  logic [8:0]   pass_output_index,
  output logic [127:0] pass_basis_word,
  output logic [63:0]  pass_output_word,

  output logic         run_state,
  output logic         flush,
  output logic         scheduled,
  output logic         origin_start,
  output logic         pair_error,
  output logic         count_scheduled,
  output logic         count_skipped,
  output logic         count_returned,
  output logic         count_discarded
);

  typedef enum logic [2:0] {
    FREE,
    CAPTURING,
    AWAITING,
    RETURNED,
    ADAPTING
  } buffer_state_t;

  logic          run;
  logic          clear;
  logic          run_next;

  logic [23:0]   period_used;
  logic [23:0]   start_count;
  logic          origin_late;
  logic          scheduled_held;
  logic          start_at_origin;
  logic          period_tick;
  logic          window_start;
  logic [15:0]   window_number;
  logic [8:0]    first_index;

  logic          in_window;
  logic [8:0]    next_index;
  logic          window_kept;
  logic          window_buffer;
  logic          beat_now;
  logic [8:0]    beat_index;
  logic          beat_kept;
  logic          beat_buffer;
  logic          last_beat;

  logic          sample_valid;
  logic [8:0]    sample_index;
  logic          sample_buffer;
  logic          capture_valid;
  logic [8:0]    capture_index;
  logic          capture_buffer;

  buffer_state_t buffer_state [2];
  logic [15:0]   buffer_number [2];
  logic [1:0]    buffer_waiting;
  logic [23:0]   buffer_timer [2];
  logic [1:0]    buffer_late;
  logic [1:0]    buffer_holds_return;
  logic [1:0]    buffer_returned;
  logic          free_found;
  logic          free_buffer;
  logic          adapting_buffer;
  logic          returned_buffer;

  logic [15:0]   pending;
  logic [15:0]   pending_next;
  logic [15:0]   return_number;
  logic [8:0]    return_index;
  logic          ready;
  logic          accept;
  logic          return_hit;
  logic          return_buffer;
  logic          return_last;

  logic          fetch_valid;
  logic [8:0]    fetch_index;
  logic          fetch_buffer;
  logic [63:0]   fetch_data;
  logic          writeback_valid;
  logic [8:0]    writeback_index;
  logic          writeback_buffer;
  logic [63:0]   writeback_data;
  logic [63:0]   writeback_word;
  logic [63:0]   error_word;

  logic          pass_buffer;
  logic          pass_basis_parity;
  logic          pass_output_parity;

  logic [3:0][127:0] basis_rdata;
  logic [3:0][63:0]  output_rdata;

  // Follow RUN writes
  assign flush = run_we && !run_wdata;
  assign clear = rst_quarter || flush;
  assign run_next = run_we ? run_wdata : run;
  assign run_state = run;

  always_ff @(posedge clk_quarter) begin
    if (rst_quarter) begin
      run <= 1'b0;
    end else if (run_we) begin
      run <= run_wdata;
    end
  end

  // Register the origin
  // restart_mark is launched one clk_core cycle before the origin edge, so it
  // passes only this gate. The schedule acts on the copy one edge late and
  // makes up for it, so every port sees the schedule as before.
  always_ff @(posedge clk_quarter) begin
    if (clear) begin
      origin_late <= 1'b0;
    end else begin
      origin_late <= run && !scheduled && restart_mark;
    end
  end

  // Note whether the first window starts at the origin
  always_ff @(posedge clk_quarter) begin
    start_at_origin <= (win_start == 24'd0);
  end

  // Find the window starts
  // A window due at the origin edge itself starts one edge late, one beat in.
  assign period_used = (win_period < 24'd512) ? 24'd512 : win_period;
  assign scheduled = scheduled_held || origin_late;
  assign origin_start = origin_late && start_at_origin;
  assign period_tick = scheduled && (start_count == 24'd0);
  assign window_start = !clear && !pair_error && (origin_start || period_tick);
  assign first_index = {8'd0, origin_start};

  // Count down to each window start
  // Until the origin the count holds the first start, so that it is in place
  // at the edge after the origin.
  always_ff @(posedge clk_quarter) begin
    if (clear) begin
      scheduled_held <= 1'b0;
      start_count <= 24'd0;
    end else if (!scheduled) begin
      start_count <= (win_start == 24'd0) ? (period_used - 24'd1) : (win_start - 24'd1);
    end else begin
      scheduled_held <= 1'b1;
      start_count <= period_tick ? (period_used - 24'd1) : (start_count - 24'd1);
    end
  end

  // Pick a free buffer, ping first
  always_comb begin
    free_found = (buffer_state[0] == FREE) || (buffer_state[1] == FREE);
    free_buffer = (buffer_state[0] != FREE);
  end

  always_ff @(posedge clk_quarter) begin
    if (clear) begin
      window_number <= 16'd0;
    end else if (window_start) begin
      window_number <= window_number + 16'd1;
    end
  end

  // Step through the window's beats
  always_ff @(posedge clk_quarter) begin
    if (clear) begin
      in_window <= 1'b0;
      next_index <= 9'd0;
      window_kept <= 1'b0;
      window_buffer <= 1'b0;
    end else if (window_start) begin
      in_window <= 1'b1;
      next_index <= first_index + 9'd1;
      window_kept <= free_found;
      window_buffer <= free_buffer;
    end else if (in_window) begin
      next_index <= next_index + 9'd1;
      if (next_index == 9'd511) begin
        in_window <= 1'b0;
      end
    end
  end

  assign beat_now = window_start || in_window;
  assign beat_index = window_start ? first_index : next_index;
  assign beat_kept = window_start ? free_found : window_kept;
  assign beat_buffer = window_start ? free_buffer : window_buffer;
  assign last_beat = in_window && (next_index == 9'd511);

  // Delay the capture by two edges
  // win_basis and win_out carry the beat sampled at edge n from edge n + 1,
  // so the macro write for that beat happens at edge n + 2. A window that
  // starts at the origin puts its first beat straight into the capture stage.
  always_ff @(posedge clk_quarter) begin
    if (clear) begin
      sample_valid <= 1'b0;
      sample_index <= 9'd0;
      sample_buffer <= 1'b0;
      capture_valid <= 1'b0;
      capture_index <= 9'd0;
      capture_buffer <= 1'b0;
    end else begin
      sample_valid <= beat_now && beat_kept;
      sample_index <= beat_index;
      sample_buffer <= beat_buffer;
      if (window_start && origin_start) begin
        capture_valid <= free_found;
        capture_index <= 9'd0;
        capture_buffer <= free_buffer;
      end else begin
        capture_valid <= sample_valid;
        capture_index <= sample_index;
        capture_buffer <= sample_buffer;
      end
    end
  end

  // Match return beats to buffers
  // A buffer still finishing its capture can already hold the window being
  // returned, because the first return beat may arrive one edge after the
  // last Rx beat.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_holds_return[b] = ((buffer_state[b] == CAPTURING) || (buffer_state[b] == AWAITING)) && (buffer_number[b] == return_number);
      buffer_returned[b] = (buffer_state[b] == RETURNED);
      buffer_late[b] = buffer_waiting[b] && (buffer_timer[b] == timeout);
    end
  end

  assign return_hit = |buffer_holds_return;
  assign return_buffer = !buffer_holds_return[0];
  assign accept = dec_valid && dec_ready;
  assign return_last = accept && run && (return_index == 9'd511);
  assign adapting_buffer = (buffer_state[1] == ADAPTING);
  assign returned_buffer = !buffer_returned[0];

  // Hand a returned buffer to the correlator
  assign pass_start = !clear && !pass_busy && adapt_en && !pair_error && (|buffer_returned);

  // Advance the buffer states
  always_ff @(posedge clk_quarter) begin
    for (int b = 0; b < 2; b++) begin
      if (clear) begin
        buffer_state[b] <= FREE;
        buffer_number[b] <= 16'd0;
      end else begin
        case (buffer_state[b])
          FREE: begin
            if (window_start && free_found && (free_buffer == b[0])) begin
              buffer_state[b] <= CAPTURING;
              buffer_number[b] <= window_number;
            end
          end
          CAPTURING: begin
            if (capture_valid && (capture_buffer == b[0]) && (capture_index == 9'd511)) begin
              buffer_state[b] <= AWAITING;
            end
          end
          AWAITING: begin
            if (writeback_valid && (writeback_buffer == b[0]) && (writeback_index == 9'd511)) begin
              buffer_state[b] <= RETURNED;
            end
          end
          RETURNED: begin
            if (!adapt_en || pair_error) begin
              buffer_state[b] <= FREE;
            end else if (pass_start && (returned_buffer == b[0])) begin
              buffer_state[b] <= ADAPTING;
            end
          end
          ADAPTING: begin
            if (pass_done) begin
              buffer_state[b] <= FREE;
            end
          end
          default: begin
            buffer_state[b] <= FREE;
          end
        endcase
      end
    end
  end

  // Time each awaited return
  always_ff @(posedge clk_quarter) begin
    for (int b = 0; b < 2; b++) begin
      if (clear) begin
        buffer_waiting[b] <= 1'b0;
        buffer_timer[b] <= 24'd0;
      end else if (last_beat && window_kept && (window_buffer == b[0])) begin
        buffer_waiting[b] <= 1'b1;
        buffer_timer[b] <= 24'd0;
      end else if (return_last && return_hit && (return_buffer == b[0])) begin
        buffer_waiting[b] <= 1'b0;
      end else if (buffer_waiting[b]) begin
        buffer_timer[b] <= buffer_timer[b] + 24'd1;
      end
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (clear) begin
      pair_error <= 1'b0;
    end else if (|buffer_late) begin
      pair_error <= 1'b1;
    end
  end

  // Count ended windows against finished returns
  // The timeout stops the schedule long before 2^16 windows can be pending.
  always_comb begin
    pending_next = pending;
    if (last_beat && !return_last) begin
      pending_next = pending + 16'd1;
    end
    if (return_last && !last_beat) begin
      pending_next = pending - 16'd1;
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (clear) begin
      pending <= 16'd0;
    end else begin
      pending <= pending_next;
    end
  end

  // Raise ready once the next beat's window has ended, or in hold
  // This is pending_next != 0, arranged so that dec_valid passes only a
  // few gates on its way to the flop.
  always_ff @(posedge clk_quarter) begin
    if (rst_quarter) begin
      ready <= 1'b0;
    end else begin
      ready <= (aligned_quarter || restart_mark) && (!run_next || last_beat || (pending > 16'd1) || ((pending == 16'd1) && !return_last));
    end
  end

  assign dec_ready = ready && !rst_quarter;

  // Track the return position
  always_ff @(posedge clk_quarter) begin
    if (clear) begin
      return_number <= 16'd0;
      return_index <= 9'd0;
    end else if (accept && run) begin
      return_index <= return_index + 9'd1;
      if (return_index == 9'd511) begin
        return_number <= return_number + 16'd1;
      end
    end
  end

  // Fetch R[i], then write e(i) one edge later
  always_ff @(posedge clk_quarter) begin
    if (clear) begin
      fetch_valid <= 1'b0;
      fetch_index <= 9'd0;
      fetch_buffer <= 1'b0;
      fetch_data <= 64'd0;
      writeback_valid <= 1'b0;
      writeback_index <= 9'd0;
      writeback_buffer <= 1'b0;
      writeback_data <= 64'd0;
    end else begin
      fetch_valid <= accept && run && return_hit;
      fetch_index <= return_index;
      fetch_buffer <= return_buffer;
      fetch_data <= dec_data;
      writeback_valid <= fetch_valid;
      writeback_index <= fetch_index;
      writeback_buffer <= fetch_buffer;
      writeback_data <= fetch_data;
    end
  end

  assign writeback_word = output_rdata[{writeback_buffer, writeback_index[0]}];

  // Form e = sat16(r - y) per component
  for (genvar c = 0; c < 4; c++) begin : g_component
    logic signed [17:0] difference;

    assign difference = $signed({{2{writeback_word[16*c+15]}}, writeback_word[16*c +: 16]}) - $signed({{2{writeback_data[16*c+15]}}, writeback_data[16*c +: 16]});
    assign error_word[16*c +: 16] = (difference > 18'sd32767) ? 16'h7fff : (difference < -18'sd32768) ? 16'h8000 : difference[15:0];
  end

  // Strobe the counters
  assign count_scheduled = window_start;
  assign count_skipped = window_start && !free_found;
  assign count_returned = writeback_valid && (writeback_index == 9'd511);
  assign count_discarded = return_last && !return_hit;

  // Select the correlator read data
  always_ff @(posedge clk_quarter) begin
    if (rst_quarter) begin
      pass_buffer <= 1'b0;
      pass_basis_parity <= 1'b0;
      pass_output_parity <= 1'b0;
    end else if (pass_read) begin
      pass_buffer <= adapting_buffer;
      pass_basis_parity <= pass_basis_index[0];
      pass_output_parity <= pass_output_index[0];
    end
  end

  assign pass_basis_word = basis_rdata[{pass_buffer, pass_basis_parity}];
  assign pass_output_word = output_rdata[{pass_buffer, pass_output_parity}];

  // Place the macros, even and odd index per buffer
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar p = 0; p < 2; p++) begin : g_parity
      logic       capture_write;
      logic       pass_basis_read;
      logic       pass_output_read;
      logic       fetch_read;
      logic       writeback_write;
      logic       basis_ce;
      logic [7:0] basis_addr;
      logic       output_ce;
      logic       output_we;
      logic [7:0] output_addr;
      logic [63:0] output_wdata;

      assign capture_write = capture_valid && (capture_buffer == 1'(b)) && (capture_index[0] == 1'(p));
      assign pass_basis_read = pass_read && (buffer_state[b] == ADAPTING) && (pass_basis_index[0] == 1'(p));
      assign pass_output_read = pass_read && (buffer_state[b] == ADAPTING) && (pass_output_index[0] == 1'(p));
      assign fetch_read = fetch_valid && (fetch_buffer == 1'(b)) && (fetch_index[0] == 1'(p));
      assign writeback_write = writeback_valid && (writeback_buffer == 1'(b)) && (writeback_index[0] == 1'(p));

      // Share the basis macro between capture and correlator
      assign basis_ce = capture_write || pass_basis_read;
      assign basis_addr = capture_write ? capture_index[8:1] : pass_basis_index[8:1];

      pimc_sram_256x128 u_basis (
        .clk   (clk_quarter),
        .ce    (basis_ce),
        .we    (capture_write),
        .addr  (basis_addr),
        .wdata (win_basis),
        .rdata (basis_rdata[2*b+p])
      );

      // Share the output macro among capture, return and correlator
      assign output_ce = capture_write || writeback_write || fetch_read || pass_output_read;
      assign output_we = capture_write || writeback_write;
      assign output_addr = capture_write ? capture_index[8:1] : writeback_write ? writeback_index[8:1] : fetch_read ? fetch_index[8:1] : pass_output_index[8:1];
      assign output_wdata = writeback_write ? error_word : win_out;

      pimc_sram_256x64 u_output (
        .clk   (clk_quarter),
        .ce    (output_ce),
        .we    (output_we),
        .addr  (output_addr),
        .wdata (output_wdata),
        .rdata (output_rdata[2*b+p])
      );

`ifndef SYNTHESIS
      // Check single access per macro and cycle
      always @(posedge clk_quarter) begin
        if (!rst_quarter) begin
          assert (!(capture_write && pass_basis_read));
          assert (!((capture_write || writeback_write) && (fetch_read || pass_output_read)));
          assert (!(capture_write && writeback_write));
          assert (!(fetch_read && pass_output_read));
        end
      end
`endif
    end
  end

endmodule
