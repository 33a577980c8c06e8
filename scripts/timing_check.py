#!/usr/bin/env python3
# ===========================================================================
# timing_check.py -- setup and hold verdict of a routed nextpnr run
# ===========================================================================
"""Judge one full-device nextpnr-ecp5 run from its log and JSON report.

Exit status 0 only when every check passes, 1 on a timing or evidence
failure, 2 when an input cannot be read.
"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

# The reading of the hold section below was established on this release only.
NEXTPNR_VERSION = "nextpnr-0.11.1"

# An arrival that min-delay propagation never reached keeps the largest
# delay_t (2^31 - 1 ps), so anything above this is not a time.
UNSET_ARRIVAL_NS = 1.0e6

# ===========================================================================
# Log lines
# ===========================================================================

PREFIX = r"^(?:Info|Warning|ERROR): "
EVENT = r"(?:posedge|negedge) \S+"

CONSTRAINT = re.compile(r"^Info: constraining clock net '([^']+)' to ([0-9.]+) MHz$")
DERIVED = re.compile(r"^Info:\s+Derived frequency constraint of ([0-9.]+) MHz for net (\S+)$")
IGNORED = re.compile(r"ignoring clock constraint|does not exist in design")
ROUTED = re.compile(r"^Info: Router[12] time [0-9.]+s$")
FINISHED = "Info: Program finished normally."

FMAX = re.compile(PREFIX + r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz "
                  r"\((PASS|FAIL) at ([0-9.]+) MHz\)$")
FMAX_RELATED = re.compile(PREFIX + rf"Max frequency for\s+({EVENT})\s+-> ({EVENT})\s*: "
                          r"([0-9.]+|inf) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)$")
MAX_DELAY = re.compile(rf"^Info: Max delay (<async>|{EVENT})\s+-> (<async>|{EVENT})\s*: -?[0-9.]+ ns$")
NO_INTERIOR = re.compile(r"^Info: Clock '([^']+)' has no interior paths$")

HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations \(showing 10 worst paths\):$")
HOLD_CLOCK = re.compile(r"^(?:ERROR|Warning): Hold/min time violation for clock '([^']+)':$")
HOLD_PATH = re.compile(r"^(?:ERROR|Warning): Hold/min time violation for path '([^']+)' -> '([^']+)':$")
HOLD_SEGMENT = re.compile(r"^Info:\s+hold\s+-?[0-9.]+\s+-?[0-9.]+ Source \S+$")
HOLD_WORDS = re.compile(r"hold/min|hold violation|min time|min delay", re.IGNORECASE)


def clock_names(reported, aliases):
    """LPF net names that a clock reported by nextpnr stands for."""
    name = reported.split(" ", 1)[-1]
    name = name.removeprefix("$glbnet$").removesuffix("$TRELLIS_IO_IN")
    return [name] + aliases.get(name, [])


# ===========================================================================
# Log
# ===========================================================================

class Run:
    def __init__(self):
        self.constraints = {}
        self.derived = {}
        self.fmax = {}
        self.related = []
        self.domains = set()
        self.hold_total = 0
        self.hold_by_clock = {}
        self.problems = []


def parse_log(text, aliases):
    run = Run()
    lines = text.splitlines()

    for line in lines:
        if IGNORED.search(line):
            run.problems.append(f"a clock constraint was ignored: {line.strip()}")
        match = CONSTRAINT.match(line)
        if match:
            run.constraints[match.group(1)] = float(match.group(2))
            continue
        match = DERIVED.match(line)
        if match:
            run.derived[match.group(2)] = float(match.group(1))
    if not run.constraints:
        run.problems.append("no clock constraint in the log")

    # Placement prints estimates too, so only the analysis after routing counts.
    routed = [index for index, line in enumerate(lines) if ROUTED.match(line)]
    if not routed:
        run.problems.append("routing did not complete (no router time line)")
        return run
    final = lines[routed[-1] + 1:]
    if FINISHED not in final:
        run.problems.append("log ends before 'Program finished normally', so it is incomplete")

    hold_listed = 0
    for line in final:
        match = FMAX.match(line)
        if match:
            for name in clock_names(match.group(1), aliases):
                if name in run.fmax:
                    run.problems.append(f"two Max frequency lines for {name}")
                run.fmax[name] = (float(match.group(2)), match.group(3), float(match.group(4)))
                run.domains.add(name)
            continue
        match = FMAX_RELATED.match(line)
        if match:
            launch = clock_names(match.group(1), aliases)[0]
            capture = clock_names(match.group(2), aliases)[0]
            run.related.append((launch, capture, match.group(3), match.group(4), float(match.group(5))))
            continue
        if "Max frequency for" in line:
            run.problems.append(f"unparsed line: {line.strip()}")
            continue

        match = MAX_DELAY.match(line)
        if match:
            for event in match.groups():
                if event != "<async>":
                    run.domains.update(clock_names(event, aliases))
            continue
        if line.startswith("Info: Max delay"):
            run.problems.append(f"unparsed line: {line.strip()}")
            continue
        match = NO_INTERIOR.match(line)
        if match:
            run.domains.update(clock_names(match.group(1), aliases))
            continue

        match = HOLD_COUNT.match(line)
        if match:
            run.hold_total += int(match.group(1))
            continue
        match = HOLD_CLOCK.match(line) or HOLD_PATH.match(line)
        if match:
            hold_listed += 1
            for name in clock_names(match.groups()[-1], aliases):
                run.hold_by_clock[name] = run.hold_by_clock.get(name, 0) + 1
            continue
        if HOLD_SEGMENT.match(line):
            continue
        if HOLD_WORDS.search(line):
            run.problems.append(f"unparsed line: {line.strip()}")

    if hold_listed > run.hold_total:
        run.problems.append("hold violations listed without their count line")
    if run.hold_total:
        run.problems.append(f"{run.hold_total} hold violations after routing")
    return run


# ===========================================================================
# Report
# ===========================================================================

def check_report(report, run, aliases):
    """Return (endpoints, clocked endpoints with min below max)."""
    fmax = report.get("fmax")
    if not isinstance(fmax, dict):
        run.problems.append("report has no fmax table")
    else:
        for reported, figures in fmax.items():
            logged = run.fmax.get(clock_names(reported, aliases)[0])
            if logged is None:
                run.problems.append(f"report has Fmax for {reported}, the log after routing has none")
            elif abs(logged[0] - figures.get("achieved", -1.0)) > 0.01:
                run.problems.append(f"report and log disagree on {reported} "
                                    f"({figures.get('achieved')} against {logged[0]} MHz)")

    # nextpnr prints nothing about hold in a clean run. The min arrival times
    # that the hold check compares are the evidence that it ran.
    timings = report.get("detailed_net_timings")
    if not isinstance(timings, list) or not timings:
        run.problems.append("report has no detailed_net_timings (nextpnr --detailed-timing-report), "
                            "so the hold analysis is not shown to have run")
        return 0, 0

    endpoints = 0
    spread = 0
    for net in timings:
        clocked = net.get("event", "<async>") != "<async>"
        for endpoint in net.get("endpoints", []):
            delay = endpoint.get("delay")
            if not (isinstance(delay, list) and len(delay) == 2
                    and all(isinstance(value, (int, float)) for value in delay)):
                run.problems.append(f"unparsed endpoint delay on net {net.get('net')}")
                return endpoints, spread
            earliest, latest = delay
            endpoints += 1
            if earliest > UNSET_ARRIVAL_NS or earliest > latest + 1e-6:
                run.problems.append(f"no min arrival at {endpoint.get('cell')}.{endpoint.get('port')} "
                                    f"({earliest} ns), so the hold analysis did not run")
                return endpoints, spread
            if clocked and earliest < latest - 1e-6:
                spread += 1
    if spread == 0:
        run.problems.append("no clocked endpoint has its min arrival below its max, "
                            "so the hold analysis is not shown to have run")
    return endpoints, spread


def check_version(binary, run):
    try:
        result = subprocess.run([binary, "--version"], capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        run.problems.append(f"cannot run {binary} --version: {error}")
        return
    if NEXTPNR_VERSION not in result.stdout + result.stderr:
        run.problems.append(f"{binary} is not {NEXTPNR_VERSION}, on which this check was established")


# ===========================================================================
# Verdict
# ===========================================================================

def judge_clocks(run, no_paths):
    rows = []
    for clock in no_paths:
        if clock not in run.constraints:
            run.problems.append(f"{clock} is listed as having no paths but has no clock constraint")

    for clock, target in run.constraints.items():
        if clock in no_paths:
            if clock in run.domains:
                run.problems.append(f"{clock} is listed as having no paths but times registers")
            rows.append((clock, target, None, "-", "no paths, listed"))
            continue
        figure = run.fmax.get(clock)
        if figure is None:
            where = "registers but no same-clock path" if clock in run.domains else "not in the timing report"
            run.problems.append(f"{clock} has no Max frequency line after routing ({where})")
            rows.append((clock, target, None, "absent", "fail"))
            continue
        achieved, verdict, constraint = figure
        if abs(constraint - target) > 0.01:
            run.problems.append(f"{clock} timed at {constraint} MHz, constrained at {target} MHz")
        if verdict != "PASS":
            run.problems.append(f"{clock} misses setup, {achieved:.2f} MHz at {constraint:.2f} MHz")
        rows.append((clock, target, achieved, verdict, None))

    for clock, (achieved, verdict, constraint) in run.fmax.items():
        if clock in run.constraints:
            continue
        if clock in run.derived and abs(run.derived[clock] - constraint) > 0.05:
            run.problems.append(f"{clock} timed at {constraint} MHz, derived at {run.derived[clock]} MHz")
        if verdict != "PASS":
            run.problems.append(f"{clock} misses setup, {achieved:.2f} MHz at {constraint:.2f} MHz")
        rows.append((clock, constraint, achieved, verdict, None))

    # A clock without a constraint is timed at nextpnr's default target.
    for clock in sorted(run.domains - set(run.constraints) - set(run.derived)):
        run.problems.append(f"clock {clock} is in the timing report without a constraint")

    for launch, capture, achieved, verdict, constraint in run.related:
        if verdict != "PASS":
            run.problems.append(f"{launch} -> {capture} misses setup, {achieved} MHz at {constraint} MHz")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log")
    parser.add_argument("report", nargs="?")
    parser.add_argument("--no-paths", action="append", default=[], metavar="CLOCK",
                        help="constrained clock that clocks no timed register")
    parser.add_argument("--alias", action="append", default=[], metavar="REPORTED=CLOCK",
                        help="the figure nextpnr reports for REPORTED also stands for CLOCK")
    parser.add_argument("--nextpnr", default="nextpnr-ecp5")
    args = parser.parse_args()

    aliases = {}
    for pair in args.alias:
        reported, sep, clock = pair.partition("=")
        if not sep or not reported or not clock:
            parser.error(f"--alias needs REPORTED=CLOCK, got {pair}")
        aliases.setdefault(reported, []).append(clock)

    try:
        text = Path(args.log).read_text(errors="replace")
    except OSError as error:
        print(f"timing_check: cannot read {args.log}: {error}", file=sys.stderr)
        return 2
    run = parse_log(text, aliases)
    rows = judge_clocks(run, args.no_paths)

    endpoints = spread = 0
    if args.report is None:
        run.problems.append("no report given, so the hold analysis is not shown to have run")
    else:
        try:
            report = json.loads(Path(args.report).read_text())
        except (OSError, ValueError) as error:
            print(f"timing_check: cannot read {args.report}: {error}", file=sys.stderr)
            return 2
        endpoints, spread = check_report(report, run, aliases)
    check_version(args.nextpnr, run)

    # One row per clock
    print(f"{'clock':24s} {'target MHz':>10s} {'Fmax MHz':>9s} {'setup':>6s} {'hold':>5s}  result")
    for clock, target, achieved, verdict, note in rows:
        figure = f"{achieved:9.2f}" if achieved is not None else f"{'-':>9s}"
        holds = run.hold_by_clock.get(clock, 0)
        if note is None:
            note = "pass" if verdict == "PASS" and holds == 0 else "fail"
        print(f"{clock:24s} {target:10.2f} {figure} {verdict:>6s} {holds:5d}  {note}")
    for launch, capture, achieved, verdict, constraint in run.related:
        print(f"{launch + ' -> ' + capture:24s} {constraint:10.2f} {achieved:>9s} {verdict:>6s}")

    print(f"\nhold violations after routing: {run.hold_total}")
    print(f"min arrivals in the report: {endpoints} endpoints, {spread} clocked ones below their max")
    for problem in run.problems:
        print(f"FAIL {problem}")
    print("timing_check: " + ("FAIL" if run.problems else "PASS"))
    return 1 if run.problems else 0


if __name__ == "__main__":
    sys.exit(main())
