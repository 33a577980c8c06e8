#!/usr/bin/env python3
# ===========================================================================
# partition.py -- flattened fabric cells into submodule groups
# ===========================================================================

import argparse
import json
import sys


# A cell flattened out of a fabric cell model is named "<instance>.$<cell>"
def owner(name):
    cut = name.rfind(".$")
    return name[:cut] if cut > 0 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("json_in")
    parser.add_argument("json_out")
    parser.add_argument("--top", default="crescent_dpd_top")
    parser.add_argument("--size", type=int, default=400, help="fabric cells per group")
    args = parser.parse_args()

    with open(args.json_in) as file:
        design = json.load(file)
    if args.top not in design["modules"]:
        sys.exit(f"partition: no module {args.top} in {args.json_in}")
    cells = design["modules"][args.top]["cells"]

    # Sorted names keep the cells of one unit together, so few nets cross groups
    owners = sorted({owner(name) for name in cells if owner(name)})
    if not owners:
        sys.exit(f"partition: no flattened fabric cells in {args.top}")
    group = {name: index // args.size for index, name in enumerate(owners)}
    for name, cell in cells.items():
        if owner(name) and not cell["type"].startswith("$_TBUF"):
            cell.setdefault("attributes", {})["submod"] = f"part{group[owner(name)]:04d}"

    with open(args.json_out, "w") as file:
        json.dump(design, file)
    groups = (len(owners) + args.size - 1) // args.size
    print(f"partition: {len(owners)} cell model instances, {len(cells)} cells, {groups} groups")


if __name__ == "__main__":
    main()
