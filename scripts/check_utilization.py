#!/usr/bin/env python3
"""Partition utilization"""

import argparse
import sys
from pathlib import Path

from check_floorplan import LEF_DIR, SPARE, macros_masters, read_def, read_lefs, read_settings
from targets_shared import finish, need, physical_kind

KEY = "partition_utilization"
PARTITIONS = ["iecc_slice", "iecc_check_cache"]

# The specification's starting utilization, in percent
STARTING = {"iecc_slice": 55.0, "iecc_check_cache": 52.0}


def areas(design, masters, halos):
    """Count and area of each kind of instance, and the macros' area with their halos."""
    totals = {kind: [0, 0.0] for kind in ("cells", "macros", "filler", "tap", "decap", "spare")}
    blocked = 0.0
    unknown = set()
    large = macros_masters(masters)
    for name, part in design["components"].items():
        master = part["master"]
        if master not in masters:
            unknown.add(master)
            continue
        width, height = masters[master]["size"]
        if master in large:
            kind = "macros"
            blocked += (width + 2 * halos[0]) * (height + 2 * halos[1])
        elif SPARE.fullmatch(name):
            kind = "spare"
        else:
            kind = physical_kind(master) or "cells"
        totals[kind][0] += 1
        totals[kind][1] += width * height
    return totals, blocked, unknown


def macro_places(design, masters):
    large = macros_masters(masters)
    return {name: (part["place"], part["orient"]) for name, part in design["components"].items()
            if part["master"] in large}


def check_partition(level, final_def, floorplan_def, config, masters, misses, errors):
    settings = read_settings(config)
    core = [float(value) for value in settings["CORE_AREA"].split()]
    die = tuple(float(value) for value in settings["DIE_AREA"].split())
    halos = (float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    target = STARTING[level]

    # Read the routed layout and the floorplan of the same run
    print(f"{KEY}: {level}: reading {final_def}")
    final = read_def(final_def)
    print(f"{KEY}: {level}: reading {floorplan_def}")
    floorplan = read_def(floorplan_def)
    for name, design in (("layout", final), ("floorplan", floorplan)):
        if design.get("die") != die:
            errors.append(f"{level}: the {name}'s die {design.get('die')} is not the outline {die} of {config}")
            return
    if Path(floorplan_def).stat().st_mtime > Path(final_def).stat().st_mtime:
        errors.append(f"{level}: {floorplan_def} is newer than {final_def}, so they come from different runs")
        return
    if macro_places(final, masters) != macro_places(floorplan, masters):
        errors.append(f"{level}: the macros of the floorplan and of the layout are not placed alike")
        return

    # Count the routed layout by kind
    totals, blocked, unknown = areas(final, masters, halos)
    if unknown:
        errors.append(f"{level}: no LEF gives the size of {', '.join(sorted(unknown))}")
        return
    free_area = core_area - blocked
    print(f"{KEY}: {level}: core {core_area:,.1f} um2, {totals['macros'][0]} macros "
          f"{totals['macros'][1]:,.1f} um2 ({blocked:,.1f} um2 with halos of {halos[0]:g} and {halos[1]:g} um), "
          f"free core {free_area:,.1f} um2")
    for kind in ("cells", "tap", "decap", "filler", "spare"):
        count, area = totals[kind]
        print(f"{KEY}: {level}: layout {kind:7} {count:8,} instances {area:10,.1f} um2 "
              f"({100 * area / free_area:5.1f}% of the free core)")
    with_macros = 100 * (totals["cells"][1] + totals["macros"][1]) / core_area
    print(f"{KEY}: {level}: layout cells and macros over the core {with_macros:.1f}%, "
          f"cells over the free core {100 * totals['cells'][1] / free_area:.1f}%")

    # Judge the start of the layout against the specification
    start_totals, start_blocked, unknown = areas(floorplan, masters, halos)
    if unknown:
        errors.append(f"{level}: no LEF gives the size of {', '.join(sorted(unknown))}")
        return
    starting = 100 * start_totals["cells"][1] / (core_area - start_blocked)
    print(f"{KEY}: {level}: floorplan {start_totals['cells'][0]:,} cells {start_totals['cells'][1]:,.1f} um2, "
          f"starting utilization {starting:.1f}% against at least {target:g}%")
    if round(starting, 1) < target:
        misses.append(f"{level}: starting utilization {starting:.1f}% is below the specification's {target:g}%")
    elif starting - target >= 0.5:
        print(f"{KEY}: {level}: {starting - target:.1f} points above the target, so the die is smaller than planned, "
              "and sign-off judges its routing")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", choices=PARTITIONS, action="append")
    parser.add_argument("--final", help="routed DEF, with --partition")
    parser.add_argument("--floorplan", help="floorplan DEF of the same run, with --partition")
    parser.add_argument("--config", help="layout settings, with --partition")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()

    partitions = options.partition or PARTITIONS
    if (options.final or options.floorplan or options.config) and len(partitions) != 1:
        parser.error("--final, --floorplan and --config need exactly one --partition")
    inputs = {}
    for level in partitions:
        inputs[level] = (options.final or f"build/{level}/final/{level}.def",
                         options.floorplan or f"build/{level}/def/2_floorplan.def",
                         options.config or f"flow/{level}/config.mk")
    lefs = sorted(LEF_DIR.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + sorted(LEF_DIR.glob("fake*.lef")) + options.lef
    need(KEY, [path for paths in inputs.values() for path in paths] + lefs)

    print(f"{KEY}: the starting utilization is the floorplan's standard-cell area over the free core, "
          "which is the core less the macros with their halos")
    print(f"{KEY}: the floorplan holds the synthesized netlist with its scan flip-flops, before any buffer, "
          "clock tree or repair cell")
    print(f"{KEY}: it must be at least the specification's figure, because a lower one means a larger die")
    print(f"{KEY}: taps, decaps, fillers and spare cells are counted apart and never as utilization")
    masters = read_lefs(lefs)
    misses = []
    errors = []
    for level, (final_def, floorplan_def, config) in inputs.items():
        check_partition(level, final_def, floorplan_def, config, masters, misses, errors)
    return finish(KEY, misses, options.pending, errors)


if __name__ == "__main__":
    sys.exit(main())
