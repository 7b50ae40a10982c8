"""Sacele-CSI model tests"""

import math
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import csi_model as m  # noqa: E402

SKIP_TYPICAL = 0x0100


# Channel helpers

def to_int16(channel):
    """Round a complex array to 16-bit I and Q."""
    return (np.clip(np.round(channel.real), -32768, 32767)
            + 1j * np.clip(np.round(channel.imag), -32768, 32767))


def to_matrix(channel):
    """Convert a complex (4, 32) channel into a (2, 4, 32) int64 matrix."""
    return np.stack([channel.real, channel.imag]).astype(np.int64)


def random_channel(rng, rank, amplitude):
    """Random complex 4x32 channel of the given rank with elements of about amplitude."""
    left = rng.normal(size=(4, rank)) + 1j * rng.normal(size=(4, rank))
    right = rng.normal(size=(rank, 32)) + 1j * rng.normal(size=(rank, 32))
    channel = left @ right
    return to_int16(channel * amplitude / np.sqrt(np.mean(np.abs(channel) ** 2)))


def rank1_channel(rng, magnitude):
    """Rank-1 channel with every element of the given magnitude and random phases."""
    rows = np.exp(2j * np.pi * rng.random(4))
    columns = np.exp(2j * np.pi * rng.random(32))
    return to_int16(magnitude * np.outer(rows, columns))


def precoder(slot, layer):
    """Unit precoder w = conj(normalized row) of one layer as a complex vector."""
    row = slot.matrix[:, slot.r1 if layer == 0 else slot.r2]
    w = np.conj(row[0] + 1j * row[1]) / 32768.0
    norm = np.linalg.norm(w)
    return w / norm if norm else w


def alignment(a, b):
    """Magnitude of the normalized inner product of two complex vectors."""
    return abs(np.vdot(a, b)) / (np.linalg.norm(a) * np.linalg.norm(b))


def svd_vectors(matrix):
    """Right singular vectors (rows) and singular values of a (2, 4, 32) matrix."""
    _, values, vh = np.linalg.svd(matrix[0] + 1j * matrix[1])
    return np.conj(vh), values


def report_beats(channels):
    """Beats of one report from 16 complex channels."""
    return m.channel_to_beats(np.array(channels))


def beam_vector(beam):
    """DFT vector of a beam over the 16 ports of one polarization."""
    l, mm = beam >> 4, beam & 15
    n = np.arange(16)
    return np.exp(2j * np.pi * (l * (n >> 2) + mm * (n & 3)) / 16)


def reported_precoder(words, layer):
    """Wideband precoder of one layer rebuilt from the report codes of subband 0."""
    fields = m.decode_report(words)
    jstar = fields["jstar"][layer]
    w = np.zeros(32, dtype=complex)
    for j in range(8):
        code = fields["codes"][0][layer][j]
        wideband = 1.0 if j == jstar else 2.0 ** (-(7 - fields["amplitudes"][layer][j]) / 2)
        if fields["amplitudes"][layer][j] == 0 and j != jstar:
            continue
        subband = 1.0 if code & 8 else 1 / math.sqrt(2)
        phase = np.exp(1j * np.pi * (code & 7) / 4) if j != jstar else 1.0
        pol, i = j >> 2, j & 3
        w[16 * pol:16 * pol + 16] += wideband * subband * phase * beam_vector(fields["beams"][i])
    return w / np.linalg.norm(w)


def check(condition, message):
    """Fail with message unless condition holds."""
    assert condition, message


# Tests against floating point

def test_svd_random():
    rng = np.random.default_rng(11)
    print("check: random full-rank and rank-2 channels against numpy.linalg.svd right singular vectors")
    for rank in (4, 2):
        for f in (SKIP_TYPICAL, 0):
            worst = [1.0, 1.0]
            sweeps = []
            for _ in range(60):
                scaled = m.scale_matrix(to_matrix(random_channel(rng, rank, 6000)))
                slot = m.process_slot(scaled, f)
                vectors, _ = svd_vectors(scaled)
                sweeps.append(slot.jacobi.sweeps)
                for layer in range(2):
                    worst[layer] = min(worst[layer], alignment(vectors[layer], precoder(slot, layer)))
            print("  rank %d f=0x%04x: worst |v_svd^H w| layer 0 %.7f layer 1 %.7f, sweeps %d..%d"
                  % (rank, f, worst[0], worst[1], min(sweeps), max(sweeps)))
            check(worst[0] > 0.999 and worst[1] > 0.999, "singular vectors differ from the SVD")


def test_rank1_scales():
    rng = np.random.default_rng(12)
    print("check: rank-1 channel at several input scales is never skipped and matches the SVD")
    for magnitude in (8, 64, 512, 4096, 20000):
        channel = rank1_channel(rng, magnitude)
        scaled = m.scale_matrix(to_matrix(channel))
        slot = m.process_slot(scaled, SKIP_TYPICAL)
        vectors, _ = svd_vectors(scaled)
        first = slot.jacobi.log[0]
        gain = alignment(vectors[0], precoder(slot, 0))
        residual = sum(slot.norms) - slot.norms[slot.r1]
        print("  |h| %5d: pair (0,1) of sweep 1 skipped=%s, sweeps %d, |v_svd^H w| %.9f, energy off layer 0 %.2e"
              % (magnitude, first.test.skip, slot.jacobi.sweeps, gain, residual / sum(slot.norms)))
        check(not first.test.skip, "parallel rows were skipped")
        check(gain > 1 - max(0.1 / (magnitude / 4) ** 2, 1e-6), "rank-1 vector differs from the SVD")


def test_line_of_sight():
    print("check: off-broadside line of sight h(n1) = exp(-j 2 pi 2 n1 / 16) peaks at beam l=2 (not 14) with a high |H w|")
    n1 = np.arange(32) % 16 >> 2
    los = np.exp(-2j * np.pi * 2 * n1 / 16)
    gains = np.array([1.0, 0.8 * np.exp(0.7j), 0.6 * np.exp(-2.1j), 0.4 * np.exp(2.9j)])
    for amplitude in (6000, 23000):
        channel = to_int16(amplitude * np.outer(gains, los))
        result = m.run_report(report_beats([channel] * 16), SKIP_TYPICAL)
        selection = result.selection
        peak = max(range(m.BEAMS), key=lambda b: (result.p0[b], -b))
        strongest = selection.beams[result.quantization.jstar[0] & 3]
        h = channel / np.linalg.norm(channel, 2)
        gain_model = np.linalg.norm(h @ precoder(result.slots[0], 0))
        gain_report = np.linalg.norm(h @ reported_precoder(result.words, 0))
        print("  |h| %d: strongest wideband beam %d (l=%d m=%d), P0[l=2] %d, P0[l=14] %d"
              % (amplitude, peak, peak >> 4, peak & 15, result.p0[32], result.p0[224]))
        print("  |h| %d: group (q1,q2)=(%d,%d) beams %s, reported strongest beam %d (l=%d m=%d)"
              % (amplitude, selection.q1, selection.q2, selection.beams, strongest, strongest >> 4, strongest & 15))
        print("  |h| %d: |H w| / sigma1 model precoder %.6f, reported precoder %.6f"
              % (amplitude, gain_model, gain_report))
        check(peak == 32 and result.p0[224] < result.p0[32] // 1000, "line of sight beam is not l=2, m=0")
        check(gain_model > 0.9999 and gain_report > 0.99, "precoder gain too low")


def test_one_beam_full_scale():
    print("check: antenna 0 = (16384, 0) on all 32 ports in 16 subbands keeps every wideband sum below 2^32")
    channel = np.zeros((4, 32), dtype=complex)
    channel[0, :] = 16384
    result = m.run_report(report_beats([channel] * 16), SKIP_TYPICAL)
    peak0 = max(result.p0)
    peak1 = max(result.p1)
    print("  largest P0 %d (%.4f of 2^32), largest P1 %d, wideband saturations %d"
          % (peak0, peak0 / 2 ** 32, peak1, result.saturations["wideband"]))
    gain = abs(np.sum(reported_precoder(result.words, 0)[:32])) / math.sqrt(32)
    print("  beam 0 power per subband %d (2^27 = %d), group scores 0..3 %s"
          % (int(result.slots[0].powers[0, 0]), 1 << 27, result.selection.scores[:4]))
    print("  group %d beams %s picked, reported precoder gain %.6f" % (result.selection.group, result.selection.beams, gain))
    check(result.saturations["wideband"] == 0 and peak0 < 2 ** 32 - 1, "a wideband field saturated")
    peak = max(range(m.BEAMS), key=lambda b: (result.p0[b], -b))
    check(peak == 0 and result.selection.q1 == 0, "strongest beam is not 0 or group outside q1 = 0")
    check(gain > 0.99, "precoder gain too low")


def test_all_zero():
    print("check: all-zero subbands skip every pair, stay zero and give zero codes")
    rng = np.random.default_rng(13)
    channels = [random_channel(rng, 4, 3000) for _ in range(16)]
    channels[5] = np.zeros((4, 32), dtype=complex)
    result = m.run_report(report_beats(channels), SKIP_TYPICAL)
    zero = result.slots[5]
    print("  zero subband inside a report: sweeps %d, rows zero %s, power sum %d"
          % (zero.jacobi.sweeps, not zero.matrix.any(), int(zero.powers.sum())))
    check(zero.jacobi.sweeps == 1 and all(step.test.skip for step in zero.jacobi.log), "zero subband not skipped")
    check(not zero.matrix.any() and not zero.powers.any(), "zero subband produced values")
    check(all(result.coefs[5][l][j] == (0, 0) for l in range(2) for j in range(8)), "zero subband has coefficients")

    result = m.run_report(report_beats([np.zeros((4, 32))] * 16), SKIP_TYPICAL)
    fields = m.decode_report(result.words)
    print("  zero report: words %s, group %d, orders %s"
          % ([hex(w) for w in result.words[:3]], result.selection.group, fields["orders"]))
    check(result.words[1:] == [0] * 34, "zero report has nonzero codes")
    check(result.selection.group == 0 and fields["orders"] == [0, 1, 2, 3], "zero report tie rule")
    check(result.words[0] == m.combination_index([0, 1, 2, 3]) << 4, "zero report word 0")


def test_zero_row():
    print("check: rank-1 channel with a zero row keeps the row zero and matches the SVD")
    rng = np.random.default_rng(14)
    for zero_row in range(4):
        channel = rank1_channel(rng, 5000)
        channel[zero_row] = 0
        scaled = m.scale_matrix(to_matrix(channel))
        slot = m.process_slot(scaled, SKIP_TYPICAL)
        vectors, _ = svd_vectors(scaled)
        skipped = all(step.test.skip for step in slot.jacobi.log if zero_row in (step.i, step.j))
        gain = alignment(vectors[0], precoder(slot, 0))
        print("  zero row %d: pairs with it skipped %s, row still zero %s, sweeps %d, |v_svd^H w| %.7f"
              % (zero_row, skipped, not slot.jacobi.matrix[:, zero_row].any(), slot.jacobi.sweeps, gain))
        check(skipped and not slot.jacobi.matrix[:, zero_row].any(), "zero row changed")
        check(gain > 0.99999, "rank-1 vector differs from the SVD")


def test_single_pair_sweeps():
    print("check: with two zero rows and skip fraction 0, each of the six sweeps rotates the one remaining pair")
    rng = np.random.default_rng(21)
    for zero_rows, pair in (((0, 1), (2, 3)), ((0, 2), (1, 3))):
        for amplitude in (64, 3000):
            channel = random_channel(rng, 4, amplitude)
            channel[list(zero_rows)] = 0
            scaled = m.scale_matrix(to_matrix(channel))
            slot = m.process_slot(scaled, 0)
            vectors, _ = svd_vectors(scaled)
            rotated = [(step.sweep, step.i, step.j) for step in slot.jacobi.log if not step.test.skip]
            zero = not slot.jacobi.matrix[:, list(zero_rows)].any()
            gain = [alignment(vectors[layer], precoder(slot, layer)) for layer in range(2)]
            pairs = sorted({(i, j) for _, i, j in rotated})
            print("  rows %s zero, |h| %4d: sweeps %d, rotated %s, rows still zero %s, |v_svd^H w| %.7f %.7f"
                  % (zero_rows, amplitude, slot.jacobi.sweeps, pairs, zero, *gain))
            check(slot.jacobi.sweeps == 6 and rotated == [(k, *pair) for k in range(6)], "one rotation per sweep")
            check(zero and min(gain) > 0.999, "zero rows changed or vectors differ from the SVD")


def test_full_scale_rank1():
    print("check: full-scale rank-1 channels (components of 20000 and up) against the SVD, saturation count")
    rng = np.random.default_rng(15)
    totals = {"rotate": 0, "normalize": 0}
    worst = 1.0

    # Build one all-maximum channel and fifteen random-sign ones
    channels = [to_int16(np.full((4, 32), 32767 + 32767j))]
    for _ in range(15):
        sign_rows = rng.choice([-1, 1], size=4) + 1j * rng.choice([-1, 1], size=4)
        sign_columns = rng.choice([-1, 1], size=32)
        level = rng.integers(20000, 32768, size=4)
        channels.append(to_int16(np.outer(sign_rows * level, sign_columns)))

    for channel in channels:
        scaled = m.scale_matrix(to_matrix(channel))
        slot = m.process_slot(scaled, SKIP_TYPICAL)
        vectors, _ = svd_vectors(scaled)
        worst = min(worst, alignment(vectors[0], precoder(slot, 0)))
        for key in totals:
            totals[key] += slot.saturations[key]
    print("  16 subbands: worst |v_svd^H w| %.7f, saturated rotation outputs %d, saturated normalized outputs %d"
          % (worst, totals["rotate"], totals["normalize"]))
    check(worst > 0.99999, "full-scale rank-1 vector differs from the SVD")
    check(totals["rotate"] == 0, "rotation saturated")

    # Run the same channels without the loader scaling to show what it prevents
    unscaled = sum(m.process_slot(to_matrix(channel), SKIP_TYPICAL).saturations["rotate"] for channel in channels)
    print("  same channels without the 1/4 loader scaling: saturated rotation outputs %d" % unscaled)
    check(unscaled > 0, "unscaled full-scale input did not saturate")


# Datapath bounds

def test_cordic_bounds():
    print("check: CORDIC x and y stay within 20-bit signed, angles and cs/sn against floating point")
    rng = np.random.default_rng(16)
    edge = [-65536, -65535, -32768, -1, 0, 1, 32767, 65535]
    inputs = [(cr, ci, ni, nj) for cr in edge for ci in edge for ni in (0, 1, 65535) for nj in (0, 1, 65535)]
    for _ in range(4000):
        cr, ci = (int(v) for v in rng.integers(-65536, 65536, size=2))
        ni, nj = (int(v) for v in rng.integers(0, 65536, size=2))
        inputs.append((cr, ci, ni, nj))
    largest = 0
    angle_error = [0.0, 0.0]
    theta_error = 0.0
    unit_error = 0
    for cr, ci, ni, nj in inputs:
        result = m.cordic(cr, ci, ni, nj)
        largest = max(largest, result.max_xy)
        unit_error = max(unit_error, abs(result.cs ** 2 + result.sn ** 2 - 16384 ** 2) / 16384 ** 2,
                         abs(result.ec ** 2 + result.es ** 2 - 16384 ** 2) / 16384 ** 2)
        size = cr * cr + ci * ci
        if size >= 1 << 20:
            phi = math.atan2(ci, cr) * m.ANGLE_MOD / (2 * math.pi)
            error = abs((result.phi - phi + m.ANGLE_MOD / 2) % m.ANGLE_MOD - m.ANGLE_MOD / 2)
            angle_error[size >= 1 << 30] = max(angle_error[size >= 1 << 30], error)
        if (ni - nj) ** 2 + 4 * result.y2 ** 2 >= 1 << 30:
            theta = math.atan2(2 * result.y2, ni - nj) / 2 * m.ANGLE_MOD / (2 * math.pi)
            theta_error = max(theta_error, abs((result.theta - theta + (1 << 16)) % (1 << 17) - (1 << 16)))
    print("  %d inputs: largest |x|,|y| %d (20-bit signed limit %d), worst |e|^2 error %.2e"
          % (len(inputs), largest, (1 << 19) - 1, unit_error))
    print("  worst phi error %.1f LSB for |c| in [2^10, 2^15), %.1f LSB for |c| >= 2^15, theta (mod 180 deg) %.1f LSB"
          % (angle_error[0], angle_error[1], theta_error))
    check(largest < 1 << 19, "CORDIC exceeds 20-bit signed")
    check(angle_error[1] < 8 and theta_error < 4 and unit_error < 2e-3, "CORDIC accuracy")


def test_datapath_bounds():
    print("check: correlation sums fit 40-bit signed and projection t fits 36-bit signed on extreme rows")
    rng = np.random.default_rng(17)
    rows = [np.full((2, 32), 32767), np.full((2, 32), -32768),
            np.stack([np.full(32, -32768), np.full(32, 32767)])]
    rows += [rng.integers(-32768, 32768, size=(2, 32)) for _ in range(200)]
    largest_c = 0
    largest_t = 0
    for a in rows:
        for b in rows[:3]:
            c_re, c_im, n_i, n_j = m.correlate(a, b)
            largest_c = max(largest_c, abs(c_re), abs(c_im), n_i, n_j)
        largest_t = max(largest_t, int(np.abs(m.project_all(a)).max()))
    print("  largest correlation term %d (2^%.2f), largest |t| %d (2^%.2f)"
          % (largest_c, math.log2(largest_c), largest_t, math.log2(largest_t)))
    check(largest_c < 1 << 39 and largest_t < 1 << 35, "datapath bound exceeded")

    rng = np.random.default_rng(18)
    peak = 0
    for _ in range(100):
        slot = m.process_slot(m.scale_matrix(to_matrix(random_channel(rng, 4, 20000))), SKIP_TYPICAL)
        peak = max(peak, int(np.abs(m.project_all(slot.matrix[:, slot.r1])).max()), int(slot.powers.max()))
    print("  normalized rows: largest |t| or beam power %d (2^%.2f)" % (peak, math.log2(peak)))
    check(peak <= 1 << 31, "normalized projection exceeds 2^31")


# Encoding and exact rules

def test_loader_scaling():
    print("check: loader scaling rounds ties away from zero and keeps [-8192, 8192]")
    cases = {-32768: -8192, 32767: 8192, 2: 1, -2: -1, 1: 0, -1: 0, 6: 2, -6: -2, 5: 1}
    for value, expected in cases.items():
        beat = m.pack_beat([value, 0, 0, value])
        scaled = m.unpack_beat(m.scale_beat(beat))
        check(scaled[0] == expected and scaled[3] == expected, "scale of %d" % value)
    print("  %d values checked" % len(cases))


def test_skip_threshold():
    print("check: skip test compares |c|^2 with f^2 Ni Nj exactly at the boundary")
    f = SKIP_TYPICAL
    n = 1 << 15
    c = n * f >> 16
    at = m.skip_pair(c, 0, n, n, f)
    below = m.skip_pair(c - 1, 0, n, n, f)
    print("  Ni = Nj = %d, f = 0x%04x: c = %d skipped %s, c = %d skipped %s" % (n, f, c, at.skip, c - 1, below.skip))
    check(not at.skip and below.skip, "skip boundary")
    check(m.skip_pair(5, 5, 0, 100, 0).skip, "zero norm must skip")


def test_phase_and_amplitude_rules():
    print("check: 8PSK sectors, wideband amplitude thresholds and combination index")
    for sector in range(8):
        for offset in (-0.99, -0.5, 0.0, 0.5, 0.99):
            angle = (sector + offset * 0.5) * math.pi / 4
            z = (round(1e6 * math.cos(angle)), round(1e6 * math.sin(angle)))
            check(m.phase_8psk(*z) == sector, "phase sector %d offset %.2f" % (sector, offset))
    check(m.phase_8psk(0, 0) == 0, "zero phase")
    peak = 1 << 30
    for k in range(1, 8):
        threshold = -(-peak * m.INV_SQRT2_Q16 // (1 << (23 - k)))
        check(m.wideband_amplitude(threshold, peak) == k, "amplitude code %d" % k)
        check(m.wideband_amplitude(threshold - 1, peak) == k - 1, "amplitude code below %d" % k)
    check(m.wideband_amplitude(0, 1 << 30) == 0 and m.wideband_amplitude(5, 0) == 0, "amplitude code 0")
    indices = sorted(m.combination_index(c) for c in m.COMBINATIONS)
    check(indices == list(range(1820)), "combination index is not a bijection onto 0..1819")
    print("  40 phase points, 7 amplitude thresholds, 1820 combinations checked")


def test_chain_words():
    print("check: tile chain words (order, fields) and the entry point agree with the full report")
    rng = np.random.default_rng(19)
    channels = [random_channel(rng, 4, 3000) for _ in range(16)]
    beats = report_beats(channels)
    result = m.run_report(beats, SKIP_TYPICAL)
    matrices = m.load_report(beats)
    tile = 3
    words = m.tile_chain_words(tile, [matrices[tile], matrices[8 + tile]], SKIP_TYPICAL, result.selection.beams)
    check(words == result.chain[tile], "tile_chain_words differs from run_report")
    kinds = [m.decode_word(w)["kind"] for w in words]
    expected = ([1] * 256 + [2]) * 2 + [3] * 16
    check(kinds == expected, "insertion order")
    subbands = [m.decode_word(w)["subband"] for w in words]
    check(subbands == [3] * 257 + [11] * 257 + [3] * 8 + [11] * 8, "subband fields")
    word = m.coef_word(9, 1, 2, (-1, 2), (-32768, 32767))
    check(word == (3 << 78) | (9 << 72) | (1 << 71) | (2 << 69) | 0x7FFF8000_0002FFFF, "COEF layout")
    check(m.beam_word(15, 255, 1, 2) == (1 << 78) | (15 << 72) | (255 << 64) | (2 << 32) | 1, "BEAM layout")
    print("  tile %d: %d words, kinds and subbands in order, BEAM and COEF layouts checked" % (tile, len(words)))


def test_six_sweep_report_time():
    print("check: a six-sweep report (skip fraction 0) is modelled in well under a minute")
    rng = np.random.default_rng(20)
    beats = report_beats([random_channel(rng, 4, 3000) for _ in range(16)])
    start = time.time()
    result = m.run_report(beats, 0)
    elapsed = time.time() - start
    sweeps = [slot.jacobi.sweeps for slot in result.slots]
    print("  sweeps %s, %.2f s" % (sweeps, elapsed))
    check(sweeps == [6] * 16 and elapsed < 20, "six-sweep report")


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    passed = 0
    failed = 0
    for name, test in tests:
        print("running %s" % name)
        try:
            test()
            passed += 1
        except AssertionError as error:
            failed += 1
            print("FAILED %s: %s" % (name, error))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
