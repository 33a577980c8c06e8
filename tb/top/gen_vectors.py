#!/usr/bin/env python3
# ===========================================================================
# gen_vectors.py -- top-level testbench vectors from the tile model
# ===========================================================================

import argparse
import pathlib
import sys

import numpy as np

REPO = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPO))

from model import link, predistorter, signals, tile, trainer, vectors  # noqa: E402

# ---------------------------------------------------------------------------
# Light configuration
# ---------------------------------------------------------------------------
# Term 0 keeps its power-up unity table, term 1 gets a short random table,
# so a load takes a few hundred register words instead of several thousand.

LIGHT_ENTRIES = 8
LIGHT_TERMS = [
    (1, 0, 1, 0),
    (2, 0, 0, 0),
    (3, 1, 1, 0),
    (0, 1, 0, 2),
    (1, 2, 0, 1),
    (2, 1, 1, 1),
    (3, 0, 0, 3),
    (0, 2, 1, 0),
]
ENV_X = (3, 13)
ENV_C = (3, 10)


def light_config(antenna, seed, terms=None, extra=()):
    rng = np.random.default_rng([seed, antenna])
    cfg = predistorter.identity_config()
    cfg.terms[1] = (terms or LIGHT_TERMS)[antenna]
    cfg.env_gain = (ENV_X[0], ENV_C[0])
    cfg.env_shift = (ENV_X[1], ENV_C[1])
    cfg.neighbours = [(antenna + 1) % 8, (antenna + 7) % 8, (antenna + 4) % 8]
    phases = rng.uniform(-np.pi, np.pi, 3)
    weights = 0.12 * 65536 * np.exp(1j * phases)
    cfg.weights_i = [int(round(w.real)) for w in weights]
    cfg.weights_q = [int(round(w.imag)) for w in weights]
    cfg.tables[1, :LIGHT_ENTRIES] = rng.integers(-3000, 3001, (LIGHT_ENTRIES, 2))
    for slot, setting in extra:
        cfg.terms[slot] = setting
        cfg.tables[slot, :LIGHT_ENTRIES] = rng.integers(-3000, 3001, (LIGHT_ENTRIES, 2))
    return cfg


def correction_writes(antenna, cfg):
    return tile.config_writes(antenna, cfg, terms=[])


def light_correction_writes(antenna, cfg):
    """Only the terms in use, then one burst from ENV_X to the last weight.
    The reserved words in that span are written with zero."""
    writes = []
    for term in range(1, predistorter.TERMS):
        if cfg.terms[term] != (0, 0, 0, 0) or np.any(cfg.tables[term]):
            writes.append((tile.correction_address(antenna, tile.OFFSET_TERM + term),
                           tile.encode_term(cfg.terms[term])))
    span = dict(correction_writes(antenna, cfg))
    first = tile.correction_address(antenna, tile.OFFSET_ENV_X)
    last = tile.correction_address(antenna, tile.OFFSET_WEIGHT + 5)
    for address in range(first, last + 1):
        writes.append((address, span.get(address, 0)))
    return writes


def table_writes(antenna, cfg, terms, entries=range(LIGHT_ENTRIES)):
    writes = []
    for term in terms:
        for entry in entries:
            address = tile.table_address(antenna, term, entry)
            writes.append((address, int(cfg.tables[term, entry, 0]) & 0x1FFFF))
            writes.append((address + 1, int(cfg.tables[term, entry, 1]) & 0x1FFFF))
    return writes


def load_writes(configs, terms=(1,)):
    writes = []
    for antenna, cfg in enumerate(configs):
        writes += light_correction_writes(antenna, cfg)
        writes += table_writes(antenna, cfg, terms)
    return writes


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------
# Each case gives the frame length, the number of data rows, the offset into
# the committed carriers and a program of register writes and swaps. A swap
# step names the data row of the frame start at which the new bank starts.

class Program:
    def __init__(self, frame_length, rows, offset=0):
        self.frame_length = frame_length
        self.rows = rows
        self.offset = offset
        self.period = None
        self.seed = None
        self.steps = []

    def write(self, address, data):
        self.steps.append(("W", int(address), int(data) & 0xFFFFFFFF))

    def writes(self, pairs):
        for address, data in pairs:
            self.write(address, data)

    def refused(self, pairs):
        for address, data in pairs:
            self.steps.append(("X", int(address), int(data) & 0xFFFFFFFF))

    def swap(self, row):
        if row % self.frame_length:
            raise ValueError("a swap lands on a frame start")
        self.steps.append(("S", int(row)))

    def mark(self, name):
        self.steps.append(("M", name))


def light_program(frame_length, rows, swap_frame=2, seed=1, offset=4000):
    program = Program(frame_length, rows, offset)
    configs = [light_config(k, seed) for k in range(8)]
    program.writes(load_writes(configs))
    program.swap(swap_frame * frame_length)
    return program, configs


SMOKE_TOP_ADDRESS = 31


def case_smoke():
    """Tables trained by the model as model.vectors does for its smoke case,
    on 32 addresses instead of 250, so that the load takes a tenth of the
    register words."""
    full_range = trainer.envelope_setting
    trainer.envelope_setting = lambda peak, top=SMOKE_TOP_ADDRESS: full_range(peak, top)
    try:
        carriers = signals.load_case()
        configs = vectors.smoke_configs(carriers)
    finally:
        trainer.envelope_setting = full_range

    program = Program(128, 1300, vectors.SMOKE_OFFSET)
    x = carriers[:, program.offset:program.offset + program.rows]
    probe = tile.TileModel(program.frame_length)
    probe.load(configs)
    result = probe.run(x)
    for antenna, cfg in enumerate(configs):
        used = [slot for slot in range(predistorter.TERMS) if np.any(cfg.tables[slot])]
        program.writes(correction_writes(antenna, cfg))
        for slot in used:
            top = vectors.highest_address(result["z"][antenna], result["c"][antenna], cfg, slot)
            program.writes(table_writes(antenna, cfg, [slot], range(top + 1)))
    program.swap(3 * 128)

    # Antenna 0 alone: rotated weights and a larger gain on the low entries
    program.mark("partial")
    cfg = configs[0].copy()
    rotation = 0.9 * np.exp(0.3j)
    for slot in range(len(cfg.neighbours)):
        weight = complex(cfg.weights_i[slot], cfg.weights_q[slot]) * rotation
        cfg.weights_i[slot] = int(round(weight.real))
        cfg.weights_q[slot] = int(round(weight.imag))
    slot = vectors.SMOKE_TERMS[0][0]
    for entry in range(16):
        value = complex(int(cfg.tables[slot, entry, 0]), int(cfg.tables[slot, entry, 1])) * 1.5
        cfg.tables[slot, entry] = (int(round(value.real)), int(round(value.imag)))
    program.writes(correction_writes(0, cfg)[-6:])
    program.writes(table_writes(0, cfg, [slot], range(16)))
    program.swap(9 * 128)
    return program


def case_light(frame_length, rows, swap_frame=2, offset=4000):
    return lambda: light_program(frame_length, rows, swap_frame, offset=offset)[0]


def case_swap_correction_set():
    # Term 1 moves from the own signal at lag 1 to the coupling signal at
    # lag 2, with a new table and a new coupling envelope gain
    own = [(0, 1, 0, 1)] * 8
    coupling = [(1, 2, 1, 0)] * 8
    program = Program(128, 1800, 6000)
    first = [light_config(k, 3, own) for k in range(8)]
    program.writes(load_writes(first))
    program.swap(2 * 128)
    program.mark("second")
    for antenna in range(8):
        cfg = light_config(antenna, 4, coupling)
        program.write(tile.correction_address(antenna, tile.OFFSET_TERM + 1), tile.encode_term(cfg.terms[1]))
        program.write(tile.correction_address(antenna, tile.OFFSET_ENV_C), 5 | (10 << 16))
        program.writes(table_writes(antenna, cfg, (1,)))
    program.swap(12 * 128)
    return program


def case_cross_terms():
    # p = x^2 c* in term 1 and q = c^2 x* in term 2 on every antenna, with
    # the coupling strong enough that both products are far from zero
    terms = [(2, 0, 0, 0)] * 8
    program = Program(64, 600, 9000)
    configs = []
    for k in range(8):
        cfg = light_config(k, 5, terms, extra=[(2, (3, 0, 1, 0))])
        weights = 0.5 * 65536 * np.exp(1j * np.array([0.4, -1.1, 2.0]))
        cfg.weights_i = [int(round(w.real)) for w in weights]
        cfg.weights_q = [int(round(w.imag)) for w in weights]
        configs.append(cfg)
    program.writes(load_writes(configs, terms=(1, 2)))
    program.swap(2 * 64)
    return program


def case_partial_update():
    program, configs = light_program(64, 1000)
    program.mark("second")
    cfg = configs[0].copy()
    cfg.tables[1, :LIGHT_ENTRIES] = -cfg.tables[1, :LIGHT_ENTRIES]
    cfg.weights_i = [-w for w in cfg.weights_i]
    program.writes(correction_writes(0, cfg))
    program.writes(table_writes(0, cfg, (1,)))
    program.swap(10 * 64)
    return program


def case_writes_after_swap():
    # The second swap carries no writes of its own. The testbench streams
    # writes from the arm on, and none of them may change the output.
    program, _ = light_program(128, 1400)
    program.mark("second")
    program.swap(5 * 128)
    return program


def case_term_updates(frame_length, rows, swap_frames):
    """Light load, then further swaps that each change the basis of term 1
    on every antenna with one register write per antenna."""
    def build():
        program, _ = light_program(frame_length, rows, swap_frames[0])
        for number, frame in enumerate(swap_frames[1:], 1):
            program.mark(f"swap{number + 1}")
            for antenna in range(8):
                setting = LIGHT_TERMS[(antenna + 3 * number) % 8]
                program.write(tile.correction_address(antenna, tile.OFFSET_TERM + 1),
                              tile.encode_term(setting))
            program.swap(frame * frame_length)
        return program
    return build


def term_change(number):
    """One TERM[1] write per antenna that gives every antenna another basis."""
    writes = []
    for antenna in range(8):
        setting = LIGHT_TERMS[(antenna + 3 * number) % 8]
        writes.append((tile.correction_address(antenna, tile.OFFSET_TERM + 1), tile.encode_term(setting)))
    return writes


def entry_change(antenna, seed, entries=range(LIGHT_ENTRIES)):
    rng = np.random.default_rng([seed, 99])
    writes = []
    for entry in entries:
        address = tile.table_address(antenna, 1, entry)
        value = rng.integers(-3000, 3001, 2)
        writes.append((address, int(value[0]) & 0x1FFFF))
        writes.append((address + 1, int(value[1]) & 0x1FFFF))
    return writes


def case_swap_protocol(name):
    """Cases of the table-update protocol: load, first swap, then the steps
    that the testbench drives. Frames of 128 rows leave room for the writes
    and resets between swaps."""
    def build():
        length = 128
        program, _ = light_program(length, 1500, swap_frame=2)
        program.mark("case")
        if name == "swap_write_refused":
            program.writes(term_change(1))
            program.swap(5 * length)
            program.mark("refused")
            program.refused(entry_change(2, 7, [3]))
            program.mark("refused_copy")
            program.refused(entry_change(6, 8, [1]))
            program.mark("third")
            program.swap(8 * length)
        elif name == "swap_write_then_arm":
            program.writes(term_change(1) + entry_change(5, 9))
            program.swap(5 * length)
        elif name in ("swap_core_reset_after_flip", "swap_core_reset_during_drain",
                      "swap_core_reset_while_armed", "swap_bus_reset_during_drain",
                      "swap_under_traffic"):
            program.writes(term_change(1))
            program.swap(5 * length)
        elif name == "swap_bus_reset_while_armed":
            program.refused(term_change(1))
            program.mark("again")
            program.writes(term_change(2))
            program.swap(8 * length)
        elif name == "swap_bus_reset_during_copy":
            program.writes(term_change(1))
            program.swap(5 * length)
            program.mark("one_entry")
            program.writes(entry_change(3, 10, [1]))
            program.swap(8 * length)
        elif name == "swap_core_held_in_reset":
            program.writes(term_change(1))
            program.swap(10 * length)
        elif name == "swap_stale_ack_after_core_reset":
            # Writes before a bus reset are lost, so this swap changes nothing
            program.refused(term_change(1))
            program.mark("arm")
            program.swap(8 * length)
        elif name == "swap_arm_after_bus_reset":
            program.refused(entry_change(4, 11, [2]))
        elif name == "swap_back_to_back":
            program.writes(term_change(1))
            program.swap(5 * length)
            program.mark("second")
            program.swap(6 * length)
        elif name == "swap_link_down":
            program.writes(term_change(1))
            program.swap(6 * length)
        else:
            raise ValueError(name)
        return program
    return build


SWAP_CASES = [
    "swap_write_refused", "swap_write_then_arm", "swap_core_reset_after_flip",
    "swap_bus_reset_while_armed", "swap_bus_reset_during_drain", "swap_bus_reset_during_copy",
    "swap_core_held_in_reset", "swap_core_reset_during_drain", "swap_stale_ack_after_core_reset",
    "swap_arm_after_bus_reset", "swap_core_reset_while_armed", "swap_back_to_back",
    "swap_under_traffic", "swap_link_down",
]


def case_identity():
    return Program(64, 700, 0)


def case_random(frame_length, rows, seed):
    """Identity correction on full-scale random samples, so that every odd
    output sample equals one input sample and names it by its content."""
    def build():
        program = Program(frame_length, rows)
        program.seed = seed
        return program
    return build


# Two copies of one period of the carriers. The testbench sends the second
# copy again and again, and every row from LONG_PERIOD on repeats its model
# output one period later.
LONG_PERIOD = 16384


def case_long_capture():
    program, _ = light_program(64, 2 * LONG_PERIOD)
    program.period = LONG_PERIOD
    return program


CASES = {
    "smoke": case_smoke,
    "short_frames": case_light(16, 1100, swap_frame=6),
    "stalls": case_light(64, 1700),
    "crc_errors": case_light(64, 1000),
    "link_loss_and_return": case_light(64, 1100),
    "reset_core": case_light(64, 1000),
    "reset_link": case_light(64, 1100),
    "reset_bus": case_light(64, 800),
    "reset_obs": case_light(64, 800),
    "drifting_link_clock": case_light(64, 1800),
    "reference_dropout": case_light(64, 1000),
    "dr1_relock": case_light(32, 28600, offset=0),
    "dr2_swap_boundary": case_light(64, 700, swap_frame=4),
    "dr5_mute_time": case_light(64, 1500),
    "dr7_reset_around_swap": case_term_updates(128, 2000, [2, 5, 9, 13]),
    "dr8_link_clock_stop": case_light(64, 900),
    "dr9_mark_flip": case_term_updates(256, 2000, [2, 5]),
    "dr11_dacb_phase": case_light(64, 1000),
    "dr13_qspi_read": case_light(64, 500),
    "swap_correction_set": case_swap_correction_set,
    "cross_terms": case_cross_terms,
    "release_point_constant": case_light(64, 1100),
    "latency_fault": case_light(32, 1900),
    "arrival_one_cycle": case_light(32, 900),
    "partial_update": case_partial_update,
    "writes_after_swap": case_writes_after_swap,
    "calibrate": case_identity,
    "checker_self_test": case_light(64, 500),
    "identity": case_identity,
    "core_clock_stop": case_light(64, 1000),
    "release_point_at_reset": case_light(64, 1000),
    "lane_delay": case_light(64, 900),
    "four_crc_errors": case_light(64, 800),
    "frame_length_short": case_light(64, 900),
    "fault_before_release": case_light(32, 1200),
    "adc_clock_stop": case_light(64, 800),
    "qspi_unknown_command": case_light(64, 500),
    "qspi_select_in_reset": case_light(64, 500),
    "unmapped_reads": case_light(64, 900),
    "arrival_three_cycles": case_light(32, 1900),
    "latency_fault_core_reset": case_light(32, 2200),
    "arrival_uncertain": case_light(32, 6000),
    "crossing_tear": case_light(64, 1100),
    "frame_length_tear": case_light(64, 900),
    "core_clock_stop_turns": case_light(64, 1000),
    "ref_stop_lock_held": case_light(64, 1000),
    "marker_window": case_light(64, 1100),
    "divider_core_phase0": case_light(64, 1000),
    "divider_core_phase1": case_light(64, 1000),
    "divider_link_phase0": case_light(64, 900),
    "divider_link_phase1": case_light(64, 900),
    "link_reset_faults": case_light(16, 1600, swap_frame=6),
    "latency_pins": case_random(16, 6000, 20),
}
CASES.update({name: case_swap_protocol(name) for name in SWAP_CASES})
CASES.update({name: case_light(64, rows) for name, rows in (
    ("capture_antennas", 2600), ("capture_delays", 2000), ("capture_pretrigger", 5200),
    ("capture_overflow", 5200), ("capture_triggers", 1600), ("capture_dr4", 2200),
    ("capture_reset_obs", 1600), ("capture_reset_bus", 1600), ("capture_reset_sdram", 1600),
    ("protection_alarm", 900), ("protection_overpower", 1400),
    ("protection_overpower_rephase", 2600))})
CASES.update({name: case_light(64, 900) for name in ("gearbox_relock", "gearbox_link_restart")})
CASES.update({name: case_light(64, rows) for name, rows in (
    ("reset_access_core", 1600), ("reset_access_link", 2400), ("reset_access_obs", 1600),
    ("reset_access_sdram", 1600), ("reset_access_bus", 800))})
CASES["long_capture"] = case_long_capture


# ---------------------------------------------------------------------------
# Expected output
# ---------------------------------------------------------------------------

def expected_output(program, x):
    """Continuous model from the first release (data row L) on, without the
    mute, so every released row has its value."""
    length = program.frame_length
    model = tile.TileModel(length)
    position = 0
    total = x.shape[1] - length
    outputs = []

    for step in program.steps:
        if step[0] == "W":
            if not model.write(step[1], step[2]):
                raise RuntimeError(f"write to {step[1]:06X} refused")
        elif step[0] == "S":
            stop = step[1] - length
            outputs.append(model.run(x[:, length + position:length + stop]))
            position = stop
            if not model.write(tile.REG_SWAP, 1):
                raise RuntimeError("swap refused")
            outputs.append(model.run(x[:, length + position:length + position + 1]))
            position += 1
    outputs.append(model.run(x[:, length + position:length + total]))
    y = np.concatenate([out["y"] for out in outputs], axis=1)
    tags = np.concatenate([out["tag"] for out in outputs])
    return y, tags


def check_periodic(program, y):
    """Rows of the second copy, clear of the load and the swap, must give the
    output of the same rows one period earlier."""
    period = program.period
    if program.rows != 2 * period or period % program.frame_length:
        raise ValueError("the rows must be two periods of whole frames")
    first = 2 * (period + 256 - program.frame_length)
    if not np.array_equal(y[:, first:], y[:, first - 2 * period:y.shape[1] - 2 * period]):
        raise RuntimeError("model output does not repeat with the stimulus")


def write_case(name, out, corrupt=None):
    program = CASES[name]()
    carriers = signals.load_case()
    if program.seed is not None:
        rng = np.random.default_rng(program.seed)
        shape = (8, program.rows)
        x = rng.integers(-32768, 32768, shape) + 1j * rng.integers(-32768, 32768, shape)
    elif program.period:
        x = carriers[:, program.offset:program.offset + program.period]
        x = np.tile(x, (1, program.rows // program.period))
    else:
        x = carriers[:, program.offset:program.offset + program.rows]
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)

    # Data rows with the model's own frame word for the BFM to check against
    stream = link.build_stream(x, program.frame_length, 0, 0)
    with open(out / "link.txt", "w") as handle:
        for row in stream:
            handle.write(" ".join(f"{int(word):08X}" for word in row) + "\n")

    with open(out / "program.txt", "w") as handle:
        for step in program.steps:
            if step[0] in ("W", "X"):
                handle.write(f"{step[0]} {step[1]:06X} {step[2]:08X}\n")
            elif step[0] == "S":
                handle.write(f"S {step[1]}\n")
            else:
                handle.write(f"M {step[1]}\n")

    y, tags = expected_output(program, x)
    if program.period:
        check_periodic(program, y)
    words = []
    for index in range(y.shape[1]):
        words.append([link.pack_iq(int(s.real), int(s.imag)) for s in y[:, index]])
    if corrupt is not None:
        words[corrupt][3] ^= 0x00010000
    lines = [f"{int(tags[index]):X} " + " ".join(f"{w:08X}" for w in row) + "\n"
             for index, row in enumerate(words)]

    # A repeating case gives the content checker the first copy alone, so
    # that no sample occurs twice, and its own checker both copies
    if program.period:
        (out / "expected_long.txt").write_text("".join(lines))
        lines = lines[:2 * program.period]
    (out / "expected.txt").write_text("".join(lines))

    swaps = [step[1] for step in program.steps if step[0] == "S"]
    info = {
        "case": name,
        "frame_length": program.frame_length,
        "rows": program.rows,
        "release_row": program.frame_length,
        "outputs": y.shape[1],
        "swaps": " ".join(str(row) for row in swaps) or "none",
        "register_words": sum(1 for step in program.steps if step[0] == "W"),
    }
    if program.period:
        info["period"] = program.period
    with open(out / "info.txt", "w") as handle:
        for key, value in info.items():
            handle.write(f"{key} {value}\n")
    return info


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the vectors of one top-level case.")
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    parser.add_argument("--out", required=True)
    parser.add_argument("--corrupt", type=int, help="flip one bit of this expected sample")
    args = parser.parse_args(argv)
    info = write_case(args.case, args.out, args.corrupt)
    print(" ".join(f"{key}={value}" for key, value in info.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
