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

  // Return each window 2.5 periods late. The period is half a correlator
  // pass, so windows are skipped while both buffers are taken.
  write_delay(2, 5);
  preload_random(20000);
  start_traffic(18000, 2500, 20000);
  dec_latency = 10240;
  reg_write(REG_STEP, 5);
  reg_write(REG_WIN_START, 600);
  reg_write(REG_WIN_PERIOD, 4096);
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

// Dropped return, pairing error, hold and recovery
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
  wait_beats(3500);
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

  // The memory-tap edge case (basis only at word 511, residual only at
  // word 0, g = 0 for m = 1) needs a tap m = 1, which a MEM_TAPS = 1 build
  // does not have. It is checked in the reference model alone.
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
  reg_write(REG_WIN_PERIOD, 8448);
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

// Image registers for the reset pairs, with their reset values
logic [11:0] pair_regs [6] = '{REG_NCO_WORD, REG_STEP, REG_WIN_START, REG_WIN_PERIOD, REG_TIMEOUT, REG_DELAY};
logic [31:0] pair_resets [6] = '{32'h0, 32'd16, 32'h0, 32'd32768, 32'hFF_FFFF, 32'h0};
logic [31:0] pair_written [6];
bit pair_lost [6];

// Write again each register whose value was lost
task automatic pair_write();
  for (int r = 0; r < 6; r++) begin
    if (!pair_lost[r])
      continue;
    if (pair_regs[r] == REG_DELAY)
      write_delay(int'(pair_written[r][5:0]), int'(pair_written[r][13:8]));
    else
      reg_write(pair_regs[r], pair_written[r]);
    pair_lost[r] = 0;
  end
endtask

// Compare the image with what was written
task automatic pair_check(string what);
  logic [31:0] data;
  for (int r = 0; r < 6; r++) begin
    reg_read(pair_regs[r], data);
    if (data === pair_written[r])
      continue;
    pair_lost[r] = 1;
    if (data === pair_resets[r])
      fail($sformatf("%s: 0x%03h read its reset value 0x%08h, 0x%08h was written", what, pair_regs[r], data,
                     pair_written[r]));
    else
      fail($sformatf("%s: 0x%03h read 0x%08h, neither written (0x%08h) nor its reset value", what, pair_regs[r],
                     data, pair_written[r]));
  end
endtask

// A configuration write cut by hresetn a number of cycles after its address phase, then a write in the first
// cycle after hresetn
task automatic write_cut_then(logic [11:0] address, logic [31:0] value, int cycle, logic [11:0] next_address,
                              logic [31:0] next_value, output int errors);
  logic [31:0] data;
  bit error;
  ahb_acquire();
  @(negedge hclk);
  hsel = 1;
  htrans = 2'b10;
  haddr = address;
  hwrite = 1;
  hsize = 3'd2;
  @(negedge hclk);
  hsel = 0;
  htrans = 2'b00;
  hwdata = value;
  repeat (cycle)
    @(negedge hclk);
  hresetn = 0;
  repeat (8)
    @(negedge hclk);
  hresetn = 1;
  ahb_raw_now(1, next_address, next_value, 3'd2, data, error);
  ahb_release();
  errors = error;
endtask

// One reset that meets the resend or the reload that follows the other
task automatic reset_pairs();
  logic [31:0] data;
  int errors;

  // Refuse a preload in the first cycle after hresetn while ADAPT is set
  reg_write(REG_CTRL, 1);
  for (int k = 0; k < 4; k++) begin
    reset_ahb_then(1, REG_COEF + 12'(4 * k), 32'(1000 + k), data, errors);
    if (errors == 0)
      fail($sformatf("COEF[%0d] write in the first cycle after hresetn with ADAPT set ended OKAY", k));
  end
  reg_write(REG_CTRL, 0);
  check_coefficients("after preloads refused after hresetn");

  // Refuse a preload after an hresetn that cut a CTRL = 1 write, from the ADAPT that the reload restores
  for (int cycle = 0; cycle < 14; cycle++) begin
    write_cut_then(REG_CTRL, 1, cycle, REG_COEF + 12'(4 * (cycle % 4)), 32'(2000 + cycle), errors);
    reg_read(REG_CTRL, data);
    if (data[0] && errors == 0)
      fail($sformatf("COEF write after hresetn in cycle %0d of a CTRL = 1 write ended OKAY, and CTRL reads 1", cycle));
    if (!data[0] && errors != 0)
      fail($sformatf("COEF write after hresetn in cycle %0d of a CTRL = 1 write ended with ERROR, and CTRL reads 0",
                     cycle));
    if (!data[0])
      note_register_write(REG_COEF + 12'(4 * (cycle % 4)), 32'(2000 + cycle));
    adapt_reg = data[0];
    reg_write(REG_CTRL, 0);
  end
  check_coefficients("after preloads that follow a CTRL write cut by hresetn");

  // Write values that differ from the reset values and from 0
  for (int r = 0; r < 6; r++) begin
    data = mix32(32'(r + 4242));
    case (r)
      0: data = data | 32'h1;
      1: data = (data[4:0] == 5'd0 || data[4:0] == 5'd16) ? 32'd17 : {27'd0, data[4:0]};
      2: data = {8'd0, data[23:0] | 24'h1};
      3: data = {8'd0, data[23:0] | 24'h1};
      4: data = {8'd0, data[23:1] | 23'h1, 1'b0};
      default: data = {18'd0, data[13:8] | 6'h1, 2'd0, data[5:0] | 6'h1};
    endcase
    pair_written[r] = data;
    pair_lost[r] = 1;
  end
  pair_write();

  // Reset the AHB side while the image is sent again after rst_n
  for (int gap = 6; gap <= 80; gap += 2) begin
    reset_core(64);
    repeat (gap)
      @(negedge hclk);
    reset_ahb(8);
    pair_check($sformatf("hresetn %0d hclk cycles after rst_n", gap));
    pair_write();
  end
  note("hresetn during the resend after rst_n checked");

  // Reset the datapath while the image is reloaded after hresetn
  for (int step = 0; step < 140; step++) begin
    reset_ahb(8);
    wait_core(2 * step);
    reset_core(64);
    pair_check($sformatf("rst_n %0d clk_core cycles after hresetn", 2 * step));
    pair_write();

    // Wait until the image has been sent again
    reg_read(REG_RUN, data);
  end
  note("rst_n during the reload after hresetn checked");

  // Read the datapath's copy back through a reload of its own
  reg_read(REG_STATUS, data);
  reset_ahb(8);
  pair_check("datapath copy after the reset pairs");

  // Run the datapath on the kept configuration
  preload_random(30000);
  pulse_in_phase();
  wait_beats(200);
  note("configuration kept across reset pairs");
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
  write_coef(COEF_COUNT - 1, -1);
  reg_expect(REG_COEF + 12'(4 * (COEF_COUNT - 1)), 32'hFFFF_FFFF, "coefficient -1");
  reg_write(REG_COEF + 12'd24, 32'hFFFD_2345);
  reg_expect(REG_COEF + 12'd24, 32'h0001_2345, "coefficient bits above 17 ignored");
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
  expect_error(0, REG_COEF + 12'(4 * COEF_COUNT), 32'h0, 3'd2, "read past the last coefficient");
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

  // Reset one side while the other recovers from its own reset
  reset_pairs();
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
  wait_beats(200 + (test_random() % 4000));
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
  reg_write(REG_WIN_PERIOD, 4096);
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

// Output word of the beat loaded at a clk_quarter edge
function automatic logic [63:0] output_at(longint load_edge);
  return out_ring[int'((load_edge - 1) % BEAT_RING)];
endfunction

// rst_n at its minimum length, and STATUS reads from the first hclk cycle
// after it until one completes
task automatic reset_and_read(string what);
  logic [31:0] data;
  bit error;
  fork
    reset_core(64);
    begin
      int refused;
      while (rst_n)
        @(negedge hclk);
      while (!rst_n)
        @(negedge hclk);
      refused = 0;
      forever begin
        transfer_now(0, REG_STATUS, 32'h0, data, error);
        if (data !== 32'h0)
          fail($sformatf("%s: STATUS 0x%08h in a read %0s after rst_n, expected 0", what, data,
                         error ? "refused" : "completed"));
        if (!error || refused == 20)
          break;
        refused++;
        @(negedge hclk);
      end
      if (error)
        fail($sformatf("%s: STATUS reads still refused after rst_n", what));
      note($sformatf("%s: %0d reads from the first hclk cycle after rst_n ended with ERROR, the next read 0x%08h",
                     what, refused, data));
    end
  join
endtask

// Clip flag on each lane, its clears, refused accesses and resets
task automatic test_clip();
  int values [COEF_COUNT];
  int levels [2] = '{16000, -16000};
  real phases [4] = '{0.8, 1.55, 2.3, 3.05};
  int invalid_runs [4][2] = '{'{6, 10}, '{4, 1}, '{5, 1}, '{3, 1}};
  string lane_names [4] = '{"antenna 0 I", "antenna 0 Q", "antenna 1 I", "antenna 1 Q"};
  logic [31:0] data;
  bit error;
  bit seen;
  int errors;
  longint target;
  longint earlier;
  bring_up(32'h0, 0, 0);

  // A constant Tx tap of (A, A) on both antennas through a third-order gain
  // of -2 gives one estimate on all four lanes, -32768 at full scale
  for (int i = 0; i < COEF_COUNT; i++)
    values[i] = 0;
  values[coef_index(0, 0, 0, 0)] = -131072;
  values[coef_index(1, 0, 0, 0)] = -131072;
  preload(values);
  pim_enable = 0;
  rx_clean_low = -20000;
  rx_clean_high = 20000;
  rx_mode = RX_CLIP;
  tx_mode = TX_LEVEL;

  // Clip each lane alone, high and then low
  foreach (levels[s]) begin
    string side;
    tx_level_word = pack_word(levels[s], levels[s], levels[s], levels[s]);
    wait_beats(40);
    expect_clip(0, "clean beats");
    for (int l = 1; l < 4; l++)
      if (clip_estimate[l] != clip_estimate[0])
        fail($sformatf("bench: estimates %0d and %0d differ on lanes 0 and %0d", clip_estimate[0], clip_estimate[l], l));
    side = (clip_estimate[0] < 0) ? "high" : "low";
    note($sformatf("estimate %0d on every lane, clipping %s", clip_estimate[0], side));
    for (int l = 0; l < 4; l++) begin
      string what;
      what = $sformatf("%s clipping %s", lane_names[l], side);
      target = beat_count + 6;
      earlier = clips_sure;
      plan_clip(target, 1, 4'(1 << l), clipping_value());
      wait_until_beat(target + 2);
      if (clip_kind_at(target) != CLIP_SURE || clips_sure != earlier + 1
          || lane(output_at(target), l) != clipping_value())
        fail($sformatf("bench: %s did not give one clipping beat", what));

      // Check that it is held across clean beats, then read and cleared
      wait_beats(80);
      expect_clip(1, $sformatf("%s, 80 clean beats later", what));
      expect_clip(0, $sformatf("%s, second read", what));
      note($sformatf("%s sets the flag, and a read clears it", what));
    end

    // A difference of exactly full scale is not a clip
    target = beat_count + 6;
    plan_clip(target, 1, 4'b1111, 0);
    for (int l = 0; l < 4; l++)
      clip_value[l] = clipping_value() + clip_estimate[l];
    wait_until_beat(target + 2);
    if (clip_kind_at(target) != CLIP_NONE || output_at(target) !== {4{16'(clipping_value())}})
      fail("bench: the beat planned to reach full scale exactly did not");
    wait_beats(10);
    expect_clip(0, $sformatf("differences of exactly full scale, %s", side));
  end

  // Drive the estimate to 0x8000, where every zero beat clips. The clean
  // beats move to negative values first, under a negative estimate, so that
  // they stay clean.
  note("estimate 0x8000 and beats with rx_in_valid low");
  tx_level_word = pack_word(16000, 16000, 16000, 16000);
  wait_beats(40);
  rx_clean_low = -30000;
  rx_clean_high = -2000;
  wait_beats(10);
  tx_level_word = pack_word(32767, 32767, 32767, 32767);
  wait_beats(40);
  for (int l = 0; l < 4; l++)
    if (clip_estimate[l] != -32768)
      fail($sformatf("bench: estimate %0d on lane %0d, not 0x8000", clip_estimate[l], l));
  expect_clip(0, "clean beats against 0x8000");

  // A run of ten beats with rx_in_valid low, then single ones
  foreach (invalid_runs[r]) begin
    target = beat_count + invalid_runs[r][0];
    plan_invalid(target, invalid_runs[r][1]);
    wait_until_beat(target + invalid_runs[r][1] + 2);
    for (longint e = target; e < target + invalid_runs[r][1]; e++)
      if (output_at(e) !== 64'h7FFF_7FFF_7FFF_7FFF || rx_valid_ring[int'((e - 1) % BEAT_RING)])
        fail($sformatf("bench: the beat with rx_in_valid low at edge %0d gave %016h", e, output_at(e)));
  end
  plan_invalid(-1, 0);
  wait_beats(10);
  expect_clip(0, "zero beats with rx_in_valid low clipping against 0x8000");
  note("zero beats with rx_in_valid low leave the flag clear");

  // The same zero beat with rx_in_valid high
  target = beat_count + 6;
  plan_clip(target, 1, 4'b1111, 0);
  wait_until_beat(target + 2);
  if (clip_kind_at(target) != CLIP_SURE)
    fail("bench: a valid zero beat did not clip against 0x8000");
  wait_beats(10);
  expect_clip(1, "a valid zero beat against 0x8000");
  expect_clip(0, "a valid zero beat against 0x8000, second read");
  note("a valid zero beat sets it");

  // Back to a moderate estimate, then the clean range
  tx_level_word = pack_word(16000, 16000, 16000, 16000);
  wait_beats(40);
  rx_clean_low = -20000;
  rx_clean_high = 20000;
  wait_beats(10);
  expect_clip(0, "clean beats");

  // Sweep one clipping beat across a STATUS read. The read returns the clip
  // or leaves it for the next read, never both and never neither.
  note("one clip at each edge around a STATUS read");
  foreach (phases[p]) begin
    int returned;
    int kept;
    longint last_returned;
    longint first_kept;
    returned = 0;
    kept = 0;
    last_returned = -1000;
    first_kept = 1000;
    for (int offset = 3; offset <= 30; offset++) begin
      longint base;
      longint position;
      bit first;
      string where;
      align_hclk(phases[p]);
      base = beat_count;
      target = base + offset;
      plan_clip(target, 1, 4'(1 << (offset % 4)), clipping_value());
      repeat (8)
        @(negedge hclk);
      transfer_now(0, REG_STATUS, 32'h0, data, error);
      if (error)
        fail("STATUS read ended with ERROR");
      first = data[4];
      position = target - transfer_start_beat;
      where = $sformatf("clip at edge %0d of a read from edge 0 to %0d", position,
                        transfer_end_beat - transfer_start_beat);
      if ((data & ~STATUS_CLIP) !== (expected_status() & ~STATUS_CLIP))
        fail($sformatf("%s: STATUS 0x%08h", where, data));
      wait_until_beat(target + 3);
      if (clip_kind_at(target) != CLIP_SURE)
        fail($sformatf("bench: %s did not clip", where));
      read_clip(-1, where, seen);
      if (!first && !seen)
        fail($sformatf("%s: lost, neither this read nor the next returned it", where));
      if (first && seen)
        fail($sformatf("%s: returned by the read and still set after it", where));
      if (first) begin
        returned++;
        if (position > last_returned)
          last_returned = position;
      end else begin
        kept++;
        if (position < first_kept)
          first_kept = position;
      end
    end
    if (returned == 0 || kept == 0)
      fail($sformatf("bench: the sweep at %0.2f ns did not cross the read", phases[p]));
    note($sformatf("reads starting %0.2f ns after a clk_quarter edge: clips up to edge %0d are returned, from edge %0d on kept",
                   phases[p], last_returned, first_kept));
  end

  // RUN = 0 alone, with the schedule running and no window due
  note("RUN = 0 in mid-traffic");
  reg_write(REG_WIN_START, 32'h80_0000);
  write_run(1);
  pulse_in_phase();
  set_clip("before RUN = 0");
  write_run(0);
  expect_clip(0, "RUN = 0 alone in mid-traffic");

  // RUN = 0 with every beat clipping. The hold state stops windows only, so
  // rx_out keeps flowing and the clips after the edge set the flag again.
  note("RUN = 0 with clipping beats flowing");
  write_run(1);
  pulse_in_phase();
  target = beat_count + 4;
  plan_clip(target, 200, 4'b1111, clipping_value());
  wait_beats(30);
  write_run(0);
  earlier = rx_outputs;
  begin
    longint hold_beat;
    hold_beat = beat_count;
    wait_until_beat(target + 200);
    if (rx_outputs - earlier < beat_count - hold_beat)
      fail($sformatf("%0d valid output beats in %0d edges of the hold state", rx_outputs - earlier,
                     beat_count - hold_beat));
  end
  expect_clip(1, "clips flowing through RUN = 0");
  expect_clip(0, "clips flowing through RUN = 0, second read");
  note("rx_out flows in the hold state, and its clips set the flag again");

  // Sweep one clipping beat across the RUN = 0 edge. The hold state, and with
  // it dec_ready, starts at the edge that clears the counters and the flag, so
  // a clip at that edge or before it is cleared and one after it is kept.
  note("one clip at each edge around RUN = 0");
  begin
    int met;
    int kept;
    longint earliest;
    longint latest;
    met = 0;
    kept = 0;
    earliest = 1000;
    latest = -1000;
    foreach (phases[p]) begin
      for (int offset = 10; offset <= 20; offset++) begin
        longint base;
        longint clear_edge;
        longint write_start;
        longint write_end;
        sched_fuzz = 1;
        reg_write(REG_RUN, 32'h1);
        wait_beats(2);
        sched_fuzz = 0;
        pulse_in_phase();
        wait_beats(4);
        if (dec_ready !== 1'b0)
          fail("bench: dec_ready high with the schedule running and no window ended");
        align_hclk(phases[p]);
        base = beat_count;
        target = base + offset;
        plan_clip(target, 1, 4'(1 << (offset % 4)), clipping_value());
        repeat (8)
          @(negedge hclk);
        ready_rise_beat = -1;
        ready_watch = 1;
        sched_fuzz = 1;
        transfer_now(1, REG_RUN, 32'h0, data, error);
        if (error)
          fail("RUN = 0 write ended with ERROR");
        else
          note_register_write(REG_RUN, 32'h0);
        write_start = transfer_start_beat;
        write_end = transfer_end_beat;
        wait_until_beat(((target > write_end) ? target : write_end) + 4);
        ready_watch = 0;
        sched_fuzz = 0;
        if (ready_rise_beat < write_start || ready_rise_beat > write_end) begin
          fail($sformatf("dec_ready rose at edge %0d of a RUN = 0 write from edge 0 to %0d", ready_rise_beat - write_start,
                         write_end - write_start));
          continue;
        end
        clear_edge = ready_rise_beat;
        if (clear_edge - write_start < earliest)
          earliest = clear_edge - write_start;
        if (clear_edge - write_start > latest)
          latest = clear_edge - write_start;
        if (clip_kind_at(target) != CLIP_SURE)
          fail("bench: the beat planned to clip did not");
        read_clip(target > clear_edge, $sformatf("clip %0d edges after the RUN = 0 edge", target - clear_edge), seen);
        if (target == clear_edge)
          met++;
        if (seen)
          kept++;
      end
    end
    if (met == 0)
      fail("bench: no clip met the RUN = 0 edge");
    note($sformatf("RUN = 0 edge at edges %0d to %0d of the write: %0d clips met it and were cleared, %0d came later and were kept",
                   earliest, latest, met, kept));
  end

  // Accesses that end with ERROR leave the flag set, and then clear
  note("STATUS accesses that end with ERROR");
  set_clip("before the refused accesses");
  expect_error(1, REG_STATUS, 32'h0, 3'd2, "write to STATUS");
  expect_error(0, REG_STATUS, 32'h0, 3'd1, "halfword read of STATUS");
  expect_error(0, REG_STATUS, 32'h0, 3'd0, "byte read of STATUS");
  expect_error(0, REG_STATUS + 12'd2, 32'h0, 3'd2, "unaligned read of STATUS");
  expect_error(1, REG_STATUS + 12'd1, 32'h0, 3'd0, "byte write into STATUS");
  expect_clip(1, "after the refused accesses");
  expect_error(0, REG_STATUS, 32'h0, 3'd1, "halfword read of STATUS");
  expect_clip(0, "second read after the refused accesses");
  note("refused accesses leave the flag as it was");

  // hresetn alone keeps the flag, and a clip during it sets the flag
  note("hresetn alone in mid-traffic");
  set_clip("before hresetn");
  reset_ahb(8);
  expect_clip(1, "after hresetn alone");
  expect_clip(0, "after hresetn alone, second read");
  target = beat_count + 6;
  plan_clip(target, 1, 4'b1000, clipping_value());
  reset_ahb(8);
  wait_until_beat(target + 2);
  if (clip_kind_at(target) != CLIP_SURE)
    fail("bench: the beat planned to clip during hresetn did not");
  expect_clip(1, "clip during hresetn");
  expect_clip(0, "clip during hresetn, second read");

  // Read in the first hclk cycle after hresetn
  set_clip("before hresetn");
  reset_ahb_then(0, REG_STATUS, 32'h0, data, errors);
  if (errors != 0)
    fail("STATUS read in the first cycle after hresetn ended with ERROR");
  else if (data !== (expected_status() | STATUS_CLIP))
    fail($sformatf("STATUS 0x%08h in the first read after hresetn, expected 0x%08h", data,
                   expected_status() | STATUS_CLIP));
  expect_clip(0, "after the first read after hresetn");
  note("hresetn keeps the flag, and the first read after it returns it");

  // rst_n alone in mid-traffic
  note("rst_n alone in mid-traffic");
  set_clip("before rst_n");
  reset_and_read("rst_n alone");
  expect_clip(0, "after rst_n alone");
  pulse_in_phase();
  preload(values);
  wait_beats(40);
  expect_clip(0, "aligned again after rst_n");

  // rst_n with every beat clipping
  note("rst_n with clipping beats flowing");
  target = beat_count + 4;
  plan_clip(target, 1 << 20, 4'b1111, clipping_value());
  wait_beats(30);
  reset_and_read("rst_n with clipping beats");
  plan_clip(-1, 0, 4'b0000, 0);
  expect_clip(0, "after rst_n with clipping beats");
  pulse_in_phase();
  preload(values);
  wait_beats(40);
  set_clip("after rst_n");
  expect_clip(1, "clip after rst_n");
  expect_clip(0, "clip after rst_n, second read");
  note($sformatf("%0d clipping beats seen, %0d Rx beats checked against the reference", clips_sure, beats_checked));
endtask
