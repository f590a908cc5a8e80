#!/usr/bin/env python3
"""Top footprint against release 1.1"""

import argparse
import sys

from list_pins import read_listing, read_pins
from targets_shared import finish, need

KEY = "footprint"

# Misses printed for each kind before the rest are only counted
SHOWN = 8


def scaled(values, factor):
    return tuple(round(value * factor) for value in values)


def describe(shapes, units):
    if not shapes:
        return "without a shape"
    parts = []
    for layer, rect, point, orient in shapes[:2]:
        where = f"at {point[0] / units:g} {point[1] / units:g} {orient}" if point else "unplaced"
        parts.append(f"{layer} {rect} {where}")
    more = f" and {len(shapes) - 2} more shapes" if len(shapes) > 2 else ""
    return ", ".join(parts) + more


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/iecc_top/final/iecc_top.def")
    parser.add_argument("--listing", default="flow/pins/iecc_top_1.1.pins")
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()

    need(KEY, [options.def_file, options.listing])
    print(f"{KEY}: the outline, every pin's direction, layer, shape and place, and the pin order "
          f"must equal {options.listing}")
    units, die, listed = read_listing(options.listing)
    if units is None or die is None or not listed:
        return finish(KEY, [], options.pending, [f"{options.listing} has no units, die area or pins"])
    print(f"{KEY}: reading {options.def_file}")
    layout_units, layout_die, pins = read_pins(options.def_file)
    factor = units / layout_units
    misses = []

    # Compare the outline
    outline = scaled(layout_die, factor)
    if outline == die:
        print(f"{KEY}: PASS outline {' '.join(f'{value / units:g}' for value in die)} um")
    else:
        misses.append(f"outline {outline} where the listing has {die}")

    # Compare every pin's shapes by name
    placed = {pin["name"]: pin for pin in pins}
    wanted = {pin["name"]: pin for pin in listed}
    missing = [name for name in wanted if name not in placed]
    extra = [name for name in placed if name not in wanted]
    moved = []
    for name, pin in wanted.items():
        if name not in placed:
            continue
        other = placed[name]
        shapes = [(layer, scaled(rect, factor), scaled(point, factor) if point else None, orient)
                  for layer, rect, point, orient in other["shapes"]]
        if other["direction"] != pin["direction"] or shapes != pin["shapes"]:
            moved.append((name, pin, other["direction"], shapes))
    for name in missing[:SHOWN]:
        misses.append(f"pin {name} of the listing is not in the layout")
    for name in extra[:SHOWN]:
        misses.append(f"pin {name} of the layout is not in the listing")
    for name, pin, direction, shapes in moved[:SHOWN]:
        misses.append(f"pin {name} is {direction} {describe(shapes, units)}, "
                      f"where the listing has {pin['direction']} {describe(pin['shapes'], units)}")
    hidden = max(0, len(missing) - SHOWN) + max(0, len(extra) - SHOWN) + max(0, len(moved) - SHOWN)
    if hidden:
        misses.append(f"{hidden} more pins differ as above")
    if not missing and not extra and not moved:
        shapes = sum(len(pin["shapes"]) for pin in listed)
        print(f"{KEY}: PASS {len(listed)} pins with {shapes} shapes, each with its listed direction, "
              "layer, shape and place")

    # Compare the order of the pins that both hold
    common = set(placed) & set(wanted)
    layout_order = [pin["name"] for pin in pins if pin["name"] in common]
    listed_order = [pin["name"] for pin in listed if pin["name"] in common]
    first = next((index for index, (one, two) in enumerate(zip(layout_order, listed_order)) if one != two), None)
    if first is None:
        print(f"{KEY}: PASS pin order, {len(listed_order)} pins in the listed order")
    else:
        misses.append(f"pin order differs from position {first + 1}: the layout has {layout_order[first]} "
                      f"where the listing has {listed_order[first]}")
    return finish(KEY, misses, options.pending)


if __name__ == "__main__":
    sys.exit(main())
