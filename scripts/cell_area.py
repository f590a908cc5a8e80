#!/usr/bin/env python3
"""Cell area of a layout, spare cells apart"""

import argparse
import glob
import re
import sys
from pathlib import Path

MACRO = re.compile(r"^MACRO (\S+)")
SIZE = re.compile(r"^\s*SIZE ([\d.]+) BY ([\d.]+)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SPARE = re.compile(r"^spare_\d+_")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            match = MACRO.match(line)
            if match:
                master = match.group(1)
            match = SIZE.match(line)
            if match and master:
                sizes[master] = float(match.group(1)) * float(match.group(2))
    return sizes


def measure(def_path, sizes):
    figures = {"cells": 0.0, "spares": 0.0, "hold": 0.0, "hold_count": 0, "gates": 0, "macros": 0}
    inside = False
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line) if inside else None
            if not match:
                continue
            name, master = match.groups()
            if master not in sizes:
                figures["macros"] += 1
                continue
            if PHYSICAL.match(master):
                continue
            area = sizes[master]
            if SPARE.match(name):
                figures["spares"] += area
                continue
            figures["cells"] += area
            if name.startswith("hold"):
                figures["hold"] += area
                figures["hold_count"] += 1
            if master.startswith("ICG"):
                figures["gates"] += 1
    if not inside:
        raise ValueError(f"{def_path} has no COMPONENTS section")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layouts", action="append", required=True, metavar="LEVEL=DEF")
    parser.add_argument("--reference", action="append", default=[], metavar="LEVEL=UM2",
                        help="cell area of an earlier release to compare with")
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--lef-glob", default="/opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef")
    args = parser.parse_args()

    sizes = read_sizes(sorted(glob.glob(args.lef_glob)))
    if not sizes:
        print(f"cell_area: FAIL no cell sizes in {args.lef_glob}")
        return 2
    references = dict(item.split("=", 1) for item in args.reference)

    status = 0
    for item in args.layouts:
        level, path = item.split("=", 1)
        print(f"cell_area: reading {path}", flush=True)
        figures = measure(path, sizes)
        line = (f"cell_area: {level} cells {figures['cells']:.1f} um2 without spares "
                f"(spares {figures['spares']:.1f} um2), {figures['hold_count']} hold buffers of "
                f"{figures['hold']:.1f} um2, {figures['gates']} clock gates")
        if level in references:
            reference = float(references[level])
            change = 100.0 * (figures["cells"] / reference - 1.0)
            verdict = "PASS" if abs(change) <= args.limit_pct else "MISS"
            if verdict == "MISS":
                status = 1
            line += f"; {verdict} {change:+.2f}% against {reference:.1f} um2"
        print(line)
    return status


if __name__ == "__main__":
    sys.exit(main())
