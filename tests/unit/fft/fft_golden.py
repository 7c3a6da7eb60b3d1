#!/usr/bin/env python3
"""Vector files of the FFT unit testbench, from the reference model and the acquisition cases.

Every window that the loader can produce stays inside the 16-bit bound, and its expected values
come from model/rumilly_model.py. Windows written straight into a bank with full-range points
leave the bound, so each result keeps only its low 16 bits; their values come from the arithmetic
below, which is first checked against the reference model on every loaded window."""

import argparse
import math
import os
import random
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import rumilly_model as model  # noqa: E402

POINTS = 512
COSINE = [int(v) for v in model.TWIDDLE_COS]
SINE = [int(v) for v in model.TWIDDLE_SIN]

# committed acquisition cases and the polarization of each that the bench loads
SHARED_CASES = (("basic", "x"), ("noise", "x"), ("ties", "y"), ("saturate", "y"))


def keep16(value):
    return ((value + 32768) & 0xFFFF) - 32768


def complex_product(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def forward(points):
    x = list(points)
    for t in range(9):
        span = 256 >> t
        for i in range(POINTS):
            if i & span:
                continue
            e = (i % span) << t
            a, b = x[i], x[i + span]
            product = complex_product((a[0] - b[0], a[1] - b[1]), (COSINE[e], -SINE[e]))
            x[i] = ((a[0] + b[0] + 1) >> 1, (a[1] + b[1] + 1) >> 1)
            x[i + span] = (keep16((product[0] + 16384) >> 15), keep16((product[1] + 16384) >> 15))
    return x


def pilot_multiply(points, pilot_words):
    result = []
    for p, x in enumerate(points):
        half = (pilot_words[model.bit_reverse(p >> 1, 8)] >> (32 * (p & 1))) & 0xFFFFFFFF
        product = complex_product(x, model.pilot_parts(half))
        result.append((keep16((product[0] + 16384) >> 15), keep16((product[1] + 16384) >> 15)))
    return result


def inverse(points):
    x = list(points)
    for t in range(9):
        span = 1 << t
        for i in range(POINTS):
            if i & span:
                continue
            e = (i % span) << (8 - t)
            a, b = x[i], x[i + span]
            u = complex_product(b, (COSINE[e], SINE[e]))
            x[i] = tuple(keep16((a[j] * 16384 + u[j] + 16384) >> 15) for j in range(2))
            x[i + span] = tuple(keep16((a[j] * 16384 - u[j] + 16384) >> 15) for j in range(2))
    return x


def reference_chain(points, pilot_words):
    """Forward, multiply and inverse by the reference model, as lists of (re, im)."""
    real = np.array([p[0] for p in points], dtype=np.int64)
    imag = np.array([p[1] for p in points], dtype=np.int64)
    steps = []
    real, imag = model.forward_transform(real, imag)
    steps.append(list(zip(real.tolist(), imag.tolist())))
    real, imag = model.pilot_multiply(real, imag, pilot_words)
    steps.append(list(zip(real.tolist(), imag.tolist())))
    real, imag = model.inverse_transform(real, imag)
    steps.append(list(zip(real.tolist(), imag.tolist())))
    return steps


def pack_point(point):
    return ((point[1] & 0xFFFF) << 16) | (point[0] & 0xFFFF)


def bank_words(points):
    return [sum(pack_point(points[8 * address + slot]) << (32 * slot) for slot in range(8))
            for address in range(64)]


def window_points(capture_i, capture_q, window):
    """Points of window 0 to 3 of one polarization, as the loader writes them."""
    words = capture_q if window & 1 else capture_i
    samples = model.samples_from_words(words)[512 * window:512 * (window + 1)]
    if window & 1:
        return [(0, s * model.LOAD_SCALE) for s in samples]
    return [(s * model.LOAD_SCALE, 0) for s in samples]


def read_case_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def random_samples(rng, count):
    return [rng.randint(-8, 7) for _ in range(count)]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def make_cases(rng):
    """Each case: name, capture words of I and Q (or None), directly loaded points per window (or
    None), pilot store words, and whether the inverse transform runs alone."""
    cases = []

    for name, polarization in SHARED_CASES:
        folder = ROOT / "tests" / "cases" / name
        pilot = model.pilot_store_from_axi(read_case_hex(folder / "pilot.hex"))
        cases.append((f"{name}_{polarization}", read_case_hex(folder / f"lane_{polarization}i.hex"),
                      read_case_hex(folder / f"lane_{polarization}q.hex"), None, pilot, False))

    # random samples, random full-range pilot words
    words = [rng.getrandbits(64) for _ in range(256)]
    cases.append(("capture_random", model.words_from_samples(random_samples(rng, 2048)),
                  model.words_from_samples(random_samples(rng, 2048)), None, words, False))

    # full-range points and pilot words, outside the plan's range
    points = [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(POINTS)] for _ in range(4)]
    words = [rng.getrandbits(64) for _ in range(256)]
    cases.append(("direct_random", None, None, points, words, False))

    corner = [(-32768, -32768)] * POINTS
    alternating = [((-32768, 32767) if n & 1 else (32767, -32768)) for n in range(POINTS)]
    sparse = [(-32768, -32768) if n % 97 == 0 else (0, 0) for n in range(POINTS)]
    ramp = [(((n * 2731) % 65536) - 32768, ((n * 6007) % 65536) - 32768) for n in range(POINTS)]
    corner_words = [0x8000800080008000] * 128 + [rng.getrandbits(64) for _ in range(128)]
    cases.append(("direct_corner", None, None, [corner, alternating, sparse, ramp], corner_words, False))

    # the inverse transform alone, on full-range points
    large = [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(POINTS)]
    points = [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(POINTS)] for _ in range(3)]
    cases.append(("inverse_only", None, None, points + [large], words, True))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)

    write_hex(os.path.join(args.out, "twiddle.hex"),
              [((SINE[e] & 0xFFFF) << 16) | (COSINE[e] & 0xFFFF) for e in range(256)], 8)
    for e in range(256):
        angle = 2 * math.pi * e / 512
        if (COSINE[e], SINE[e]) != (model.round_half_away(16384 * math.cos(angle)),
                                    model.round_half_away(16384 * math.sin(angle))):
            raise SystemExit(f"twiddle {e} differs from the plan's formula")

    cases = make_cases(rng)
    with open(os.path.join(args.out, "cases.txt"), "w") as listing:
        for number, (name, capture_i, capture_q, direct, pilot_words, inverse_only) in enumerate(cases):
            prefix = os.path.join(args.out, f"case{number}")
            listing.write(f"{number} {name} {0 if direct is None else 1} {int(inverse_only)}\n")
            write_hex(prefix + "_pilot.hex", pilot_words, 16)
            if direct is None:
                write_hex(prefix + "_capture_i.hex", capture_i, 16)
                write_hex(prefix + "_capture_q.hex", capture_q, 16)
            for window in range(4):
                points = window_points(capture_i, capture_q, window) if direct is None else direct[window]
                if inverse_only:
                    steps = [points, points, inverse(points)]
                else:
                    transformed = forward(points)
                    multiplied = pilot_multiply(transformed, pilot_words)
                    steps = [transformed, multiplied, inverse(multiplied)]
                if direct is None and steps != reference_chain(points, pilot_words):
                    raise SystemExit(f"{name} window {window}: arithmetic differs from the reference model")
                write_hex(f"{prefix}_w{window}_input.hex", bank_words(points), 64)
                write_hex(f"{prefix}_w{window}_forward.hex", bank_words(steps[0]), 64)
                write_hex(f"{prefix}_w{window}_pilot.hex", bank_words(steps[1]), 64)
                write_hex(f"{prefix}_w{window}_output.hex", [pack_point(p) for p in steps[2]], 8)
    with open(os.path.join(args.out, "case_count.hex"), "w") as handle:
        handle.write(f"{len(cases):x}\n")


if __name__ == "__main__":
    main()
