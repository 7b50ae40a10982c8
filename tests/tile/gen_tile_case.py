#!/usr/bin/env python3
"""Write the stimulus and expected chain words of one tile bench case from the model."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import csi_model as model  # noqa: E402


def random_matrix(rng, scale):
    """Raw 16-bit channel matrix (2, 4, 32) with Gaussian entries of the given deviation."""
    values = rng.normal(0.0, scale, size=(2, 4, 32))
    return np.clip(np.round(values), -32768, 32767).astype(np.int64)


def rank_one(rng, amplitude):
    """Full-scale rank-1 matrix: every row a multiple of one vector."""
    vector = rng.normal(0.0, 1.0, size=32) + 1j * rng.normal(0.0, 1.0, size=32)
    gains = rng.normal(0.0, 1.0, size=4) + 1j * rng.normal(0.0, 1.0, size=4)
    full = np.outer(gains, vector)
    full *= amplitude / np.max(np.abs(np.concatenate([full.real.ravel(), full.imag.ravel()])))
    matrix = np.stack([full.real, full.imag])
    return np.clip(np.round(matrix), -32768, 32767).astype(np.int64)


def special_matrix(rng, kind):
    """Matrices for the corner cases of the arithmetic."""
    if kind == "random":
        return random_matrix(rng, 8000.0)
    if kind == "strong":
        return random_matrix(rng, 20000.0)
    if kind == "weak":
        return random_matrix(rng, rng.choice([0.4, 2.0, 30.0]))
    if kind == "rank1":
        return rank_one(rng, 32767.0)
    if kind == "zero":
        return np.zeros((2, 4, 32), dtype=np.int64)
    if kind == "zero_row":
        matrix = random_matrix(rng, 8000.0)
        matrix[:, rng.integers(4)] = 0
        return matrix
    if kind == "two_zero_rows":
        matrix = random_matrix(rng, 8000.0)
        rows = rng.choice(4, size=2, replace=False)
        matrix[:, rows] = 0
        return matrix
    if kind in ("zero_rows_0_1", "zero_rows_0_2"):
        matrix = random_matrix(rng, 8000.0)
        matrix[:, [0, int(kind[-1])]] = 0
        return matrix
    if kind == "orthogonal":
        n = np.arange(32)
        rows = [np.exp(2j * np.pi * k * n / 32) for k in (0, 3, 7, 11)]
        full = 12000.0 * np.array(rows)
        return np.round(np.stack([full.real, full.imag])).astype(np.int64)
    if kind == "equal_rows":
        matrix = random_matrix(rng, 8000.0)
        matrix[:, 1] = matrix[:, 0]
        matrix[:, 3] = -matrix[:, 2]
        return matrix
    if kind == "extreme":
        matrix = rng.choice([-32768, 32767, 0, 1, -1], size=(2, 4, 32)).astype(np.int64)
        return matrix
    raise ValueError(kind)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tile", type=int, default=3)
    parser.add_argument("--reports", type=int, default=2)
    parser.add_argument("--kinds", default="random")
    parser.add_argument("--fractions", default="256")
    parser.add_argument("--sweeps", type=int, default=0, help="fail unless every subband runs this many sweeps in the model")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    kinds = args.kinds.split(",")
    fractions = [int(f, 0) for f in args.fractions.split(",")]
    os.makedirs(args.out, exist_ok=True)

    beats = []
    params = []
    words = []
    sweeps = []
    for report in range(args.reports):
        f = fractions[report % len(fractions)]
        slots = []
        for slot in range(2):
            kind = kinds[(2 * report + slot) % len(kinds)]
            raw = special_matrix(rng, kind)
            raw_beats = model.matrix_to_beats(raw)
            scaled_beats = [model.scale_beat(b) for b in raw_beats]
            slots.append(model.beats_to_matrix(scaled_beats))
            for w, beat in enumerate(scaled_beats):
                beats.append((slot << 70) | (w << 64) | beat)
            sweeps.append(model.jacobi(slots[-1], f).sweeps)
        group = int(rng.integers(16))
        orders = sorted(rng.choice(16, size=4, replace=False))
        beams = [model.group_beams(group)[n] for n in orders]
        params.append((f << 32) | model.coeff_command(beams))
        words.extend(model.tile_chain_words(args.tile, slots, f, beams))

    with open(os.path.join(args.out, "beats.hex"), "w") as handle:
        handle.writelines("%018x\n" % b for b in beats)
    with open(os.path.join(args.out, "params.hex"), "w") as handle:
        handle.writelines("%012x\n" % p for p in params)
    with open(os.path.join(args.out, "words.hex"), "w") as handle:
        handle.writelines("%020x\n" % w for w in words)
    with open(os.path.join(args.out, "info.txt"), "w") as handle:
        handle.write("tile %d reports %d words %d sweeps %s\n" % (args.tile, args.reports, len(words), sweeps))
    print("case %s: tile %d, %d reports, %d words, sweeps %s" % (args.out, args.tile, args.reports, len(words), sweeps))

    # Refuse a case that misses the sweep count it was made for
    if args.sweeps and any(s != args.sweeps for s in sweeps):
        raise SystemExit("case %s: a subband runs other than %d sweeps in the model" % (args.out, args.sweeps))


if __name__ == "__main__":
    main()
