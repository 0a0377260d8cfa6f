# Curlew-PIMC model self-checks

import decimal
import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pimc_model as model

PI = decimal.Decimal("3.14159265358979323846264338327950288419716939937510")


def precise_sine(angle):
    term = angle
    total = angle
    power = 1
    while abs(term) > decimal.Decimal(10) ** -40:
        term = -term * angle * angle / ((power + 1) * (power + 2))
        total += term
        power += 2
    return total


def test_quarter_table_values():
    decimal.getcontext().prec = 50
    for j in range(257):
        exact = decimal.Decimal(32767) * precise_sine(PI * j / 512) + decimal.Decimal("0.5")
        assert model.QUARTER_TABLE[j] == int(exact.to_integral_value(rounding=decimal.ROUND_FLOOR)), j
    assert model.QUARTER_TABLE[0] == 0
    assert model.QUARTER_TABLE[128] == 23170
    assert model.QUARTER_TABLE[256] == 32767


def test_quarter_wave_symmetry():
    for i in range(1024):
        assert model.sine(i) == model.sine((512 - i) % 1024), i
        assert model.sine((i + 512) % 1024) == -model.sine(i), i
        assert model.cosine(i) == model.sine((i + 256) % 1024), i
        assert model.cosine(i) == model.cosine((1024 - i) % 1024), i
        radius = model.sine(i) ** 2 + model.cosine(i) ** 2
        assert abs(radius - 32767 ** 2) < 2 * 32767, i
    assert [model.sine(i) for i in (0, 256, 512, 768)] == [0, 32767, 0, -32767]
    assert [model.cosine(i) for i in (0, 256, 512, 768)] == [32767, 0, -32767, 0]


def test_nco_phase():
    assert model.nco_phase(0, 0x12345678) == 0
    assert model.nco_phase(3, 0x80000001) == 0x80000003
    assert model.nco_phase(1 << 10, 1 << 22) == 0
    assert model.rotate(1000, -2000, 0) == ((1000 * 32767) >> 15, (-2000 * 32767) >> 15)


def test_saturation_corners():
    assert model.sat16(32768) == 32767
    assert model.sat16(-32769) == -32768
    assert model.sat16(-32768) == -32768
    assert model.sat18(131072) == 131071
    assert model.sat18(-131073) == -131072

    # Rotator at 45 degrees
    assert model.rotate(32767, 32767, 128 << 22) == (0, 32767)
    assert model.rotate(-32768, -32768, 128 << 22) == (0, -32768)
    assert model.rotate(-32768, -32768, 0) == (-32767, -32767)

    # Expansion at both corners
    assert model.expand(-32768, -32768) == (-32768, -32768, -32768, -32768)
    assert model.expand(32767, 32767) == (32765, 32765, 32763, 32763)
    assert model.expand(0, 0) == (0, 0, 0, 0)

    # Half-band at both limits
    high = [-32768, 0, 32767, 32767, 32767, 0, -32768]
    low = [32767, 0, -32768, -32768, -32768, 0, 32767]
    assert model.halfband(high)[6] == 32767
    assert model.halfband(low)[6] == -32768

    # Estimate and subtractor
    coefs = [0] * model.coefficient_count()
    coefs[model.coef_index(0, 0, 0, 0)] = 65536
    basis = [((-32768, 0, 0, 0), (0, 0, 0, 0))]
    assert model.estimate(basis, 0, 0, coefs, 0) == (-32768, 0)
    assert model.cancel([(32767, 0, 0, 0)], basis, coefs, (0, 0)) == [(32767, 0, 0, 0)]
    coefs = [131071] * model.coefficient_count()
    basis = [((32767, 32767, 32767, 32767), (-32768, -32768, -32768, -32768))] * 2
    assert model.estimate(basis, 1, 0, coefs, 0) == (0, 32767)
    assert model.estimate(basis, 1, 1, coefs, 0) == (0, -32768)
    assert model.cancel([(-32768, -32768, 32767, 32767)] * 2, basis, coefs, (0, 0))[1] == (-32768, -32768, 32767, 32767)

    # Residual and update
    assert model.residual([(32767, -32768, 0, 0)], [(-32768, 32767, 0, 0)]) == [(32767, -32768, 0, 0)]
    assert model.update([131071, -131072, 5, 5], [1 << 40, -(1 << 40), -1, (1 << 14) - 1], 0) == [131071, -131072, 4, 5]
    assert model.update([0, 0], [-(1 << 20), (1 << 20) + 1], 2) == [-16, 16]


def test_halfband_hand_cases():
    assert model.halfband([32, 0, 0, 0, 0, 0, 0, 0]) == [-1, 0, 9, 16, 9, 0, -1, 0]
    assert model.halfband([1, 0, 0, 0, 0, 0, 0]) == [-1, 0, 0, 0, 0, 0, -1]
    assert model.halfband([100] * 8) == [-4, -4, 25, 75, 103, 103, 100, 100]
    assert model.halfband([-64, 64, 0, 0, 0, 0, 0, 0]) == [2, -2, -18, -14, 14, 18, 2, -2]


def test_decimation_phase():
    lag = 7
    nco_word = 0
    ramp = [(0, 0, 0, 0)] * 40
    samples = list(ramp)

    # Put one impulse on a kept centre and one beside it
    samples[2 * 10 - lag] = (32767, 0, 0, 0)
    samples[2 * 15 - lag + 1] = (0, 0, 32767, 0)
    basis = model.tx_basis(samples, nco_word, 20, lag)

    u = (32767 * 32767) >> 15
    p = (u * u) >> 16
    t3 = (u * p) >> 15
    t5 = (u * ((p * p) >> 15)) >> 15
    antenna0 = [word[0] for word in basis]
    antenna1 = [word[1] for word in basis]
    assert [n for n, word in enumerate(antenna0) if any(word)] == [10]
    assert antenna0[10] == ((16 * t3) >> 5, 0, (16 * t5) >> 5, 0)
    assert [n for n, word in enumerate(antenna1) if any(word)] == [14, 15, 16, 17]
    assert [word[0] for word in antenna1[14:18]] == [(-t3) >> 5, (9 * t3) >> 5, (9 * t3) >> 5, (-t3) >> 5]


def test_packing():
    word = model.pack_basis(((1, 2, 3, 4), (5, 6, 7, -1)))
    assert word == 0xFFFF_0007_0006_0005_0004_0003_0002_0001
    assert model.unpack_basis(word) == ((1, 2, 3, 4), (5, 6, 7, -1))
    assert model.pack_sample((-1, 0, -32768, 32767)) == 0x7FFF_8000_0000_FFFF
    assert model.unpack_sample(0x7FFF_8000_0000_FFFF) == (-1, 0, -32768, 32767)
    assert model.delay_fields(0x3F05) == (5, 63)


def test_coefficient_index():
    indices = [model.coef_index(a, o, m, c) for a in range(2) for o in range(2)
               for m in range(model.MEM_TAPS) for c in range(2)]
    assert indices == list(range(model.coefficient_count()))
    assert model.coef_index(0, 1, 0, 0, 2) == 4
    assert model.coef_index(1, 0, 1, 1, 2) == 11
    assert model.coef_index(1, 1, 2, 1, 3) == 23


def test_delay_and_memory_taps():
    taps = 2
    basis = [((n + 1, 0, 0, 0), (100 * (n + 1), 0, 0, 0)) for n in range(80)]
    coefs = [0] * model.coefficient_count(taps)
    coefs[model.coef_index(0, 0, 1, 0, taps)] = 65536
    coefs[model.coef_index(1, 0, 0, 0, taps)] = 65536
    assert model.estimate(basis, 20, 0, coefs, 5, taps) == (20 - 5 - 1 + 1, 0)
    assert model.estimate(basis, 5, 0, coefs, 5, taps) == (0, 0)
    assert model.estimate(basis, 70, 1, coefs, 63, taps) == (100 * 8, 0)
    assert model.estimate(basis, 62, 1, coefs, 63, taps) == (0, 0)


def test_invalid_rx_beat():
    basis = [((1000, -2000, 0, 0), (0, 0, 0, 0))] * 2
    coefs = [0] * model.coefficient_count()
    coefs[model.coef_index(0, 0, 0, 0)] = 32768
    rx = [(500, 500, 7, -7)] * 2
    assert model.cancel(rx, basis, coefs, (0, 0), valid=[True, False]) == [(0, 1500, 7, -7), (-500, 1000, 0, 0)]


def constant_channel(level):
    tx = [(level,) * 4] * 200
    coefs = [0] * model.coefficient_count()
    coefs[model.coef_index(0, 0, 0, 0)] = -131072
    coefs[model.coef_index(1, 0, 0, 0)] = -131072
    return model.tx_basis(tx, 0, 80)[40:], coefs


def test_clip_each_lane():
    for level, edge, expected in ((16000, 32767, -7626), (-16000, -32768, 7630)):
        basis, coefs = constant_channel(level)
        assert model.estimate(basis, 20, 0, coefs, 0) == (expected, expected)
        assert model.estimate(basis, 20, 1, coefs, 0) == (expected, expected)
        for lane in range(4):
            rx = [(1000, -1000, 2000, -2000)] * 8
            rx[5] = tuple(edge if index == lane else value for index, value in enumerate(rx[5]))
            output, flags = model.cancel_with_clips(rx, basis, coefs, (0, 0))
            assert flags == [False] * 5 + [True] + [False] * 2, (level, lane)
            assert output[5][lane] == edge

            # A difference of exactly full scale is not a clip
            rx[5] = tuple(edge + expected if index == lane else value for index, value in enumerate(rx[5]))
            output, flags = model.cancel_with_clips(rx, basis, coefs, (0, 0))
            assert not any(flags) and output[5][lane] == edge, (level, lane)


def test_clip_held_estimate():
    basis, coefs = constant_channel(32767)
    assert [model.estimate(basis, 20, antenna, coefs, 0) for antenna in range(2)] == [(-32768, -32768)] * 2
    rx = [(-5000, -6000, -7000, -8000)] * 6
    valid = [True, True, False, False, True, True]
    output, flags = model.cancel_with_clips(rx, basis, coefs, (0, 0), valid=valid)
    assert output[2] == output[3] == (32767,) * 4
    assert output[0] == (27768, 26768, 25768, 24768)
    assert not any(flags)

    # The same zero beat with rx_in_valid high clips
    rx[3] = (0, 0, 0, 0)
    output, flags = model.cancel_with_clips(rx, basis, coefs, (0, 0))
    assert flags == [False, False, False, True, False, False]


def test_clip_flag_edges():
    clips = [False, True, False, False, True, False, True, True, False, False]

    # Held across clean beats, returned by a read, cleared by it
    seen, final = model.clip_flag_trace(clips[:4], reads={3})
    assert seen == {3: True} and not final

    # A clip at the reading edge is kept for the next read
    seen, final = model.clip_flag_trace(clips[:6], reads={4, 5})
    assert seen == {4: True, 5: True} and not final
    seen, final = model.clip_flag_trace([False, True, False], reads={1, 2})
    assert seen == {1: False, 2: True} and not final

    # RUN = 0 and rst_n win over a clip at the same edge
    for clear in ("run_zero", "reset"):
        seen, final = model.clip_flag_trace(clips[:8], reads={9}, **{clear: {7}})
        assert not final, clear
        seen, final = model.clip_flag_trace(clips[:7], **{clear: {5}})
        assert final, clear
        seen, final = model.clip_flag_trace(clips, reads={9}, **{clear: {6}})
        assert seen == {9: True} and not final, clear


def test_correlator_hand_case():
    captured = [((0, 0, 0, 0), (0, 0, 0, 0))] * model.WINDOW_LENGTH
    captured[0] = ((3, 4, 0, 0), (0, 0, 0, 0))
    errors = [(0, 0, 0, 0)] * model.WINDOW_LENGTH
    errors[1] = (5, -2, 0, 0)
    gradient = model.correlate(captured, errors, 2)
    assert gradient[model.coef_index(0, 0, 1, 0, 2)] == 3 * 5 + 4 * -2
    assert gradient[model.coef_index(0, 0, 1, 1, 2)] == 3 * -2 - 4 * 5
    assert sum(abs(g) for g in gradient) == 7 + 26


def test_r10_window_edge():
    captured = [((0, 0, 0, 0), (0, 0, 0, 0))] * model.WINDOW_LENGTH
    captured[511] = ((1200, -3400, 560, -780), (-32768, 32767, 900, -100))
    errors = [(0, 0, 0, 0)] * model.WINDOW_LENGTH
    errors[0] = (1000, -1000, 500, -500)
    gradient = model.correlate(captured, errors, 2)
    for antenna in range(2):
        for order in range(2):
            for component in range(2):
                assert gradient[model.coef_index(antenna, order, 1, component, 2)] == 0
    assert not any(gradient)


def test_stability_quarter():
    a = 0.25
    loop_gain, rows = model.stability_run(a)
    assert abs(loop_gain - a) < 1e-3
    signed = [row[3] for row in rows]
    assert all(later <= earlier for earlier, later in zip(signed, signed[1:]))
    assert min(signed) >= 0
    assert signed[-1] < 0.03
    for error, expected in zip(signed, model.stability_recurrence(loop_gain)):
        assert abs(error - expected) < 0.01


def test_stability_near_one():
    for a in (0.95, 1.0):
        loop_gain, rows = model.stability_run(a)
        signed = [row[3] for row in rows]
        assert min(signed) < -0.5, a
        assert max(abs(error) for error in signed[6:]) > 0.7, a
        for error, expected in zip(signed, model.stability_recurrence(loop_gain)):
            assert abs(error - expected) < 0.01, a


def test_stability_diverges():
    a = 1.5
    loop_gain, rows = model.stability_run(a)
    signed = [row[3] for row in rows]
    assert abs(loop_gain - a) < 1e-3
    assert abs(signed[-1]) > 3
    assert max(abs(error) for error in signed[-3:]) > max(abs(error) for error in signed[:5])


def test_adaptation_with_memory_taps():
    taps = 2
    random = model.SplitMix64(7)
    tx = [tuple(random.signed(16) >> random.between(0, 3) for _ in range(4)) for _ in range(1100)]
    basis = model.tx_basis(tx, 0x1D2C4A57, 540)
    channel = [random.between(-20000, 20000) for _ in range(model.coefficient_count(taps))]
    delays = (3, 9)
    rx = [tuple(model.estimate(basis, n, antenna, channel, delays[antenna], taps)[component]
                for antenna in range(2) for component in range(2)) for n in range(540)]

    # Repeat one window with an immediate update, which must shrink the residual
    coefs = [0] * model.coefficient_count(taps)
    powers = []
    for _ in range(10):
        rx_out = model.cancel(rx, basis, coefs, delays, taps)
        captured_basis, captured_out = model.capture_window(basis, rx_out, 20, delays)
        errors, _, coefs = model.adapt_window(coefs, captured_basis, captured_out,
                                              [(0, 0, 0, 0)] * model.WINDOW_LENGTH, 4, taps)
        powers.append(sum(part * part for word in errors for part in word))
    assert all(later < earlier for earlier, later in zip(powers, powers[1:]))
    assert powers[-1] < 0.01 * powers[0]


TESTS = [value for name, value in sorted(globals().items())
         if name.startswith("test_") and callable(value)]


def main():
    passed = 0
    failed = 0
    for test in TESTS:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc(limit=2, file=sys.stdout)
            continue
        passed += 1
        print(f"pass {test.__name__}")

    # Show the late-update result
    print()
    model.print_stability()
    print()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
