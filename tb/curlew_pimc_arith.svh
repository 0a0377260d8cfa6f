// Reference arithmetic

int quarter_wave [0:256];

function automatic void build_quarter_wave();
  for (int j = 0; j <= 256; j++)
    quarter_wave[j] = int'($floor(32767.0 * $sin(3.14159265358979323846 * real'(j) / 512.0) + 0.5));
endfunction

function automatic int sat16(longint value);
  if (value > 32767)
    return 32767;
  if (value < -32768)
    return -32768;
  return int'(value);
endfunction

function automatic int sat18(longint value);
  if (value > 131071)
    return 131071;
  if (value < -131072)
    return -131072;
  return int'(value);
endfunction

function automatic int lane(logic [63:0] word, int index);
  logic signed [15:0] part;
  part = word[16 * index +: 16];
  return int'(part);
endfunction

function automatic logic [63:0] pack_word(int a0i, int a0q, int a1i, int a1q);
  logic [63:0] word;
  word[15:0] = a0i[15:0];
  word[31:16] = a0q[15:0];
  word[47:32] = a1i[15:0];
  word[63:48] = a1q[15:0];
  return word;
endfunction

function automatic int nco_sin(int index);
  if (index <= 256)
    return quarter_wave[index];
  if (index <= 512)
    return quarter_wave[512 - index];
  if (index <= 768)
    return -quarter_wave[index - 512];
  return -quarter_wave[1024 - index];
endfunction

// Rotate and expand one antenna sample into t3 and t5
function automatic void expand_sample(int x_i, int x_q, logic [31:0] phase,
                                      output int t3_i, output int t3_q,
                                      output int t5_i, output int t5_q);
  int index;
  longint sine;
  longint cosine;
  longint u_i;
  longint u_q;
  longint power;
  longint power2;
  index = int'(phase >> 22);
  sine = nco_sin(index);
  cosine = nco_sin((index + 256) % 1024);
  u_i = sat16((longint'(x_i) * cosine - longint'(x_q) * sine) >>> 15);
  u_q = sat16((longint'(x_i) * sine + longint'(x_q) * cosine) >>> 15);
  power = (u_i * u_i + u_q * u_q) >> 16;
  power2 = (power * power) >> 15;
  t3_i = sat16((u_i * power) >>> 15);
  t3_q = sat16((u_q * power) >>> 15);
  t5_i = sat16((u_i * power2) >>> 15);
  t5_q = sat16((u_q * power2) >>> 15);
endfunction

// Seven-tap half-band around a centre sample
function automatic int half_band(int after3, int after1, int centre, int before1, int before3);
  longint sum;
  sum = -longint'(after3) + 9 * longint'(after1) + 16 * longint'(centre)
        + 9 * longint'(before1) - longint'(before3);
  return sat16(sum >>> 5);
endfunction

// Coefficient register index
function automatic int coef_index(int antenna, int order, int tap, int component);
  return ((2 * antenna + order) * MEM_TAPS + tap) * 2 + component;
endfunction
