"""Generates the test cases in tests/cases from the bit-exact model"""

import argparse
import filecmp
import itertools
import os
import shutil
import sys
import tempfile
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import csi_model as m  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")
SKIP_TYPICAL = 0x0100


# Channel builders

def to_int16(channel):
    """Round complex values to 16-bit I and Q."""
    return (np.clip(np.round(channel.real), -32768, 32767)
            + 1j * np.clip(np.round(channel.imag), -32768, 32767))


def steering(u1, u2):
    """Array response over the 16 ports of one polarization for direction (u1, u2) in DFT bins."""
    n = np.arange(16)
    return np.exp(-2j * np.pi * (u1 * (n >> 2) + u2 * (n & 3)) / 16)


def multipath_report(rng, paths=4, amplitude=3000.0, noise=0.03):
    """Sixteen subbands of a few paths near the DFT grid with delays, cross-polar mixing and noise."""
    directions = rng.uniform(0, 16, size=(paths, 2))
    delays = rng.uniform(0, 0.25, size=paths)
    powers = np.sort(rng.exponential(size=paths))[::-1]
    polar = (rng.normal(size=(paths, 4, 2)) + 1j * rng.normal(size=(paths, 4, 2))) / np.sqrt(2)
    subbands = []
    for s in range(m.SUBBANDS):
        channel = np.zeros((4, 32), dtype=complex)
        for p in range(paths):
            gain = np.sqrt(powers[p]) * np.exp(-2j * np.pi * delays[p] * s)
            response = steering(*directions[p])
            for pol in range(2):
                channel[:, 16 * pol:16 * pol + 16] += gain * np.outer(polar[p, :, pol], response)
        channel += noise * (rng.normal(size=(4, 32)) + 1j * rng.normal(size=(4, 32)))
        scale = amplitude / np.sqrt(np.mean(np.abs(channel) ** 2))
        subbands.append(to_int16(channel * scale))
    return subbands


def orthogonal_report(rng):
    """Sixteen subbands whose rows are Walsh sequences under one common phase, so every pair skips."""
    walsh = np.array([[(-1) ** bin(r & c).count("1") for c in range(32)] for r in (1, 6, 11, 28)])
    subbands = []
    for s in range(m.SUBBANDS):
        phase = np.exp(2j * np.pi * rng.random(32))
        levels = np.array([4000.0, 3000.0, 2000.0, 1000.0]) * rng.uniform(0.8, 1.2)
        subbands.append(to_int16(levels[:, None] * walsh * phase[None, :]))
    return subbands


def rank1_full_scale_report(rng):
    """Rank-1 subbands with every I and Q of magnitude 20000 and up; subband 0 at the maximum."""
    subbands = [to_int16(np.full((4, 32), 32767 + 32767j))]
    for _ in range(m.SUBBANDS - 1):
        rows = (rng.choice([-1, 1], size=4) + 1j * rng.choice([-1, 1], size=4)) * rng.integers(20000, 32768, size=4)
        columns = rng.choice([-1, 1], size=32)
        subbands.append(to_int16(np.outer(rows, columns)))
    return subbands


def zero_row_report(rng):
    """Rank-1 subbands near the grid with row s mod 4 exactly zero."""
    subbands = []
    for s in range(m.SUBBANDS):
        rows = 3000 * np.exp(2j * np.pi * rng.random(4))
        columns = np.tile(steering(*rng.uniform(0, 16, size=2)), 2)
        channel = to_int16(np.outer(rows, columns))
        channel[s % 4] = 0
        subbands.append(channel)
    return subbands


def single_beam_report():
    """Antenna 0 = (16384, 0) on all 32 ports in every subband, other antennas zero."""
    channel = np.zeros((4, 32), dtype=complex)
    channel[0] = 16384
    return [channel] * m.SUBBANDS


def single_polarization_report():
    """Antenna 0 near (16384, 0) on the 16 ports of polarization 0 only, which saturates coefficient c_0."""
    channel = np.zeros((4, 32), dtype=complex)

    # Add a ripple of 48 along n1 because without it a group other than 0 wins the selection by rounding.
    channel[0, :16] = 16384 + 48 * (-1.0) ** (np.arange(16) >> 2)
    return [channel] * m.SUBBANDS


def off_broadside_report():
    """Line of sight at beam l=2, m=0 on four antennas with different gains, full scale."""
    gains = np.array([1.0, 0.8 * np.exp(0.7j), 0.6 * np.exp(-2.1j), 0.4 * np.exp(2.9j)])
    response = np.tile(steering(2, 0), 2)
    return [to_int16(23000 * np.outer(gains, response))] * m.SUBBANDS


def small_rows_report(rng):
    """Rows of norm 1 to 3 after scaling, the normalization's rounding edge at both signs, parallel rows of
    norm 1, then rank-1 and multipath subbands, for the largest skip fraction."""
    subbands = [np.zeros((4, 32), dtype=complex) for _ in range(4)]
    subbands[0][0, 0] = 4
    subbands[1][1, 17] = -4
    subbands[1][3, 2] = 4 + 4j
    subbands[2][2, 4] = 4 + 4j
    subbands[2][2, 30] = 4
    subbands[2][0, 31] = -4j
    subbands[3][0, 3] = 4000
    subbands[3][1, 9] = -4000
    subbands[3][2, 12] = 4
    subbands[3][3, 12] = 4
    for _ in range(4):
        rows = 3000 * np.exp(2j * np.pi * rng.random(4))
        columns = np.tile(steering(*rng.uniform(0, 16, size=2)), 2)
        subbands.append(to_int16(np.outer(rows, columns)))
    subbands += multipath_report(rng)[8:]
    return subbands


def single_pair_report(rng, amplitude=64.0):
    """Random subbands with rows 0 and 1 zero, or rows 0 and 2 zero, so that at skip fraction 0 every sweep
    rotates only pair (2, 3) or only pair (1, 3). Subbands s and s + 8 differ in kind, so every tile takes both.
    Rows this small still change in the sweeps after the first, so a subband that stops early changes the report."""
    subbands = []
    for s in range(m.SUBBANDS):
        zero = [0, 1] if (s + (s >> 3)) % 2 == 0 else [0, 2]
        channel = amplitude * (rng.normal(size=(4, 32)) + 1j * rng.normal(size=(4, 32))) / np.sqrt(2)
        channel[zero] = 0
        subbands.append(to_int16(channel))
    return subbands


def skip_margin(row_i, row_j, f):
    """F2 * P - (C2 << 32) of two scaled complex rows; the pair is skipped when it is positive."""
    c_re, c_im, n_i, n_j = m.correlate((row_i.real, row_i.imag), (row_j.real, row_j.imag))
    test = m.skip_pair(c_re, c_im, n_i, n_j, f)
    return f * f * test.p - (test.c2 << 32)


def approach_threshold(row, other, f, skip):
    """Step one element of row, then two at once, while the pair's margin moves nearer the skip threshold
    of f on the chosen side (a margin of 0 rotates)."""
    def distance(margin):
        wrong = margin <= 0 if skip else margin > 0
        return (wrong, abs(margin))

    steps = [(k, unit * size) for k in range(16) for unit in (1, 1j) for size in (-1, 1)]
    singles = [[step] for step in steps]
    doubles = [[first, second] for first, second in itertools.combinations(steps, 2) if first[0] != second[0]]
    best = distance(skip_margin(row, other, f))
    for moves in (singles, doubles):
        improved = True
        while improved:
            improved = False
            for move in moves:
                trial = row.copy()
                for k, change in move:
                    trial[k] += change
                score = distance(skip_margin(trial, other, f))
                if score < best:
                    best, row, improved = score, trial, True
    return row


def threshold_rows(rng, f, amplitude=2000.0):
    """A scaled 16-port row and two partners of it, one just rotated and one just skipped at fraction f,
    which differ by a few units."""
    other = np.round(amplitude * (rng.normal(size=16) + 1j * rng.normal(size=16)) / np.sqrt(2))
    free = rng.normal(size=16) + 1j * rng.normal(size=16)
    free -= np.vdot(other, free) / np.vdot(other, other) * other
    rho = f / 65536.0
    row = np.round(rho * np.exp(2j * np.pi * rng.random()) * other
                   + np.sqrt(1 - rho * rho) * np.linalg.norm(other) / np.linalg.norm(free) * free)
    rotated = approach_threshold(row, other, f, skip=False)
    skipped = approach_threshold(rotated, other, f, skip=True)
    return other, rotated, skipped


def skip_edge_report(rng, f):
    """Rows 0 and 1 on polarization 0 and rows 2 and 3 on polarization 1, so only pairs (0, 1) and (2, 3)
    correlate. Rows 1 and 3 are equal, and rows 0 and 2 put one pair just under and one just over the skip
    threshold, in turn."""
    subbands = []
    for s in range(m.SUBBANDS):
        other, rotated, skipped = threshold_rows(rng, f)
        first, second = (rotated, skipped) if s % 2 == 0 else (skipped, rotated)

        # Send four times the scaled value, which the loader's rounding returns exactly
        channel = np.zeros((4, 32), dtype=complex)
        channel[0, :16] = 4 * first
        channel[1, :16] = 4 * other
        channel[2, 16:] = 4 * second
        channel[3, 16:] = 4 * other
        subbands.append(channel)
    return subbands


# Case list

def case_list():
    """Each case as (name, description, [(subband channels, skip fraction), ...])."""
    cases = []

    rng = np.random.default_rng(101)
    cases.append(("workload", "One multipath report with the typical skip fraction 0x0100",
                  [(multipath_report(rng), SKIP_TYPICAL)]))

    rng = np.random.default_rng(102)
    cases.append(("back_to_back", "Two reports back to back, the second with orthogonal rows that finish in one sweep",
                  [(multipath_report(rng), SKIP_TYPICAL), (orthogonal_report(rng), SKIP_TYPICAL)]))

    rng = np.random.default_rng(103)
    cases.append(("six_sweeps", "One multipath report with skip fraction 0, so every subband runs six sweeps",
                  [(multipath_report(rng), 0)]))

    rng = np.random.default_rng(104)
    cases.append(("full_scale_rank1", "Rank-1 subbands with I and Q of 20000 and up, subband 0 all 32767",
                  [(rank1_full_scale_report(rng), SKIP_TYPICAL)]))

    rng = np.random.default_rng(105)
    report = multipath_report(rng)
    report[5] = np.zeros((4, 32))
    report[12] = np.zeros((4, 32))
    report[9] = np.zeros((4, 32))
    report[9][0, 3] = 4000
    cases.append(("all_zero", "A report with subbands 5 and 12 all zero and subband 9 a single element, "
                  "then a report entirely zero",
                  [(report, SKIP_TYPICAL), ([np.zeros((4, 32))] * m.SUBBANDS, SKIP_TYPICAL)]))

    rng = np.random.default_rng(106)
    cases.append(("zero_row", "Rank-1 subbands with row s mod 4 exactly zero",
                  [(zero_row_report(rng), SKIP_TYPICAL)]))

    cases.append(("line_of_sight", "One beam in all 16 subbands: antenna 0 flat at 16384, beam l=2 at full scale, "
                  "then antenna 0 flat on polarization 0 only",
                  [(single_beam_report(), SKIP_TYPICAL), (off_broadside_report(), SKIP_TYPICAL),
                   (single_polarization_report(), SKIP_TYPICAL)]))

    rng = np.random.default_rng(108)
    report = multipath_report(rng)
    cases.append(("config_change", "The same multipath report twice, with skip fractions 0x0100 and then 0x1000",
                  [(report, SKIP_TYPICAL), (report, 0x1000)]))

    rng = np.random.default_rng(109)
    cases.append(("small_rows", "Rows of norm 1 to 3, single elements at the normalization's rounding edge, "
                  "parallel rows of norm 1, rank-1 and multipath subbands, all at skip fraction 0xffff",
                  [(small_rows_report(rng), 0xFFFF)]))

    # Use a fraction whose square has bits in its low half, which 0x0100 and 0x1000 leave clear
    rng = np.random.default_rng(110)
    cases.append(("skip_edge", "Pairs just under and just over the skip threshold of fraction 0xa3d7, "
                  "one of each in every subband",
                  [(skip_edge_report(rng, 0xA3D7), 0xA3D7)]))

    rng = np.random.default_rng(111)
    cases.append(("single_pair", "Subbands with rows 0 and 1 or rows 0 and 2 zero at skip fraction 0, so that "
                  "each of the six sweeps rotates only pair (2, 3) or only pair (1, 3)",
                  [(single_pair_report(rng), 0)]))
    return cases


# Case writer

def write_lines(path, lines):
    """Write lines with a newline after each."""
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def info_lines(index, f, result):
    """Human-readable summary of one report."""
    selection = result.selection
    quantization = result.quantization
    lines = ["report %d skip_fraction 0x%04x" % (index, f)]
    for slot in result.slots:
        rotated = sum(1 for step in slot.jacobi.log if not step.test.skip)
        lines.append("report %d subband %d sweeps %d pairs_rotated %d rows r1 %d r2 %d"
                     % (index, slot.subband, slot.jacobi.sweeps, rotated, slot.r1, slot.r2))
    sweeps = [slot.jacobi.sweeps for slot in result.slots]
    lines.append("report %d sweeps total %d max %d" % (index, sum(sweeps), max(sweeps)))
    lines.append("report %d group %d q1 %d q2 %d orders %s beams %s cmd_data 0x%08x"
                 % (index, selection.group, selection.q1, selection.q2, selection.orders, selection.beams,
                    m.coeff_command(selection.beams)))
    lines.append("report %d jstar %s wideband_amplitudes %s %s"
                 % (index, quantization.jstar, quantization.amplitudes[0], quantization.amplitudes[1]))
    lines.append("report %d largest P0 0x%08x P1 0x%08x" % (index, max(result.p0), max(result.p1)))
    lines.append("report %d saturations %s" % (index, " ".join("%s %d" % item for item in result.saturations.items())))
    return lines


def write_case(folder, description, reports):
    """Run the model on every report of a case and write its files; returns the results."""
    os.makedirs(folder, exist_ok=True)
    beats = []
    skips = []
    report_lines = []
    chain = [[] for _ in range(m.TILES)]
    info = ["generated by model/gen_cases.py"]
    results = []
    for index, (channels, f) in enumerate(reports):
        report_beats = m.channel_to_beats(np.array(channels))
        result = m.run_report(report_beats, f)
        results.append(result)
        beats.extend("%016x" % b for b in report_beats)
        skips.append("%04x" % f)
        for n, word in enumerate(result.words):
            last = 1 if n == m.REPORT_WORDS - 1 else 0
            report_lines.append("%09x" % ((last << 32) | word))
        for tile in range(m.TILES):
            chain[tile].extend("%020x" % w for w in result.chain[tile])
        info.extend(info_lines(index, f, result))

    write_lines(os.path.join(folder, "ch.hex"), beats)
    write_lines(os.path.join(folder, "skip.hex"), skips)
    write_lines(os.path.join(folder, "rpt.hex"), report_lines)
    for tile in range(m.TILES):
        write_lines(os.path.join(folder, "chain_t%d.hex" % tile), chain[tile])
    write_lines(os.path.join(folder, "info.txt"), info)
    write_lines(os.path.join(folder, "README"), ["%s. Generated by model/gen_cases.py." % description])
    return results


def strongest_beam(result):
    """Beam with the largest layer 0 wideband power, ties to the lower index."""
    return max(range(m.BEAMS), key=lambda b: (result.p0[b], -b))


def rotations(slot):
    """Sweep and rows of every rotated pair of one slot."""
    return [(step.sweep, step.i, step.j) for step in slot.jacobi.log if not step.test.skip]


def check_case(name, results):
    """Stop if a case does not show what it is named for."""
    first = results[0]
    sweeps = [[slot.jacobi.sweeps for slot in result.slots] for result in results]
    expectations = {
        "back_to_back": lambda: sweeps[-1] == [1] * m.SUBBANDS,
        "six_sweeps": lambda: sweeps[0] == [6] * m.SUBBANDS,
        "all_zero": lambda: sweeps[0][5] == 1 and sweeps[0][12] == 1 and first.saturations["normalize"] > 0
        and results[1].words[1:] == [0] * 34,
        "line_of_sight": lambda: first.saturations["wideband"] == 0 and strongest_beam(first) == 0
        and strongest_beam(results[1]) == 32 and results[2].saturations["coefficient"] > 0,
        "config_change": lambda: sweeps[0] != sweeps[1],
        "small_rows": lambda: any(layer.e == 19 for slot in first.slots for layer in slot.layers)
        and first.saturations["normalize"] > 0 and max(sweeps[0][4:8]) > 1,
        "skip_edge": lambda: all([step.test.skip for step in slot.jacobi.log[:2]] in ([False, True], [True, False])
                                 for slot in first.slots),
        "single_pair": lambda: all(rotations(slot) in ([(k, 2, 3) for k in range(6)], [(k, 1, 3) for k in range(6)])
                                   for slot in first.slots)
        and len({rotations(slot)[0][1] for slot in first.slots}) == 2,
    }
    if name in expectations and not expectations[name]():
        raise SystemExit("case %s does not show its condition: sweeps %s" % (name, sweeps))


def generate(root):
    """Write every case under root."""
    for name, description, reports in case_list():
        start = time.time()
        results = write_case(os.path.join(root, name), description, reports)
        check_case(name, results)
        sweeps = [sum(slot.jacobi.sweeps for slot in result.slots) for result in results]
        print("case %-16s %d report(s), sweeps per report %s, %.1f s" % (name, len(reports), sweeps, time.time() - start))


def compare(committed, fresh):
    """List the files that differ between two case trees."""
    differences = []
    comparison = filecmp.dircmp(committed, fresh)
    stack = [("", comparison)]
    while stack:
        prefix, node = stack.pop()
        differences += ["only in committed: " + os.path.join(prefix, n) for n in node.left_only]
        differences += ["missing from committed: " + os.path.join(prefix, n) for n in node.right_only]
        for n in node.common_files:
            if not filecmp.cmp(os.path.join(node.left, n), os.path.join(node.right, n), shallow=False):
                differences.append("differs: " + os.path.join(prefix, n))
        stack += [(os.path.join(prefix, n), sub) for n, sub in node.subdirs.items()]
    return sorted(differences)


def main():
    parser = argparse.ArgumentParser(description="Generate the model test cases.")
    parser.add_argument("--out", default=CASES, help="folder to write the cases into")
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare with --out")
    args = parser.parse_args()

    if not args.check:
        generate(args.out)
        return 0

    # Compare a fresh generation with the committed tree
    if not os.path.isdir(args.out):
        print("FAIL: %s does not exist" % args.out)
        return 1
    fresh = tempfile.mkdtemp(prefix="csi_cases_")
    print("regenerating into %s" % fresh)
    try:
        generate(fresh)
        differences = compare(args.out, fresh)
    finally:
        shutil.rmtree(fresh)
    for line in differences:
        print(line)
    if differences:
        print("FAIL: %d file(s) in %s differ from the generator" % (len(differences), args.out))
        return 1
    print("PASS: %s matches the generator" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
