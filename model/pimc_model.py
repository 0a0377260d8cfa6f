# Curlew-PIMC reference model

import collections
import math
import sys

WINDOW_LENGTH = 512
MEM_TAPS = 1
ANTENNAS = 2
ORDERS = 2

# The half-band output kept for Rx index n is centred on Tx sample
# 2n - TX_LAG. TX_LAG is half the Tx-to-subtractor latency in clk_core
# cycles, so its parity also selects which centres the decimator keeps.
TX_LAG = 15

HALFBAND_TAPS = (-1, 0, 9, 16, 9, 0, -1)

clip_counts = collections.Counter()


# Saturation

def saturate(value, bits, stage=None):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        clip_counts[stage, "high"] += 1
        return high
    if value < low:
        clip_counts[stage, "low"] += 1
        return low
    return value


def sat16(value, stage=None):
    return saturate(value, 16, stage)


def sat18(value, stage=None):
    return saturate(value, 18, stage)


# Word packing

def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_fields(fields, bits=16):
    word = 0
    for position, field in enumerate(fields):
        word |= to_unsigned(field, bits) << (position * bits)
    return word


def unpack_fields(word, count, bits=16):
    return tuple(to_signed(word >> (position * bits), bits) for position in range(count))


def pack_sample(sample):
    return pack_fields(sample)


def unpack_sample(word):
    return unpack_fields(word, 4)


def pack_basis(basis_word):
    return pack_fields(basis_word[0] + basis_word[1])


def unpack_basis(word):
    fields = unpack_fields(word, 8)
    return (fields[:4], fields[4:])


# Quarter-wave table

def quarter_entry(j):
    return math.floor(32767 * math.sin(math.pi * j / 512) + 0.5)


QUARTER_TABLE = tuple(quarter_entry(j) for j in range(257))


def sine(index):
    index &= 1023
    if index <= 256:
        return QUARTER_TABLE[index]
    if index <= 512:
        return QUARTER_TABLE[512 - index]
    if index <= 768:
        return -QUARTER_TABLE[index - 512]
    return -QUARTER_TABLE[1024 - index]


def cosine(index):
    return sine((index + 256) % 1024)


# NCO and rotator

def nco_phase(k, nco_word):
    return (k * nco_word) % (1 << 32)


def rotate(x_i, x_q, phase):
    index = phase >> 22
    c = cosine(index)
    s = sine(index)
    u_i = sat16((x_i * c - x_q * s) >> 15, "rotator")
    u_q = sat16((x_i * s + x_q * c) >> 15, "rotator")
    return u_i, u_q


# Expansion

def expand(u_i, u_q):
    p = (u_i * u_i + u_q * u_q) >> 16
    p2 = (p * p) >> 15
    t3_i = sat16((u_i * p) >> 15, "expansion")
    t3_q = sat16((u_q * p) >> 15, "expansion")
    t5_i = sat16((u_i * p2) >> 15, "expansion")
    t5_q = sat16((u_q * p2) >> 15, "expansion")
    return t3_i, t3_q, t5_i, t5_q


# Half-band filter

def halfband_output(stream, k):
    total = 0
    for offset, tap in enumerate(HALFBAND_TAPS):
        if tap and 0 <= k - offset < len(stream):
            total += tap * stream[k - offset]
    return sat16(total >> 5, "halfband")


def halfband(stream):
    return [halfband_output(stream, k) for k in range(len(stream))]


def kept_output_index(n, lag=TX_LAG):
    return 2 * n - lag + 3


# Tx path to basis stream

def tx_basis(tx, nco_word, rx_count, lag=TX_LAG):
    last = max(kept_output_index(rx_count - 1, lag) + 1, 0)
    padded = list(tx[:last]) + [(0, 0, 0, 0)] * max(last - len(tx), 0)

    # Rotate and expand each antenna
    terms = [[[] for _ in range(4)] for _ in range(ANTENNAS)]
    for k, sample in enumerate(padded):
        phase = nco_phase(k, nco_word)
        for antenna in range(ANTENNAS):
            u_i, u_q = rotate(sample[2 * antenna], sample[2 * antenna + 1], phase)
            for stream, term in zip(terms[antenna], expand(u_i, u_q)):
                stream.append(term)

    # Filter and decimate onto the Rx index
    basis = []
    for n in range(rx_count):
        k = kept_output_index(n, lag)
        if k < 0:
            basis.append(((0, 0, 0, 0), (0, 0, 0, 0)))
            continue
        basis.append(tuple(tuple(halfband_output(stream, k) for stream in terms[antenna])
                           for antenna in range(ANTENNAS)))
    return basis


# Coefficient layout

def coefficient_count(mem_taps=MEM_TAPS):
    return ANTENNAS * ORDERS * mem_taps * 2


def coef_index(antenna, order, tap, component, mem_taps=MEM_TAPS):
    return ((2 * antenna + order) * mem_taps + tap) * 2 + component


def delay_fields(register):
    return (register & 0x3F, (register >> 8) & 0x3F)


# Estimate and subtraction

def basis_term(basis, index, antenna, order):
    if index < 0:
        return 0, 0
    word = basis[index][antenna]
    return word[2 * order], word[2 * order + 1]


def estimate(basis, n, antenna, coefs, delay, mem_taps=MEM_TAPS):
    acc_i = 0
    acc_q = 0
    for order in range(ORDERS):
        for tap in range(mem_taps):
            psi_i, psi_q = basis_term(basis, n - delay - tap, antenna, order)
            w_i = coefs[coef_index(antenna, order, tap, 0, mem_taps)]
            w_q = coefs[coef_index(antenna, order, tap, 1, mem_taps)]
            acc_i += w_i * psi_i - w_q * psi_q
            acc_q += w_i * psi_q + w_q * psi_i
    return sat16(acc_i >> 16, "estimate"), sat16(acc_q >> 16, "estimate")


def subtract(sample, estimates):
    fields = []
    clipped = False
    for received, held in zip(sample, estimates):
        difference = received - held
        fields.append(sat16(difference, "subtractor"))
        clipped = clipped or fields[-1] != difference
    return tuple(fields), clipped


def cancel_with_clips(rx, basis, coefs, delays, mem_taps=MEM_TAPS, valid=None):
    output = []
    flags = []
    for n, sample in enumerate(rx):
        beat_valid = valid is None or valid[n]
        if not beat_valid:
            sample = (0, 0, 0, 0)
        estimates = []
        for antenna in range(ANTENNAS):
            estimates.extend(estimate(basis, n, antenna, coefs, delays[antenna], mem_taps))
        fields, clipped = subtract(sample, estimates)
        output.append(fields)

        # Only a beat that leaves with rx_out_valid high sets the flag
        flags.append(clipped and beat_valid)
    return output, flags


def cancel(rx, basis, coefs, delays, mem_taps=MEM_TAPS, valid=None):
    return cancel_with_clips(rx, basis, coefs, delays, mem_taps, valid)[0]


# STATUS.CLIP

class ClipFlag:
    def __init__(self):
        self.value = False

    # One clk_quarter edge, returning what a STATUS read taken at it sees
    def edge(self, clipped=False, read=False, run_zero=False, reset=False):
        seen = self.value
        if reset or run_zero:
            self.value = False
        elif clipped:
            self.value = True
        elif read:
            self.value = False
        return seen


def clip_flag_trace(flags, reads=(), run_zero=(), reset=()):
    flag = ClipFlag()
    seen = {}
    for n, clipped in enumerate(flags):
        value = flag.edge(clipped, n in reads, n in run_zero, n in reset)
        if n in reads:
            seen[n] = value
    return seen, flag.value


# Window capture and adaptation

def capture_window(basis, rx_out, start, delays):
    captured_basis = []
    for i in range(WINDOW_LENGTH):
        word = []
        for antenna in range(ANTENNAS):
            index = start + i - delays[antenna]
            word.append(basis[index][antenna] if index >= 0 else (0, 0, 0, 0))
        captured_basis.append(tuple(word))
    return captured_basis, list(rx_out[start:start + WINDOW_LENGTH])


def residual(captured_out, returned):
    return [tuple(sat16(r - y, "residual") for r, y in zip(out_word, return_word))
            for out_word, return_word in zip(captured_out, returned)]


def correlate(captured_basis, errors, mem_taps=MEM_TAPS):
    gradient = [0] * coefficient_count(mem_taps)
    for antenna in range(ANTENNAS):
        for order in range(ORDERS):
            for tap in range(mem_taps):
                g_i = 0
                g_q = 0

                # Skip the first taps, because the basis before the window is not held
                for i in range(tap, WINDOW_LENGTH):
                    psi = captured_basis[i - tap][antenna]
                    psi_i = psi[2 * order]
                    psi_q = psi[2 * order + 1]
                    e_i = errors[i][2 * antenna]
                    e_q = errors[i][2 * antenna + 1]
                    g_i += psi_i * e_i + psi_q * e_q
                    g_q += psi_i * e_q - psi_q * e_i
                gradient[coef_index(antenna, order, tap, 0, mem_taps)] = g_i
                gradient[coef_index(antenna, order, tap, 1, mem_taps)] = g_q
    return gradient


def update(coefs, gradient, step):
    return [sat18(w + (g >> (14 + step)), "update") for w, g in zip(coefs, gradient)]


def adapt_window(coefs, captured_basis, captured_out, returned, step, mem_taps=MEM_TAPS):
    errors = residual(captured_out, returned)
    gradient = correlate(captured_basis, errors, mem_taps)
    return errors, gradient, update(coefs, gradient, step)


def largest_eigenvalue(captured_basis, antenna, mem_taps=MEM_TAPS, iterations=200):
    columns = []
    for order in range(ORDERS):
        for tap in range(mem_taps):
            column = [0j] * tap
            for i in range(tap, WINDOW_LENGTH):
                word = captured_basis[i - tap][antenna]
                column.append(complex(word[2 * order], word[2 * order + 1]) / 2 ** 15)
            columns.append(column)
    matrix = [[sum(a.conjugate() * b for a, b in zip(left, right)) for right in columns]
              for left in columns]

    # Power iteration on the Hermitian correlation matrix
    vector = [1.0 + 0j] * len(columns)
    value = 0.0
    for _ in range(iterations):
        product = [sum(row[j] * vector[j] for j in range(len(vector))) for row in matrix]
        value = math.sqrt(sum(abs(x) ** 2 for x in product))
        if value == 0:
            return 0.0
        vector = [x / value for x in product]
    return value


def recommended_step(eigenvalue):
    return max(0, math.ceil(math.log2(4 * eigenvalue)))


# Pseudo-random source

class SplitMix64:
    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFFFFFFFFFF

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF
        return z ^ (z >> 31)

    def below(self, limit):
        return self.next() % limit

    def signed(self, bits):
        return to_signed(self.next(), bits)

    def between(self, low, high):
        return low + self.below(high - low + 1)


# Stability of the late update

# A window of 512 words of (+-P, +-P) has E = P^2 / 2^20, so P sets a exactly
def stability_magnitude(a, step):
    return round(math.sqrt(a * 2 ** (20 + step)))


STABILITY_CHANNEL = (8192, -5120)


def stability_run(a, windows=10, step=8, channel=STABILITY_CHANNEL, seed=11):
    # Use one tap, so the window's basis energy is the only eigenvalue
    mem_taps = 1
    magnitude = stability_magnitude(a, step)
    energy = WINDOW_LENGTH * 2 * magnitude ** 2 / 2 ** 30
    loop_gain = energy / 2 ** step

    target = [0] * coefficient_count(mem_taps)
    target[coef_index(0, 0, 0, 0, mem_taps)] = channel[0]
    target[coef_index(0, 0, 0, 1, mem_taps)] = channel[1]
    start_error = math.hypot(*channel)

    random = SplitMix64(seed)
    in_force = [0] * coefficient_count(mem_taps)
    pending = None
    rows = []
    for window in range(windows):
        w_i = in_force[coef_index(0, 0, 0, 0, mem_taps)]
        w_q = in_force[coef_index(0, 0, 0, 1, mem_taps)]
        rows.append((window, w_i, w_q, (channel[0] - w_i) / channel[0],
                     math.hypot(channel[0] - w_i, channel[1] - w_q) / start_error))

        # Build one window with a constant PIM channel
        basis = []
        uplink = []
        for _ in range(WINDOW_LENGTH):
            psi_i = magnitude if random.below(2) else -magnitude
            psi_q = magnitude if random.below(2) else -magnitude
            basis.append(((psi_i, psi_q, 0, 0), (0, 0, 0, 0)))
            uplink.append(tuple(random.between(-2048, 2047) for _ in range(4)))
        rx = []
        for n in range(WINDOW_LENGTH):
            pim_i, pim_q = estimate(basis, n, 0, target, 0, mem_taps)
            rx.append((sat16(uplink[n][0] + pim_i), sat16(uplink[n][1] + pim_q),
                       uplink[n][2], uplink[n][3]))

        # Capture with the coefficients in force
        rx_out = cancel(rx, basis, in_force, (0, 0), mem_taps)
        captured_basis, captured_out = capture_window(basis, rx_out, 0, (0, 0))
        _, gradient, _ = adapt_window(in_force, captured_basis, captured_out, uplink,
                                      step, mem_taps)

        # Apply the previous window's gradient after this capture
        if pending is not None:
            in_force = update(in_force, pending, step)
        pending = gradient
    return loop_gain, rows


def stability_recurrence(a, windows=10):
    errors = [1.0, 1.0]
    while len(errors) < windows:
        errors.append(errors[-1] - a * errors[-2])
    return errors[:windows]


def print_stability(cases=(0.25, 0.95, 1.0, 1.5), windows=10, out=sys.stdout):
    for a in cases:
        loop_gain, rows = stability_run(a, windows)
        magnitude = stability_magnitude(a, 8)
        h_i, h_q = (part / 2 ** 16 for part in STABILITY_CHANNEL)
        out.write(f"a = {loop_gain:.4f}, STEP 8, psi components +-{magnitude}, h = {h_i:.4f} {h_q:+.4f}j\n")
        out.write("  window      w_I      w_Q  (h-w)/h  |h-w|/|h|  recurrence\n")
        recurrence = stability_recurrence(loop_gain, windows)
        for (window, w_i, w_q, error, magnitude_error), expected in zip(rows, recurrence):
            out.write(f"  {window:6d} {w_i:8d} {w_q:8d} {error:8.4f} {magnitude_error:10.4f} {expected:11.4f}\n")


if __name__ == "__main__":
    print_stability()
