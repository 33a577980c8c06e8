#!/usr/bin/env python3
# ===========================================================================
# gen_vectors.py -- half-band unit test vectors from the model
# ===========================================================================
"""Writes stimulus.txt and expected.txt for tb_halfband.sv.

Every line is a list of hexadecimal fields. Stimulus lines: "0 N" holds
reset for N cycles, "1 N" leaves N idle cycles, "2 TAG FS D0..D7" drives one
input sample (then seven idle cycles), "3 GAP TAG FS D0..D7" drives one
input sample and then GAP - 1 idle cycles, so that a reset line after it is
sampled GAP + 1 cycles after the sample. Expected lines: "0" starts the output
of the segment after a reset, "2 TAG FS D0..D7" is one output sample. Data
words are {I[15:0], Q[15:0]} of antennas 0 to 7.
"""

import argparse
import pathlib
import sys

import numpy as np

REPO = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPO))

from model import halfband  # noqa: E402

ANTENNAS = 8
FULL_SCALE = 32767
DRAIN = 40
COEFFS = (-13, 168, -717, 2102, -5040, 10889, -23914, 82061)


# ---------------------------------------------------------------------------
# Independent reference
# ---------------------------------------------------------------------------

def reference(x):
    """Direct form of the half-band rule for one component of one antenna.
    Returns the output samples and the unsaturated even sums."""
    def past(m):
        return int(x[m]) if m >= 0 else 0

    out, sums = [], []
    for n in range(len(x)):
        total = sum(c * (past(n - i) + past(n - 15 + i)) for i, c in enumerate(COEFFS))
        value = (total + (1 << 16)) >> 17
        sums.append(value)
        out.append(min(FULL_SCALE, max(-FULL_SCALE - 1, value)))
        out.append(past(n - 7))
    return out, sums


# ---------------------------------------------------------------------------
# Segments
# ---------------------------------------------------------------------------

def overshoot_window(sign):
    """Sixteen samples whose symmetric pairs all add in the sign of their
    coefficient, so z[2n] for the last sample runs far past full scale."""
    window = np.zeros(16, dtype=np.int64)
    for i, coeff in enumerate(COEFFS):
        level = FULL_SCALE if sign * np.sign(coeff) > 0 else -FULL_SCALE - 1
        window[15 - i] = level
        window[i] = level
    return window


def segment(rng, length, kind):
    i = rng.integers(-32768, 32768, size=(ANTENNAS, length))
    q = rng.integers(-32768, 32768, size=(ANTENNAS, length))
    if kind == "overshoot":
        for antenna in range(ANTENNAS):
            for start in range(0, length - 16, 20):
                sign = 1 if (start // 20 + antenna) % 2 == 0 else -1
                i[antenna, start:start + 16] = overshoot_window(sign)
                q[antenna, start:start + 16] = overshoot_window(-sign)
    elif kind == "boundary":
        # A constant input passes exactly, and a dip of three at one tap of a
        # negative coefficient moves the even output one step further out.
        levels = (32767, -32768, -32767, 32766, 32767, -32768, 0, 1)
        for antenna, level in enumerate(levels):
            i[antenna] = level
            q[antenna] = -level - 1
            step = -3 if level > 0 else 3
            for start in range(24, length - 16, 18):
                i[antenna, start] += step
                q[antenna, start] -= step
    elif kind == "extremes":
        i = rng.choice([-32768, -32767, 32767], size=(ANTENNAS, length))
        q = rng.choice([-32768, 0, 32767], size=(ANTENNAS, length))

    frame = 16
    offset = int(rng.integers(0, frame))
    frame_start = np.array([(n + offset) % frame == 0 for n in range(length)], dtype=np.int64)
    if kind == "random_tags":
        tag = rng.integers(0, 2, size=length)
    else:
        # the bank flips at frame starts, as after a swap
        tag = np.cumsum(frame_start) % 2
    return i, q, tag, frame_start


# kind, input samples, idle cycles before the first one, cycles from the last
# sample to the reset that cuts the segment short (0 for none), idle cycles
# added between samples (none, at random, or wide before every sample).
# Segments without added idle cycles take a sample every eighth cycle, the
# closest spacing allowed. Three resets land in the middle of the pair reads
# (cycles 2 and 4) or between the two outputs of a pair (cycle 16), and the
# segments after them start with stale extremes or random samples still in
# the history. The first of these segments waits longer than a pair sequence
# before its first sample, so that a sequence left running through the reset
# would show as an output with no input.
PLAN = (
    ("random",      60, 0, 0, None),
    ("boundary",    80, 4, 0, None),
    ("overshoot",   80, 5, 0, None),
    ("random",      37, 3, 9, None),
    ("extremes",    50, 7, 0, None),
    ("random_tags", 45, 1, 9, "random"),
    ("random",      30, 2, 0, "random"),
    ("extremes",    40, 0, 4, None),
    ("random",      10, 11, 16, None),
    ("extremes",    12, 2, 2, None),
    ("random",      24, 0, 0, "wide"),
)


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

def word(i, q):
    return f"{((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF):08x}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)
    stimulus, expected = [], []
    saturated_high = saturated_low = 0
    edges = set()
    gap_count = wide_count = 0

    previous_cut = 0
    for kind, length, lead, cut, gaps in PLAN:
        reset_cycles = 3 + int(rng.integers(0, 4))
        if previous_cut and previous_cut < 9:
            reset_cycles = 1
        stimulus.append(f"0 {reset_cycles:x}")
        expected.append("0")
        if lead:
            stimulus.append(f"1 {lead:x}")

        i, q, tag, frame_start = segment(rng, length, kind)
        z_i = halfband.interpolate(i)
        z_q = halfband.interpolate(q)

        for antenna in range(ANTENNAS):
            for component, z in ((i, z_i), (q, z_q)):
                direct, sums = reference(component[antenna])
                if list(z[antenna]) != direct:
                    sys.exit(f"gen_vectors: model and reference differ ({kind}, antenna {antenna})")
                saturated_high += sum(value > FULL_SCALE for value in sums)
                saturated_low += sum(value < -FULL_SCALE - 1 for value in sums)
                edges.update(value for value in sums if abs(value) in (FULL_SCALE, FULL_SCALE + 1,
                                                                      FULL_SCALE + 2))

        for n in range(length):
            words = " ".join(word(i[a, n], q[a, n]) for a in range(ANTENNAS))
            if cut and cut != 9 and n == length - 1:
                stimulus.append(f"3 {cut - 1:x} {tag[n]:x} {frame_start[n]:x} {words}")
            else:
                stimulus.append(f"2 {tag[n]:x} {frame_start[n]:x} {words}")
            if gaps == "random" and rng.random() < 0.5:
                stimulus.append(f"1 {int(rng.integers(1, 10)):x}")
                gap_count += 1
            elif gaps == "wide" and n < length - 1:
                stimulus.append(f"1 {int(rng.integers(20, 120)):x}")
                wide_count += 1
        for m in range(2 * length):
            words = " ".join(word(z_i[a, m], z_q[a, m]) for a in range(ANTENNAS))
            expected.append(f"2 {tag[m // 2]:x} {frame_start[m // 2]:x} {words}")

        if not cut:
            stimulus.append(f"1 {DRAIN:x}")
        previous_cut = cut

    missing = {FULL_SCALE, FULL_SCALE + 1, -FULL_SCALE, -FULL_SCALE - 1, -FULL_SCALE - 2} - edges
    if missing:
        sys.exit(f"gen_vectors: saturation edges not reached: {sorted(missing)}")
    if saturated_high < 10 or saturated_low < 10 or gap_count < 10 or wide_count < 10:
        sys.exit(f"gen_vectors: weak coverage ({saturated_high} high and {saturated_low} low "
                 f"saturated outputs, {gap_count} gaps, {wide_count} wide gaps)")

    (args.out / "stimulus.txt").write_text("\n".join(stimulus) + "\n")
    (args.out / "expected.txt").write_text("\n".join(expected) + "\n")
    print(f"gen_vectors: {len(stimulus)} stimulus lines, {len(expected)} expected lines, "
          f"{saturated_high} + {saturated_low} saturated sums")


if __name__ == "__main__":
    main()
