#!/usr/bin/env python3
"""Static IR drop of the levels added up"""

import argparse
import csv
import hashlib
import json
import sys
from pathlib import Path

from targets_shared import finish

KEY = "ir_split"
LEVELS = ["iecc_top", "iecc_slice", "iecc_check_cache"]
RAILS = ["VDD", "VSS"]

# The specification's static drop per rail and its split, in percent of the supply
TOTAL_LIMIT = 3.0
SHARES = {"iecc_top": 2.25, "iecc_slice": 0.75, "iecc_check_cache": 0.75}


def read_report(level, path, errors):
    """The report and its ir section, or None with an error."""
    if not Path(path).is_file():
        errors.append(f"{level}: {path} is missing")
        return None
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        errors.append(f"{level}: {path} cannot be read ({error})")
        return None
    section = report.get("checks", {}).get("ir")
    print(f"{KEY}: {level}: {path} gives {report.get('verdict', 'no verdict')}"
          f"{' (not a whole run)' if report.get('not_run') else ''}")
    if section is None or section.get("status") not in ("pass", "fail", "open"):
        texts = "; ".join(item.get("text", "") for item in (section or {}).get("items", []))
        errors.append(f"{level}: {path} has no ir result{f' ({texts})' if texts else ''}")
        return None
    for item in section.get("items", []):
        print(f"{KEY}: {level}: sign-off {item.get('name')} {item.get('status')}: {item.get('text')}")
    return report, section


def same_layout(level, report, errors):
    """Compare the layout that the report names with the one on disk."""
    layouts = [name for name in report.get("inputs", {}) if name.endswith(".def") or name.endswith(".odb")]
    if not layouts:
        print(f"{KEY}: {level}: the report names no layout to compare with the one on disk")
    for name in layouts:
        if not Path(name).is_file():
            print(f"{KEY}: {level}: {name}, on which the report was made, is not on disk to compare")
            continue
        digest = hashlib.sha256(Path(name).read_bytes()).hexdigest()
        if digest != report["inputs"][name]:
            errors.append(f"{level}: the report was made on an older {name}")
        else:
            print(f"{KEY}: {level}: the report was made on the {name} on disk")


def rail_drops(level, path, section, errors):
    """Worst drop of each rail in percent, from the voltage of every node."""
    figures = section.get("figures", {})
    try:
        worst_pct = float(figures["ir_drop_pct"]["value"])
        worst_mv = float(figures["ir_drop_mv"]["value"])
    except (KeyError, TypeError, ValueError):
        errors.append(f"{level}: {path} has no ir_drop_pct and ir_drop_mv figures")
        return None
    if worst_pct <= 0:
        errors.append(f"{level}: {path} gives no drop, so the supply cannot be found from its figures")
        return None
    supply = worst_mv / 1000 / worst_pct * 100

    # Read each rail's node voltages, which the report keeps beside it
    drops = {}
    for rail in RAILS:
        table = Path(path).parent / "ir" / f"{rail}.voltage.csv"
        if not table.is_file():
            errors.append(f"{level}: {table} is missing")
            return None
        with open(table, newline="") as handle:
            voltages = [float(row["Voltage"]) for row in csv.DictReader(handle)]
        if not voltages:
            errors.append(f"{level}: {table} holds no node")
            return None
        drop = supply - min(voltages) if rail == "VDD" else max(voltages)
        drops[rail] = 100 * drop / supply
        print(f"{KEY}: {level}: {rail} {drops[rail]:.3f}% ({1000 * drop:.2f} mV of {supply:.3f} V) over "
              f"{len(voltages):,} nodes, against its share of {SHARES[level]:g}%")

    # The report's own worst figure must agree with the nodes
    if abs(max(drops.values()) - worst_pct) > 0.01:
        errors.append(f"{level}: the nodes give {max(drops.values()):.3f}% but the report {worst_pct:.3f}%")
        return None
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="iecc_top")
    parser.add_argument("--report", action="append", metavar="LEVEL=FILE",
                        help="whole sign-off report of a level (default: build/signoff/LEVEL/report.json)")
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()

    reports = dict(item.split("=", 1) for item in options.report or [])
    if not reports:
        reports = {level: f"build/signoff/{level}/report.json" for level in LEVELS}
    partitions = [level for level in reports if level != options.top]
    if options.top not in reports or not partitions:
        parser.error(f"give the report of {options.top} and of at least one partition")
    print(f"{KEY}: the top's worst drop and each partition's worst drop are added per rail, "
          f"at most {TOTAL_LIMIT:g}%, which bounds the drop at every cell of the partition")

    # Read each level's drop per rail
    errors = []
    drops = {}
    for level, path in reports.items():
        found = read_report(level, path, errors)
        if found is None:
            continue
        report, section = found
        same_layout(level, report, errors)
        level_drops = rail_drops(level, path, section, errors)
        if level_drops:
            drops[level] = level_drops
    if errors:
        return finish(KEY, [], options.pending, errors)

    # Add the top's drop to each partition's
    misses = []
    for level in partitions:
        for rail in RAILS:
            total = drops[options.top][rail] + drops[level][rail]
            print(f"{KEY}: {options.top} and {level} {rail}: {drops[options.top][rail]:.3f}% + "
                  f"{drops[level][rail]:.3f}% = {total:.3f}% against {TOTAL_LIMIT:g}%")
            if total > TOTAL_LIMIT:
                misses.append(f"{level} under {options.top}: {rail} drop {total:.3f}% is over {TOTAL_LIMIT:g}%")
    return finish(KEY, misses, options.pending)


if __name__ == "__main__":
    sys.exit(main())
