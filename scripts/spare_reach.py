#!/usr/bin/env python3
"""Reach from registers to spare groups"""

import argparse
import math
import re
import sys
from pathlib import Path

from check_floorplan import LEF_DIR, read_lefs, read_settings

REGISTER = re.compile(r"(S?DFF|SDF|ASYNC_DFF)\w*")
SPARE_GROUP = re.compile(r"spare_(\d+)_\w+")


def read_layout(path):
    """Rows, and the master and place of every component, in um."""
    rows = []
    components = []
    units = 1000.0
    section = None
    with open(path) as lines:
        for line in lines:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    rows.append((words[2], x / units, y / units, (x + count * step) / units))
                elif stripped.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                continue
            if stripped == "END COMPONENTS":
                break
            found = re.match(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
            if found:
                name, master, x, y = found.groups()
                components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
    return rows, components


def centre(master, x, y, masters):
    width, height = masters[master]["size"]
    return x + width / 2, y + height / 2


def registers(components, masters):
    return [centre(master, x, y, masters) for name, master, x, y in components
            if REGISTER.fullmatch(master) and not SPARE_GROUP.fullmatch(name)]


def placed_groups(components, masters):
    """Centre of the box round each spare group's cells."""
    boxes = {}
    for name, master, x, y in components:
        found = SPARE_GROUP.fullmatch(name)
        if not found:
            continue
        width, height = masters[master]["size"]
        box = boxes.setdefault(found.group(1), [x, y, x + width, y + height])
        box[:] = [min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height)]
    return [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in boxes.values()]


def pack(widths, span):
    """Cells in order on lines of the given length: the lines' count and the longest line."""
    lines = [0.0]
    for width in widths:
        if width > span + 1e-9:
            return None
        if lines[-1] + width > span + 1e-9:
            lines.append(0.0)
        lines[-1] += width
    return len(lines), max(lines)


def pitch_groups(rows, pitch, widths, site, height, area=None):
    """Group centres as the flow places them: one a cell of a lattice over the rows, on the
    row span nearest the cell's middle, packed on the lines above where a span is short."""
    lines = {}
    for _, low, y, high in rows:
        if area and not (area[0] <= low and high <= area[2] and area[1] <= y + height / 2 <= area[3]):
            continue
        lines.setdefault(round(y, 4), []).append((low, high))
    rows = [(None, low, y, high) for y, spans in lines.items() for low, high in spans]
    west, east = min(row[1] for row in rows), max(row[3] for row in rows)
    south, north = min(row[2] for row in rows), max(row[2] for row in rows) + height
    columns = math.ceil((east - west) / pitch[0] - 1e-6)
    stripes = math.ceil((north - south) / pitch[1] - 1e-6)
    width, depth = (east - west) / columns, (north - south) / stripes
    total = sum(widths)
    groups = []
    for stripe in range(stripes):
        y0 = south + stripe * depth
        for column in range(columns):
            x0 = west + column * width
            middle = (x0 + width / 2, y0 + depth / 2)
            best = None
            for y, spans in lines.items():
                if not y0 <= y + height / 2 < y0 + depth:
                    continue
                for low, high in spans:
                    if high <= x0 or low >= x0 + width:
                        continue
                    packed = (1, total) if high - low >= total else pack(widths, high - low)
                    if packed is None:
                        continue
                    count, used = packed
                    left = max(low, min(middle[0] - used / 2, high - used))
                    left = low + math.floor((left - low) / site + 1e-6) * site
                    stacked = all(any(other_low <= left + 1e-6 and left + used <= other_high + 1e-6
                                      for other_low, other_high in lines.get(round(y + line * height, 4), []))
                                  for line in range(1, count))
                    if not stacked:
                        continue
                    point = (left + used / 2, y + count * height / 2)
                    distance = abs(point[0] - middle[0]) + abs(point[1] - middle[1])
                    if best is None or distance < best[0] - 1e-9:
                        best = (distance, point)
            if best:
                groups.append(best[1])
    return groups


def reach(points, groups):
    """Manhattan distance from each point to its nearest group, sorted."""
    return sorted(min(abs(x - gx) + abs(y - gy) for gx, gy in groups) for x, y in points)


def summary(distances):
    if not distances:
        return "no registers"
    share = distances[min(len(distances) - 1, math.ceil(0.95 * len(distances)) - 1)]
    within = sum(1 for value in distances if value <= 20.0) / len(distances)
    return (f"{len(distances)} registers, nearest group at most {distances[-1]:.1f} um, "
            f"95% within {share:.1f} um, {100 * within:.1f}% within 20 um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", help="layout settings whose spare pitch and kinds to place on the layout's rows")
    parser.add_argument("files", nargs="+", help="placed or final DEF")
    options = parser.parse_args()

    masters = read_lefs(sorted(LEF_DIR.glob("asap7sc7p5t_28_*_1x_220121a.lef")))
    settings = read_settings(options.config) if options.config else None
    for path in options.files:
        print(f"spare reach: reading {path}")
        rows, components = read_layout(path)
        unknown = {master for _, master, _, _ in components if REGISTER.fullmatch(master) or
                   master.startswith(("NAND", "NOR", "TIE"))} - set(masters)
        if unknown:
            sys.exit(f"spare reach: FAIL no size for {sorted(unknown)}")
        points = registers(components, masters)
        groups = placed_groups(components, masters)
        if groups:
            print(f"spare reach: {path}: {len(groups)} groups placed, {summary(reach(points, groups))}")
        else:
            print(f"spare reach: {path}: no spare group placed")

        # Place the settings' groups on the same rows
        if settings:
            if "SPARE_PITCH" not in settings:
                sys.exit(f"spare reach: FAIL {options.config} sets no SPARE_PITCH")
            pitch = [float(value) for value in settings["SPARE_PITCH"].split()]
            kinds = [settings["SPARE_TIE"]] + settings["SPARE_CELLS"].split()
            widths = [masters[kind]["size"][0] for kind in kinds]
            height = masters[kinds[0]]["size"][1]
            area = [float(value) for value in settings["SPARE_AREA"].split()] if "SPARE_AREA" in settings else None
            planned = pitch_groups(rows, pitch, widths, 0.054, height, area)
            area = len(planned) * sum(masters[kind]["size"][0] * height for kind in kinds)
            print(f"spare reach: {path}: pitch {pitch[0]:g} by {pitch[1]:g} um gives {len(planned)} groups "
                  f"({area:.1f} um2 with their ties), {summary(reach(points, planned))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
