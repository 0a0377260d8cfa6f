// Bench environment

localparam int COEF_COUNT = 2 * 2 * MEM_TAPS * 2;
localparam int ADAPT_CYCLES = 2 * 2 * MEM_TAPS * 2048;
localparam int HALF_RING = 65536;
localparam int BEAT_RING = 65536;
localparam int TIME_RING = 262144;
localparam int WINDOW_RING = 1024;

// Ports may still accept for this many clk_core cycles after rst_n falls when
// the phase of the divided clocks is not known to the bench.
localparam int RESET_REACTION = 16;

// rst_n passes two clk_core synchronizer flops, and each divided domain
// registers it at its first edge after them
localparam int RESET_SYNC_EDGES = 2;

// An idle correlator takes a buffer three edges after its last return beat,
// and the update is loaded six edges after the last tap ends.
localparam int TAKE_DELAY = 3;
localparam int PASS_CYCLES = ADAPT_CYCLES + 6;
localparam int ADAPT_EARLY = 4;
localparam int ADAPT_LATE = 64;

localparam int PORT_OFF = 0;
localparam int PORT_FUZZ = 1;
localparam int PORT_ON = 2;

localparam int DOMAIN_BOTH = 0;
localparam int DOMAIN_TX = 1;
localparam int DOMAIN_QUARTER = 2;

localparam int TX_OFF = 0;
localparam int TX_RANDOM = 1;
localparam int TX_TONE = 2;
localparam int TX_VECTOR = 3;
localparam int TX_IMPULSE = 4;
localparam int TX_LEVEL = 5;

localparam int RX_OFF = 0;
localparam int RX_RANDOM = 1;
localparam int RX_VECTOR = 2;
localparam int RX_CLIP = 3;

localparam int BUF_FREE = 0;
localparam int BUF_CAPTURE = 1;
localparam int BUF_AWAIT = 2;
localparam int BUF_RETURNED = 3;
localparam int BUF_ADAPT = 4;

localparam int SCHED_HOLD = 0;
localparam int SCHED_ARMED = 1;
localparam int SCHED_RUN = 2;

localparam int SET_SHADOW = 0;
localparam int SET_CHANNEL = 1;
localparam int SET_QUEUE = 2;
localparam int QUEUE_DEPTH = 24;

// Bookkeeping
int error_count = 0;
real period_ns = 0.941;
longint core_cycle = 0;
int seed = 1;
string test_name = "";
string case_dir = "tests/cases";

function automatic void fail(string message);
  error_count++;
  $display("%0.3f ns: FAIL %s", $realtime, message);
  $error("%s", message);
endfunction

function automatic void note(string message);
  $display("%0.3f ns: %s", $realtime, message);
endfunction

function automatic logic [31:0] mix32(logic [31:0] value);
  logic [31:0] v;
  v = value;
  v = v ^ (v >> 16);
  v = v * 32'h7feb352d;
  v = v ^ (v >> 15);
  v = v * 32'h846ca68b;
  v = v ^ (v >> 16);
  return v;
endfunction

// Random numbers. The clock process and the test thread wake at the same
// time steps in either order, so each draws from its own generator rather
// than from the one $urandom stream.
logic [63:0] random_state = 0;
logic [63:0] test_random_state = 0;

function automatic logic [31:0] bench_random();
  random_state = random_state * 64'h5851_F42D_4C95_7F2D + 64'h1405_7B7E_F767_814F;
  return mix32(random_state[63:32]);
endfunction

function automatic logic [31:0] test_random();
  test_random_state = test_random_state * 64'h5851_F42D_4C95_7F2D + 64'h2545_F491_4F6C_DD1D;
  return mix32(test_random_state[63:32]);
endfunction

function automatic int spread(logic [31:0] random, int amplitude);
  if (amplitude <= 0)
    return 0;
  return int'(random % (2 * amplitude + 1)) - amplitude;
endfunction

// Clocks
initial begin
  if (!$value$plusargs("period_ns=%f", period_ns))
    period_ns = 0.941;
  clk_core = 0;
  forever begin
    #(period_ns * 0.5);
    clk_core = 1;
    #(period_ns * 0.5);
    clk_core = 0;
  end
end

initial begin
  hclk = 0;
  #1.313;
  forever begin
    #2.0;
    hclk = 1;
    #2.0;
    hclk = 0;
  end
end

// Configuration as the datapath holds it
logic [31:0] nco_word_reg = 0;
logic [31:0] nco_word_force = 0;
int step_reg = 16;
int win_start_reg = 0;
int win_period_reg = 32768;
int timeout_reg = 24'hFF_FFFF;
int delay_reg [2] = '{0, 0};
bit adapt_reg = 0;
int coef_reg [COEF_COUNT];
int coef_sets [SET_QUEUE + QUEUE_DEPTH][COEF_COUNT];

// Expected shadow loads, oldest first
int shadow_head = 0;
int shadow_count = 0;
longint shadow_earliest [QUEUE_DEPTH];
longint shadow_deadline [QUEUE_DEPTH];
string shadow_reason [QUEUE_DEPTH];

// Clock phase tracking
logic [1:0] phase_prev = 0;
bit phase_seen = 0;
longint half_count = 0;
longint beat_count = 0;
longint last_half_core = -1;
longint last_quarter_core = -1;
longint irregular_core = -1000;
bit half_edge_now = 0;
bit quarter_edge_now = 0;
real quarter_edge_time = 0.0;

// Alignment and restart tracking
bit align_drive = 0;
longint align_sample_edge = -1;
longint restart_edge = -1;
longint restart_half = 0;
longint restart_beat = 0;
longint restart_count = 0;
bit restart_expected = 0;

// Port states as a function of clk_core time
longint port_change_time [$];
int port_change_state [$];
int port_change_domain [$];
bit estimate_zero = 0;
bit aligned_since_reset = 0;
bit reset_active = 1;
longint reset_half_mark = 0;
longint reset_beat_mark = 0;

// Driven inputs, kept for the edge that samples them
bit tx_valid_driven = 0;
logic [63:0] tx_data_driven = 0;
bit tx_ready_seen = 0;
bit rx_valid_driven = 0;
logic [63:0] rx_data_driven = 0;
bit dec_valid_driven = 0;
logic [63:0] dec_data_driven = 0;
bit dec_ready_seen = 0;
logic [263:0] through_history [4];
longint through_checked = 0;

// Previous output values for the port timing checks
logic [63:0] rx_out_data_prev = 0;
bit rx_out_valid_prev = 0;
bit dec_ready_prev = 0;
bit tx_ready_prev = 0;

// Tx reference path, one entry per clk_half edge
int half_terms [HALF_RING][8];
longint half_core [HALF_RING];
longint half_tag [HALF_RING];
longint half_at_core [TIME_RING];
longint tx_accepted = 0;

// Rx reference path, one entry per clk_quarter edge
int psi_ring [BEAT_RING][8];
bit psi_known [BEAT_RING];
longint beat_tag [BEAT_RING];
longint beat_core [BEAT_RING];
logic [63:0] rx_ring [BEAT_RING];
bit rx_valid_ring [BEAT_RING];
logic [63:0] uplink_ring [BEAT_RING];
logic [63:0] out_ring [BEAT_RING];
bit out_known [BEAT_RING];
longint rx_outputs = 0;
longint beats_checked = 0;
longint blank_from_core = -1;
longint blank_until_core = -1;
bit check_outputs = 1;

// Stimulus settings
int tx_mode = TX_OFF;
int tx_amplitude = 8000;
int tx_gap_percent = 0;
int tx_full_scale_percent = 0;
real tone_step [2] = '{0.0123, -0.0311};
real tone_amplitude_of [2] = '{12000.0, 12000.0};
longint impulse_half = -1;
logic [63:0] impulse_word = 0;
logic [63:0] tx_level_word = 0;
int rx_mode = RX_OFF;
int rx_amplitude = 3000;
int rx_gap_percent = 0;
bit pim_enable = 0;
logic [63:0] vector_tx [0:CASE_TX_COUNT - 1];
logic [63:0] vector_rx [0:CASE_RX_COUNT - 1];
logic [127:0] vector_psi [0:CASE_RX_COUNT - 1];
logic [63:0] vector_out [0:CASE_RX_COUNT - 1];
logic [31:0] vector_coef_start [0:COEF_COUNT - 1];
logic [31:0] vector_coef_after [0:COEF_COUNT - 1];
logic [63:0] vector_dec [0:511];
longint vector_restart = 0;
bit vector_check = 0;
bit vector_psi_check = 0;
bit vector_dec_enable = 0;
int vector_matched = 0;
int vector_psi_mismatches = 0;

// Window schedule and buffer model
int sched_state = SCHED_HOLD;
bit pair_error = 0;
bit sched_fuzz = 0;
longint origin_beat = 0;
int next_window = 0;
int window_period = 32768;
int predicted_scheduled = 0;
int predicted_skipped = 0;
int predicted_returned = 0;
int predicted_updates = 0;
int predicted_discarded = 0;
bit window_captured [WINDOW_RING];
int buffer_state [2] = '{BUF_FREE, BUF_FREE};
int buffer_window [2] = '{0, 0};
longint buffer_time [2] = '{0, 0};
bit correlator_busy = 0;
int correlator_buffer = 0;
longint correlator_start = 0;
int update_pending [COEF_COUNT];

// Decoder model
int dec_window = 0;
int dec_index = 0;
int dec_latency = 0;
int dec_gap_percent = 0;
bit dec_hold_high = 0;
int dec_stop_window = 1 << 30;
bit dec_drain = 0;
bit dec_use_uplink = 0;
int dec_amplitude = 6000;
int dec_epoch = 0;
longint dec_window_first = -1;
longint dec_last_complete_first = -1;
longint dec_last_complete_last = -1;
bit dec_junk_in_hold = 0;

// Error along the PIM channel per window, for the one-update-late loop
bit stale_metrics = 0;
real stale_projection [2][WINDOW_RING];
real stale_magnitude [2][WINDOW_RING];
bit stale_seen [WINDOW_RING];

function automatic int period_in_force();
  return (win_period_reg < 512) ? 512 : win_period_reg;
endfunction

function automatic longint window_first_beat(int window);
  return origin_beat + longint'(win_start_reg) + longint'(window) * longint'(window_period);
endfunction

// Port state log, per domain, latest entry wins
function automatic void port_state_set(longint core, int state, int domain = DOMAIN_BOTH);
  port_change_time.push_back(core);
  port_change_state.push_back(state);
  port_change_domain.push_back(domain);
  while (port_change_time.size() > 64) begin
    void'(port_change_time.pop_front());
    void'(port_change_state.pop_front());
    void'(port_change_domain.pop_front());
  end
endfunction

function automatic int port_state_at(longint core, int domain = DOMAIN_QUARTER);
  int state;
  state = PORT_FUZZ;
  for (int i = 0; i < port_change_time.size(); i++)
    if (port_change_time[i] <= core && (port_change_domain[i] == DOMAIN_BOTH || port_change_domain[i] == domain))
      state = port_change_state[i];
  return state;
endfunction

// Mark where each domain enters reset after rst_n falls, and return the
// clk_core count of the last clk_quarter edge that takes a beat. rst_n falls
// just after a falling clk_core edge, so the next rising edge (edge 1) is
// certain to sample it.
function automatic longint reset_boundary();
  int tx_edge;
  int quarter_edge;
  if (restart_expected || !phase_seen) begin
    port_state_set(core_cycle + 1, PORT_FUZZ);
    port_state_set(core_cycle + RESET_REACTION, PORT_OFF);
    return core_cycle + RESET_REACTION;
  end

  // Find the first clk_half and clk_quarter edges after the synchronizer
  tx_edge = RESET_SYNC_EDGES + 1;
  while ((int'(phase_prev) + tx_edge - 1) % 2 != 1)
    tx_edge++;
  quarter_edge = RESET_SYNC_EDGES + 1;
  while ((int'(phase_prev) + quarter_edge - 1) % 4 != 3)
    quarter_edge++;

  // Turn each domain off from its next edge
  port_state_set(core_cycle + tx_edge + 1, PORT_OFF, DOMAIN_TX);
  port_state_set(core_cycle + quarter_edge + 1, PORT_OFF, DOMAIN_QUARTER);
  note($sformatf("rst_n falls, last beats taken at clk_core edges %0d (clk_half) and %0d (clk_quarter)", tx_edge,
                 quarter_edge));
  return core_cycle + quarter_edge;
endfunction

// Every estimate is zero while the coefficients in force and queued are zero
function automatic bit coefficients_zero();
  if (shadow_count > 0)
    return 0;
  for (int i = 0; i < COEF_COUNT; i++)
    if (coef_sets[SET_SHADOW][i] != 0 || coef_reg[i] != 0)
      return 0;
  return 1;
endfunction

// Shadow coefficient queue
function automatic void shadow_push(input int values [COEF_COUNT], input string reason, input longint earliest,
                                    input longint deadline);
  int slot;
  if (shadow_count >= QUEUE_DEPTH) begin
    fail("bench: shadow queue overflow");
    return;
  end
  estimate_zero = 0;
  slot = (shadow_head + shadow_count) % QUEUE_DEPTH;
  for (int i = 0; i < COEF_COUNT; i++)
    coef_sets[SET_QUEUE + slot][i] = values[i];
  shadow_earliest[slot] = earliest;
  shadow_deadline[slot] = deadline;
  shadow_reason[slot] = reason;
  shadow_count++;
endfunction

// Adopt loads whose deadline passed while no beat could tell them apart
function automatic void shadow_retire();
  while (shadow_count > 0 && core_cycle > shadow_deadline[shadow_head] + 400) begin
    for (int i = 0; i < COEF_COUNT; i++)
      coef_sets[SET_SHADOW][i] = coef_sets[SET_QUEUE + shadow_head][i];
    shadow_head = (shadow_head + 1) % QUEUE_DEPTH;
    shadow_count--;
  end
endfunction

function automatic void shadow_clear_to(int value);
  shadow_count = 0;
  for (int i = 0; i < COEF_COUNT; i++) begin
    coef_sets[SET_SHADOW][i] = value;
    coef_reg[i] = value;
  end
endfunction

// Rotate, expand and store the Tx sample of one clk_half edge
function automatic void record_tx_sample(longint half_index, logic [63:0] word);
  int slot;
  longint k;
  logic [31:0] phase;
  int t3_i;
  int t3_q;
  int t5_i;
  int t5_q;
  slot = int'(half_index % HALF_RING);
  k = half_index - restart_half;
  phase = 32'(k) * nco_word_force;
  for (int a = 0; a < 2; a++) begin
    expand_sample(lane(word, 2 * a), lane(word, 2 * a + 1), phase, t3_i, t3_q, t5_i, t5_q);
    half_terms[slot][4 * a] = t3_i;
    half_terms[slot][4 * a + 1] = t3_q;
    half_terms[slot][4 * a + 2] = t5_i;
    half_terms[slot][4 * a + 3] = t5_q;
  end
  half_core[slot] = core_cycle;
  half_tag[slot] = half_index;
  half_at_core[int'(core_cycle % TIME_RING)] = half_index;
endfunction

function automatic int term_at(longint half_index, int field);
  int slot;
  if (half_index < reset_half_mark)
    return 0;
  slot = int'(half_index % HALF_RING);
  return half_terms[slot][field];
endfunction

// Basis word of the Rx beat sampled at clk_core time beat_time
function automatic bit basis_for(longint beat_time, output int psi [8]);
  longint centre_core;
  longint centre;
  int slot;
  centre_core = beat_time - LATENCY;
  for (int f = 0; f < 8; f++)
    psi[f] = 0;
  if (centre_core < 8)
    return 0;
  centre = half_at_core[int'(centre_core % TIME_RING)];
  for (int j = -3; j <= 3; j++) begin
    slot = int'((centre + j) % HALF_RING);
    if (centre + j < 0 || half_tag[slot] != centre + j || half_core[slot] != centre_core + 2 * j)
      return 0;
  end
  for (int f = 0; f < 8; f++)
    psi[f] = half_band(term_at(centre + 3, f), term_at(centre + 1, f), term_at(centre, f), term_at(centre - 1, f),
                       term_at(centre - 3, f));
  return 1;
endfunction

function automatic bit psi_of(longint beat, int field, output int value);
  int slot;
  value = 0;
  if (beat < reset_beat_mark)
    return 1;
  slot = int'(beat % BEAT_RING);
  if (beat_tag[slot] != beat || !psi_known[slot])
    return 0;
  value = psi_ring[slot][field];
  return 1;
endfunction

// Estimate and cancelled word of one beat with one coefficient set. The
// estimate and whether the subtraction clipped are left in output_estimate
// and output_clipped.
int output_estimate [4];
bit output_clipped = 0;

function automatic bit expected_output(longint beat, int set, logic [63:0] rx_word, output logic [63:0] result);
  int lanes [4];
  result = 0;
  output_clipped = 0;
  for (int a = 0; a < 2; a++) begin
    longint acc_i;
    longint acc_q;
    acc_i = 0;
    acc_q = 0;
    for (int o = 0; o < 2; o++) begin
      for (int m = 0; m < MEM_TAPS; m++) begin
        int p_i;
        int p_q;
        longint w_i;
        longint w_q;
        if (!psi_of(beat - delay_reg[a] - m, 4 * a + 2 * o, p_i))
          return 0;
        if (!psi_of(beat - delay_reg[a] - m, 4 * a + 2 * o + 1, p_q))
          return 0;
        w_i = coef_sets[set][coef_index(a, o, m, 0)];
        w_q = coef_sets[set][coef_index(a, o, m, 1)];
        acc_i += w_i * p_i - w_q * p_q;
        acc_q += w_i * p_q + w_q * p_i;
      end
    end
    output_estimate[2 * a] = sat16(acc_i >>> 16);
    output_estimate[2 * a + 1] = sat16(acc_q >>> 16);
  end
  for (int l = 0; l < 4; l++) begin
    longint difference;
    difference = longint'(lane(rx_word, l)) - output_estimate[l];
    lanes[l] = sat16(difference);
    if (lanes[l] != difference)
      output_clipped = 1;
  end
  result = pack_word(lanes[0], lanes[1], lanes[2], lanes[3]);
  return 1;
endfunction

// Tx stimulus for the coming clk_half edge
function automatic void next_tx(longint half_index);
  logic [31:0] random;
  tx_valid_driven = 0;
  tx_data_driven = 0;
  case (tx_mode)
    TX_RANDOM: begin
      random = bench_random();
      tx_valid_driven = (random % 100) >= tx_gap_percent;
      if ((bench_random() % 100) < tx_full_scale_percent) begin
        random = bench_random();
        tx_data_driven = pack_word(random[0] ? 32767 : -32768, random[1] ? 32767 : -32768,
                                   random[2] ? 32767 : -32768, random[3] ? 32767 : -32768);
      end else
        tx_data_driven = pack_word(spread(bench_random(), tx_amplitude), spread(bench_random(), tx_amplitude),
                                   spread(bench_random(), tx_amplitude), spread(bench_random(), tx_amplitude));
    end
    TX_TONE: begin
      int lanes [4];
      for (int a = 0; a < 2; a++) begin
        lanes[2 * a] = int'(tone_amplitude_of[a] * $cos(6.283185307179586 * tone_step[a] * real'(half_index)));
        lanes[2 * a + 1] = int'(tone_amplitude_of[a] * $sin(6.283185307179586 * tone_step[a] * real'(half_index)));
      end
      tx_valid_driven = 1;
      tx_data_driven = pack_word(lanes[0], lanes[1], lanes[2], lanes[3]);
    end
    TX_VECTOR: begin
      longint k;
      k = half_index - restart_half;
      tx_valid_driven = 1;
      if (restart_expected && core_cycle + 1 == restart_edge)
        k = 0;
      else if (restart_expected || restart_count < vector_restart)
        k = -1;
      if (k >= 0 && k < CASE_TX_COUNT)
        tx_data_driven = vector_tx[int'(k)];
    end
    TX_IMPULSE: begin
      tx_valid_driven = 1;
      if (half_index == impulse_half)
        tx_data_driven = impulse_word;
    end
    TX_LEVEL: begin
      tx_valid_driven = 1;
      tx_data_driven = tx_level_word;
    end
    default: ;
  endcase
endfunction

// Rx stimulus for the coming clk_quarter edge
function automatic void next_rx(longint beat);
  int slot;
  logic [63:0] uplink;
  logic [63:0] pim;
  slot = int'(beat % BEAT_RING);
  rx_valid_driven = 0;
  rx_data_driven = 0;
  uplink = 0;
  case (rx_mode)
    RX_RANDOM: begin
      rx_valid_driven = (bench_random() % 100) >= rx_gap_percent;
      uplink = pack_word(spread(bench_random(), rx_amplitude), spread(bench_random(), rx_amplitude),
                         spread(bench_random(), rx_amplitude), spread(bench_random(), rx_amplitude));
      rx_data_driven = uplink;
      if (pim_enable) begin
        if (!expected_output(beat, SET_CHANNEL, 64'h0, pim))
          pim = 0;
        rx_data_driven = pack_word(sat16(lane(uplink, 0) - lane(pim, 0)), sat16(lane(uplink, 1) - lane(pim, 1)),
                                   sat16(lane(uplink, 2) - lane(pim, 2)), sat16(lane(uplink, 3) - lane(pim, 3)));
      end
    end
    RX_CLIP: rx_valid_driven = clip_beat(beat, rx_data_driven);
    RX_VECTOR: begin
      longint n;
      n = beat - restart_beat;
      if (restart_expected && core_cycle + 1 == restart_edge)
        n = 0;
      else if (restart_expected || restart_count < vector_restart)
        n = -1;
      rx_valid_driven = 1;
      if (n >= 0 && n < CASE_RX_COUNT)
        rx_data_driven = vector_rx[int'(n)];
    end
    default: ;
  endcase
  uplink_ring[slot] = uplink;
endfunction

// Decode return word of one window beat
function automatic logic [63:0] decode_word(int window, int index);
  longint beat;
  logic [31:0] key;
  if (vector_dec_enable && window == 0)
    return vector_dec[index];
  if (dec_use_uplink) begin
    beat = window_first_beat(window) + index;
    return uplink_ring[int'(beat % BEAT_RING)];
  end
  key = mix32(32'(dec_epoch * 7919 + window) ^ 32'(seed * 104729)) ^ 32'(index * 2654435761);
  if (index % 97 == 13)
    return {mix32(key + 1), mix32(key + 2)};
  return pack_word(spread(mix32(key + 3), dec_amplitude), spread(mix32(key + 4), dec_amplitude),
                   spread(mix32(key + 5), dec_amplitude), spread(mix32(key + 6), dec_amplitude));
endfunction

function automatic void next_decode(longint beat);
  dec_valid_driven = 0;
  dec_data_driven = {bench_random(), bench_random()};
  if (dec_drain) begin
    if (dec_index > 0 && dec_index < 512) begin
      dec_valid_driven = 1;
      dec_data_driven = decode_word(dec_window, dec_index);
    end
    return;
  end
  if (sched_state == SCHED_HOLD && dec_junk_in_hold) begin
    dec_valid_driven = 1;
    return;
  end
  if (sched_state != SCHED_RUN || dec_window >= dec_stop_window)
    return;
  if (dec_hold_high)
    dec_valid_driven = 1;

  // Draw only when the window is due. A draw in the right operand of && was
  // skipped in the plain build and taken in the coverage build.
  if (beat > window_first_beat(dec_window) + 511 + dec_latency)
    if ((bench_random() % 100) >= dec_gap_percent)
      dec_valid_driven = 1;
  if (dec_valid_driven)
    dec_data_driven = decode_word(dec_window, dec_index);
endfunction

// Correlation and update of one captured window
function automatic void compute_update(int window);
  longint first;
  longint gradient [COEF_COUNT];
  int error_lanes [512][4];
  first = window_first_beat(window);
  for (int i = 0; i < 512; i++) begin
    logic [63:0] returned;
    logic [63:0] output_word;
    int slot;
    slot = int'((first + i) % BEAT_RING);
    if (beat_tag[slot] != first + i || !out_known[slot])
      fail($sformatf("bench: output of window %0d beat %0d is not known", window, i));
    output_word = out_ring[slot];
    returned = decode_word(window, i);
    for (int c = 0; c < 4; c++)
      error_lanes[i][c] = sat16(longint'(lane(output_word, c)) - lane(returned, c));
  end
  for (int a = 0; a < 2; a++) begin
    for (int o = 0; o < 2; o++) begin
      for (int m = 0; m < MEM_TAPS; m++) begin
        longint sum_i;
        longint sum_q;
        sum_i = 0;
        sum_q = 0;
        for (int i = m; i < 512; i++) begin
          int p_i;
          int p_q;
          longint e_i;
          longint e_q;
          if (!psi_of(first + i - m - delay_reg[a], 4 * a + 2 * o, p_i)
              || !psi_of(first + i - m - delay_reg[a], 4 * a + 2 * o + 1, p_q))
            fail($sformatf("bench: basis of window %0d word %0d is not known", window, i - m));
          e_i = error_lanes[i][2 * a];
          e_q = error_lanes[i][2 * a + 1];
          sum_i += longint'(p_i) * e_i + longint'(p_q) * e_q;
          sum_q += longint'(p_i) * e_q - longint'(p_q) * e_i;
        end
        gradient[coef_index(a, o, m, 0)] = sum_i;
        gradient[coef_index(a, o, m, 1)] = sum_q;
      end
    end
  end
  for (int i = 0; i < COEF_COUNT; i++)
    update_pending[i] = sat18(longint'(coef_reg[i]) + (gradient[i] >>> (14 + step_reg)));
  if (stale_metrics)
    window_error(window, error_lanes);
endfunction

function automatic void window_error(int window, int error_lanes [512][4]);
  real channel_power [2];
  real error_power [2];
  real along [2];
  longint first;
  first = window_first_beat(window);
  for (int a = 0; a < 2; a++) begin
    channel_power[a] = 0.0;
    error_power[a] = 0.0;
    along[a] = 0.0;
  end
  for (int i = 0; i < 512; i++) begin
    logic [63:0] negated;
    if (!expected_output(first + i, SET_CHANNEL, 64'h0, negated))
      fail($sformatf("bench: channel estimate of window %0d beat %0d is not known", window, i));
    for (int a = 0; a < 2; a++) begin
      real h_i;
      real h_q;
      real e_i;
      real e_q;
      h_i = -real'(lane(negated, 2 * a));
      h_q = -real'(lane(negated, 2 * a + 1));
      e_i = real'(error_lanes[i][2 * a]);
      e_q = real'(error_lanes[i][2 * a + 1]);
      channel_power[a] += h_i * h_i + h_q * h_q;
      error_power[a] += e_i * e_i + e_q * e_q;
      along[a] += h_i * e_i + h_q * e_q;
    end
  end
  for (int a = 0; a < 2; a++) begin
    stale_projection[a][window % WINDOW_RING] = along[a] / channel_power[a];
    stale_magnitude[a][window % WINDOW_RING] = $sqrt(error_power[a] / channel_power[a]);
  end
  stale_seen[window % WINDOW_RING] = 1;
endfunction

// Correlator takes a returned buffer
function automatic void correlator_take(int buffer, int delay);
  longint finish;
  correlator_busy = 1;
  correlator_buffer = buffer;
  correlator_start = beat_count + delay;
  finish = correlator_start + PASS_CYCLES;
  buffer_state[buffer] = BUF_ADAPT;
  check_margin(finish, $sformatf("update of window %0d", buffer_window[buffer]));
  compute_update(buffer_window[buffer]);
  shadow_push(update_pending, $sformatf("update of window %0d", buffer_window[buffer]),
              beat_core_estimate(finish - ADAPT_EARLY), beat_core_estimate(finish + ADAPT_LATE));
endfunction

function automatic longint beat_core_estimate(longint beat);
  return core_cycle + 4 * (beat - beat_count);
endfunction

function automatic void correlator_finish();
  int next;
  int oldest;
  for (int i = 0; i < COEF_COUNT; i++)
    coef_reg[i] = update_pending[i];
  predicted_updates++;
  buffer_state[correlator_buffer] = BUF_FREE;
  correlator_busy = 0;
  note($sformatf("update of window %0d expected now", buffer_window[correlator_buffer]));
  next = -1;
  oldest = 1 << 30;
  for (int b = 0; b < 2; b++)
    if (buffer_state[b] == BUF_RETURNED && buffer_window[b] < oldest) begin
      next = b;
      oldest = buffer_window[b];
    end
  if (next >= 0 && adapt_reg)
    correlator_take(next, 1);
endfunction

// Flag schedule events that fall where the bench cannot tell the order
function automatic void check_margin(longint event_beat, string what);
  longint start;
  if (sched_state != SCHED_RUN || pair_error)
    return;
  for (int w = next_window; w < next_window + 8; w++) begin
    start = window_first_beat(w);
    if (event_beat + ADAPT_LATE + 8 > start && event_beat < start + ADAPT_EARLY + 8)
      fail($sformatf("bench: %s lands within the uncertainty of window %0d start", what, w));
  end
endfunction

function automatic void schedule_hold();
  sched_state = SCHED_HOLD;
  origin_beat = 0;
  pair_error = 0;
  next_window = 0;
  predicted_scheduled = 0;
  predicted_skipped = 0;
  predicted_returned = 0;
  predicted_updates = 0;
  predicted_discarded = 0;
  for (int b = 0; b < 2; b++)
    buffer_state[b] = BUF_FREE;
  if (correlator_busy && shadow_count > 0)
    shadow_count--;
  correlator_busy = 0;
  dec_window = 0;
  dec_last_complete_first = -1;
  dec_last_complete_last = -1;
endfunction

// Window schedule, one clk_quarter edge
function automatic void schedule_step();
  longint beat;
  beat = beat_count;
  if (sched_state != SCHED_RUN || pair_error)
    return;
  if (correlator_busy && beat == correlator_start + PASS_CYCLES)
    correlator_finish();
  if (beat == window_first_beat(next_window)) begin
    int chosen;
    chosen = -1;
    for (int b = 1; b >= 0; b--)
      if (buffer_state[b] == BUF_FREE)
        chosen = b;
    predicted_scheduled++;
    window_captured[next_window % WINDOW_RING] = (chosen >= 0);
    if (chosen >= 0) begin
      buffer_state[chosen] = BUF_CAPTURE;
      buffer_window[chosen] = next_window;
      note($sformatf("window %0d starts, captured", next_window));
    end else begin
      predicted_skipped++;
      note($sformatf("window %0d starts, skipped", next_window));
    end
    next_window++;
  end
  for (int b = 0; b < 2; b++) begin
    if (buffer_state[b] == BUF_CAPTURE && beat == window_first_beat(buffer_window[b]) + 511) begin
      buffer_state[b] = BUF_AWAIT;
      buffer_time[b] = beat;
    end
    if (buffer_state[b] == BUF_AWAIT && beat - buffer_time[b] == timeout_reg)
      check_margin(beat, "a return timeout");
    if (buffer_state[b] == BUF_AWAIT && beat - buffer_time[b] > timeout_reg) begin
      pair_error = 1;
      note($sformatf("window %0d return timed out", buffer_window[b]));
      if (correlator_busy && shadow_count > 0)
        shadow_count--;
      correlator_busy = 0;
    end
  end
endfunction

// A window return has been written back
function automatic void return_complete(int window);
  int b;
  if (pair_error)
    return;
  if (!window_captured[window % WINDOW_RING]) begin
    predicted_discarded++;
    note($sformatf("return of skipped window %0d discarded", window));
    return;
  end
  b = -1;
  for (int i = 0; i < 2; i++)
    if (buffer_state[i] == BUF_AWAIT && buffer_window[i] == window)
      b = i;
  if (b < 0) begin
    fail($sformatf("bench: no buffer awaits window %0d", window));
    return;
  end
  predicted_returned++;
  buffer_state[b] = BUF_RETURNED;
  note($sformatf("return of window %0d complete", window));
  if (!adapt_reg) begin
    buffer_state[b] = BUF_FREE;
    check_margin(beat_count, $sformatf("release of window %0d", window));
  end
  else if (!correlator_busy)
    correlator_take(b, TAKE_DELAY);
endfunction

// Rising edge of align_pulse, sampled at the coming clk_core edge
function automatic void align_rising();
  align_sample_edge = core_cycle + 1;
  restart_edge = core_cycle + 6;
  restart_expected = 1;
  if (!aligned_since_reset && !reset_active) begin
    aligned_since_reset = 1;
    port_state_set(align_sample_edge + 1, PORT_FUZZ);
    port_state_set(restart_edge + 5, PORT_ON);
  end
endfunction

// Restart of the phase counter, at the common edge after a pulse
function automatic void restart_now();
  restart_half = half_count;
  restart_beat = beat_count;
  restart_count++;
  restart_expected = 0;
  nco_word_force = nco_word_reg;
  if (sched_state == SCHED_ARMED) begin
    sched_state = SCHED_RUN;
    origin_beat = beat_count;
    window_period = period_in_force();
    next_window = 0;
    dec_window = 0;
    dec_index = 0;
    note("schedule origin");
  end
endfunction

// One clk_half edge
function automatic void half_edge(int state);
  logic [63:0] word;
  if (last_half_core >= 0) begin
    longint gap;
    gap = core_cycle - last_half_core;
    if (gap < 2)
      fail($sformatf("clk_half edges %0d clk_core cycles apart", gap));
    if (gap > 3)
      fail($sformatf("clk_half period stretched to %0d clk_core cycles", gap));
    if (gap != 2)
      irregular_core = core_cycle;
  end
  last_half_core = core_cycle;
  if (state == PORT_ON && !tx_ready_seen)
    fail("tx_tready low while aligned and out of reset");
  if (state == PORT_OFF && tx_ready_seen)
    fail("tx_tready high in reset or before alignment");
  word = 0;
  if (tx_valid_driven && tx_ready_seen) begin
    word = tx_data_driven;
    tx_accepted++;
  end
  if (reset_active)
    word = 0;
  record_tx_sample(half_count, word);
endfunction

// One clk_quarter edge
function automatic void quarter_edge(int state);
  longint beat;
  int slot;
  beat = beat_count;
  slot = int'(beat % BEAT_RING);
  if (last_quarter_core >= 0) begin
    longint gap;
    gap = core_cycle - last_quarter_core;
    if (gap < 4)
      fail($sformatf("clk_quarter edges %0d clk_core cycles apart", gap));
    if (gap > 7)
      fail($sformatf("clk_quarter period stretched to %0d clk_core cycles", gap));
    if (gap != 4)
      irregular_core = core_cycle;
  end
  last_quarter_core = core_cycle;
  quarter_edge_time = $realtime - 0.5 * period_ns;
  beat_core[slot] = core_cycle;
  rx_ring[slot] = rx_valid_driven ? rx_data_driven : 64'h0;
  rx_valid_ring[slot] = rx_valid_driven;
  out_known[slot] = 0;
  clip_verdict = CLIP_MAYBE;
  check_output(beat - 1);
  clip_edge(beat);
  decode_edge(state);
  schedule_step();
endfunction

// Output of one beat, seen after the following clk_quarter edge
function automatic void check_output(longint beat);
  int slot;
  int state_in;
  int state_out;
  logic [63:0] expected;
  bit matched;
  slot = int'(beat % BEAT_RING);
  if (beat_tag[slot] != beat)
    return;
  state_in = port_state_at(beat_core[slot]);
  state_out = port_state_at(core_cycle);
  if (state_in == PORT_OFF || state_out == PORT_OFF) begin
    if (state_out == PORT_FUZZ || state_in == PORT_FUZZ)
      return;
    if (rx_out_valid)
      fail($sformatf("rx_out_valid high in reset or before alignment, for a beat sampled %s",
                     state_in == PORT_ON ? "before the reset" : "while ignored"));

    // Check the data of the last beat taken and of ignored beats
    if (estimate_zero) begin
      expected = (state_in == PORT_ON) ? rx_ring[slot] : 64'h0;
      if (rx_out_data !== expected)
        fail($sformatf("rx_out_data %016h with rx_out_valid low, expected %016h for a beat %s", rx_out_data, expected,
                       state_in == PORT_ON ? "taken before the reset" : "ignored as a zero beat"));
    end
    return;
  end
  if (state_in != PORT_ON || state_out != PORT_ON)
    return;
  if (rx_out_valid !== rx_valid_ring[slot])
    fail($sformatf("rx_out_valid %0b for a beat sampled with rx_in_valid %0b", rx_out_valid, rx_valid_ring[slot]));
  if (rx_out_valid)
    rx_outputs++;
  out_ring[slot] = rx_out_data;
  out_known[slot] = rx_valid_ring[slot];
  if (rx_valid_ring[slot])
    vector_compare(beat, rx_out_data);
  if (!check_outputs || !rx_valid_ring[slot])
    return;
  if (beat_core[slot] >= blank_from_core && beat_core[slot] < blank_until_core)
    return;
  if (beat_core[slot] < irregular_core + LATENCY + 16)
    return;
  if (!expected_output(beat, SET_SHADOW, rx_ring[slot], expected))
    return;
  matched = (expected === rx_out_data);
  if (matched)
    clip_reference();
  if (!matched) begin
    for (int j = 0; j < shadow_count && !matched; j++) begin
      int entry;
      logic [63:0] candidate;
      entry = (shadow_head + j) % QUEUE_DEPTH;
      if (expected_output(beat, SET_QUEUE + entry, rx_ring[slot], candidate) && candidate === rx_out_data) begin
        clip_reference();
        if (beat_core[slot] < shadow_earliest[entry])
          fail($sformatf("coefficients of the %s in use %0d clk_core cycles early", shadow_reason[entry],
                         shadow_earliest[entry] - beat_core[slot]));
        adopt_shadow(j);
        matched = 1;
      end
    end
  end
  if (!matched) begin
    fail($sformatf("rx_out beat %0d: got %016h, expected %016h (x %016h)", beat - restart_beat, rx_out_data,
                   expected, rx_ring[slot]));
    return;
  end
  beats_checked++;

  // Retire sets past their deadline. A beat can fit the old set and a later
  // queued one alike, so the retired set may be followed by any later set that
  // this beat fits, and the earliest such set is adopted.
  while (shadow_count > 0 && beat_core[slot] > shadow_deadline[shadow_head]) begin
    int fits;
    int entry;
    fits = -1;
    for (int j = 0; j < shadow_count && fits < 0; j++) begin
      logic [63:0] candidate;
      entry = (shadow_head + j) % QUEUE_DEPTH;
      if (!expected_output(beat, SET_QUEUE + entry, rx_ring[slot], candidate) || candidate === rx_out_data)
        fits = j;
    end
    if (fits < 0) begin
      fail($sformatf("coefficients of the %s not in use by their deadline", shadow_reason[shadow_head]));
      fits = 0;
    end
    entry = (shadow_head + fits) % QUEUE_DEPTH;
    if (beat_core[slot] < shadow_earliest[entry])
      fail($sformatf("coefficients of the %s in use %0d clk_core cycles early", shadow_reason[entry],
                     shadow_earliest[entry] - beat_core[slot]));
    adopt_shadow(fits);
  end
endfunction

// Make queue entry j the set in force and drop it and the entries before it
function automatic void adopt_shadow(int j);
  int entry;
  entry = (shadow_head + j) % QUEUE_DEPTH;
  for (int i = 0; i < COEF_COUNT; i++)
    coef_sets[SET_SHADOW][i] = coef_sets[SET_QUEUE + entry][i];
  shadow_head = (entry + 1) % QUEUE_DEPTH;
  shadow_count -= j + 1;
endfunction

// Decode return handshake at one clk_quarter edge
function automatic void decode_edge(int state);
  longint beat;
  bit accepted;
  beat = beat_count;
  accepted = dec_valid_driven && dec_ready_seen;
  if (state == PORT_OFF && dec_ready_seen)
    fail("dec_ready high in reset or before alignment");
  if (state == PORT_ON && !sched_fuzz && !dec_drain) begin
    if (sched_state == SCHED_HOLD && !dec_ready_seen)
      fail("dec_ready low in the hold state");
    if (sched_state == SCHED_ARMED && dec_ready_seen)
      fail("dec_ready high before the schedule origin");
    if (sched_state == SCHED_RUN && !pair_error) begin
      bit ended;
      ended = beat > window_first_beat(dec_window) + 511;
      if (dec_ready_seen && !ended)
        fail($sformatf("dec_ready high before window %0d has ended", dec_window));
      if (!dec_ready_seen && ended)
        fail($sformatf("dec_ready low %0d cycles after window %0d ended", beat - window_first_beat(dec_window) - 511,
                       dec_window));
    end
  end
  if (!accepted)
    return;
  if (dec_drain || sched_state != SCHED_RUN) begin
    if (dec_drain) begin
      dec_index++;
      if (dec_index >= 512) begin
        dec_index = 0;
        dec_drain = 0;
        note("old return drained");
      end
    end
    return;
  end
  if (dec_index == 0)
    dec_window_first = beat;
  dec_index++;
  if (dec_index == 512) begin
    dec_last_complete_first = dec_window_first;
    dec_last_complete_last = beat;
    dec_index = 0;
    dec_window++;
    return_complete(dec_window - 1);
  end
endfunction

// hreadyout stays high once an hclk edge has seen hresetn low
int hclk_cycles = 0;
bit hresetn_sampled = 1;
always @(posedge hclk)
  hresetn_sampled = hresetn;
always @(negedge hclk) begin
  hclk_cycles++;
  if (hclk_cycles > 2 && !hresetn_sampled && !hreadyout)
    fail("hreadyout low during hresetn");
end

// rst_n asserted from inside a configuration transfer
bit reset_done = 0;
initial begin
  forever begin
    @(negedge hclk);
    if (reset_trigger) begin
      reset_trigger = 0;
      reset_core(64);
      reset_done = 1;
    end
  end
end

// Every clk_core cycle, at the falling edge
always @(negedge clk_core) begin
  int state;
  logic [1:0] phase_now;
  core_cycle++;
  phase_now = clk_phase;
  state = port_state_at(core_cycle, DOMAIN_QUARTER);
  half_edge_now = phase_seen && (phase_prev == 2'd1 || phase_prev == 2'd3);
  quarter_edge_now = phase_seen && (phase_prev == 2'd3);

  // Check that the phase counter counts freely between restarts
  if (phase_seen) begin
    if (core_cycle == align_sample_edge + 1) begin
      if (phase_now != 2'd0)
        fail($sformatf("clk_phase %0d after the restart edge, expected 0", phase_now));
    end else if (phase_now != phase_prev + 2'd1)
      fail($sformatf("clk_phase went from %0d to %0d", phase_prev, phase_now));
  end
  shadow_retire();

  // Check the restart sequence of the phase counter
  if (align_sample_edge > 0) begin
    longint since;
    since = core_cycle - align_sample_edge;
    if (since >= 1 && since <= 4 && phase_now != 2'(since - 1))
      fail($sformatf("clk_phase %0d in cycle %0d after the pulse was sampled, expected %0d", phase_now, since,
                     since - 1));
    if (since == 5) begin
      if (!quarter_edge_now)
        fail("no common edge on the fifth clk_core edge after the alignment pulse");
    end
  end
  // Count the divided edges and follow restarts
  if (half_edge_now)
    half_count++;
  if (quarter_edge_now)
    beat_count++;
  if (restart_expected && core_cycle == restart_edge)
    restart_now();

  if (half_edge_now)
    half_edge(port_state_at(core_cycle, DOMAIN_TX));
  if (quarter_edge_now)
    quarter_edge(state);

  // Check that outputs move only on their own clock edges
  if (core_cycle > 8) begin
    if ((rx_out_data !== rx_out_data_prev || rx_out_valid !== rx_out_valid_prev || dec_ready !== dec_ready_prev)
        && !quarter_edge_now)
      fail("a clk_quarter output changed away from a clk_quarter edge of clk_phase");
    if (tx_tready !== tx_ready_prev && !half_edge_now)
      fail("tx_tready changed away from a clk_half edge of clk_phase");
    if (scan_out !== 16'h0)
      fail("scan_out not low with test_mode low");
  end
  rx_out_data_prev = rx_out_data;
  rx_out_valid_prev = rx_out_valid;
  dec_ready_prev = dec_ready;
  tx_ready_prev = tx_tready;

  // Check the through-bus
  if (through_checked >= 3 && dl_out !== through_history[(core_cycle - 2) % 4])
    fail($sformatf("dl_out differs from dl_in of two cycles before in cycle %0d", core_cycle));
  through_checked++;
  for (int i = 0; i < 8; i++)
    dl_in[32 * i +: 32] = bench_random();
  dl_in[263:256] = 8'(bench_random());
  through_history[core_cycle % 4] = dl_in;

  // Drive the inputs of the coming edge
  if (align_drive && !align_pulse)
    align_rising();
  align_pulse = align_drive;
  phase_prev = phase_now;
  phase_seen = 1;
  if (phase_now == 2'd1 || phase_now == 2'd3) begin
    tx_ready_seen = tx_tready;
    next_tx(half_count + 1);
    tx_tvalid = tx_valid_driven;
    tx_tdata = tx_data_driven;
  end
  if (phase_now == 2'd3) begin
    int psi [8];
    int slot;
    slot = int'((beat_count + 1) % BEAT_RING);
    beat_tag[slot] = beat_count + 1;
    psi_known[slot] = basis_for(core_cycle + 1, psi);
    for (int f = 0; f < 8; f++)
      psi_ring[slot][f] = psi[f];
    next_rx(beat_count + 1);
    rx_in_valid = rx_valid_driven;
    rx_in_data = rx_data_driven;
    dec_ready_seen = dec_ready;
    next_decode(beat_count + 1);
    dec_valid = dec_valid_driven;
    dec_data = dec_data_driven;
  end
end
