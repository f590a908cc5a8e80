#!/usr/bin/env python3
"""SLVT share of the cells"""

import argparse
import collections
import re
import sys
from pathlib import Path

from targets_shared import finish, need, physical_kind

KEY = "slvt_share"
LEVELS = ["iecc_top", "iecc_slice", "iecc_check_cache"]

# The specification's largest SLVT share, in percent
SLVT_LIMIT = 25.0

KIT_CELL = r"\w+_ASAP7_75t_(R|L|SL|SRAM)"
SPARE = r"\\?spare_\d+_\w+"
KEYWORDS = {"module", "macromodule", "primitive", "function", "task", "assign", "input", "output", "inout", "wire"}


def read_modules(path):
    """Instances of each module of a netlist, by master, spare cells left out."""
    modules = {}
    current = None
    for line in open(path):
        found = re.match(r"\s*module\s+([A-Za-z_][\w$]*)", line)
        if found:
            current = modules.setdefault(found.group(1), collections.Counter())
            continue
        if re.match(r"\s*endmodule\b", line):
            current = None
            continue
        found = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
        if current is not None and found and found.group(1) not in KEYWORDS and not re.fullmatch(SPARE, found.group(2)):
            current[found.group(1)] += 1
    return modules


def flatten(modules, name, levels, cells, others, times=1):
    """Add a module's cells, its submodules' and its partition instances."""
    for master, count in modules[name].items():
        if master in levels:
            others[master] += times * count
        elif master in modules:
            flatten(modules, master, levels, cells, others, times * count)
        else:
            cells[master] += times * count


def shares(cells):
    """Counted cells, SLVT cells and what was left out."""
    counted = slvt = 0
    left_out = collections.Counter()
    for master, count in cells.items():
        kind = physical_kind(master)
        if kind:
            left_out[f"{kind}s"] += count
        elif not re.fullmatch(KIT_CELL, master):
            left_out["macros"] += count
        else:
            counted += count
            if master.endswith("_SL"):
                slvt += count
    return counted, slvt, left_out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="iecc_top")
    parser.add_argument("--netlist", action="append", metavar="LEVEL=FILE",
                        help="netlist of a level (default: build/LEVEL/final/LEVEL.v for every level)")
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()

    netlists = dict(item.split("=", 1) for item in options.netlist or [])
    if not netlists:
        netlists = {level: f"build/{level}/final/{level}.v" for level in LEVELS}
    if options.top not in netlists:
        parser.error(f"no netlist for the top {options.top}")
    need(KEY, netlists.values())
    print(f"{KEY}: a cell is an instance of a kit standard cell, so SRAMs, partitions, fillers, taps, "
          "decaps and spare cells are left out")
    print(f"{KEY}: SLVT cells are those whose names end in _SL, at most {SLVT_LIMIT:g}% flat and at every level")

    # Count each level on its own
    misses = []
    errors = []
    level_cells = {}
    instances = {}
    for level, path in netlists.items():
        print(f"{KEY}: reading {path}")
        modules = read_modules(path)
        if level not in modules:
            errors.append(f"{path} has no module {level}")
            continue
        cells, others = collections.Counter(), collections.Counter()
        flatten(modules, level, set(netlists) | set(LEVELS), cells, others)
        level_cells[level] = cells
        instances[level] = others
        counted, slvt, left_out = shares(cells)
        share = 100 * slvt / counted if counted else 0.0
        skipped = ", ".join(f"{kind} {count:,}" for kind, count in sorted(left_out.items())) or "nothing"
        print(f"{KEY}: {level}: {slvt:,} SLVT of {counted:,} cells, {share:.1f}% (left out: {skipped})")
        if not counted:
            errors.append(f"{level}: {path} holds no kit cell")
        elif share > SLVT_LIMIT:
            misses.append(f"{level}: SLVT share {share:.1f}% is over {SLVT_LIMIT:g}%")
    if errors:
        return finish(KEY, misses, options.pending, errors)

    # Count the flat design: the top's own cells and every partition instance's
    flat = collections.Counter(level_cells[options.top])
    for level, count in sorted(instances[options.top].items()):
        print(f"{KEY}: {options.top} holds {count} of {level}")
        if level not in level_cells:
            errors.append(f"no netlist for {level}, which {options.top} holds")
            continue
        if Path(netlists[level]).stat().st_mtime > Path(netlists[options.top]).stat().st_mtime:
            errors.append(f"{netlists[level]} is newer than {netlists[options.top]}, so the top holds an older {level}")
        for master, cells in level_cells[level].items():
            flat[master] += count * cells
    unused = sorted(set(netlists) - set(instances[options.top]) - {options.top})
    if unused:
        errors.append(f"{options.top} holds no instance of {', '.join(unused)}")
    counted, slvt, _ = shares(flat)
    share = 100 * slvt / counted
    print(f"{KEY}: flat: {slvt:,} SLVT of {counted:,} cells, {share:.1f}%")
    if share > SLVT_LIMIT:
        misses.append(f"flat SLVT share {share:.1f}% is over {SLVT_LIMIT:g}%")
    return finish(KEY, misses, options.pending, errors)


if __name__ == "__main__":
    sys.exit(main())
