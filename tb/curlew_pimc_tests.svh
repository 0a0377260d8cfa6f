// Tests

longint measure_core = 0;
longint measure_tx = 0;
longint measure_rx = 0;

// Start and end of a throughput measurement, both on common edges
task automatic measure_begin();
  @(negedge clk_core);
  while (!quarter_edge_now)
    @(negedge clk_core);
  measure_core = core_cycle;
  measure_tx = tx_accepted;
  measure_rx = rx_outputs;
endtask

task automatic measure_end();
  real span_ns;
  @(negedge clk_core);
  while (!quarter_edge_now)
    @(negedge clk_core);
  span_ns = real'(core_cycle - measure_core) * period_ns;
  $display("FIGURE tx_msps %0.2f", real'(tx_accepted - measure_tx) * 1000.0 / span_ns);
  $display("FIGURE rx_msps %0.2f", real'(rx_outputs - measure_rx) * 1000.0 / span_ns);
endtask

// Sustained traffic with adaptation, for throughput and power
task automatic test_workload();
  bring_up(32'h0123_4567, 0, 0);

  // Start traffic through a PIM channel
  write_delay(3, 9);
  preload_zero();
  start_traffic(11000, 1500, 30000);
  dec_use_uplink = 1;
  dec_latency = 700;
  dec_gap_percent = 10;

  // Schedule windows with adaptation
  reg_write(REG_STEP, 3);
  reg_write(REG_WIN_START, 1000);
  reg_write(REG_WIN_PERIOD, 8320);
  reg_write(REG_CTRL, 1);
  write_run(1);

  // Measure the rates up to the first update
  measure_begin();
  pulse_in_phase();
  wait_update(1, 40000);
  measure_end();
  check_counters("after the first update");
  note($sformatf("%0d Rx beats checked against the reference", beats_checked));
endtask

// Tx-to-subtractor latency and preload into the FIR
task automatic test_latency();
  bring_up(32'h0000_0000, 0, 0);

  // Measure again with the rotator turning
  reg_write(REG_NCO_WORD, 32'h1234_5678);
  wait_core(20);
  pulse_in_phase();
  wait_beats(20);
  measure_latency();

  // Preload under traffic, each set in use within 40 clk_core cycles
  start_traffic(12000, 3000, 0);
  wait_beats(100);
  for (int round = 0; round < 3; round++) begin
    preload_random(60000);
    wait_beats(60);
    check_coefficients($sformatf("preload %0d", round));
  end
  note($sformatf("%0d Rx beats checked against the reference", beats_checked));
endtask

// Bit-exact datapath against the case files, delay range and through-bus
task automatic test_datapath();
  int delays [6][2] = '{'{0, 63}, '{1, 2}, '{33, 17}, '{63, 63}, '{62, 0}, '{7, 40}};
  longint checked;
  bring_up(CASE_NCO_WORD, 0, 0);

  // Replay the case files at both delays
  $readmemh({case_dir, "/coef_start.hex"}, vector_coef_start);
  preload_vector();
  replay_vectors("tx_stim.hex", "rx_stim.hex", "rx_out_delay0000.hex");
  write_delay(int'(CASE_DELAY[5:0]), int'(CASE_DELAY[13:8]));
  replay_vectors("tx_stim.hex", "rx_stim.hex", "rx_out_delay3f05.hex");

  // Sweep the delays with random traffic, gaps and full-scale samples
  start_traffic(12000, 2000, 0);
  tx_full_scale_percent = 2;
  tx_gap_percent = 5;
  rx_gap_percent = 5;
  preload_random(50000);
  foreach (delays[d]) begin
    write_delay(delays[d][0], delays[d][1]);
    checked = beats_checked;
    wait_beats(160);
    if (beats_checked - checked < 60)
      fail($sformatf("only %0d beats checked at delays %0d and %0d", beats_checked - checked, delays[d][0],
                     delays[d][1]));
  end

  // Reset the datapath alone while the through-bus carries data
  tx_gap_percent = 0;
  rx_gap_percent = 0;
  tx_full_scale_percent = 0;
  note("rst_n alone in mid-traffic");
  reset_core(64);
  wait_core(30);
  check_coefficients("after rst_n");

  // Check that the configuration came back
  preload_random(50000);
  pulse_in_phase();
  checked = beats_checked;
  wait_beats(200);
  if (beats_checked - checked < 150)
    fail("too few beats checked after rst_n");
  note($sformatf("%0d Rx beats checked against the reference", beats_checked));
endtask

// Skipped windows and late returns
task automatic test_adapt();
  bring_up(32'h0765_4321, 0, 0);

  // Return each window 2.5 periods late
  write_delay(2, 5);
  preload_random(20000);
  start_traffic(18000, 2500, 20000);
  dec_latency = 20480;
  reg_write(REG_STEP, 5);
  reg_write(REG_WIN_START, 600);
  reg_write(REG_WIN_PERIOD, 8192);
  reg_write(REG_CTRL, 1);
  write_run(1);
  pulse_in_phase();

  // Check two updates and the skip and discard counts
  wait_update(1, 45000);
  check_counters("after window 0 adapted");
  wait_update(2, 20000);
  check_counters("after window 1 adapted");
  if (predicted_skipped != 4 || predicted_discarded != 3 || predicted_returned != 2)
    fail($sformatf("bench: schedule model gives %0d skipped, %0d discarded, %0d returned", predicted_skipped,
                   predicted_discarded, predicted_returned));
  write_run(0);
  reg_write(REG_CTRL, 0);
  check_counters("after the hold");

  // Adapt on the case-file windows, once with a saturating step
  dec_latency = 0;
  $readmemh({case_dir, "/coef_start.hex"}, vector_coef_start);
  $readmemh({case_dir, "/win_dec.hex"}, vector_dec);
  reg_write(REG_NCO_WORD, CASE_NCO_WORD);
  write_delay(int'(CASE_DELAY[5:0]), int'(CASE_DELAY[13:8]));
  reg_write(REG_WIN_START, CASE_WIN_START);
  reg_write(REG_WIN_PERIOD, 32768);
  for (int pass = 0; pass < 2; pass++) begin
    int step;
    step = (pass == 0) ? CASE_STEP : CASE_STEP_SATURATING;
    $readmemh($sformatf("%s/win_coef_step%0d.hex", case_dir, step), vector_coef_after);
    reg_write(REG_CTRL, 0);
    preload_vector();
    reg_write(REG_STEP, step);
    reg_write(REG_CTRL, 1);
    write_run(1);
    vector_dec_enable = 1;
    replay_vectors("tx_stim.hex", "rx_stim.hex", "");
    wait_update(1, 20000);
    for (int i = 0; i < COEF_COUNT; i++)
      if (32'(coef_reg[i]) !== vector_coef_after[i])
        fail($sformatf("bench: reference update of COEF[%0d] is %0d, the case file has %0d", i, coef_reg[i],
                       $signed(vector_coef_after[i])));
    vector_dec_enable = 0;
    write_run(0);
    note($sformatf("case-file window with STEP %0d done", step));
  end
endtask

// Dropped return, pairing error, hold and recovery, memory-tap edge
task automatic test_timeout();
  longint pass_end;
  bring_up(32'h0010_0000, 0, 0);

  // Drop every return
  preload_random(20000);
  start_traffic(18000, 2500, 20000);
  reg_write(REG_STEP, 5);
  reg_write(REG_WIN_START, 100);
  reg_write(REG_WIN_PERIOD, 2048);
  reg_write(REG_TIMEOUT, 3000);
  reg_write(REG_CTRL, 1);
  dec_stop_window = 0;
  write_run(1);
  pulse_in_phase();

  // Check the pairing error around the timeout
  wait_until_beat(window_first_beat(0) + 511 + 3000 - 40);
  check_counters("before the timeout");
  wait_until_beat(window_first_beat(0) + 511 + 3000 + 40);
  check_counters("after the timeout");
  if (!pair_error)
    fail("bench: no pairing error predicted");
  wait_beats(6000);
  check_counters("windows stopped");
  check_coefficients("no update after the pairing error");

  // Hold, flush and restart with returns
  write_run(0);
  check_counters("in the hold state");
  check_coefficients("coefficients kept across the hold");
  dec_stop_window = 1 << 30;
  dec_latency = 100;
  dec_epoch++;
  reg_write(REG_WIN_PERIOD, 17000);
  reg_write(REG_TIMEOUT, 24'hFF_FFFF);
  write_run(1);
  pulse_in_phase();
  wait_update(1, 40000);
  check_counters("recovered");

  // Reset while the correlator is in the middle of a pass
  while (!correlator_busy)
    @(negedge clk_core);
  wait_beats(7000);
  pass_end = correlator_start + PASS_CYCLES;
  note("rst_n with the correlator mid-pass");
  reset_core(64);
  wait_core(30);
  check_coefficients("after rst_n mid-pass");
  check_counters("after rst_n mid-pass");
  pulse_in_phase();
  wait_until_beat(pass_end + 200);
  check_coefficients("no late update after rst_n");
  check_counters("no late update after rst_n");

  // Adapt on a basis word only at 511 and a residual only at 0
  $readmemh({case_dir, "/coef_start.hex"}, vector_coef_start);
  $readmemh({case_dir, "/r10_dec.hex"}, vector_dec);
  $readmemh($sformatf("%s/r10_coef_step%0d.hex", case_dir, CASE_STEP), vector_coef_after);
  reg_write(REG_CTRL, 0);
  reg_write(REG_NCO_WORD, CASE_NCO_WORD);
  reg_write(REG_WIN_START, CASE_R10_WIN_START);
  reg_write(REG_WIN_PERIOD, 32768);
  reg_write(REG_STEP, CASE_STEP);
  preload_vector();
  reg_write(REG_CTRL, 1);
  dec_latency = 0;
  write_run(1);
  vector_dec_enable = 1;
  replay_vectors("r10_tx.hex", "r10_rx.hex", "");
  wait_update(1, 20000);
  for (int i = 0; i < COEF_COUNT; i++)
    if (32'(coef_reg[i]) !== vector_coef_after[i])
      fail($sformatf("bench: reference update of COEF[%0d] in the memory-tap case is %0d, the case file has %0d", i, coef_reg[i],
                     $signed(vector_coef_after[i])));
  vector_dec_enable = 0;
  write_run(0);
endtask

// Tone amplitude whose window energy is the target, found on the reference path
function automatic real tone_energy(real amplitude, real step);
  int terms [1200][4];
  int psi [600][4];
  real energy;
  for (int k = 0; k < 1200; k++) begin
    int x_i;
    int x_q;
    x_i = int'(amplitude * $cos(6.283185307179586 * step * real'(k)));
    x_q = int'(amplitude * $sin(6.283185307179586 * step * real'(k)));
    expand_sample(x_i, x_q, 32'h0, terms[k][0], terms[k][1], terms[k][2], terms[k][3]);
  end
  for (int n = 0; n < 590; n++)
    for (int f = 0; f < 4; f++)
      psi[n][f] = half_band(terms[2 * n + 9][f], terms[2 * n + 7][f], terms[2 * n + 6][f],
                            terms[2 * n + 5][f], terms[2 * n + 3][f]);
  energy = 0.0;
  for (int m = 0; m < MEM_TAPS; m++)
    for (int i = m; i < 512; i++)
      for (int f = 0; f < 4; f++)
        energy += real'(psi[40 + i - m][f]) * real'(psi[40 + i - m][f]) / 1073741824.0;
  return energy;
endfunction

function automatic real tone_for_energy(real target, real step);
  real low;
  real high;
  low = 1000.0;
  high = 32000.0;
  for (int i = 0; i < 30; i++) begin
    real middle;
    middle = 0.5 * (low + high);
    if (tone_energy(middle, step) < target)
      low = middle;
    else
      high = middle;
  end
  return 0.5 * (low + high);
endfunction

// Constant PIM channel, one update late. The antennas adapt independently, so
// antenna 0 runs at a near 1/4 and antenna 1 at a near 1 with the same STEP.
task automatic test_stale();
  real target [2] = '{0.95, 3.8};
  int step;
  int last;
  step = 2;
  last = 4;
  for (int a = 0; a < 2; a++) begin
    tone_amplitude_of[a] = tone_for_energy(target[a], tone_step[a]);
    note($sformatf("antenna %0d: tone amplitude %0.1f for a window energy of %0.2f, a = %0.3f", a,
                   tone_amplitude_of[a], target[a], target[a] / real'(1 << step)));
  end
  bring_up(32'h0, 0, 0);

  // Send tones through a constant channel and return the uplink exactly
  preload_zero();
  tx_mode = TX_TONE;
  rx_mode = RX_RANDOM;
  rx_amplitude = 200;
  rx_gap_percent = 0;
  for (int i = 0; i < COEF_COUNT; i++)
    coef_sets[SET_CHANNEL][i] = 0;
  coef_sets[SET_CHANNEL][coef_index(0, 0, 0, 0)] = 98304;
  coef_sets[SET_CHANNEL][coef_index(0, 0, 0, 1)] = -30000;
  coef_sets[SET_CHANNEL][coef_index(1, 0, 0, 0)] = -50000;
  coef_sets[SET_CHANNEL][coef_index(1, 0, 0, 1)] = 45000;
  pim_enable = 1;
  dec_use_uplink = 1;
  dec_latency = 0;
  dec_hold_high = 1;
  // Space the windows so that each update lands after the next capture
  reg_write(REG_STEP, step);
  reg_write(REG_WIN_START, 512);
  reg_write(REG_WIN_PERIOD, 16640);
  reg_write(REG_CTRL, 1);
  for (int w = 0; w < WINDOW_RING; w++)
    stale_seen[w] = 0;
  stale_metrics = 1;
  write_run(1);
  pulse_in_phase();
  // Follow the error window by window
  for (int u = 1; u < last; u++)
    wait_update(u, 20000);
  while (!stale_seen[last])
    @(negedge clk_core);
  stale_metrics = 0;
  for (int a = 0; a < 2; a++)
    for (int w = 0; w <= last; w++)
      note($sformatf("antenna %0d, a = %0.3f, window %0d: PIM error %0.3f, along the channel %0.3f", a,
                     target[a] / real'(1 << step), w, stale_magnitude[a][w], stale_projection[a][w]));

  // Check the decay near 1/4
  for (int w = 1; w <= last; w++)
    if (stale_projection[0][w] > stale_projection[0][w - 1] + 0.02 || stale_projection[0][w] < -0.02)
      fail($sformatf("antenna 0: error overshoots or grows at window %0d", w));
  if (stale_magnitude[0][last] > 0.45)
    fail($sformatf("antenna 0: error %0.3f at window %0d", stale_magnitude[0][last], last));

  // Check the ringing near 1
  begin
    real lowest;
    lowest = 1.0;
    for (int w = 2; w <= last; w++)
      if (stale_projection[1][w] < lowest)
        lowest = stale_projection[1][w];
    if (lowest > -0.5)
      fail($sformatf("antenna 1: error does not overshoot (lowest %0.3f)", lowest));
    if (stale_magnitude[1][last] < 0.5)
      fail($sformatf("antenna 1: error settled to %0.3f by window %0d", stale_magnitude[1][last], last));
  end
  write_run(0);
  dec_hold_high = 0;
endtask

// Register map and AHB responses
task automatic test_ahb();
  logic [31:0] data;
  logic [31:0] burst [];
  int errors;
  logic [11:0] image [7] = '{REG_CTRL, REG_NCO_WORD, REG_STEP, REG_WIN_START, REG_WIN_PERIOD, REG_TIMEOUT, REG_DELAY};
  logic [31:0] masks [7] = '{32'h1, 32'hFFFF_FFFF, 32'h1F, 32'hFF_FFFF, 32'hFF_FFFF, 32'hFF_FFFF, 32'h3F3F};
  logic [31:0] resets [7] = '{32'h0, 32'h0, 32'd16, 32'h0, 32'd32768, 32'hFF_FFFF, 32'h0};
  power_up();

  // Check the reset values
  reg_expect(REG_ID, 32'h5049_4D43, "ID");
  foreach (image[r])
    reg_expect(image[r], resets[r], "reset value");
  reg_expect(REG_RUN, 32'h0, "reset value");
  reg_expect(REG_STATUS, 32'h0, "reset value before alignment");
  reg_expect(REG_WIN_COUNT, 32'h0, "reset value");
  reg_expect(REG_RET_COUNT, 32'h0, "reset value");
  reg_expect(REG_DISCARD_COUNT, 32'h0, "reset value");
  for (int i = 0; i < COEF_COUNT; i++)
    reg_expect(REG_COEF + 12'(4 * i), 32'h0, "reset value");
  note("reset values checked");

  // Write and read back every field
  foreach (image[r]) begin
    reg_write(image[r], 32'hFFFF_FFFF);
    reg_expect(image[r], masks[r], "all ones");
    reg_write(image[r], 32'h5A5A_A5A5);
    reg_expect(image[r], 32'h5A5A_A5A5 & masks[r], "pattern");
    reg_write(image[r], resets[r]);
  end
  write_coef(0, 131071);
  reg_expect(REG_COEF, 32'h0001_FFFF, "largest coefficient");
  write_coef(5, -131072);
  reg_expect(REG_COEF + 12'd20, 32'hFFFE_0000, "smallest coefficient");
  write_coef(15, -1);
  reg_expect(REG_COEF + 12'd60, 32'hFFFF_FFFF, "coefficient -1");
  reg_write(REG_COEF + 12'd28, 32'hFFFD_2345);
  reg_expect(REG_COEF + 12'd28, 32'h0001_2345, "coefficient bits above 17 ignored");
  write_run(1);
  reg_expect(REG_RUN, 32'h1, "RUN");
  write_run(0);
  reg_expect(REG_RUN, 32'h0, "RUN");
  note("read and write checked");

  // Refuse bad sizes, addresses and read-only writes
  expect_error(1, REG_ID, 32'h1, 3'd2, "write to ID");
  reg_expect(REG_ID, 32'h5049_4D43, "ID after a refused write");
  expect_error(1, REG_STATUS, 32'hF, 3'd2, "write to STATUS");
  expect_error(1, REG_WIN_COUNT, 32'h1, 3'd2, "write to WIN_COUNT");
  expect_error(1, REG_RET_COUNT, 32'h1, 3'd2, "write to RET_COUNT");
  expect_error(1, REG_DISCARD_COUNT, 32'h1, 3'd2, "write to DISCARD_COUNT");
  expect_error(1, REG_STEP, 32'h3, 3'd0, "byte write");
  expect_error(1, REG_STEP, 32'h3, 3'd1, "halfword write");
  expect_error(0, REG_NCO_WORD, 32'h0, 3'd1, "halfword read");
  expect_error(1, REG_STEP, 32'h3, 3'd3, "doubleword write");
  reg_expect(REG_STEP, 32'd16, "STEP after refused writes");
  expect_error(1, REG_NCO_WORD + 12'd1, 32'h77, 3'd2, "unaligned write");
  expect_error(0, REG_COEF + 12'd2, 32'h0, 3'd2, "unaligned read");
  reg_expect(REG_NCO_WORD, 32'h0, "NCO_WORD after a refused write");
  expect_error(0, 12'h034, 32'h0, 3'd2, "read of 0x034");
  expect_error(1, 12'h0FC, 32'h1, 3'd2, "write to 0x0FC");
  expect_error(1, REG_COEF + 12'(4 * COEF_COUNT), 32'h1, 3'd2, "write past the last coefficient");
  expect_error(0, 12'hFFC, 32'h0, 3'd2, "read of 0xFFC");

  // Write a burst to the image
  burst = new[3];
  burst[0] = 32'd1234;
  burst[1] = 32'd4096;
  burst[2] = 32'd70000;
  ahb_burst_write(REG_WIN_START, burst, errors);
  if (errors != 0)
    fail("burst write ended with ERROR");
  note_register_write(REG_WIN_START, burst[0]);
  note_register_write(REG_WIN_PERIOD, burst[1]);
  note_register_write(REG_TIMEOUT, burst[2]);
  reg_expect(REG_WIN_START, 32'd1234, "burst word 0");
  reg_expect(REG_WIN_PERIOD, 32'd4096, "burst word 1");
  reg_expect(REG_TIMEOUT, 32'd70000, "burst word 2");

  // Refuse a preload while ADAPT is set
  reg_write(REG_CTRL, 1);
  expect_error(1, REG_COEF + 12'd12, 32'h777, 3'd2, "COEF write with ADAPT set");
  reg_expect(REG_COEF + 12'd12, 32'h0, "COEF after the refused write");
  reg_write(REG_CTRL, 0);

  // Access while rst_n holds the datapath
  reg_write(REG_NCO_WORD, 32'h0BAD_CAFE);
  fork
    reset_core(400);
    begin
      wait_core(60);
      expect_error(1, REG_NCO_WORD, 32'h1111_1111, 3'd2, "image write in rst_n");
      expect_error(1, REG_RUN, 32'h1, 3'd2, "RUN write in rst_n");
      expect_error(1, REG_COEF, 32'h5, 3'd2, "COEF write in rst_n");
      expect_read_zero(REG_STATUS, "STATUS read in rst_n");
      expect_read_zero(REG_COEF, "COEF read in rst_n");
      reg_expect(REG_NCO_WORD, 32'h0BAD_CAFE, "image read in rst_n");
      reg_expect(REG_ID, 32'h5049_4D43, "ID read in rst_n");
    end
  join
  wait_core(20);
  check_coefficients("after rst_n");
  reg_expect(REG_NCO_WORD, 32'h0BAD_CAFE, "NCO_WORD after rst_n");

  // Run traffic on the datapath copy of NCO_WORD
  pulse_in_phase();
  measure_latency();
  preload_random(60000);
  start_traffic(12000, 2000, 0);
  pulse_in_phase();
  wait_beats(100);

  // Access in the first hclk cycle after hresetn
  reset_ahb_then(1, REG_STEP, 32'd9, data, errors);
  if (errors != 0)
    fail("write in the first cycle after hresetn ended with ERROR");
  step_reg = 9;
  reg_expect(REG_STEP, 32'd9, "STEP written in the first cycle after hresetn");
  reset_ahb_then(0, REG_STEP, 32'd0, data, errors);
  if (errors != 0 || data !== 32'd9)
    fail($sformatf("read in the first cycle after hresetn gave 0x%08h (error %0d), expected 9", data, errors));
  else
    note("read in the first cycle after hresetn gives the datapath value");
  reg_expect(REG_NCO_WORD, 32'h0BAD_CAFE, "NCO_WORD after hresetn and a STEP write");
  pulse_in_phase();
  wait_beats(100);

  // Cut a configuration write by hresetn in each cycle
  for (int cycle = 0; cycle < 14; cycle++) begin
    logic [31:0] value;
    logic [31:0] previous;
    bit completed;
    previous = nco_word_reg;
    value = mix32(32'(cycle + 77));
    ahb_write_cut_by_hresetn(REG_NCO_WORD, value, cycle, completed);
    reg_read(REG_NCO_WORD, data);
    if (data !== previous && data !== value)
      fail($sformatf("hresetn in cycle %0d of a write left NCO_WORD 0x%08h (old 0x%08h, new 0x%08h)", cycle, data,
                     previous, value));
    if (completed && data !== value)
      fail($sformatf("write completed before hresetn in cycle %0d but NCO_WORD reads 0x%08h", cycle, data));
    nco_word_reg = data;
    pulse_in_phase();
    wait_beats(60);
  end
  note("hresetn during configuration writes checked");

  // Reset both sides, which restores the reset values
  fork
    reset_core(80);
    reset_ahb(20);
  join
  nco_word_reg = 0;
  step_reg = 16;
  win_start_reg = 0;
  win_period_reg = 32768;
  timeout_reg = 24'hFF_FFFF;
  delay_reg = '{0, 0};
  adapt_reg = 0;
  wait_core(40);
  foreach (image[r])
    reg_expect(image[r], resets[r], "after both resets");
  check_coefficients("after both resets");
  note($sformatf("%0d Rx beats checked against the reference", beats_checked));
endtask

// Both resets and rst_n alone in mid-traffic, and during configuration transfers
task automatic test_resets();
  logic [31:0] data;
  bit error;
  longint checked;
  bring_up(32'h0246_8ACE, 4, 11);

  // Run windows with adaptation
  preload_random(30000);
  start_traffic(18000, 2000, 20000);
  dec_use_uplink = 0;
  dec_latency = 50;
  reg_write(REG_STEP, 5);
  reg_write(REG_WIN_START, 300);
  reg_write(REG_WIN_PERIOD, 16640);
  reg_write(REG_CTRL, 1);
  write_run(1);
  pulse_in_phase();

  // Reset the AHB side alone, the datapath keeps running
  while (!correlator_busy)
    @(negedge clk_core);
  wait_beats(1000 + (test_random() % 4000));
  note("hresetn alone in mid-traffic");
  reset_ahb_then(1, REG_STEP, 32'd5, data, error);
  if (error)
    fail("write in the first cycle after hresetn ended with ERROR");
  reg_expect(REG_NCO_WORD, 32'h0246_8ACE, "NCO_WORD after hresetn");
  wait_update(1, 30000);
  check_counters("after hresetn alone");

  // Reset the datapath alone at its minimum length, mid-pass
  while (!correlator_busy)
    @(negedge clk_core);
  wait_beats(200 + (test_random() % 8000));
  note("rst_n alone in mid-traffic");
  dec_junk_in_hold = 1;
  fork
    reset_core(64);
    begin
      while (rst_n)
        @(negedge hclk);
      while (!rst_n)
        @(negedge hclk);
      ahb_acquire();
      ahb_raw_now(1, REG_WIN_START, 32'd444, 3'd2, data, error);
      ahb_release();
      if (!error)
        win_start_reg = 444;
      note($sformatf("write in the first hclk cycle after rst_n ended with %s", error ? "ERROR" : "OKAY"));
    end
  join

  // Check what rst_n reset and what it kept
  reg_expect(REG_WIN_START, 32'(win_start_reg), "WIN_START after the write at the end of rst_n");
  check_coefficients("after rst_n alone");
  check_counters("after rst_n alone");
  reg_expect(REG_NCO_WORD, 32'h0246_8ACE, "NCO_WORD after rst_n alone");
  reg_expect(REG_DELAY, 32'h0B04, "DELAY after rst_n alone");

  // Take traffic from the first aligned cycle
  reg_write(REG_CTRL, 0);
  preload_random(30000);
  pulse_in_phase();
  checked = beats_checked;
  wait_beats(300);
  if (beats_checked - checked < 250)
    fail("too few beats checked after rst_n alone");
  dec_junk_in_hold = 0;

  // Cut a configuration write by rst_n in each cycle
  for (int cycle = 0; cycle < 14; cycle++) begin
    logic [31:0] value;
    value = mix32(32'(cycle + 1000));
    reset_done = 0;
    reset_fired = 0;
    reset_request_cycle = cycle;
    ahb_write(REG_NCO_WORD, value, error);
    reset_request_cycle = -1;
    if (!reset_fired) begin
      reset_trigger = 1;
      reset_fired = 1;
    end
    while (!reset_done)
      @(negedge clk_core);
    reset_done = 0;
    wait_core(30);
    if (!error)
      nco_word_reg = value;
    reg_expect(REG_NCO_WORD, nco_word_reg, $sformatf("NCO_WORD after rst_n in cycle %0d of its write", cycle));

    // Leave every other set at zero, so that the next reset checks the data
    // of the last beat taken and of the first ignored ones
    if (cycle % 2 == 0)
      preload_random(30000);
    pulse_in_phase();
    wait_beats(80);
  end
  note("rst_n during configuration writes checked");

  // Assert rst_n again while a write waits for the image to be sent again
  begin
    logic [31:0] held_start;
    bit waiting_error;
    reg_read(REG_WIN_START, held_start);
    waiting_error = 0;
    fork
      reset_core(64);
      begin
        while (rst_n)
          @(negedge hclk);
        while (!rst_n)
          @(negedge hclk);
        repeat (6)
          @(negedge hclk);
        ahb_write(REG_WIN_START, 32'd999, waiting_error);
      end
      begin
        while (rst_n)
          @(negedge hclk);
        while (!rst_n)
          @(negedge hclk);
        repeat (14)
          @(negedge hclk);
        reset_core(64);
      end
    join
    if (!waiting_error)
      fail("write waiting for the image to be sent again ended OKAY across a second rst_n");
    else
      note($sformatf("write waiting for the image to be sent again ended with ERROR after %0d cycles",
                     ahb_last_cycles));
    wait_core(30);
    reg_expect(REG_WIN_START, held_start, "WIN_START after a write cut by the second rst_n");
    preload_random(30000);
    pulse_in_phase();
    checked = beats_checked;
    wait_beats(150);
    if (beats_checked - checked < 100)
      fail("too few beats checked after the second rst_n");
  end

  // Reset both sides together
  fork
    reset_core(64);
    reset_ahb(16);
  join
  nco_word_reg = 0;
  step_reg = 16;
  win_start_reg = 0;
  win_period_reg = 32768;
  timeout_reg = 24'hFF_FFFF;
  delay_reg = '{0, 0};
  adapt_reg = 0;
  wait_core(30);
  reg_expect(REG_NCO_WORD, 32'h0, "NCO_WORD after both resets");
  reg_expect(REG_DELAY, 32'h0, "DELAY after both resets");
  reg_expect(REG_STEP, 32'd16, "STEP after both resets");
  preload_random(30000);
  pulse_in_phase();
  checked = beats_checked;
  wait_beats(200);
  if (beats_checked - checked < 150)
    fail("too few beats checked after both resets");
  note($sformatf("%0d Rx beats checked against the reference", beats_checked));
endtask

// Pulses in each phase, and a schedule that stays put
task automatic test_align();
  int order [4] = '{1, 3, 0, 2};
  power_up();

  // Offer traffic before the first pulse
  note("idle ports before the first pulse");
  tx_mode = TX_RANDOM;
  rx_mode = RX_RANDOM;
  dec_junk_in_hold = 1;
  wait_core(300);
  reg_expect(REG_STATUS, 32'h0, "STATUS before the first pulse");

  // Align out of phase, then run windows with every return on time
  pulse_align(1, 3);
  note("first pulse after rst_n");
  wait_beats(20);
  reg_expect(REG_STATUS, 32'h1, "STATUS after the first pulse");
  measure_latency();
  preload_random(50000);
  start_traffic(12000, 2000, 0);
  reg_write(REG_WIN_START, 300);
  reg_write(REG_WIN_PERIOD, 1536);
  dec_hold_high = 1;
  dec_junk_in_hold = 0;
  write_run(1);
  pulse_in_phase();
  wait_beats(1000);

  // Pulse in each phase, some held for several cycles
  foreach (order[p]) begin
    note($sformatf("pulse in phase %0d", order[p]));
    pulse_align(order[p], 1 + 5 * p);
    wait_beats(700);
    check_counters($sformatf("after the pulse in phase %0d", order[p]));
  end

  // Write RUN again while it is set
  write_run(1);
  wait_beats(1600);
  check_counters("after RUN written 1 again");
  note($sformatf("%0d restarts, %0d Rx beats checked against the reference", restart_count, beats_checked));
endtask

// Return link rate, gaps, and a hold with returns outstanding
task automatic test_decode();
  bring_up(32'h0333_0000, 1, 3);
  preload_random(20000);
  start_traffic(18000, 2500, 20000);

  // Hold dec_valid high
  reg_write(REG_WIN_START, 200);
  reg_write(REG_WIN_PERIOD, 2048);
  dec_hold_high = 1;
  write_run(1);
  pulse_in_phase();
  for (int w = 0; w < 3; w++) begin
    wait_until_beat(window_first_beat(w) + 511 + 514);
    if (dec_last_complete_last < 0 || dec_window != w + 1)
      fail($sformatf("return of window %0d not complete 514 cycles after the window ended", w));
    else
      note($sformatf("window %0d returned at %0.3f beats per cycle", w,
                     512.0 / real'(dec_last_complete_last - dec_last_complete_first + 1)));
  end
  check_counters("dec_valid held high");
  write_run(0);

  // Schedule with a period below 512
  dec_hold_high = 0;
  dec_stop_window = 0;
  reg_write(REG_WIN_PERIOD, 100);
  write_run(1);
  pulse_in_phase();
  wait_until_beat(window_first_beat(6) + 100);
  check_counters("period 100");
  write_run(0);

  // Start the first window, and then the second, more than 2^18 cycles out
  reg_write(REG_WIN_START, 32'h4_0000 + 300);
  reg_write(REG_WIN_PERIOD, 8192);
  write_run(1);
  pulse_in_phase();
  wait_beats(1000);
  check_counters("first window 2^18 + 300 cycles after the origin");
  write_run(0);
  reg_write(REG_WIN_START, 0);
  reg_write(REG_WIN_PERIOD, 32'h4_0000 + 300);
  write_run(1);
  pulse_in_phase();
  wait_beats(1000);
  check_counters("window period 2^18 + 300 cycles from the origin");
  write_run(0);
  reg_write(REG_WIN_START, 200);
  dec_stop_window = 1 << 30;

  // Return with gaps, then hold with one return half done and a pass running
  dec_gap_percent = 40;
  dec_latency = 30;
  dec_epoch++;
  reg_write(REG_STEP, 5);
  reg_write(REG_WIN_PERIOD, 8192);
  reg_write(REG_CTRL, 1);
  write_run(1);
  pulse_in_phase();
  while (!(correlator_busy && dec_window == 1 && dec_index > 150))
    @(negedge clk_core);
  note($sformatf("hold with %0d beats of window %0d returned and a pass running", dec_index, dec_window));
  write_run(0);
  dec_drain = (dec_index > 0);
  while (dec_drain)
    @(negedge clk_core);
  check_counters("in the hold state");
  check_coefficients("pass abandoned by the hold");

  // Restart, again with gaps, and check that no old beat reaches the new window
  dec_epoch++;
  write_run(1);
  pulse_in_phase();
  wait_update(1, 30000);
  check_counters("after the restart");
endtask
