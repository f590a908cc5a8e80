#!/usr/bin/env python3
"""Top layout copy with a pin moved or two pins swapped"""

import argparse
import re
import sys
from pathlib import Path

# M7 track pitch of the kit, in um
M7_PITCH = 0.064


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--swap", action="store_true", help="swap two pins' order instead of moving one")
    parser.add_argument("--tracks", type=int, default=4)
    options = parser.parse_args()

    print(f"footprint change: reading {options.source}")
    text = Path(options.source).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"footprint change: {options.source} has no pins")
    statements = re.findall(r"^\s*- .*?;\n", section.group(1), re.S | re.M)
    signals = [index for index, statement in enumerate(statements)
               if "+ USE SIGNAL" in statement and "+ LAYER M7 " in statement]
    if len(signals) < 2:
        sys.exit(f"footprint change: {options.source} has fewer than two signal pins on M7")
    index = signals[len(signals) // 2]
    name = statements[index].split()[1]

    # Swap the middle M7 signal pin with the next pin of the section
    if options.swap:
        other = statements[index + 1].split()[1]
        statements[index], statements[index + 1] = statements[index + 1], statements[index]
        change = f"{name} and {other} swapped in the pin order"

    # Or move it along its edge by a few M7 tracks
    else:
        step = round(options.tracks * M7_PITCH * units)
        place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", statements[index])
        kind, x, y = place.group(1), int(place.group(2)), int(place.group(3))
        die = [int(value) for value in re.findall(r"-?\d+", re.search(r"^DIEAREA.*$", text, re.M).group(0))]
        on_side = x in (die[0], die[2])
        moved = (x, y + step) if on_side else (x + step, y)
        statements[index] = statements[index].replace(place.group(0), f"+ {kind} ( {moved[0]} {moved[1]} )")
        change = f"{name} moved by {options.tracks} M7 tracks from {x / units:g} {y / units:g} " \
                 f"to {moved[0] / units:g} {moved[1] / units:g}"

    body = "".join(statements)
    Path(options.target).parent.mkdir(parents=True, exist_ok=True)
    Path(options.target).write_text(text[:section.start(1)] + body + text[section.end(1):])
    print(f"footprint change: {change}, written to {options.target}")


if __name__ == "__main__":
    main()
