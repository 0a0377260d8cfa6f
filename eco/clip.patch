Release 1.3 clip flag (STATUS.CLIP): the RTL, reference model and testbench change, applied to a copy of the
project by 'make clip_copy'

diff --git a/design.json b/design.json
index ee0f546..6b7c73f 100644
--- a/design.json
+++ b/design.json
@@ -77,7 +77,8 @@
       "+test=resets",
       "+test=resets +seed=2",
       "+test=align",
-      "+test=decode"
+      "+test=decode",
+      "+test=clip"
     ],
     "seconds": 20
   },
diff --git a/model/pimc_model.py b/model/pimc_model.py
index 081e3e0..539661c 100644
--- a/model/pimc_model.py
+++ b/model/pimc_model.py
@@ -212,18 +212,64 @@ def estimate(basis, n, antenna, coefs, delay, mem_taps=MEM_TAPS):
     return sat16(acc_i >> 16, "estimate"), sat16(acc_q >> 16, "estimate")
 
 
-def cancel(rx, basis, coefs, delays, mem_taps=MEM_TAPS, valid=None):
+def subtract(sample, estimates):
+    fields = []
+    clipped = False
+    for received, held in zip(sample, estimates):
+        difference = received - held
+        fields.append(sat16(difference, "subtractor"))
+        clipped = clipped or fields[-1] != difference
+    return tuple(fields), clipped
+
+
+def cancel_with_clips(rx, basis, coefs, delays, mem_taps=MEM_TAPS, valid=None):
     output = []
+    flags = []
     for n, sample in enumerate(rx):
-        if valid is not None and not valid[n]:
+        beat_valid = valid is None or valid[n]
+        if not beat_valid:
             sample = (0, 0, 0, 0)
-        fields = []
+        estimates = []
         for antenna in range(ANTENNAS):
-            est_i, est_q = estimate(basis, n, antenna, coefs, delays[antenna], mem_taps)
-            fields.append(sat16(sample[2 * antenna] - est_i, "subtractor"))
-            fields.append(sat16(sample[2 * antenna + 1] - est_q, "subtractor"))
-        output.append(tuple(fields))
-    return output
+            estimates.extend(estimate(basis, n, antenna, coefs, delays[antenna], mem_taps))
+        fields, clipped = subtract(sample, estimates)
+        output.append(fields)
+
+        # Only a beat that leaves with rx_out_valid high sets the flag
+        flags.append(clipped and beat_valid)
+    return output, flags
+
+
+def cancel(rx, basis, coefs, delays, mem_taps=MEM_TAPS, valid=None):
+    return cancel_with_clips(rx, basis, coefs, delays, mem_taps, valid)[0]
+
+
+# STATUS.CLIP
+
+class ClipFlag:
+    def __init__(self):
+        self.value = False
+
+    # One clk_quarter edge, returning what a STATUS read taken at it sees
+    def edge(self, clipped=False, read=False, run_zero=False, reset=False):
+        seen = self.value
+        if reset or run_zero:
+            self.value = False
+        elif clipped:
+            self.value = True
+        elif read:
+            self.value = False
+        return seen
+
+
+def clip_flag_trace(flags, reads=(), run_zero=(), reset=()):
+    flag = ClipFlag()
+    seen = {}
+    for n, clipped in enumerate(flags):
+        value = flag.edge(clipped, n in reads, n in run_zero, n in reset)
+        if n in reads:
+            seen[n] = value
+    return seen, flag.value
 
 
 # Window capture and adaptation
diff --git a/model/test_model.py b/model/test_model.py
index 0d9ac65..c9bb950 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -160,6 +160,71 @@ def test_invalid_rx_beat():
     assert model.cancel(rx, basis, coefs, (0, 0), valid=[True, False]) == [(0, 1500, 7, -7), (-500, 1000, 0, 0)]
 
 
+def constant_channel(level):
+    tx = [(level,) * 4] * 200
+    coefs = [0] * model.coefficient_count()
+    coefs[model.coef_index(0, 0, 0, 0)] = -131072
+    coefs[model.coef_index(1, 0, 0, 0)] = -131072
+    return model.tx_basis(tx, 0, 80)[40:], coefs
+
+
+def test_clip_each_lane():
+    for level, edge, expected in ((16000, 32767, -7626), (-16000, -32768, 7630)):
+        basis, coefs = constant_channel(level)
+        assert model.estimate(basis, 20, 0, coefs, 0) == (expected, expected)
+        assert model.estimate(basis, 20, 1, coefs, 0) == (expected, expected)
+        for lane in range(4):
+            rx = [(1000, -1000, 2000, -2000)] * 8
+            rx[5] = tuple(edge if index == lane else value for index, value in enumerate(rx[5]))
+            output, flags = model.cancel_with_clips(rx, basis, coefs, (0, 0))
+            assert flags == [False] * 5 + [True] + [False] * 2, (level, lane)
+            assert output[5][lane] == edge
+
+            # A difference of exactly full scale is not a clip
+            rx[5] = tuple(edge + expected if index == lane else value for index, value in enumerate(rx[5]))
+            output, flags = model.cancel_with_clips(rx, basis, coefs, (0, 0))
+            assert not any(flags) and output[5][lane] == edge, (level, lane)
+
+
+def test_clip_held_estimate():
+    basis, coefs = constant_channel(32767)
+    assert [model.estimate(basis, 20, antenna, coefs, 0) for antenna in range(2)] == [(-32768, -32768)] * 2
+    rx = [(-5000, -6000, -7000, -8000)] * 6
+    valid = [True, True, False, False, True, True]
+    output, flags = model.cancel_with_clips(rx, basis, coefs, (0, 0), valid=valid)
+    assert output[2] == output[3] == (32767,) * 4
+    assert output[0] == (27768, 26768, 25768, 24768)
+    assert not any(flags)
+
+    # The same zero beat with rx_in_valid high clips
+    rx[3] = (0, 0, 0, 0)
+    output, flags = model.cancel_with_clips(rx, basis, coefs, (0, 0))
+    assert flags == [False, False, False, True, False, False]
+
+
+def test_clip_flag_edges():
+    clips = [False, True, False, False, True, False, True, True, False, False]
+
+    # Held across clean beats, returned by a read, cleared by it
+    seen, final = model.clip_flag_trace(clips[:4], reads={3})
+    assert seen == {3: True} and not final
+
+    # A clip at the reading edge is kept for the next read
+    seen, final = model.clip_flag_trace(clips[:6], reads={4, 5})
+    assert seen == {4: True, 5: True} and not final
+    seen, final = model.clip_flag_trace([False, True, False], reads={1, 2})
+    assert seen == {1: False, 2: True} and not final
+
+    # RUN = 0 and rst_n win over a clip at the same edge
+    for clear in ("run_zero", "reset"):
+        seen, final = model.clip_flag_trace(clips[:8], reads={9}, **{clear: {7}})
+        assert not final, clear
+        seen, final = model.clip_flag_trace(clips[:7], **{clear: {5}})
+        assert final, clear
+        seen, final = model.clip_flag_trace(clips, reads={9}, **{clear: {6}})
+        assert seen == {9: True} and not final, clear
+
+
 def test_correlator_hand_case():
     captured = [((0, 0, 0, 0), (0, 0, 0, 0))] * model.WINDOW_LENGTH
     captured[0] = ((3, 4, 0, 0), (0, 0, 0, 0))
diff --git a/rtl/curlew_pimc.sv b/rtl/curlew_pimc.sv
index 5167cf8..ca37ddb 100644
--- a/rtl/curlew_pimc.sv
+++ b/rtl/curlew_pimc.sv
@@ -191,6 +191,7 @@ module curlew_pimc #(
   logic                   coef_load;
   logic [127:0]           win_basis;
   logic [63:0]            win_out;
+  logic                   clipped;
 
   pimc_delay #(
     .MEM_TAPS (MEM_TAPS)
@@ -231,7 +232,8 @@ module curlew_pimc #(
     .rx_out_data     (rx_out_data),
     .rx_out_valid    (rx_out_valid),
     .win_basis       (win_basis),
-    .win_out         (win_out)
+    .win_out         (win_out),
+    .clipped         (clipped)
   );
 
   // Windows and adaptation
@@ -382,6 +384,7 @@ module curlew_pimc #(
     .coef_index    (coef_index),
     .coef_wdata    (coef_wdata),
     .status        (status),
+    .clipped       (clipped),
     .win_count     (win_count),
     .ret_count     (ret_count),
     .discard_count (discard_count),
diff --git a/rtl/pimc_cfg_cdc.sv b/rtl/pimc_cfg_cdc.sv
index 556b1f1..3361834 100644
--- a/rtl/pimc_cfg_cdc.sv
+++ b/rtl/pimc_cfg_cdc.sv
@@ -30,6 +30,7 @@ module pimc_cfg_cdc #(
   output logic [4:0]                   coef_index,
   output logic [17:0]                  coef_wdata,
   input  logic [31:0]                  status,
+  input  logic                         clipped,
   input  logic [31:0]                  win_count,
   input  logic [31:0]                  ret_count,
   input  logic [31:0]                  discard_count,
@@ -107,6 +108,23 @@ module pimc_cfg_cdc #(
     .q   (related_reset)
   );
 
+  // Hold the clip flag until STATUS is read
+  // A clip at the reading edge keeps the flag set, so no clip is lost. The
+  // reset and the RUN = 0 write take priority over a clip.
+  logic clip_flag;
+  logic status_read;
+
+  assign status_read = serve && !held_write && held_index == INDEX_STATUS;
+
+  always_ff @(posedge clk_quarter) begin
+    if (rst_quarter || (run_we && !run_wdata))
+      clip_flag <= 1'b0;
+    else if (clipped)
+      clip_flag <= 1'b1;
+    else if (status_read)
+      clip_flag <= 1'b0;
+  end
+
   // Select the read word
   logic [31:0] read_word;
   logic [4:0]  coef_slot;
@@ -127,7 +145,7 @@ module pimc_cfg_cdc #(
       INDEX_TIMEOUT:       read_word = {8'd0, timeout};
       INDEX_DELAY:         read_word = {18'd0, delay1, 2'd0, delay0};
       INDEX_RUN:           read_word = {31'd0, run_state};
-      INDEX_STATUS:        read_word = status;
+      INDEX_STATUS:        read_word = status | {27'd0, clip_flag, 4'd0};
       INDEX_WIN_COUNT:     read_word = win_count;
       INDEX_RET_COUNT:     read_word = ret_count;
       INDEX_DISCARD_COUNT: read_word = discard_count;
diff --git a/rtl/pimc_rx.sv b/rtl/pimc_rx.sv
index e396c2c..c336b1a 100644
--- a/rtl/pimc_rx.sv
+++ b/rtl/pimc_rx.sv
@@ -11,7 +11,8 @@ module pimc_rx (
   output logic [63:0]  rx_out_data,
   output logic         rx_out_valid,
   output logic [127:0] win_basis,
-  output logic [63:0]  win_out
+  output logic [63:0]  win_out,
+  output logic         clipped
 );
 
   localparam int LANES = 4;
@@ -41,7 +42,8 @@ module pimc_rx (
   end
 
   // Subtract and clip
-  logic [63:0] cancelled;
+  logic [63:0]      cancelled;
+  logic [LANES-1:0] lane_clipped;
 
   for (genvar l = 0; l < LANES; l++) begin : g_lane
     logic signed [16:0] difference;
@@ -49,8 +51,12 @@ module pimc_rx (
     assign difference = 17'(signed'(received[16*l +: 16])) - 17'(signed'(estimate_held[16*l +: 16]));
     assign cancelled[16*l +: 16] = (difference > 17'sd32767) ? 16'h7FFF :
                                    (difference < -17'sd32768) ? 16'h8000 : difference[15:0];
+    assign lane_clipped[l] = (difference > 17'sd32767) || (difference < -17'sd32768);
   end
 
+  // Flag a valid beat that clipped on any lane
+  assign clipped = received_valid && (|lane_clipped);
+
   // Load the output and the window copies together
   always_ff @(posedge clk_quarter) begin
     rx_out_data <= cancelled;
diff --git a/tb/curlew_pimc_ahb.svh b/tb/curlew_pimc_ahb.svh
index 7ad6b25..0e3a150 100644
--- a/tb/curlew_pimc_ahb.svh
+++ b/tb/curlew_pimc_ahb.svh
@@ -15,6 +15,8 @@ localparam logic [11:0] REG_RET_COUNT = 12'h02C;
 localparam logic [11:0] REG_DISCARD_COUNT = 12'h030;
 localparam logic [11:0] REG_COEF = 12'h100;
 
+localparam logic [31:0] STATUS_CLIP = 32'h0000_0010;
+
 // Bus ownership and the rst_n request from inside a transfer
 bit ahb_lock = 0;
 int reset_request_cycle = -1;
@@ -46,6 +48,7 @@ task automatic ahb_raw_now(input bit write, input logic [11:0] address, input lo
   hsize = size;
   hburst = 3'b000;
   hprot = 4'b0011;
+  clip_transfer_begin();
 
   // Raise rst_n in the requested cycle of the transfer
   if (reset_request_cycle == 0) begin
@@ -82,6 +85,7 @@ task automatic ahb_raw_now(input bit write, input logic [11:0] address, input lo
     fail($sformatf("AHB ERROR to 0x%03h took one cycle, two are required", address));
   if (!error && first_error)
     fail($sformatf("AHB response to 0x%03h raised HRESP and then ended OKAY", address));
+  clip_transfer_end(write, address, data, size, read_data, error);
   @(posedge hclk);
   ahb_last_cycles = cycles;
 endtask
diff --git a/tb/curlew_pimc_clip.svh b/tb/curlew_pimc_clip.svh
new file mode 100644
index 0000000..09680a2
--- /dev/null
+++ b/tb/curlew_pimc_clip.svh
@@ -0,0 +1,243 @@
+// Clip flag model
+
+localparam int CLIP_NONE = 0;
+localparam int CLIP_MAYBE = 1;
+localparam int CLIP_SURE = 2;
+
+// What the reference says of the beat checked at this edge
+int clip_verdict = CLIP_MAYBE;
+
+// Flag as far as the bench can tell, set for certain or possibly set
+bit clip_sure = 0;
+bit clip_maybe = 0;
+
+// A transfer in flight keeps the clips it overlaps apart, because the
+// datapath takes it at an edge the bench does not see
+bit clip_open = 0;
+bit clip_open_sure = 0;
+bit clip_open_maybe = 0;
+bit clip_window_sure = 0;
+bit clip_window_maybe = 0;
+bit clip_reset_overlap = 0;
+longint transfer_start_beat = 0;
+longint transfer_end_beat = 0;
+
+// Clip seen at each loading edge, and the estimate of the last beat checked
+int clip_kind [BEAT_RING];
+longint clip_tag [BEAT_RING];
+longint clips_sure = 0;
+longint clips_maybe = 0;
+int clip_estimate [4] = '{0, 0, 0, 0};
+
+// First edge after which dec_ready is high, while watched
+bit ready_watch = 0;
+longint ready_rise_beat = -1;
+
+// Rx stimulus of the clip test. Beats are random within the clean range
+// unless planned to clip or to have rx_in_valid low, by sampling edge.
+int rx_clean_low = -20000;
+int rx_clean_high = 20000;
+longint clip_first = -1;
+longint clip_last = -1;
+logic [3:0] clip_lanes = 0;
+int clip_value [4] = '{0, 0, 0, 0};
+longint invalid_first = -1;
+longint invalid_last = -1;
+
+function automatic bit clip_beat(longint beat, output logic [63:0] word);
+  int lanes [4];
+  for (int l = 0; l < 4; l++) begin
+    lanes[l] = rx_clean_low + int'(bench_random() % 32'(rx_clean_high - rx_clean_low + 1));
+    if (beat >= clip_first && beat <= clip_last && clip_lanes[l])
+      lanes[l] = clip_value[l];
+  end
+  word = pack_word(lanes[0], lanes[1], lanes[2], lanes[3]);
+  return !(beat >= invalid_first && beat <= invalid_last);
+endfunction
+
+// Reference output matched, keep its verdict
+function automatic void clip_reference();
+  clip_verdict = output_clipped ? CLIP_SURE : CLIP_NONE;
+  for (int l = 0; l < 4; l++)
+    clip_estimate[l] = output_estimate[l];
+endfunction
+
+// Output loaded at this clk_quarter edge. A valid beat with a lane at full
+// scale may have clipped even where the reference cannot tell.
+function automatic void clip_edge(longint beat);
+  int slot;
+  int kind;
+  bit full_scale;
+  slot = int'(beat % BEAT_RING);
+  full_scale = 0;
+  for (int l = 0; l < 4; l++)
+    if (lane(rx_out_data, l) == 32767 || lane(rx_out_data, l) == -32768)
+      full_scale = 1;
+  kind = CLIP_NONE;
+  if (rx_out_valid === 1'b1) begin
+    if (clip_verdict == CLIP_SURE)
+      kind = CLIP_SURE;
+    else if (clip_verdict == CLIP_MAYBE && full_scale)
+      kind = CLIP_MAYBE;
+  end
+  clip_kind[slot] = kind;
+  clip_tag[slot] = beat;
+  if (kind == CLIP_SURE)
+    clips_sure++;
+  if (kind == CLIP_MAYBE)
+    clips_maybe++;
+  if (kind != CLIP_NONE) begin
+    if (clip_open) begin
+      clip_window_maybe = 1;
+      clip_window_sure |= (kind == CLIP_SURE);
+    end else begin
+      clip_maybe = 1;
+      clip_sure |= (kind == CLIP_SURE);
+    end
+  end
+  if (ready_watch && ready_rise_beat < 0 && dec_ready === 1'b1)
+    ready_rise_beat = beat;
+endfunction
+
+function automatic int clip_kind_at(longint beat);
+  int slot;
+  slot = int'(beat % BEAT_RING);
+  if (clip_tag[slot] != beat)
+    return CLIP_MAYBE;
+  return clip_kind[slot];
+endfunction
+
+function automatic void clip_transfer_begin();
+  clip_open = 1;
+  clip_open_sure = clip_sure;
+  clip_open_maybe = clip_maybe;
+  clip_window_sure = 0;
+  clip_window_maybe = 0;
+  clip_reset_overlap = reset_active;
+  transfer_start_beat = beat_count;
+endfunction
+
+// A STATUS read returns the flag from before the edge that takes it and
+// clears it there, a clip at that edge excepted. RUN = 0 clears it whatever
+// clips at its edge. Accesses that end with ERROR leave it alone. A read that
+// overlaps rst_n can return 0 in any bit, so only the reset that follows it
+// settles the flag.
+function automatic void clip_transfer_end(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size,
+                                          logic [31:0] read_data, bit error);
+  bit seen;
+  clip_open = 0;
+  transfer_end_beat = beat_count;
+  if (!error && !write && address == REG_STATUS && size == 3'd2 && clip_reset_overlap) begin
+    clip_sure = 0;
+    clip_maybe = 1;
+    return;
+  end
+  if (!error && !write && address == REG_STATUS && size == 3'd2) begin
+    seen = read_data[4];
+    if (clip_open_sure && !seen)
+      fail("STATUS.CLIP read 0, but a clip has been seen since the last clear");
+    if (seen && !clip_open_maybe && !clip_window_maybe)
+      fail("STATUS.CLIP read 1 with no clip since the last clear");
+    clip_sure = seen ? 1'b0 : clip_window_sure;
+    clip_maybe = clip_window_maybe;
+    return;
+  end
+  if (!error && write && address == REG_RUN && size == 3'd2 && !data[0]) begin
+    clip_sure = 0;
+    clip_maybe = clip_window_maybe;
+    return;
+  end
+  clip_sure |= clip_window_sure;
+  clip_maybe |= clip_window_maybe;
+endfunction
+
+function automatic void clip_reset_asserted();
+  if (clip_open)
+    clip_reset_overlap = 1;
+endfunction
+
+// Every edge of rst_n clears the flag, and no valid beat leaves until the next
+// alignment
+function automatic void clip_reset_released();
+  clip_sure = 0;
+  clip_maybe = 0;
+  clip_open_sure = 0;
+  clip_open_maybe = 0;
+  clip_window_sure = 0;
+  clip_window_maybe = 0;
+endfunction
+
+// Make the beats whose outputs load at edges first_edge .. first_edge + count - 1
+// carry value on the given lanes
+function automatic void plan_clip(longint first_edge, longint count, logic [3:0] lanes, int value);
+  clip_first = first_edge - 1;
+  clip_last = first_edge + count - 2;
+  clip_lanes = lanes;
+  for (int l = 0; l < 4; l++)
+    clip_value[l] = value;
+endfunction
+
+function automatic void plan_invalid(longint first_edge, longint count);
+  invalid_first = first_edge - 1;
+  invalid_last = first_edge + count - 2;
+endfunction
+
+// Read STATUS, check the other bits against the schedule model and the clip
+// bit against expected (-1 takes either), and return the clip bit
+task automatic read_clip(input int expected, input string what, output bit seen);
+  logic [31:0] data;
+  logic [31:0] at_start;
+  logic [31:0] at_end;
+  at_start = expected_status() & ~STATUS_CLIP;
+  reg_read(REG_STATUS, data);
+  at_end = expected_status() & ~STATUS_CLIP;
+  seen = data[4];
+  if ((data & ~STATUS_CLIP) !== at_start && (data & ~STATUS_CLIP) !== at_end)
+    fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h outside the clip bit", what, data, at_end));
+  if (expected >= 0 && seen != expected[0])
+    fail($sformatf("%s: STATUS.CLIP read %0d, expected %0d (STATUS 0x%08h)", what, seen, expected, data));
+endtask
+
+task automatic expect_clip(int expected, string what);
+  bit seen;
+  read_clip(expected, what, seen);
+endtask
+
+// Set the flag with one clipping beat and let clean beats follow
+task automatic set_clip(string what);
+  longint target;
+  longint earlier;
+  target = beat_count + 6;
+  earlier = clips_sure;
+  plan_clip(target, 1, 4'b0001, clipping_value());
+  wait_until_beat(target + 40);
+  if (clip_kind_at(target) != CLIP_SURE || clips_sure != earlier + 1)
+    fail($sformatf("bench: the beat planned to clip %s did not clip alone in the reference", what));
+endtask
+
+// Full scale that clips against the estimate in force
+function automatic int clipping_value();
+  return (clip_estimate[0] < 0) ? 32767 : -32768;
+endfunction
+
+// Wait for a falling hclk edge that lies phase_ns to phase_ns + 0.23 ns after
+// a clk_quarter edge. hclk slips about 0.23 ns against clk_quarter in every
+// cycle, so such an edge comes about every 16 hclk cycles, and transfers
+// started from such edges meet clk_quarter at much the same phase.
+task automatic align_hclk(real phase_ns);
+  real offset;
+  forever begin
+    @(negedge hclk);
+    offset = $realtime - quarter_edge_time;
+    if (offset >= phase_ns && offset < phase_ns + 0.23)
+      break;
+  end
+endtask
+
+// Transfer from the current falling hclk edge, with the bus idle
+task automatic transfer_now(input bit write, input logic [11:0] address, input logic [31:0] value,
+                            output logic [31:0] data, output bit error);
+  ahb_acquire();
+  ahb_raw_now(write, address, value, 3'd2, data, error);
+  ahb_release();
+endtask
diff --git a/tb/curlew_pimc_env.svh b/tb/curlew_pimc_env.svh
index edc8a6f..a985c0e 100644
--- a/tb/curlew_pimc_env.svh
+++ b/tb/curlew_pimc_env.svh
@@ -35,10 +35,12 @@ localparam int TX_RANDOM = 1;
 localparam int TX_TONE = 2;
 localparam int TX_VECTOR = 3;
 localparam int TX_IMPULSE = 4;
+localparam int TX_LEVEL = 5;
 
 localparam int RX_OFF = 0;
 localparam int RX_RANDOM = 1;
 localparam int RX_VECTOR = 2;
+localparam int RX_CLIP = 3;
 
 localparam int BUF_FREE = 0;
 localparam int BUF_CAPTURE = 1;
@@ -159,6 +161,7 @@ longint last_quarter_core = -1;
 longint irregular_core = -1000;
 bit half_edge_now = 0;
 bit quarter_edge_now = 0;
+real quarter_edge_time = 0.0;
 
 // Alignment and restart tracking
 bit align_drive = 0;
@@ -229,6 +232,7 @@ real tone_step [2] = '{0.0123, -0.0311};
 real tone_amplitude_of [2] = '{12000.0, 12000.0};
 longint impulse_half = -1;
 logic [63:0] impulse_word = 0;
+logic [63:0] tx_level_word = 0;
 int rx_mode = RX_OFF;
 int rx_amplitude = 3000;
 int rx_gap_percent = 0;
@@ -460,10 +464,16 @@ function automatic bit psi_of(longint beat, int field, output int value);
   return 1;
 endfunction
 
-// Estimate and cancelled word of one beat with one coefficient set
+// Estimate and cancelled word of one beat with one coefficient set. The
+// estimate and whether the subtraction clipped are left in output_estimate
+// and output_clipped.
+int output_estimate [4];
+bit output_clipped = 0;
+
 function automatic bit expected_output(longint beat, int set, logic [63:0] rx_word, output logic [63:0] result);
   int lanes [4];
   result = 0;
+  output_clipped = 0;
   for (int a = 0; a < 2; a++) begin
     longint acc_i;
     longint acc_q;
@@ -485,8 +495,15 @@ function automatic bit expected_output(longint beat, int set, logic [63:0] rx_wo
         acc_q += w_i * p_q + w_q * p_i;
       end
     end
-    lanes[2 * a] = sat16(longint'(lane(rx_word, 2 * a)) - sat16(acc_i >>> 16));
-    lanes[2 * a + 1] = sat16(longint'(lane(rx_word, 2 * a + 1)) - sat16(acc_q >>> 16));
+    output_estimate[2 * a] = sat16(acc_i >>> 16);
+    output_estimate[2 * a + 1] = sat16(acc_q >>> 16);
+  end
+  for (int l = 0; l < 4; l++) begin
+    longint difference;
+    difference = longint'(lane(rx_word, l)) - output_estimate[l];
+    lanes[l] = sat16(difference);
+    if (lanes[l] != difference)
+      output_clipped = 1;
   end
   result = pack_word(lanes[0], lanes[1], lanes[2], lanes[3]);
   return 1;
@@ -534,6 +551,10 @@ function automatic void next_tx(longint half_index);
       if (half_index == impulse_half)
         tx_data_driven = impulse_word;
     end
+    TX_LEVEL: begin
+      tx_valid_driven = 1;
+      tx_data_driven = tx_level_word;
+    end
     default: ;
   endcase
 endfunction
@@ -560,6 +581,7 @@ function automatic void next_rx(longint beat);
                                    sat16(lane(uplink, 2) - lane(pim, 2)), sat16(lane(uplink, 3) - lane(pim, 3)));
       end
     end
+    RX_CLIP: rx_valid_driven = clip_beat(beat, rx_data_driven);
     RX_VECTOR: begin
       longint n;
       n = beat - restart_beat;
@@ -923,11 +945,14 @@ function automatic void quarter_edge(int state);
       irregular_core = core_cycle;
   end
   last_quarter_core = core_cycle;
+  quarter_edge_time = $realtime - 0.5 * period_ns;
   beat_core[slot] = core_cycle;
   rx_ring[slot] = rx_valid_driven ? rx_data_driven : 64'h0;
   rx_valid_ring[slot] = rx_valid_driven;
   out_known[slot] = 0;
+  clip_verdict = CLIP_MAYBE;
   check_output(beat - 1);
+  clip_edge(beat);
   decode_edge(state);
   schedule_step();
 endfunction
@@ -979,12 +1004,15 @@ function automatic void check_output(longint beat);
   if (!expected_output(beat, SET_SHADOW, rx_ring[slot], expected))
     return;
   matched = (expected === rx_out_data);
+  if (matched)
+    clip_reference();
   if (!matched) begin
     for (int j = 0; j < shadow_count && !matched; j++) begin
       int entry;
       logic [63:0] candidate;
       entry = (shadow_head + j) % QUEUE_DEPTH;
       if (expected_output(beat, SET_QUEUE + entry, rx_ring[slot], candidate) && candidate === rx_out_data) begin
+        clip_reference();
         if (beat_core[slot] < shadow_earliest[entry])
           fail($sformatf("coefficients of the %s in use %0d clk_core cycles early", shadow_reason[entry],
                          shadow_earliest[entry] - beat_core[slot]));
diff --git a/tb/curlew_pimc_steps.svh b/tb/curlew_pimc_steps.svh
index 0fab160..2eb8784 100644
--- a/tb/curlew_pimc_steps.svh
+++ b/tb/curlew_pimc_steps.svh
@@ -51,6 +51,7 @@ task automatic reset_core(int cycles);
   #0.2;
   rst_n = 0;
   reset_active = 1;
+  clip_reset_asserted();
   aligned_since_reset = 0;
   last_beat_core = reset_boundary();
   estimate_zero = coefficients_zero();
@@ -79,6 +80,7 @@ task automatic reset_core(int cycles);
   reset_active = 0;
   reset_half_mark = half_count + 1;
   reset_beat_mark = beat_count + 1;
+  clip_reset_released();
   note($sformatf("rst_n released after %0d clk_core cycles", cycles));
 endtask
 
@@ -262,11 +264,12 @@ task automatic check_counters(string what);
   at_end = 32'(predicted_discarded);
   if (data !== at_start && data !== at_end)
     fail($sformatf("%s: DISCARD_COUNT 0x%08h, expected 0x%08h", what, data, at_end));
-  at_start = expected_status();
+  // The clip bit is checked against the clip flag model as the read ends
+  at_start = expected_status() & ~STATUS_CLIP;
   reg_read(REG_STATUS, data);
-  at_end = expected_status();
-  if (data !== at_start && data !== at_end)
-    fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h", what, data, at_end));
+  at_end = expected_status() & ~STATUS_CLIP;
+  if ((data & ~STATUS_CLIP) !== at_start && (data & ~STATUS_CLIP) !== at_end)
+    fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h outside the clip bit", what, data, at_end));
   note($sformatf("%s: scheduled %0d, skipped %0d, returned %0d, updates %0d, discarded %0d", what,
                  predicted_scheduled, predicted_skipped, predicted_returned, predicted_updates,
                  predicted_discarded));
@@ -279,6 +282,7 @@ function automatic logic [31:0] expected_status();
   status[1] = pair_error;
   status[2] = (sched_state == SCHED_RUN);
   status[3] = correlator_busy && !pair_error;
+  status[4] = clip_sure;
   return status;
 endfunction
 
diff --git a/tb/curlew_pimc_tb.sv b/tb/curlew_pimc_tb.sv
index f3f09e7..5c06686 100644
--- a/tb/curlew_pimc_tb.sv
+++ b/tb/curlew_pimc_tb.sv
@@ -91,6 +91,7 @@ module curlew_pimc_tb;
   `include "tb/curlew_pimc_arith.svh"
   `include "tb/curlew_pimc_ahb.svh"
   `include "tb/curlew_pimc_env.svh"
+  `include "tb/curlew_pimc_clip.svh"
   `include "tb/curlew_pimc_steps.svh"
   `include "tb/curlew_pimc_tests.svh"
 
@@ -143,9 +144,12 @@ module curlew_pimc_tb;
           "resets": test_resets();
           "align": test_align();
           "decode": test_decode();
+          "clip": test_clip();
           default: fail($sformatf("unknown test %s", test_name));
         endcase
         wait_core(8);
+        note($sformatf("%0d clipping output beats seen, %0d more at full scale where the reference could not tell",
+                       clips_sure, clips_maybe));
         $display("FIGURE cycles %0d", core_cycle);
         note($sformatf("test %s done, %0d errors", test_name, error_count));
         if (error_count == 0)
diff --git a/tb/curlew_pimc_tests.svh b/tb/curlew_pimc_tests.svh
index 5897c8f..4ef56b0 100644
--- a/tb/curlew_pimc_tests.svh
+++ b/tb/curlew_pimc_tests.svh
@@ -813,3 +813,382 @@ task automatic test_decode();
   wait_update(1, 30000);
   check_counters("after the restart");
 endtask
+
+// Output word of the beat loaded at a clk_quarter edge
+function automatic logic [63:0] output_at(longint load_edge);
+  return out_ring[int'((load_edge - 1) % BEAT_RING)];
+endfunction
+
+// rst_n at its minimum length, and STATUS reads from the first hclk cycle
+// after it until one completes
+task automatic reset_and_read(string what);
+  logic [31:0] data;
+  bit error;
+  fork
+    reset_core(64);
+    begin
+      int refused;
+      while (rst_n)
+        @(negedge hclk);
+      while (!rst_n)
+        @(negedge hclk);
+      refused = 0;
+      forever begin
+        transfer_now(0, REG_STATUS, 32'h0, data, error);
+        if (data !== 32'h0)
+          fail($sformatf("%s: STATUS 0x%08h in a read %0s after rst_n, expected 0", what, data,
+                         error ? "refused" : "completed"));
+        if (!error || refused == 20)
+          break;
+        refused++;
+        @(negedge hclk);
+      end
+      if (error)
+        fail($sformatf("%s: STATUS reads still refused after rst_n", what));
+      note($sformatf("%s: %0d reads from the first hclk cycle after rst_n ended with ERROR, the next read 0x%08h",
+                     what, refused, data));
+    end
+  join
+endtask
+
+// Clip flag on each lane, its clears, refused accesses and resets
+task automatic test_clip();
+  int values [COEF_COUNT];
+  int levels [2] = '{16000, -16000};
+  real phases [4] = '{0.8, 1.55, 2.3, 3.05};
+  int invalid_runs [4][2] = '{'{6, 10}, '{4, 1}, '{5, 1}, '{3, 1}};
+  string lane_names [4] = '{"antenna 0 I", "antenna 0 Q", "antenna 1 I", "antenna 1 Q"};
+  logic [31:0] data;
+  bit error;
+  bit seen;
+  int errors;
+  longint target;
+  longint earlier;
+  bring_up(32'h0, 0, 0);
+
+  // A constant Tx tap of (A, A) on both antennas through a third-order gain
+  // of -2 gives one estimate on all four lanes, -32768 at full scale
+  for (int i = 0; i < COEF_COUNT; i++)
+    values[i] = 0;
+  values[coef_index(0, 0, 0, 0)] = -131072;
+  values[coef_index(1, 0, 0, 0)] = -131072;
+  preload(values);
+  pim_enable = 0;
+  rx_clean_low = -20000;
+  rx_clean_high = 20000;
+  rx_mode = RX_CLIP;
+  tx_mode = TX_LEVEL;
+
+  // Clip each lane alone, high and then low
+  foreach (levels[s]) begin
+    string side;
+    tx_level_word = pack_word(levels[s], levels[s], levels[s], levels[s]);
+    wait_beats(40);
+    expect_clip(0, "clean beats");
+    for (int l = 1; l < 4; l++)
+      if (clip_estimate[l] != clip_estimate[0])
+        fail($sformatf("bench: estimates %0d and %0d differ on lanes 0 and %0d", clip_estimate[0], clip_estimate[l], l));
+    side = (clip_estimate[0] < 0) ? "high" : "low";
+    note($sformatf("estimate %0d on every lane, clipping %s", clip_estimate[0], side));
+    for (int l = 0; l < 4; l++) begin
+      string what;
+      what = $sformatf("%s clipping %s", lane_names[l], side);
+      target = beat_count + 6;
+      earlier = clips_sure;
+      plan_clip(target, 1, 4'(1 << l), clipping_value());
+      wait_until_beat(target + 2);
+      if (clip_kind_at(target) != CLIP_SURE || clips_sure != earlier + 1
+          || lane(output_at(target), l) != clipping_value())
+        fail($sformatf("bench: %s did not give one clipping beat", what));
+
+      // Check that it is held across clean beats, then read and cleared
+      wait_beats(80);
+      expect_clip(1, $sformatf("%s, 80 clean beats later", what));
+      expect_clip(0, $sformatf("%s, second read", what));
+      note($sformatf("%s sets the flag, and a read clears it", what));
+    end
+
+    // A difference of exactly full scale is not a clip
+    target = beat_count + 6;
+    plan_clip(target, 1, 4'b1111, 0);
+    for (int l = 0; l < 4; l++)
+      clip_value[l] = clipping_value() + clip_estimate[l];
+    wait_until_beat(target + 2);
+    if (clip_kind_at(target) != CLIP_NONE || output_at(target) !== {4{16'(clipping_value())}})
+      fail("bench: the beat planned to reach full scale exactly did not");
+    wait_beats(10);
+    expect_clip(0, $sformatf("differences of exactly full scale, %s", side));
+  end
+
+  // Drive the estimate to 0x8000, where every zero beat clips. The clean
+  // beats move to negative values first, under a negative estimate, so that
+  // they stay clean.
+  note("estimate 0x8000 and beats with rx_in_valid low");
+  tx_level_word = pack_word(16000, 16000, 16000, 16000);
+  wait_beats(40);
+  rx_clean_low = -30000;
+  rx_clean_high = -2000;
+  wait_beats(10);
+  tx_level_word = pack_word(32767, 32767, 32767, 32767);
+  wait_beats(40);
+  for (int l = 0; l < 4; l++)
+    if (clip_estimate[l] != -32768)
+      fail($sformatf("bench: estimate %0d on lane %0d, not 0x8000", clip_estimate[l], l));
+  expect_clip(0, "clean beats against 0x8000");
+
+  // A run of ten beats with rx_in_valid low, then single ones
+  foreach (invalid_runs[r]) begin
+    target = beat_count + invalid_runs[r][0];
+    plan_invalid(target, invalid_runs[r][1]);
+    wait_until_beat(target + invalid_runs[r][1] + 2);
+    for (longint e = target; e < target + invalid_runs[r][1]; e++)
+      if (output_at(e) !== 64'h7FFF_7FFF_7FFF_7FFF || rx_valid_ring[int'((e - 1) % BEAT_RING)])
+        fail($sformatf("bench: the beat with rx_in_valid low at edge %0d gave %016h", e, output_at(e)));
+  end
+  plan_invalid(-1, 0);
+  wait_beats(10);
+  expect_clip(0, "zero beats with rx_in_valid low clipping against 0x8000");
+  note("zero beats with rx_in_valid low leave the flag clear");
+
+  // The same zero beat with rx_in_valid high
+  target = beat_count + 6;
+  plan_clip(target, 1, 4'b1111, 0);
+  wait_until_beat(target + 2);
+  if (clip_kind_at(target) != CLIP_SURE)
+    fail("bench: a valid zero beat did not clip against 0x8000");
+  wait_beats(10);
+  expect_clip(1, "a valid zero beat against 0x8000");
+  expect_clip(0, "a valid zero beat against 0x8000, second read");
+  note("a valid zero beat sets it");
+
+  // Back to a moderate estimate, then the clean range
+  tx_level_word = pack_word(16000, 16000, 16000, 16000);
+  wait_beats(40);
+  rx_clean_low = -20000;
+  rx_clean_high = 20000;
+  wait_beats(10);
+  expect_clip(0, "clean beats");
+
+  // Sweep one clipping beat across a STATUS read. The read returns the clip
+  // or leaves it for the next read, never both and never neither.
+  note("one clip at each edge around a STATUS read");
+  foreach (phases[p]) begin
+    int returned;
+    int kept;
+    longint last_returned;
+    longint first_kept;
+    returned = 0;
+    kept = 0;
+    last_returned = -1000;
+    first_kept = 1000;
+    for (int offset = 3; offset <= 30; offset++) begin
+      longint base;
+      longint position;
+      bit first;
+      string where;
+      align_hclk(phases[p]);
+      base = beat_count;
+      target = base + offset;
+      plan_clip(target, 1, 4'(1 << (offset % 4)), clipping_value());
+      repeat (8)
+        @(negedge hclk);
+      transfer_now(0, REG_STATUS, 32'h0, data, error);
+      if (error)
+        fail("STATUS read ended with ERROR");
+      first = data[4];
+      position = target - transfer_start_beat;
+      where = $sformatf("clip at edge %0d of a read from edge 0 to %0d", position,
+                        transfer_end_beat - transfer_start_beat);
+      if ((data & ~STATUS_CLIP) !== (expected_status() & ~STATUS_CLIP))
+        fail($sformatf("%s: STATUS 0x%08h", where, data));
+      wait_until_beat(target + 3);
+      if (clip_kind_at(target) != CLIP_SURE)
+        fail($sformatf("bench: %s did not clip", where));
+      read_clip(-1, where, seen);
+      if (!first && !seen)
+        fail($sformatf("%s: lost, neither this read nor the next returned it", where));
+      if (first && seen)
+        fail($sformatf("%s: returned by the read and still set after it", where));
+      if (first) begin
+        returned++;
+        if (position > last_returned)
+          last_returned = position;
+      end else begin
+        kept++;
+        if (position < first_kept)
+          first_kept = position;
+      end
+    end
+    if (returned == 0 || kept == 0)
+      fail($sformatf("bench: the sweep at %0.2f ns did not cross the read", phases[p]));
+    note($sformatf("reads starting %0.2f ns after a clk_quarter edge: clips up to edge %0d are returned, from edge %0d on kept",
+                   phases[p], last_returned, first_kept));
+  end
+
+  // RUN = 0 alone, with the schedule running and no window due
+  note("RUN = 0 in mid-traffic");
+  reg_write(REG_WIN_START, 32'h80_0000);
+  write_run(1);
+  pulse_in_phase();
+  set_clip("before RUN = 0");
+  write_run(0);
+  expect_clip(0, "RUN = 0 alone in mid-traffic");
+
+  // RUN = 0 with every beat clipping. The hold state stops windows only, so
+  // rx_out keeps flowing and the clips after the edge set the flag again.
+  note("RUN = 0 with clipping beats flowing");
+  write_run(1);
+  pulse_in_phase();
+  target = beat_count + 4;
+  plan_clip(target, 200, 4'b1111, clipping_value());
+  wait_beats(30);
+  write_run(0);
+  earlier = rx_outputs;
+  begin
+    longint hold_beat;
+    hold_beat = beat_count;
+    wait_until_beat(target + 200);
+    if (rx_outputs - earlier < beat_count - hold_beat)
+      fail($sformatf("%0d valid output beats in %0d edges of the hold state", rx_outputs - earlier,
+                     beat_count - hold_beat));
+  end
+  expect_clip(1, "clips flowing through RUN = 0");
+  expect_clip(0, "clips flowing through RUN = 0, second read");
+  note("rx_out flows in the hold state, and its clips set the flag again");
+
+  // Sweep one clipping beat across the RUN = 0 edge. The hold state, and with
+  // it dec_ready, starts at the edge that clears the counters and the flag, so
+  // a clip at that edge or before it is cleared and one after it is kept.
+  note("one clip at each edge around RUN = 0");
+  begin
+    int met;
+    int kept;
+    longint earliest;
+    longint latest;
+    met = 0;
+    kept = 0;
+    earliest = 1000;
+    latest = -1000;
+    foreach (phases[p]) begin
+      for (int offset = 10; offset <= 20; offset++) begin
+        longint base;
+        longint clear_edge;
+        longint write_start;
+        longint write_end;
+        sched_fuzz = 1;
+        reg_write(REG_RUN, 32'h1);
+        wait_beats(2);
+        sched_fuzz = 0;
+        pulse_in_phase();
+        wait_beats(4);
+        if (dec_ready !== 1'b0)
+          fail("bench: dec_ready high with the schedule running and no window ended");
+        align_hclk(phases[p]);
+        base = beat_count;
+        target = base + offset;
+        plan_clip(target, 1, 4'(1 << (offset % 4)), clipping_value());
+        repeat (8)
+          @(negedge hclk);
+        ready_rise_beat = -1;
+        ready_watch = 1;
+        sched_fuzz = 1;
+        transfer_now(1, REG_RUN, 32'h0, data, error);
+        if (error)
+          fail("RUN = 0 write ended with ERROR");
+        else
+          note_register_write(REG_RUN, 32'h0);
+        write_start = transfer_start_beat;
+        write_end = transfer_end_beat;
+        wait_until_beat(((target > write_end) ? target : write_end) + 4);
+        ready_watch = 0;
+        sched_fuzz = 0;
+        if (ready_rise_beat < write_start || ready_rise_beat > write_end) begin
+          fail($sformatf("dec_ready rose at edge %0d of a RUN = 0 write from edge 0 to %0d", ready_rise_beat - write_start,
+                         write_end - write_start));
+          continue;
+        end
+        clear_edge = ready_rise_beat;
+        if (clear_edge - write_start < earliest)
+          earliest = clear_edge - write_start;
+        if (clear_edge - write_start > latest)
+          latest = clear_edge - write_start;
+        if (clip_kind_at(target) != CLIP_SURE)
+          fail("bench: the beat planned to clip did not");
+        read_clip(target > clear_edge, $sformatf("clip %0d edges after the RUN = 0 edge", target - clear_edge), seen);
+        if (target == clear_edge)
+          met++;
+        if (seen)
+          kept++;
+      end
+    end
+    if (met == 0)
+      fail("bench: no clip met the RUN = 0 edge");
+    note($sformatf("RUN = 0 edge at edges %0d to %0d of the write: %0d clips met it and were cleared, %0d came later and were kept",
+                   earliest, latest, met, kept));
+  end
+
+  // Accesses that end with ERROR leave the flag set, and then clear
+  note("STATUS accesses that end with ERROR");
+  set_clip("before the refused accesses");
+  expect_error(1, REG_STATUS, 32'h0, 3'd2, "write to STATUS");
+  expect_error(0, REG_STATUS, 32'h0, 3'd1, "halfword read of STATUS");
+  expect_error(0, REG_STATUS, 32'h0, 3'd0, "byte read of STATUS");
+  expect_error(0, REG_STATUS + 12'd2, 32'h0, 3'd2, "unaligned read of STATUS");
+  expect_error(1, REG_STATUS + 12'd1, 32'h0, 3'd0, "byte write into STATUS");
+  expect_clip(1, "after the refused accesses");
+  expect_error(0, REG_STATUS, 32'h0, 3'd1, "halfword read of STATUS");
+  expect_clip(0, "second read after the refused accesses");
+  note("refused accesses leave the flag as it was");
+
+  // hresetn alone keeps the flag, and a clip during it sets the flag
+  note("hresetn alone in mid-traffic");
+  set_clip("before hresetn");
+  reset_ahb(8);
+  expect_clip(1, "after hresetn alone");
+  expect_clip(0, "after hresetn alone, second read");
+  target = beat_count + 6;
+  plan_clip(target, 1, 4'b1000, clipping_value());
+  reset_ahb(8);
+  wait_until_beat(target + 2);
+  if (clip_kind_at(target) != CLIP_SURE)
+    fail("bench: the beat planned to clip during hresetn did not");
+  expect_clip(1, "clip during hresetn");
+  expect_clip(0, "clip during hresetn, second read");
+
+  // Read in the first hclk cycle after hresetn
+  set_clip("before hresetn");
+  reset_ahb_then(0, REG_STATUS, 32'h0, data, errors);
+  if (errors != 0)
+    fail("STATUS read in the first cycle after hresetn ended with ERROR");
+  else if (data !== (expected_status() | STATUS_CLIP))
+    fail($sformatf("STATUS 0x%08h in the first read after hresetn, expected 0x%08h", data,
+                   expected_status() | STATUS_CLIP));
+  expect_clip(0, "after the first read after hresetn");
+  note("hresetn keeps the flag, and the first read after it returns it");
+
+  // rst_n alone in mid-traffic
+  note("rst_n alone in mid-traffic");
+  set_clip("before rst_n");
+  reset_and_read("rst_n alone");
+  expect_clip(0, "after rst_n alone");
+  pulse_in_phase();
+  preload(values);
+  wait_beats(40);
+  expect_clip(0, "aligned again after rst_n");
+
+  // rst_n with every beat clipping
+  note("rst_n with clipping beats flowing");
+  target = beat_count + 4;
+  plan_clip(target, 1 << 20, 4'b1111, clipping_value());
+  wait_beats(30);
+  reset_and_read("rst_n with clipping beats");
+  plan_clip(-1, 0, 4'b0000, 0);
+  expect_clip(0, "after rst_n with clipping beats");
+  pulse_in_phase();
+  preload(values);
+  wait_beats(40);
+  set_clip("after rst_n");
+  expect_clip(1, "clip after rst_n");
+  expect_clip(0, "clip after rst_n, second read");
+  note($sformatf("%0d clipping beats seen, %0d Rx beats checked against the reference", clips_sure, beats_checked));
+endtask
