// Bench steps shared by the tests

int latency_measured = -1;

task automatic wait_core(longint cycles);
  repeat (cycles)
    @(negedge clk_core);
endtask

task automatic wait_beats(longint beats);
  longint target;
  target = beat_count + beats;
  while (beat_count < target)
    @(negedge clk_core);
endtask

task automatic wait_until_beat(longint beat);
  while (beat_count < beat)
    @(negedge clk_core);
endtask

// Raise align_pulse so that the edge sampling it sees clk_phase at phase
task automatic pulse_align(int phase, int length);
  while (restart_expected)
    @(negedge clk_core);
  forever begin
    @(posedge clk_core);
    #0.1;
    if (clk_phase == 2'(phase))
      break;
  end
  align_drive = 1;
  repeat (length)
    @(posedge clk_core);
  #0.1;
  align_drive = 0;
  while (restart_expected)
    @(negedge clk_core);
endtask

// Pulse in step with the running phase
task automatic pulse_in_phase();
  pulse_align(2, 1);
endtask

// Hold rst_n low for a number of clk_core cycles
task automatic reset_core(int cycles);
  longint last_beat_core;
  bit cleared;
  @(negedge clk_core);
  #0.2;
  rst_n = 0;
  reset_active = 1;
  clip_reset_asserted();
  aligned_since_reset = 0;
  last_beat_core = reset_boundary();
  estimate_zero = coefficients_zero();
  schedule_hold();
  dec_drain = 0;
  dec_index = 0;

  // Keep the old coefficients, and the schedule checks relaxed, until the
  // output of the last beat taken has been checked
  sched_fuzz = 1;
  cleared = 0;
  repeat (cycles) begin
    @(posedge clk_core);
    if (!cleared && core_cycle >= last_beat_core + 4) begin
      shadow_clear_to(0);
      sched_fuzz = 0;
      cleared = 1;
    end
  end
  if (!cleared) begin
    shadow_clear_to(0);
    sched_fuzz = 0;
  end
  #0.2;
  rst_n = 1;
  reset_active = 0;
  reset_half_mark = half_count + 1;
  reset_beat_mark = beat_count + 1;
  clip_reset_released();
  note($sformatf("rst_n released after %0d clk_core cycles", cycles));
endtask

// Hold hresetn low for a number of hclk cycles, released after an hclk edge
task automatic reset_ahb(int cycles);
  @(negedge hclk);
  hresetn = 0;
  hsel = 0;
  htrans = 2'b00;
  repeat (cycles)
    @(negedge hclk);
  hresetn = 1;
  note($sformatf("hresetn released after %0d hclk cycles", cycles));
endtask

// Power-up with both resets and a pulse inside rst_n
task automatic power_up();
  rst_n = 0;
  hresetn = 0;
  port_state_set(0, PORT_FUZZ);
  port_state_set(RESET_REACTION + 8, PORT_OFF);
  wait_core(12);
  pulse_align(0, 1);
  wait_core(70);
  @(negedge hclk);
  hresetn = 1;
  @(negedge clk_core);
  #0.2;
  rst_n = 1;
  reset_active = 0;
  reset_half_mark = half_count + 1;
  reset_beat_mark = beat_count + 1;
  estimate_zero = 1;
  note("resets released");
  wait_core(40);
endtask

// Register writes that the bench follows
function automatic void note_register_write(logic [11:0] address, logic [31:0] data);
  case (address)
    REG_CTRL: begin
      if (adapt_reg && !data[0])
        adapt_cleared();
      adapt_reg = data[0];
    end
    REG_NCO_WORD: nco_word_reg = data;
    REG_STEP: step_reg = int'(data[4:0]);
    REG_WIN_START: win_start_reg = int'(data[23:0]);
    REG_WIN_PERIOD: win_period_reg = int'(data[23:0]);
    REG_TIMEOUT: timeout_reg = int'(data[23:0]);
    REG_DELAY: begin
      delay_reg[0] = int'(data[5:0]);
      delay_reg[1] = int'(data[13:8]);
    end
    REG_RUN: begin
      if (data[0] && sched_state == SCHED_HOLD)
        sched_state = SCHED_ARMED;
      if (!data[0])
        schedule_hold();
    end
    default: begin
      if (address >= REG_COEF && address < REG_COEF + 12'(4 * COEF_COUNT)) begin
        if (data[17:0] != 0)
          estimate_zero = 0;
        coef_reg[(address - REG_COEF) / 4] = int'($signed(data[17:0]));
        coef_sets[SET_SHADOW][(address - REG_COEF) / 4] = int'($signed(data[17:0]));
      end
    end
  endcase
endfunction

function automatic void adapt_cleared();
  if (correlator_busy) begin
    if (shadow_count > 0)
      shadow_count--;
    buffer_state[correlator_buffer] = BUF_FREE;
    correlator_busy = 0;
  end
  for (int b = 0; b < 2; b++)
    if (buffer_state[b] == BUF_RETURNED)
      buffer_state[b] = BUF_FREE;
endfunction

task automatic write_delay(int delay0, int delay1);
  blank_from_core = core_cycle;
  blank_until_core = 64'h7FFF_FFFF_FFFF;
  reg_write(REG_DELAY, 32'((delay1 << 8) | delay0));
  delay_reg[0] = delay0;
  delay_reg[1] = delay1;
  blank_until_core = core_cycle + 4 * (64 + MEM_TAPS + 8);
  note($sformatf("DELAY set to %0d and %0d", delay0, delay1));
endtask

task automatic write_run(bit value);
  sched_fuzz = 1;
  reg_write(REG_RUN, {31'b0, value});
  wait_beats(2);
  sched_fuzz = 0;
  note($sformatf("RUN written %0d", value));
endtask

// Preload one coefficient while ADAPT is 0
task automatic write_coef(int index, int value);
  int slot;
  int values [COEF_COUNT];
  bit error;
  for (int i = 0; i < COEF_COUNT; i++)
    values[i] = coef_reg[i];
  values[index] = value;
  slot = (shadow_head + shadow_count) % QUEUE_DEPTH;
  shadow_push(values, $sformatf("preload of COEF[%0d]", index), core_cycle, 64'h7FFF_FFFF_FFFF);
  ahb_write(REG_COEF + 12'(4 * index), 32'(value), error);
  if (error) begin
    fail($sformatf("preload of COEF[%0d] ended with ERROR", index));
    shadow_count--;
    return;
  end
  coef_reg[index] = value;
  shadow_deadline[slot] = core_cycle + 40;
endtask

task automatic preload(int values [COEF_COUNT]);
  for (int i = 0; i < COEF_COUNT; i++)
    write_coef(i, values[i]);
  note("coefficients preloaded");
endtask

task automatic preload_zero();
  int values [COEF_COUNT];
  for (int i = 0; i < COEF_COUNT; i++)
    values[i] = 0;
  preload(values);
endtask

task automatic preload_vector();
  int values [COEF_COUNT];
  for (int i = 0; i < COEF_COUNT; i++)
    values[i] = int'($signed(vector_coef_start[i][17:0]));
  preload(values);
endtask

task automatic preload_random(int amplitude);
  int values [COEF_COUNT];
  for (int i = 0; i < COEF_COUNT; i++)
    values[i] = spread(test_random(), amplitude);
  preload(values);
endtask

task automatic check_coefficients(string what);
  logic [31:0] data;
  int wrong;
  wrong = 0;
  for (int i = 0; i < COEF_COUNT; i++) begin
    reg_read(REG_COEF + 12'(4 * i), data);
    if (data !== 32'(coef_reg[i])) begin
      fail($sformatf("%s: COEF[%0d] read %0d, expected %0d", what, i, $signed(data), coef_reg[i]));
      wrong++;
    end
  end
  if (wrong == 0)
    note($sformatf("%s: all %0d coefficients match", what, COEF_COUNT));
endtask

// Counters and status against the schedule model
task automatic check_counters(string what);
  logic [31:0] data;
  logic [31:0] at_start;
  logic [31:0] at_end;
  at_start = {16'(predicted_skipped), 16'(predicted_scheduled)};
  reg_read(REG_WIN_COUNT, data);
  at_end = {16'(predicted_skipped), 16'(predicted_scheduled)};
  if (data !== at_start && data !== at_end)
    fail($sformatf("%s: WIN_COUNT 0x%08h, expected 0x%08h", what, data, at_end));
  at_start = {16'(predicted_updates), 16'(predicted_returned)};
  reg_read(REG_RET_COUNT, data);
  at_end = {16'(predicted_updates), 16'(predicted_returned)};
  if (data !== at_start && data !== at_end)
    fail($sformatf("%s: RET_COUNT 0x%08h, expected 0x%08h", what, data, at_end));
  at_start = 32'(predicted_discarded);
  reg_read(REG_DISCARD_COUNT, data);
  at_end = 32'(predicted_discarded);
  if (data !== at_start && data !== at_end)
    fail($sformatf("%s: DISCARD_COUNT 0x%08h, expected 0x%08h", what, data, at_end));
  // The clip bit is checked against the clip flag model as the read ends
  at_start = expected_status() & ~STATUS_CLIP;
  reg_read(REG_STATUS, data);
  at_end = expected_status() & ~STATUS_CLIP;
  if ((data & ~STATUS_CLIP) !== at_start && (data & ~STATUS_CLIP) !== at_end)
    fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h outside the clip bit", what, data, at_end));
  note($sformatf("%s: scheduled %0d, skipped %0d, returned %0d, updates %0d, discarded %0d", what,
                 predicted_scheduled, predicted_skipped, predicted_returned, predicted_updates,
                 predicted_discarded));
endtask

function automatic logic [31:0] expected_status();
  logic [31:0] status;
  status = 0;
  status[0] = aligned_since_reset && !reset_active;
  status[1] = pair_error;
  status[2] = (sched_state == SCHED_RUN);
  status[3] = correlator_busy && !pair_error;
  status[4] = clip_sure;
  return status;
endfunction

// Wait for the model to apply an update, then read the coefficients back
task automatic wait_update(int count, longint limit_beats);
  longint limit;
  limit = beat_count + limit_beats;
  while (predicted_updates < count && beat_count < limit)
    @(negedge clk_core);
  if (predicted_updates < count) begin
    fail($sformatf("bench: update %0d never became due", count));
    return;
  end
  wait_beats(ADAPT_LATE + 24);
  check_coefficients($sformatf("after update %0d", count));
endtask

// Impulse at each Tx parity, to find the kept half-band centre
task automatic measure_latency();
  int values [COEF_COUNT];
  int found;
  longint found_core;
  bit saved_check;
  saved_check = check_outputs;
  for (int i = 0; i < COEF_COUNT; i++)
    values[i] = 0;
  values[coef_index(0, 0, 0, 0)] = 65536;
  values[coef_index(1, 0, 0, 0)] = 65536;
  preload(values);
  rx_mode = RX_RANDOM;
  rx_amplitude = 0;
  rx_gap_percent = 0;
  pim_enable = 0;
  tx_mode = TX_IMPULSE;
  latency_measured = -1;
  check_outputs = 0;
  for (int parity = 0; parity < 2; parity++) begin
    longint start_beat;
    wait_beats(20);
    impulse_half = half_count + 20 + parity;
    impulse_word = pack_word(32767, 0, 0, 32767);
    start_beat = beat_count;
    wait_beats(LATENCY / 4 + 40);
    found = 0;
    found_core = -1;
    for (longint b = start_beat; b < beat_count - 1; b++) begin
      int slot;
      slot = int'(b % BEAT_RING);
      if (beat_tag[slot] == b && out_known[slot] && out_ring[slot] != 64'h0) begin
        found++;
        found_core = beat_core[slot];
      end
    end
    if (found == 1) begin
      latency_measured = int'(found_core - half_core[int'(impulse_half % HALF_RING)]);
      note($sformatf("impulse at Tx sample %0d after the restart gives one estimate", impulse_half - restart_half));
    end else
      note($sformatf("impulse at Tx sample %0d after the restart spreads over %0d beats", impulse_half - restart_half,
                     found));
  end
  impulse_half = -1;
  tx_mode = TX_OFF;
  check_outputs = saved_check;
  if (latency_measured < 0)
    fail("no impulse produced a single estimate, latency not measured");
  else begin
    $display("FIGURE latency_core_cycles %0d", latency_measured);
    if (latency_measured > 40)
      fail($sformatf("latency %0d clk_core cycles exceeds 40", latency_measured));
    if (latency_measured != LATENCY)
      fail($sformatf("latency %0d clk_core cycles differs from the design value %0d", latency_measured, LATENCY));
  end
endtask

// Common start: resets, configuration, first alignment and a latency measurement
task automatic bring_up(logic [31:0] nco_word, int delay0, int delay1);
  power_up();
  check_outputs = 1;
  reg_write(REG_NCO_WORD, nco_word);
  wait_core(20);
  pulse_in_phase();
  note("aligned");
  wait_beats(20);
  measure_latency();
  if (delay0 != 0 || delay1 != 0)
    write_delay(delay0, delay1);
endtask

// Replay the case vectors from a restart
task automatic replay_vectors(string tx_file, string rx_file, string out_file);
  if (2 * CASE_TX_LAG != LATENCY)
    fail($sformatf("bench: the case files assume a latency of %0d clk_core cycles, the design value is %0d",
                   2 * CASE_TX_LAG, LATENCY));
  $readmemh({case_dir, "/", tx_file}, vector_tx);
  $readmemh({case_dir, "/", rx_file}, vector_rx);
  if (out_file != "")
    $readmemh({case_dir, "/", out_file}, vector_out);
  $readmemh({case_dir, "/tx_psi.hex"}, vector_psi);
  tx_mode = TX_OFF;
  rx_mode = RX_RANDOM;
  rx_amplitude = 0;
  rx_gap_percent = 0;
  pim_enable = 0;
  wait_beats(100);
  vector_restart = restart_count + 1;
  tx_mode = TX_VECTOR;
  rx_mode = RX_VECTOR;
  vector_matched = 0;
  vector_psi_mismatches = 0;
  vector_check = (out_file != "");
  vector_psi_check = (tx_file == "tx_stim.hex");
  pulse_in_phase();
  note($sformatf("replaying %s", tx_file));
  wait_beats(CASE_RX_COUNT + 8);
  vector_check = 0;
  tx_mode = TX_OFF;
  rx_mode = RX_RANDOM;
  if (out_file != "") begin
    if (vector_matched != CASE_RX_COUNT)
      fail($sformatf("%s: %0d of %0d beats matched", out_file, vector_matched, CASE_RX_COUNT));
    else
      note($sformatf("%s: all %0d beats match", out_file, vector_matched));
  end
endtask

// Compare one output beat with the case file
function automatic void vector_compare(longint beat, logic [63:0] observed);
  longint n;
  int slot;
  logic [127:0] model_word;
  n = beat - restart_beat;
  if (!vector_check || restart_count < vector_restart || n < 0 || n >= CASE_RX_COUNT)
    return;
  slot = int'(beat % BEAT_RING);
  for (int f = 0; f < 8; f++)
    model_word[16 * f +: 16] = psi_ring[slot][f][15:0];
  if (vector_psi_check && model_word !== vector_psi[int'(n)]) begin
    vector_psi_mismatches++;
    if (vector_psi_mismatches == 1)
      fail($sformatf("bench: reference basis of beat %0d is %032h, the case file has %032h", n, model_word,
                     vector_psi[int'(n)]));
  end
  if (observed === vector_out[int'(n)])
    vector_matched++;
  else
    fail($sformatf("rx_out beat %0d is %016h, the case file has %016h", n, observed, vector_out[int'(n)]));
endfunction

// Random traffic with a PIM channel
task automatic start_traffic(int tx_level, int rx_level, int channel_level);
  tx_mode = TX_RANDOM;
  tx_amplitude = tx_level;
  tx_gap_percent = 0;
  rx_mode = RX_RANDOM;
  rx_amplitude = rx_level;
  rx_gap_percent = 0;
  for (int i = 0; i < COEF_COUNT; i++)
    coef_sets[SET_CHANNEL][i] = spread(test_random(), channel_level);
  pim_enable = channel_level > 0;
endtask
