#!/usr/bin/env python3
# ===========================================================================
# gen_vectors.py -- predistorter unit test vectors from the model
# ===========================================================================
"""Writes core.txt, table.txt and expected.txt for tb_predistorter.sv.

core.txt drives clk_core, one command a line (opcode, then hexadecimal
fields):
  0 N                      reset for N cycles
  1 N                      N idle cycles
  2 N                      wait until the table side has finished N commands
  3 BANK TERM CFG          set TERM[term] of one bank
  4 BANK SOURCE GAIN SHIFT set the envelope gain and shift of one bank
  5 TAG FS XI XQ CI CQ GAP one sample, then GAP idle cycles (at least 3)
table.txt drives tbl_clk:
  0 N                      wait until the core side has sent N samples
  1 ADDR WE DATA           write DATA to ADDR of the terms in WE
  2 FROM TO WE             read FROM, then write it to TO with tbl_copy
  3 ADDR D0..D7            read ADDR and compare tbl_rdata of every term
expected.txt holds "TAG FS YI YQ" for every sample in order. Samples that a
reset catches in flight are skipped by the testbench, not here.
"""

import argparse
import pathlib
import sys

import numpy as np

REPO = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPO))

from model import predistorter as pd  # noqa: E402
from model.tile import encode_term  # noqa: E402

GAIN_MIN = -(1 << 16)
GAIN_MAX = (1 << 16) - 1
EDGE_SAMPLES = (32767, -32768, -32767, 16384, -16384, 1, -1, 0)
EDGE_GAINS = (GAIN_MIN, GAIN_MAX, -GAIN_MAX, 16384, -16384, 0, 1, -1)

# Samples of the old bank still in flight after a swap clear the pipeline
# well within this many later samples.
DRAIN_SAMPLES = 12


def hx(value, bits):
    return format(int(value) & ((1 << bits) - 1), "x")


class Vectors:
    def __init__(self, rng):
        self.rng = rng
        self.core = []
        self.table = []
        self.expected = []
        self.sent = 0
        self.configs = [pd.identity_config(), pd.identity_config()]
        self.basis_history = np.zeros((4, 2, pd.HISTORY), dtype=np.int64)
        self.address_history = np.zeros((2, pd.HISTORY), dtype=np.int64)

    # -----------------------------------------------------------------------
    # Core side
    # -----------------------------------------------------------------------

    def reset(self, cycles):
        self.core.append(f"0 {hx(cycles, 16)}")
        self.basis_history[:] = 0
        self.address_history[:] = 0

    def idle(self, cycles):
        self.core.append(f"1 {hx(cycles, 16)}")

    def wait_table(self):
        self.core.append(f"2 {hx(len(self.table), 32)}")

    def set_terms(self, bank, terms):
        self.configs[bank].terms = [tuple(int(v) for v in term) for term in terms]
        for index, term in enumerate(terms):
            self.core.append(f"3 {bank} {index} {hx(encode_term(term), 7)}")

    def set_envelope(self, bank, gains, shifts):
        self.configs[bank].env_gain = tuple(int(v) for v in gains)
        self.configs[bank].env_shift = tuple(int(v) for v in shifts)
        for source in range(2):
            self.core.append(f"4 {bank} {source} {hx(gains[source], 16)} {hx(shifts[source], 5)}")

    def sample(self, tag, frame_start, x, c, gap=3):
        x_i, x_q = (np.array([v], dtype=np.int64) for v in x)
        c_i, c_q = (np.array([v], dtype=np.int64) for v in c)
        bank = np.array([tag], dtype=np.int64)
        basis = pd.basis_signals(x_i, x_q, c_i, c_q)
        address = pd.bank_addresses(x_i, x_q, c_i, c_q, bank, self.configs)
        y_i, y_q = pd.term_sum(basis, address, bank, self.configs,
                               self.basis_history, self.address_history)
        self.basis_history = np.concatenate([self.basis_history, basis], axis=-1)[:, :, -pd.HISTORY:]
        self.address_history = np.concatenate([self.address_history, address], axis=-1)[:, -pd.HISTORY:]

        self.core.append("5 {} {} {} {} {} {} {}".format(
            tag, int(frame_start), hx(x[0], 16), hx(x[1], 16), hx(c[0], 16), hx(c[1], 16),
            hx(gap, 8)))
        self.expected.append("{} {} {} {}".format(tag, int(frame_start), hx(y_i[0], 16),
                                                   hx(y_q[0], 16)))
        self.sent += 1

    def stream(self, count, tag, level="random", gaps=False, frame_first=False):
        for index in range(count):
            x, c = self.draw_pair(level)
            gap = int(self.rng.integers(3, 10)) if gaps and self.rng.random() < 0.3 else 3
            frame_start = (index == 0 and frame_first) or self.rng.random() < 0.05
            self.sample(tag, frame_start, x, c, gap)

    def draw_pair(self, level):
        rng = self.rng
        if level == "edge":
            return (tuple(int(v) for v in rng.choice(EDGE_SAMPLES, 2)),
                    tuple(int(v) for v in rng.choice(EDGE_SAMPLES, 2)))
        if level == "mixed" and rng.random() < 0.3:
            return self.draw_pair("edge")
        scale_x = int(rng.choice((32768, 23170, 8192, 1024)))
        scale_c = int(rng.choice((32768, 8192, 3277, 300)))
        x = tuple(int(v) for v in rng.integers(-scale_x, scale_x, 2))
        c = tuple(int(v) for v in rng.integers(-scale_c, scale_c, 2))
        return x, c

    # -----------------------------------------------------------------------
    # Table side
    # -----------------------------------------------------------------------

    def wait_core(self, samples):
        self.table.append(f"0 {hx(samples, 32)}")

    def write(self, bank, entry, write_enable, gain_re, gain_im):
        for term in range(pd.TERMS):
            if write_enable >> term & 1:
                self.configs[bank].tables[term, entry] = (gain_re, gain_im)
        data = ((int(gain_re) & 0x1FFFF) << 17) | (int(gain_im) & 0x1FFFF)
        self.table.append(f"1 {hx(bank << 8 | entry, 9)} {hx(write_enable, 8)} {hx(data, 34)}")

    def copy(self, source_bank, entry, write_enable):
        target = 1 - source_bank
        for term in range(pd.TERMS):
            if write_enable >> term & 1:
                self.configs[target].tables[term, entry] = self.configs[source_bank].tables[term, entry]
        self.table.append("2 {} {} {}".format(hx(source_bank << 8 | entry, 9),
                                              hx(target << 8 | entry, 9), hx(write_enable, 8)))

    def read(self, bank, entry):
        words = []
        for term in range(pd.TERMS):
            gain_re, gain_im = self.configs[bank].tables[term, entry]
            words.append(hx(((int(gain_re) & 0x1FFFF) << 17) | (int(gain_im) & 0x1FFFF), 34))
        self.table.append(f"3 {hx(bank << 8 | entry, 9)} " + " ".join(words))

    def load_tables(self, bank, level, entries=None):
        rng = self.rng
        entries = range(pd.ENTRIES) if entries is None else entries
        for entry in entries:
            for term in range(pd.TERMS):
                if level == "edge":
                    gain_re, gain_im = (int(v) for v in rng.choice(EDGE_GAINS, 2))
                elif level == "small":
                    gain_re, gain_im = (int(v) for v in rng.integers(-2048, 2048, 2))
                    if term == 0:
                        gain_re += 16384
                elif rng.random() < 0.1:
                    gain_re, gain_im = (int(v) for v in rng.integers(GAIN_MIN, GAIN_MAX + 1, 2))
                else:
                    gain_re, gain_im = (int(v) for v in rng.integers(-6000, 6000, 2))
                self.write(bank, entry, 1 << term, gain_re, gain_im)
        for entry in rng.choice(pd.ENTRIES, 6, replace=False):
            self.read(bank, int(entry))

    def random_terms(self):
        rng = self.rng
        return [(int(rng.integers(0, 4)), int(rng.integers(0, 4)), int(rng.integers(0, 2)),
                 int(rng.integers(0, 4))) for _ in range(pd.TERMS)]

    def random_envelope(self):
        rng = self.rng
        gains = [int(rng.integers(0, 1 << 16)) for _ in range(2)]
        shifts = [int(rng.integers(8, 24)) for _ in range(2)]
        return gains, shifts


# Uneven spacing, and swaps with samples exactly four cycles apart. A basis
# read that took the shared slot counter instead of the sample's own slot
# would be off by the number of samples written since, which changes with
# the spacing.
SPACING = (4, 5, 7, 4, 4, 6, 4, 8, 5, 4, 4, 4, 11, 4, 5, 4)


def spacing(v):
    for run in range(12):
        tag = run % 2
        for index in range(run % 5 + 1):
            gap = SPACING[(run + index) % len(SPACING)] - 1
            last = index == run % 5
            x, c = v.draw_pair("mixed")
            v.sample(tag, False, x, c, 3 if last else gap)


def build(seed):
    rng = np.random.default_rng(seed)
    v = Vectors(rng)

    # Power-up contents, identity on bank 0
    v.reset(4)
    for bank in (0, 1):
        for entry in (0, 1, 128, 255):
            v.read(bank, entry)
    v.stream(24, 0, level="mixed")

    # Bank 1 loaded while bank 0 runs, then swapped in
    v.set_terms(1, v.random_terms())
    v.set_envelope(1, *v.random_envelope())
    v.load_tables(1, "random")
    v.stream(150, 0, level="mixed", gaps=True)
    v.wait_table()
    v.stream(1, 0)
    v.stream(200, 1, level="mixed", frame_first=True)

    # Bank 0 rewritten in part and configured while bank 1 runs
    v.wait_core(v.sent - 200 + DRAIN_SAMPLES)
    v.load_tables(0, "small", entries=range(0, 256, 3))
    v.stream(DRAIN_SAMPLES, 1)
    v.set_terms(0, v.random_terms())
    v.set_envelope(0, *v.random_envelope())
    v.stream(100, 1, gaps=True)
    v.wait_table()
    spacing(v)
    v.stream(150, 0, level="mixed", frame_first=True)

    # Copy of the active bank into the shadow bank, two terms left out
    v.wait_core(v.sent - 150 + DRAIN_SAMPLES)
    for entry in range(pd.ENTRIES):
        v.copy(0, entry, 0xDB)
    for entry in (0, 7, 200, 255):
        v.read(1, entry)
    v.stream(DRAIN_SAMPLES, 0)
    v.set_terms(1, v.random_terms())
    v.set_envelope(1, *v.random_envelope())
    v.stream(40, 0, gaps=True)
    v.wait_table()
    v.stream(150, 1, level="mixed", frame_first=True)

    # Saturation: extreme gains, full-scale samples, addresses at 255
    v.wait_core(v.sent - 150 + DRAIN_SAMPLES)
    v.load_tables(0, "edge")
    v.stream(DRAIN_SAMPLES, 1)
    v.set_terms(0, v.random_terms())
    v.set_envelope(0, (65535, 65535), (0, 3))
    v.stream(20, 1)
    v.wait_table()
    v.stream(150, 0, level="edge", frame_first=True)

    # Reset in mid-traffic, then a restart with empty lag history
    v.reset(3)
    v.stream(100, 0, level="mixed", gaps=True)
    v.idle(60)
    return v


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    v = build(args.seed)
    (out / "core.txt").write_text("\n".join(v.core) + "\n")
    (out / "table.txt").write_text("\n".join(v.table) + "\n")
    (out / "expected.txt").write_text("\n".join(v.expected) + "\n")
    print(f"gen_vectors: {v.sent} samples, {len(v.table)} table commands")


if __name__ == "__main__":
    main()
