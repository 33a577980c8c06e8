#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# utilization_check.py
# Checks the device utilisation that nextpnr reports
# ------------------------------------------------------------------------------

import re
import sys
from pathlib import Path

# Resources that the design must use, so a missing row is an error
REQUIRED = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL"]

ROW = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%$")


def utilization(lines):
    """Rows of the last utilisation block, as {resource: (used, total)}."""
    starts = [i for i, line in enumerate(lines) if line.startswith("Info: Device utilisation:")]
    if not starts:
        raise ValueError("no device utilisation section")
    rows = {}
    for line in lines[starts[-1] + 1:]:
        if not line.strip():
            break
        match = ROW.match(line.strip("\n"))
        if not match:
            raise ValueError(f"unparsed utilisation line: {line.strip()}")
        rows[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if not rows:
        raise ValueError("empty device utilisation section")
    return rows


def main(argv):
    if len(argv) != 2:
        print("usage: utilization_check.py PNR.log", file=sys.stderr)
        return 2
    try:
        rows = utilization(Path(argv[1]).read_text().splitlines())
    except (OSError, ValueError) as error:
        print(f"utilization_check: {error}", file=sys.stderr)
        return 1

    failed = []
    for name in REQUIRED:
        if name not in rows or rows[name][0] == 0:
            failed.append(f"{name} missing or unused")
    for name, (used, total) in rows.items():
        if used > total:
            failed.append(f"{name} over capacity")
        if name in REQUIRED or used > total:
            print(f"{name:<14} {used:>7} / {total:<7} {100.0 * used / total:5.1f} %")

    for message in failed:
        print(f"utilization_check: {message}", file=sys.stderr)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
