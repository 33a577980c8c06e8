#!/usr/bin/env python3
# ===========================================================================
# hold_check.py -- hold margins of a routed run against assumed figures
# ===========================================================================
"""Check hold at every register input of a routed nextpnr-ecp5 run.

Exit status 0 when every checked endpoint has a margin of zero or more, 1 on
a negative margin or on evidence that cannot be used, 2 when an input cannot
be read.
"""

import argparse
import json
import re
import sys
from pathlib import Path

# ===========================================================================
# Assumed figures (specification Section 14)
# ===========================================================================

# The fast corner is taken as half of nextpnr's speed-8 minimum delays
FAST_CORNER_DERATE = 0.5
GLOBAL_SKEW_NS     = 0.45

# Hold time of each register input in nextpnr's speed-8 data, the largest
# over the cell's modes. The IOLOGIC figures are the database's, because
# nextpnr's own are zero.
HOLD_NS = {
    "TRELLIS_FF": [(r"DI|M", 0.232), (r"CE", 0.116), (r"LSR", 0.0)],
    "TRELLIS_COMB": [(r"WAD1", 0.278), (r"WAD3", 0.275), (r"WAD0", 0.272), (r"WAD2", 0.267),
                     (r"WD[0-3]?", 0.224), (r"WRE", 0.0)],
    "DP16KD": [(r"ADA\d+", 0.005), (r"ADB\d+", 0.086), (r"CEA", 0.074), (r"CEB", 0.071),
               (r"CSA[0-2]", 0.154), (r"CSB[0-2]", 0.297), (r"DIA\d+", 0.030), (r"DIB\d+", 0.197),
               (r"WEA", 0.088), (r"WEB", 0.323), (r"OCE[AB]|RST[AB]", 0.0)],
    "MULT18X18D": [(r"SIGNED[AB]", 0.147), (r"RST[0-3]", 0.063), (r"[ABC]\d+|SOURCE[AB]", 0.032),
                   (r"CE[0-3]", 0.021)],
    "IOLOGIC": [(r"CE", 0.062), (r"TXDATA\d|TSDATA\d|LSR|MOVE|DIRECTION|LOADN", 0.0)],
    "SIOLOGIC": [(r"CE", 0.062), (r"TXDATA\d|TSDATA\d|LSR", 0.0)],
}
HOLD_NS = {cell: [(re.compile(f"(?:{pins})$"), hold) for pins, hold in figures]
           for cell, figures in HOLD_NS.items()}

# Smallest clock-to-output of each register output in the speed-8 data, the
# IOLOGIC figure being nextpnr's own fixed one. The report's min arrival
# starts at the launching clock edge, so no endpoint may arrive earlier than
# its launching register can switch. Other drivers sit behind a register and
# take the smallest figure of all.
CLOCK_TO_OUTPUT_NS = {
    "TRELLIS_FF": 0.328,
    "DP16KD": 0.679,
    "MULT18X18D": 0.483,
    "IOLOGIC": 0.5,
    "SIOLOGIC": 0.5,
}
REGISTER_OUTPUTS = {
    "TRELLIS_FF": re.compile(r"Q$"),
    "DP16KD": re.compile(r"DO[AB]\d+$"),
    "MULT18X18D": re.compile(r"P\d+$"),
    "IOLOGIC": re.compile(r"RXDATA\d$|INFF$"),
    "SIOLOGIC": re.compile(r"RXDATA\d$|INFF$"),
}
SMALLEST_CLOCK_TO_OUTPUT_NS = min(CLOCK_TO_OUTPUT_NS.values())

# ===========================================================================
# Endpoint classes
# ===========================================================================

REGISTER_PORTS = {
    "TRELLIS_FF": r"CE|DI|LSR|M",
    "TRELLIS_COMB": r"WAD[0-3]|WD[0-3]?|WRE",
    "DP16KD": r"(DI|AD)[AB]\d+|CE[AB]|OCE[AB]|WE[AB]|CS[AB][0-2]|RST[AB]",
    "MULT18X18D": r"[ABC]\d+|SIGNED[AB]|SOURCE[AB]|CE[0-3]|RST[0-3]",
    "IOLOGIC": r"TXDATA\d|TSDATA\d|CE|LSR|MOVE|DIRECTION|LOADN",
    "SIOLOGIC": r"TXDATA\d|TSDATA\d|CE|LSR",
}
REGISTER_PORTS = {cell: re.compile(f"(?:{ports})$") for cell, ports in REGISTER_PORTS.items()}

CONSTANT_CELLS = {"$PACKER_GND", "$PACKER_VCC"}

# nextpnr's zero-delay arcs through the RAMW cell of a distributed RAM
RAMW_INPUT = {"WADO3": "A0", "WDO1": "A1", "WADO1": "B0", "WDO3": "B1",
              "WADO2": "C0", "WDO0": "C1", "WADO0": "D0", "WDO2": "D1"}

# Inputs that are in the report but are not register inputs of the fabric
OTHER_PORTS = {
    ("IOLOGIC", "DI"): "pad side of an input gearbox",
    ("SIOLOGIC", "DI"): "pad side of an input register",
    ("TRELLIS_IO", "I"): "output pad",
    ("TRELLIS_IO", "T"): "output pad enable",
    ("CLKDIVF", "RST"): "divider reset",
    ("ECLKSYNCB", "STOP"): "edge clock stop",
}

# ===========================================================================
# Clock plan
# ===========================================================================

# The radio reference and the clocks that the core and DAC B PLLs make from
# it. Their crossings end on synchronizers like any other, and only the
# marker, which is timed by its phase, is judged across them.
REFERENCE_GROUP = {"ref_clk_p", "clk_core", "clk_dacb"}
KNOWN_CLOCKS = REFERENCE_GROUP | {"clk_link", "clk_obs", "clk_bus"}
ALIASES = {"adc_clk": "clk_obs"}

EVENT = re.compile(r"^(posedge|negedge) \$glbnet\$(\S+?)(?:\$TRELLIS_IO_IN)?$")
MARKER_LINE = re.compile(r"^(\S+) (\S+) \$glbnet\$(\S+?)(?:\$TRELLIS_IO_IN)? (-?\d+\.\d+)(?: (?:-?\d+\.\d+|none))?$")
MARKER_PHASE = re.compile(r"^phase \S+ \d+\.\d+ \d+\.\d+$")


class Evidence(Exception):
    pass


def parse_event(event):
    if event == "<async>":
        return None
    match = EVENT.match(event)
    if not match:
        raise Evidence(f"unparsed clock event '{event}'")
    clock = ALIASES.get(match.group(2), match.group(2))
    if clock not in KNOWN_CLOCKS:
        raise Evidence(f"clock '{clock}' is not in the clock plan")
    return match.group(1), clock


def edge_offset(launch, capture, periods):
    """Time from the latest capture edge at or before the launch edge, one clock."""
    if launch[0] == capture[0]:
        return 0.0
    return periods[launch[1]] / 2


def launch_floor(cells, driver, port):
    cell = cells.get(driver)
    if cell is None:
        raise Evidence(f"net driver {driver} is not in the routed netlist")
    pattern = REGISTER_OUTPUTS.get(cell["type"])
    if pattern is not None and pattern.match(port):
        return CLOCK_TO_OUTPUT_NS[cell["type"]], cell["type"]
    return SMALLEST_CLOCK_TO_OUTPUT_NS, "register"


# ===========================================================================
# Inputs
# ===========================================================================

def read_json(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        print(f"hold_check: cannot read {path}: {error}", file=sys.stderr)
        sys.exit(2)


def netlist_cells(netlist):
    modules = netlist.get("modules")
    if not isinstance(modules, dict) or len(modules) != 1:
        raise Evidence("routed netlist does not hold exactly one module")
    cells = next(iter(modules.values())).get("cells")
    if not isinstance(cells, dict):
        raise Evidence("routed netlist has no cells")
    for name, cell in cells.items():
        if not (isinstance(cell.get("type"), str) and isinstance(cell.get("connections"), dict)
                and isinstance(cell.get("port_directions"), dict)):
            raise Evidence(f"unparsed netlist cell {name}")
    return cells


def clock_periods(report):
    fmax = report.get("fmax")
    if not isinstance(fmax, dict) or not fmax:
        raise Evidence("report has no fmax table")
    periods = {}
    for name, figures in fmax.items():
        clock = parse_event(f"posedge {name}")[1]
        constraint = figures.get("constraint") if isinstance(figures, dict) else None
        if not isinstance(constraint, (int, float)) or constraint <= 0:
            raise Evidence(f"unparsed constraint of {name} in the fmax table")
        periods[clock] = 1000.0 / constraint
    return periods


def read_marker(path):
    rows = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Evidence(f"cannot read marker delays: {error}")
    for line in lines:
        if MARKER_PHASE.match(line):
            continue
        match = MARKER_LINE.match(line)
        if not match:
            raise Evidence(f"unparsed marker line: {line}")
        cell, port, clock, delay = match.groups()
        rows.append((cell, port, ALIASES.get(clock, clock), float(delay)))
    if not rows:
        raise Evidence("marker delays file is empty")
    return rows


# ===========================================================================
# Check
# ===========================================================================

class Row:
    def __init__(self, launch, capture, note):
        self.launch = launch
        self.capture = capture
        self.note = note
        self.count = 0
        self.failures = 0
        self.worst = None

    def add(self, value, arrival, endpoint):
        self.count += 1
        if value < 0:
            self.failures += 1
        if self.worst is None or value < self.worst[0]:
            self.worst = (value, arrival, endpoint)


def classify(cell_type, port):
    pattern = REGISTER_PORTS.get(cell_type)
    if pattern is not None and pattern.match(port):
        for pins, hold in HOLD_NS[cell_type]:
            if pins.match(port):
                return hold
        raise Evidence(f"no hold time for port {port} of a {cell_type}")
    other = OTHER_PORTS.get((cell_type, port))
    if other is not None:
        return other
    raise Evidence(f"cannot classify endpoint port {port} of a {cell_type}")


def unreported_inputs(cells, seen, marker_loads):
    """Register inputs with a driven net that the report has no arrival for."""
    drivers = {}
    for name, cell in cells.items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"].get(port, []):
                    drivers[bit] = (name, cell["type"], port)

    rows = {}
    for name, cell in cells.items():
        pattern = REGISTER_PORTS.get(cell["type"])
        if pattern is None:
            continue
        for port, bits in cell["connections"].items():
            if (cell["port_directions"].get(port) != "input" or not pattern.match(port)
                    or not bits or (name, port) in seen or (name, port) in marker_loads):
                continue
            driver = drivers.get(bits[0]) if isinstance(bits[0], int) else None
            if driver and driver[1] == "TRELLIS_RAMW" and driver[2] in RAMW_INPUT:
                bits = cells[driver[0]]["connections"].get(RAMW_INPUT[driver[2]], [])
                driver = drivers.get(bits[0]) if bits and isinstance(bits[0], int) else None
            if not bits or not isinstance(bits[0], int) or driver is None or driver[0] in CONSTANT_CELLS:
                kind = "constant"
            elif driver and driver[1] == "EHXPLLL" and driver[2] == "LOCK":
                kind = "PLL lock"
            else:
                kind = "no arrival"
            source = f"{driver[1]}.{driver[2]}" if driver else "-"
            rows.setdefault(kind, []).append((f"{name}.{port}", source))
    return rows


def check(report, cells, periods, marker):
    types = {name: cell["type"] for name, cell in cells.items()}
    timings = report.get("detailed_net_timings")
    if not isinstance(timings, list) or not timings:
        raise Evidence("report has no detailed_net_timings (nextpnr --detailed-timing-report)")

    rows = {}
    seen = set()
    for net in timings:
        launch_event = net.get("event")
        endpoints = net.get("endpoints")
        if not isinstance(launch_event, str) or not isinstance(endpoints, list):
            raise Evidence(f"unparsed net record {net.get('net')}")
        launch = parse_event(launch_event)
        floor = None
        if launch is not None:
            if not isinstance(net.get("driver"), str) or not isinstance(net.get("port"), str):
                raise Evidence(f"unparsed driver of net {net.get('net')}")
            floor = launch_floor(cells, net["driver"], net["port"])

        for endpoint in endpoints:
            cell = endpoint.get("cell")
            port = endpoint.get("port")
            delay = endpoint.get("delay")
            capture_event = endpoint.get("event")
            if not (isinstance(cell, str) and isinstance(port, str) and isinstance(capture_event, str)
                    and isinstance(delay, list) and len(delay) == 2
                    and all(isinstance(value, (int, float)) for value in delay)):
                raise Evidence(f"unparsed endpoint on net {net.get('net')}")
            if cell not in types:
                raise Evidence(f"endpoint cell {cell} is not in the routed netlist")
            capture = parse_event(capture_event)
            seen.add((cell, port))
            earliest = delay[0]
            if earliest > delay[1] + 1e-6 or earliest > 1.0e6:
                raise Evidence(f"no min arrival at {cell}.{port}")
            if floor is not None and earliest < floor[0] - 0.0005:
                raise Evidence(f"min arrival {earliest:.3f} ns at {cell}.{port} is below the "
                               f"{floor[0]:.3f} ns clock-to-output of its {floor[1]} launch, "
                               f"so the report does not count it")

            hold = classify(types[cell], port)
            name = f"{cell}.{port}"
            if isinstance(hold, str):
                key = (launch_event, capture_event, hold)
                rows.setdefault(key, Row(launch, capture, f"not a register input ({hold})"))
                rows[key].add(earliest, earliest, name)
                continue
            if launch is None or capture is None:
                key = (launch_event, capture_event, "async")
                rows.setdefault(key, Row(launch, capture, "pad or reset source, not timed for hold"))
                rows[key].add(earliest, earliest, name)
                continue

            key = (launch_event, capture_event, "clocked")
            if launch[1] != capture[1]:
                rows.setdefault(key, Row(launch, capture, "crossing, synchronizer"))
                rows[key].add(earliest, earliest, name)
                continue
            if launch[1] not in periods:
                raise Evidence(f"no period for {launch[1]} in the fmax table")
            margin = (FAST_CORNER_DERATE * earliest + edge_offset(launch, capture, periods)
                      - hold - GLOBAL_SKEW_NS)
            rows.setdefault(key, Row(launch, capture, "same clock"))
            rows[key].add(margin, earliest, name)

    # The marker samplers are held to their window, with the clock insertion
    # that nextpnr does not count, by the seed summary, so they are listed
    # here without a verdict.
    if marker is not None:
        for cell, port, clock, delay in marker:
            if cell not in types or port not in cells[cell]["connections"]:
                raise Evidence(f"marker sampler {cell} is not in the routed netlist")
            hold = classify(types[cell], port)
            if isinstance(hold, str):
                raise Evidence(f"marker load {cell}.{port} is not a register input")
            if clock not in KNOWN_CLOCKS:
                raise Evidence(f"marker sampler clock {clock} is not in the clock plan")
            key = ("reference marker", clock, "marker")
            note = "marker window, seed summary" if clock in REFERENCE_GROUP else "crossing, synchronizer"
            rows.setdefault(key, Row(None, ("posedge", clock), note))
            rows[key].add(delay, delay, f"{cell}.{port}")

    # Register inputs that the report leaves out
    loads = {(cell, port) for cell, port, _, _ in marker or []}
    for kind, endpoints in unreported_inputs(cells, seen, loads).items():
        note = {"constant": "not timed, constant or undriven",
                "PLL lock": "not timed, PLL lock (synchronizer)",
                "no arrival": "no arrival in the report, no bound"}[kind]
        row = Row(None, None, note)
        for endpoint, source in endpoints:
            row.add(-1.0 if kind == "no arrival" else 0.0, None, f"{endpoint} from {source}")
        rows[("unreported", kind, "")] = row
    return rows


CHECKED = ("same clock",)


def clock_label(event):
    if event is None:
        return "<async>"
    return event[1] if event[0] == "posedge" else f"{event[1]} (fall)"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="nextpnr --report JSON with detailed net timings")
    parser.add_argument("netlist", help="routed netlist (nextpnr --write)")
    marker = parser.add_mutually_exclusive_group(required=True)
    marker.add_argument("--marker", metavar="FILE", help="routed marker delays (flow/marker_delays.py)")
    marker.add_argument("--no-marker", action="store_true", help="the design has no sample marker")
    args = parser.parse_args()

    report = read_json(args.report)
    netlist = read_json(args.netlist)
    try:
        cells = netlist_cells(netlist)
        periods = clock_periods(report)
        delays = read_marker(args.marker) if args.marker else None
        rows = check(report, cells, periods, delays)
    except Evidence as problem:
        print(f"FAIL {problem}")
        print("hold_check: FAIL")
        return 1

    print(f"nextpnr min delays derated by {FAST_CORNER_DERATE}, skew {GLOBAL_SKEW_NS:.2f} ns on one clock")
    print(f"{'launch':20s} {'capture':20s} {'endpoints':>9s} {'below 0':>7s} {'arrival':>8s} "
          f"{'margin':>7s}  {'relation':52s} endpoint")
    failures = 0
    checked = 0
    missing = 0
    for key in sorted(rows, key=lambda key: (rows[key].note not in CHECKED, key)):
        row = rows[key]
        launch = "reference marker" if key[0] == "reference marker" else clock_label(row.launch)
        value, arrival, endpoint = row.worst
        if key[0] == "unreported":
            missing += row.failures
            print(f"{'-':20s} {'-':20s} {row.count:9d} {row.failures:7d} {'-':>8s} {'-':>7s}  "
                  f"{row.note:52s} {endpoint}")
            continue
        if row.note in CHECKED:
            checked += row.count
            failures += row.failures
            figure = f"{value:7.3f}"
            below = f"{row.failures:7d}"
        else:
            figure = f"{'-':>7s}"
            below = f"{'-':>7s}"
        print(f"{launch:20s} {clock_label(row.capture):20s} {row.count:9d} {below} {arrival:8.3f} "
              f"{figure}  {row.note:52s} {endpoint}")

    print(f"\nendpoints checked: {checked}, below zero: {failures}, without an arrival: {missing}")
    passed = checked > 0 and failures == 0 and missing == 0
    if checked == 0:
        print("FAIL no endpoint was checked")
    print("hold_check: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
