#!/usr/bin/env python3
# ===========================================================================
# pnr_summary.py -- clock, hold and utilization figures of routed seeds
# ===========================================================================
"""Summarize nextpnr runs; the committed seed (listed first) and one other
must meet every clock.

Each seed folder must hold pnr.log and report.json from flow/pnr.sh.  A
seed without them (a route that was stopped) fails, and a clock without a
figure or an unparsed report is an error, never a pass.
"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

TIMING_CHECK = Path(__file__).resolve().parent / "timing_check.py"
TIMING_OPTIONS = ["--no-paths", "ref_clk_p", "--no-paths", "bb_clk_p", "--no-paths", "osc_25m",
                  "--no-paths", "clk_tx_edge_left", "--no-paths", "clk_tx_edge_right",
                  "--alias", "adc_clk=clk_obs"]

# Clocks of the LPF, each with its target in MHz
CLOCKS = {
    "clk_core": 122.88,
    "clk_tx_edge_left": 245.76,
    "clk_tx_edge_right": 245.76,
    "clk_dacb": 122.88,
    "clk_link": 122.88,
    "clk_obs": 61.44,
    "clk_bus": 125.0,
}

# Resources against the estimates of the requirements
RESOURCES = [
    ("TRELLIS_COMB", "LUT4 sites (TRELLIS_COMB)"),
    ("TRELLIS_FF", "flip-flops"),
    ("DP16KD", "EBR"),
    ("MULT18X18D", "multipliers"),
    ("TRELLIS_IO", "I/O"),
    ("EHXPLLL", "PLL"),
]

# Edge clocks drive only the gearbox primitives, whose timing is fixed in the
# I/O logic, so nextpnr has no fabric path to report for them.
NO_FABRIC_PATHS = {"clk_tx_edge_left", "clk_tx_edge_right"}

# clk_obs is the ADC clock pin itself, so nextpnr names its global after the pad.
CLOCK_ALIASES = {"adc_clk$TRELLIS_IO_IN": "clk_obs"}

# Routed delay bounds of the crossings, ns (specification Section 3). The
# worst clk_bus to clk_core path is the static shadow-register read, bounded
# at three core cycles; the handshake paths of that crossing are shorter.
CROSSING_BOUNDS = {
    ("clk_link", "clk_core"): 8.1, ("clk_core", "clk_link"): 8.1,
    ("clk_core", "clk_dacb"): 8.1, ("clk_dacb", "clk_core"): 8.1,
    ("clk_bus", "clk_core"): 24.4, ("clk_bus", "clk_link"): 8.0,
    ("clk_core", "clk_bus"): 8.0, ("clk_link", "clk_bus"): 8.0,
    ("clk_obs", "clk_bus"): 8.0,
}
CROSSING = re.compile(r"Critical path report for cross-domain path '([^']+)' -> '([^']+)':")
PATH_TOTAL = re.compile(r"([0-9.]+) ns logic, ([0-9.]+) ns routing")

MAX_FREQUENCY = re.compile(r"Max frequency for clock\s+'(?:\$glbnet\$)?([^']+)': ([0-9.]+) MHz "
                           r"\((PASS|FAIL) at ([0-9.]+) MHz\)")
HOLD_VIOLATIONS = re.compile(r"(\d+) Hold/min time violations")


def read_seed(folder):
    log_path = folder / "pnr.log"
    report_path = folder / "report.json"
    for path in (log_path, report_path):
        if not path.is_file():
            return None
    log = log_path.read_text(errors="replace")
    report = json.loads(report_path.read_text())

    # The log repeats the figures after placement and after routing; keep the last.
    clocks = {}
    for name, achieved, verdict, target in MAX_FREQUENCY.findall(log):
        clocks[CLOCK_ALIASES.get(name, name)] = (float(achieved), float(target), verdict)
    if not clocks:
        raise SystemExit(f"pnr_summary: no clock figures in {log_path}")

    # Worst routed path of every crossing between two clocks
    crossings = {}
    current = None
    for line in log.splitlines():
        match = CROSSING.search(line)
        if match:
            ends = [CLOCK_ALIASES.get(end.split("$glbnet$")[-1], end.split("$glbnet$")[-1])
                    for end in (match.group(1), match.group(2))]
            current = None if "<async>" in ends else tuple(end.split()[-1] for end in ends)
            continue
        match = PATH_TOTAL.search(line)
        if match and current is not None:
            crossings[current] = float(match.group(1)) + float(match.group(2))
            current = None

    holds = [int(count) for count in HOLD_VIOLATIONS.findall(log)]
    routed = "Routing complete" in log or "Router2 time" in log or "routing complete" in log.lower()
    return {"clocks": clocks, "crossings": crossings, "utilization": report.get("utilization", {}),
            "hold_violations": holds[-1] if holds else 0, "routed": routed}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pnr_dir")
    parser.add_argument("seeds", nargs="+")
    args = parser.parse_args()

    failures = []
    seeds = {}
    for seed in args.seeds:
        data = read_seed(Path(args.pnr_dir) / f"seed{seed}")
        if data is None:
            failures.append(f"seed {seed}: no routed result (log or report missing)")
        else:
            seeds[seed] = data
    if not seeds:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    print("Clock figures (MHz, achieved / target)")
    print(f"{'clock':20s}" + "".join(f"  seed {seed:>4s}" for seed in seeds))
    for clock, target in CLOCKS.items():
        row = f"{clock:20s}"
        for seed, data in seeds.items():
            figure = data["clocks"].get(clock)
            if figure is None and clock in NO_FABRIC_PATHS:
                row += f"  {'no paths':>9s}"
                continue
            if figure is None:
                row += f"  {'absent':>9s}"
                failures.append(f"seed {seed}: no figure for {clock}")
                continue
            achieved, constraint, verdict = figure
            row += f"  {achieved:9.2f}"
            if constraint + 1e-6 < target:
                failures.append(f"seed {seed}: {clock} constrained at {constraint} MHz, below {target}")
            if verdict != "PASS":
                failures.append(f"seed {seed}: {clock} {achieved:.2f} MHz misses {constraint:.2f} MHz")
        print(row)
    for seed, data in seeds.items():
        for clock in data["clocks"]:
            if clock not in CLOCKS:
                failures.append(f"seed {seed}: clock {clock} is not in the clock plan")
        if not data["routed"]:
            failures.append(f"seed {seed}: routing did not complete")
        if data["hold_violations"]:
            failures.append(f"seed {seed}: {data['hold_violations']} hold violations")

        # The setup and hold verdict of each seed also comes from the timing check.
        folder = Path(args.pnr_dir) / f"seed{seed}"
        check = subprocess.run([sys.executable, str(TIMING_CHECK), str(folder / "pnr.log"),
                                str(folder / "report.json"), *TIMING_OPTIONS],
                               capture_output=True, text=True)
        if check.returncode != 0:
            reason = (check.stderr or check.stdout).strip().splitlines()
            failures.append(f"seed {seed}: timing check failed ({reason[-1] if reason else 'no output'})")

    print("\nWorst routed path of each crossing (ns, bound)")
    for seed, data in seeds.items():
        if not data["crossings"]:
            failures.append(f"seed {seed}: no crossing paths in the log")
        for (source, destination), delay in sorted(data["crossings"].items()):
            bound = CROSSING_BOUNDS.get((source, destination))
            print(f"seed {seed:>4s}  {source:>9s} to {destination:9s} {delay:6.2f}  "
                  f"{'unlisted' if bound is None else f'{bound:.1f}'}")
            if bound is None:
                failures.append(f"seed {seed}: crossing {source} to {destination} is not listed")
            elif delay > bound:
                failures.append(f"seed {seed}: crossing {source} to {destination} {delay:.2f} ns "
                                f"exceeds {bound:.1f} ns")

    print("\nUtilization (used / available)")
    first = next(iter(seeds.values()))["utilization"]
    for key, label in RESOURCES:
        if key not in first:
            failures.append(f"utilization of {key} absent from the report")
            continue
        print(f"{label:28s} {first[key]['used']:6d} / {first[key]['available']:6d}")

    met = [seed for seed, data in seeds.items()
           if not any(f.startswith(f"seed {seed}:") for f in failures)]
    print(f"\nSeeds meeting every clock with no hold violation: {', '.join(met) or 'none'}")
    for failure in failures:
        print(f"FAIL {failure}")

    # The committed seed must meet, and one other when more are given.
    committed = args.seeds[0]
    enough = committed in met and (len(args.seeds) == 1 or len(met) >= 2)
    global_failures = [f for f in failures if not f.startswith("seed ")]
    return 0 if enough and not global_failures else 1


if __name__ == "__main__":
    sys.exit(main())
