// Clip flag model

localparam int CLIP_NONE = 0;
localparam int CLIP_MAYBE = 1;
localparam int CLIP_SURE = 2;

// What the reference says of the beat checked at this edge
int clip_verdict = CLIP_MAYBE;

// Flag as far as the bench can tell, set for certain or possibly set
bit clip_sure = 0;
bit clip_maybe = 0;

// A transfer in flight keeps the clips it overlaps apart, because the
// datapath takes it at an edge the bench does not see
bit clip_open = 0;
bit clip_open_sure = 0;
bit clip_open_maybe = 0;
bit clip_window_sure = 0;
bit clip_window_maybe = 0;
bit clip_reset_overlap = 0;
longint transfer_start_beat = 0;
longint transfer_end_beat = 0;

// Clip seen at each loading edge, and the estimate of the last beat checked
int clip_kind [BEAT_RING];
longint clip_tag [BEAT_RING];
longint clips_sure = 0;
longint clips_maybe = 0;
int clip_estimate [4] = '{0, 0, 0, 0};

// First edge after which dec_ready is high, while watched
bit ready_watch = 0;
longint ready_rise_beat = -1;

// Rx stimulus of the clip test. Beats are random within the clean range
// unless planned to clip or to have rx_in_valid low, by sampling edge.
int rx_clean_low = -20000;
int rx_clean_high = 20000;
longint clip_first = -1;
longint clip_last = -1;
logic [3:0] clip_lanes = 0;
int clip_value [4] = '{0, 0, 0, 0};
longint invalid_first = -1;
longint invalid_last = -1;

function automatic bit clip_beat(longint beat, output logic [63:0] word);
  int lanes [4];
  for (int l = 0; l < 4; l++) begin
    lanes[l] = rx_clean_low + int'(bench_random() % 32'(rx_clean_high - rx_clean_low + 1));
    if (beat >= clip_first && beat <= clip_last && clip_lanes[l])
      lanes[l] = clip_value[l];
  end
  word = pack_word(lanes[0], lanes[1], lanes[2], lanes[3]);
  return !(beat >= invalid_first && beat <= invalid_last);
endfunction

// Reference output matched, keep its verdict
function automatic void clip_reference();
  clip_verdict = output_clipped ? CLIP_SURE : CLIP_NONE;
  for (int l = 0; l < 4; l++)
    clip_estimate[l] = output_estimate[l];
endfunction

// Output loaded at this clk_quarter edge. A valid beat with a lane at full
// scale may have clipped even where the reference cannot tell.
function automatic void clip_edge(longint beat);
  int slot;
  int kind;
  bit full_scale;
  slot = int'(beat % BEAT_RING);
  full_scale = 0;
  for (int l = 0; l < 4; l++)
    if (lane(rx_out_data, l) == 32767 || lane(rx_out_data, l) == -32768)
      full_scale = 1;
  kind = CLIP_NONE;
  if (rx_out_valid === 1'b1) begin
    if (clip_verdict == CLIP_SURE)
      kind = CLIP_SURE;
    else if (clip_verdict == CLIP_MAYBE && full_scale)
      kind = CLIP_MAYBE;
  end
  clip_kind[slot] = kind;
  clip_tag[slot] = beat;
  if (kind == CLIP_SURE)
    clips_sure++;
  if (kind == CLIP_MAYBE)
    clips_maybe++;
  if (kind != CLIP_NONE) begin
    if (clip_open) begin
      clip_window_maybe = 1;
      clip_window_sure |= (kind == CLIP_SURE);
    end else begin
      clip_maybe = 1;
      clip_sure |= (kind == CLIP_SURE);
    end
  end
  if (ready_watch && ready_rise_beat < 0 && dec_ready === 1'b1)
    ready_rise_beat = beat;
endfunction

function automatic int clip_kind_at(longint beat);
  int slot;
  slot = int'(beat % BEAT_RING);
  if (clip_tag[slot] != beat)
    return CLIP_MAYBE;
  return clip_kind[slot];
endfunction

function automatic void clip_transfer_begin();
  clip_open = 1;
  clip_open_sure = clip_sure;
  clip_open_maybe = clip_maybe;
  clip_window_sure = 0;
  clip_window_maybe = 0;
  clip_reset_overlap = reset_active;
  transfer_start_beat = beat_count;
endfunction

// A STATUS read returns the flag from before the edge that takes it and
// clears it there, a clip at that edge excepted. RUN = 0 clears it whatever
// clips at its edge. Accesses that end with ERROR leave it alone. A read that
// overlaps rst_n can return 0 in any bit, so only the reset that follows it
// settles the flag.
function automatic void clip_transfer_end(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size,
                                          logic [31:0] read_data, bit error);
  bit seen;
  clip_open = 0;
  transfer_end_beat = beat_count;
  if (!error && !write && address == REG_STATUS && size == 3'd2 && clip_reset_overlap) begin
    clip_sure = 0;
    clip_maybe = 1;
    return;
  end
  if (!error && !write && address == REG_STATUS && size == 3'd2) begin
    seen = read_data[4];
    if (clip_open_sure && !seen)
      fail("STATUS.CLIP read 0, but a clip has been seen since the last clear");
    if (seen && !clip_open_maybe && !clip_window_maybe)
      fail("STATUS.CLIP read 1 with no clip since the last clear");
    clip_sure = seen ? 1'b0 : clip_window_sure;
    clip_maybe = clip_window_maybe;
    return;
  end
  if (!error && write && address == REG_RUN && size == 3'd2 && !data[0]) begin
    clip_sure = 0;
    clip_maybe = clip_window_maybe;
    return;
  end
  clip_sure |= clip_window_sure;
  clip_maybe |= clip_window_maybe;
endfunction

function automatic void clip_reset_asserted();
  if (clip_open)
    clip_reset_overlap = 1;
endfunction

// Every edge of rst_n clears the flag, and no valid beat leaves until the next
// alignment
function automatic void clip_reset_released();
  clip_sure = 0;
  clip_maybe = 0;
  clip_open_sure = 0;
  clip_open_maybe = 0;
  clip_window_sure = 0;
  clip_window_maybe = 0;
endfunction

// Make the beats whose outputs load at edges first_edge .. first_edge + count - 1
// carry value on the given lanes
function automatic void plan_clip(longint first_edge, longint count, logic [3:0] lanes, int value);
  clip_first = first_edge - 1;
  clip_last = first_edge + count - 2;
  clip_lanes = lanes;
  for (int l = 0; l < 4; l++)
    clip_value[l] = value;
endfunction

function automatic void plan_invalid(longint first_edge, longint count);
  invalid_first = first_edge - 1;
  invalid_last = first_edge + count - 2;
endfunction

// Read STATUS, check the other bits against the schedule model and the clip
// bit against expected (-1 takes either), and return the clip bit
task automatic read_clip(input int expected, input string what, output bit seen);
  logic [31:0] data;
  logic [31:0] at_start;
  logic [31:0] at_end;
  at_start = expected_status() & ~STATUS_CLIP;
  reg_read(REG_STATUS, data);
  at_end = expected_status() & ~STATUS_CLIP;
  seen = data[4];
  if ((data & ~STATUS_CLIP) !== at_start && (data & ~STATUS_CLIP) !== at_end)
    fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h outside the clip bit", what, data, at_end));
  if (expected >= 0 && seen != expected[0])
    fail($sformatf("%s: STATUS.CLIP read %0d, expected %0d (STATUS 0x%08h)", what, seen, expected, data));
endtask

task automatic expect_clip(int expected, string what);
  bit seen;
  read_clip(expected, what, seen);
endtask

// Set the flag with one clipping beat and let clean beats follow
task automatic set_clip(string what);
  longint target;
  longint earlier;
  target = beat_count + 6;
  earlier = clips_sure;
  plan_clip(target, 1, 4'b0001, clipping_value());
  wait_until_beat(target + 40);
  if (clip_kind_at(target) != CLIP_SURE || clips_sure != earlier + 1)
    fail($sformatf("bench: the beat planned to clip %s did not clip alone in the reference", what));
endtask

// Full scale that clips against the estimate in force
function automatic int clipping_value();
  return (clip_estimate[0] < 0) ? 32767 : -32768;
endfunction

// Wait for a falling hclk edge that lies phase_ns to phase_ns + 0.23 ns after
// a clk_quarter edge. hclk slips about 0.23 ns against clk_quarter in every
// cycle, so such an edge comes about every 16 hclk cycles, and transfers
// started from such edges meet clk_quarter at much the same phase.
task automatic align_hclk(real phase_ns);
  real offset;
  forever begin
    @(negedge hclk);
    offset = $realtime - quarter_edge_time;
    if (offset >= phase_ns && offset < phase_ns + 0.23)
      break;
  end
endtask

// Transfer from the current falling hclk edge, with the bus idle
task automatic transfer_now(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] data, output bit error);
  ahb_acquire();
  ahb_raw_now(write, address, value, 3'd2, data, error);
  ahb_release();
endtask
