#!/usr/bin/env python3
"""Cell counts of a netlist or a placed DEF"""

import argparse
import collections
import re
import sys
from pathlib import Path

KINDS = [
    ("registers", r"(S?DFF|SDF|ASYNC_DFF)\w*"),
    ("clock gates", r"ICG\w*"),
    ("macros", r"fake\w*|iecc_\w*"),
    ("buffers and inverters", r"(BUF|INV|HB)\w*"),
    ("ties", r"TIE\w*"),
    ("taps and fill", r"(TAPCELL|FILLER|DECAP)\w*"),
]

# Spare cells go by their instance names, and each group has one tie cell
SPARE = re.compile(r"spare_\d+_\w+")
SPARE_TIE = re.compile(r"spare_\d+_tie")


def read_settings(config):
    settings = {}
    for line in Path(config).read_text().splitlines():
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if found:
            settings[found.group(1)] = found.group(2).strip()
    return settings


def instances(path):
    """Master and name of every instance of a Verilog netlist or of a DEF's components."""
    text = Path(path).read_text()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            sys.exit(f"count_cells: FAIL {path} has no components")
        return [(master, name.replace("\\", ""))
                for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)]
    found = re.findall(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    return [(master, name.lstrip("\\")) for master, name in found
            if master not in ("module", "input", "output", "wire", "assign")]


def expected_spares(config):
    """Spare cells by master, and tie cells, that the layout settings ask for."""
    settings = read_settings(config)
    if "SPARE_GROUPS" not in settings:
        return None, 0
    groups = int(settings["SPARE_GROUPS"])
    wanted = collections.Counter()
    for master in settings.get("SPARE_CELLS", "").split():
        wanted[master] += groups
    return wanted, groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", help="layout settings whose spare cells the file must hold")
    parser.add_argument("files", nargs="+")
    options = parser.parse_args()

    failed = False
    for path in options.files:
        counts = collections.Counter()
        spares = collections.Counter()
        spare_ties = 0
        for master, name in instances(path):
            if SPARE_TIE.fullmatch(name):
                spare_ties += 1
            elif SPARE.fullmatch(name):
                spares[master] += 1
            else:
                kind = next((kind for kind, pattern in KINDS if re.fullmatch(pattern, master)), "logic")
                counts[kind] += 1
        total = sum(counts.values())
        parts = ", ".join(f"{counts[name]} {name}" for name, _ in KINDS + [("logic", "")] if counts[name])
        print(f"count_cells: {path}: {total} cells ({parts})")
        kinds = ", ".join(f"{count} {master}" for master, count in sorted(spares.items()))
        if spares or spare_ties or options.config:
            print(f"count_cells: {path}: {sum(spares.values())} spare cells apart ({kinds or 'none'}), "
                  f"with {spare_ties} tie cells")

        # Hold the spares to the layout settings
        if options.config:
            wanted, groups = expected_spares(options.config)
            if wanted is None:
                print(f"count_cells: {options.config} asks for no spare cells")
            elif spares != wanted or spare_ties != groups:
                print(f"count_cells: FAIL {path} holds {sum(spares.values())} spare cells and {spare_ties} ties, "
                      f"where {options.config} asks for {sum(wanted.values())} and {groups}")
                for master in sorted(set(wanted) | set(spares)):
                    if spares[master] != wanted[master]:
                        print(f"count_cells: FAIL {master}: {spares[master]} spare cells, {wanted[master]} asked for")
                failed = True
            else:
                print(f"count_cells: {path} holds the {sum(wanted.values())} spare cells "
                      f"in {groups} groups that {options.config} asks for")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
