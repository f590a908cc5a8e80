#!/usr/bin/env python3
"""Channels between partitions at the top"""

import argparse
import re
import sys
from pathlib import Path

from check_floorplan import LEF_DIR, Failures, box, check_channels, read_def, read_lefs
from targets_shared import finish, need, physical_kind

KEY = "channels"
PARTITIONS = ["iecc_slice", "iecc_check_cache"]

# The specification's widest plain channel, in um
CHANNEL_LIMIT = 12.0

# Cells that a plain channel may hold: repeaters and the kit's physical cells
REPEATER = r"(BUF|INV|HB|CKINV)\w*"


def top_logic(design, masters, area):
    """Top cells other than repeaters, taps, decaps and fillers that overlap an area."""
    found = []
    x0, y0, x1, y1 = area
    for name, part in design["components"].items():
        master = part["master"]
        if part["place"] is None or master in PARTITIONS or master not in masters:
            continue
        if physical_kind(master) or re.fullmatch(REPEATER, master):
            continue
        cx0, cy0, cx1, cy1 = box(part, masters)
        if cx0 < x1 and cx1 > x0 and cy0 < y1 and cy1 > y0:
            found.append(name)
    return found


def north_neighbour(block, blocks):
    """Nearest partition above a block that faces it over more than 1 um."""
    x0, y0, x1, y1 = block
    facing = [other for other in blocks if other[1] >= y1 and min(x1, other[2]) - max(x0, other[0]) > 1.0]
    return min(facing, key=lambda other: other[1], default=None)


def east_neighbour(block, blocks):
    """Nearest partition east of a block that faces it over more than 1 um."""
    x0, y0, x1, y1 = block
    facing = [other for other in blocks if other[0] >= x1 and min(y1, other[3]) - max(y0, other[1]) > 1.0]
    return min(facing, key=lambda other: other[0], default=None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/iecc_top/final/iecc_top.def")
    parser.add_argument("--lef", action="append",
                        help="partition abstracts (default: build/PARTITION/views/PARTITION.lef)")
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()

    partition_lefs = options.lef or [f"build/{partition}/views/{partition}.lef" for partition in PARTITIONS]
    lefs = sorted(LEF_DIR.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + partition_lefs
    need(KEY, [options.def_file] + lefs)
    print(f"{KEY}: a plain channel is a gap between two facing partitions that holds no top logic, "
          "only wires, repeaters, taps, decaps and fillers")
    print(f"{KEY}: every gap east to west is judged, and every plain channel, against {CHANNEL_LIMIT:g} um")
    for lef in partition_lefs:
        if Path(lef).stat().st_mtime > Path(options.def_file).stat().st_mtime:
            return finish(KEY, [], options.pending, [f"{lef} is newer than {options.def_file}, so the top holds an older one"])
    masters = read_lefs(lefs)
    print(f"{KEY}: reading {options.def_file}")
    design = read_def(options.def_file)
    misses = []

    # Find the partitions
    placed = {name: part for name, part in design["components"].items() if part["master"] in PARTITIONS}
    unknown = sorted({part["master"] for part in placed.values() if part["master"] not in masters})
    unplaced = sorted(name for name, part in placed.items() if part["place"] is None)
    if unknown or unplaced or not placed:
        errors = [f"no outline for {unknown}, unplaced {unplaced}, or no partition in the top"]
        return finish(KEY, misses, options.pending, errors)
    blocks = {}
    for name in sorted(placed):
        blocks[name] = box(placed[name], masters)
        x0, y0, x1, y1 = blocks[name]
        print(f"{KEY}: {name} ({placed[name]['master']}) from {x0:.3f} {y0:.3f} to {x1:.3f} {y1:.3f}")
    names = {value: name for name, value in blocks.items()}

    # Gaps east to west, all judged by the floorplan check's own rule
    for name, block in blocks.items():
        other = east_neighbour(block, blocks.values())
        if other:
            area = (block[2], max(block[1], other[1]), other[0], min(block[3], other[3]))
            logic = top_logic(design, masters, area)
            print(f"{KEY}: {other[0] - block[2]:7.3f} um between {name} and {names[other]} to its east, "
                  f"top logic cells in it: {len(logic)}")
    failures = Failures()
    check_channels(list(blocks.values()), CHANNEL_LIMIT, failures)
    misses.extend(failures.items)

    # Gaps south to north, taken together where they share their edges, and judged where
    # they hold no top logic
    bands = {}
    for name, block in blocks.items():
        other = north_neighbour(block, blocks.values())
        if other:
            bands.setdefault((block[3], other[1]), []).append((name, names[other], block, other))
    for (bottom, top), pairs in sorted(bands.items()):
        left = min(max(block[0], other[0]) for _, _, block, other in pairs)
        right = max(min(block[2], other[2]) for _, _, block, other in pairs)
        logic = top_logic(design, masters, (left, bottom, right, top))
        kind = "a logic region" if logic else "a plain channel"
        lower = ", ".join(sorted({name for name, _, _, _ in pairs}))
        upper = ", ".join(sorted({name for _, name, _, _ in pairs}))
        print(f"{KEY}: {top - bottom:7.3f} um from x {left:.3f} to {right:.3f} between {lower} and {upper} "
              f"to their north, top logic cells in it: {len(logic)}, so {kind}")
        if not logic and top - bottom > CHANNEL_LIMIT:
            misses.append(f"plain channel of {top - bottom:.2f} um above y {bottom:.2f} is over {CHANNEL_LIMIT:g} um")
    return finish(KEY, misses, options.pending)


if __name__ == "__main__":
    sys.exit(main())
