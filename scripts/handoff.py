#!/usr/bin/env python3
"""Hand-off tables, manifest and read-back summary"""

import argparse
import csv
import hashlib
import re
import statistics
import sys
from pathlib import Path

PORT_LIST = re.compile(r"\[get_ports \{?([^\]}]*)\}?\]")
BUS = re.compile(r"^(.*?)(\[\d+\])?$")
EDGE_ORDER = ["north", "east", "south", "west", "across"]

KINDS = {
    "gds": "GDS of the top level merged with the layouts of both partitions",
    "lef": "Abstract with signal pins, supply pins and obstructions on every layer the level uses",
    "lib": "Timing model of the routed level, written alone in its session from the functional "
           "constraints without input drivers",
    "netlist": "Netlist of the final layout",
    "flat": "Flat netlist of the whole block, with the partitions' cells under their instance names",
    "spef": "Parasitics of the routed level, extracted with the kit's rules",
    "sdc": "Constraints of the mode as sign-off reads them, with the port budgets resolved on this layout",
    "pins": "Every pin shape with its edge, layer and centre",
    "pin_map": "Pins grouped by edge and bus in order along the edge, with the pitch of the supply straps",
    "budgets": "Port budgets by bus and mode, with drivers, loads and exceptions",
}
SERVES = {
    "iecc_slice": "one file for the four instances u_slice0 to u_slice3, which share one layout",
    "iecc_check_cache": "instance u_check_cache",
}


def bus_of(name):
    return BUS.match(name).group(1)


def ports_of(line):
    found = PORT_LIST.findall(line)
    return found[-1].split() if found else []


def first_number(words):
    for word in words[1:]:
        try:
            return float(word)
        except ValueError:
            continue
    return None


def read_sdc(path):
    """Per port: delays by side and bound, driver, load and the exceptions that name it."""
    ports = {}

    def entry(port):
        return ports.setdefault(port, {"delays": {}, "driver": "", "load": "", "notes": set()})

    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        command = words[0]
        names = ports_of(line)
        if command in ("set_input_delay", "set_output_delay"):
            side = "input" if command == "set_input_delay" else "output"
            value = first_number(words)
            bounds = [bound for bound in ("max", "min") if f"-{bound}" in words] or ["max", "min"]
            for port in names:
                for bound in bounds:
                    entry(port)["delays"][(side, bound)] = value
        elif command == "set_driving_cell":
            cell = words[words.index("-lib_cell") + 1] if "-lib_cell" in words else ""
            for port in names:
                entry(port)["driver"] = cell
        elif command == "set_load":
            value = first_number(words)
            for port in names:
                entry(port)["load"] = f"{value:g}"
        elif command == "set_case_analysis":
            for port in names:
                entry(port)["notes"].add(f"held at {words[1]}")
        elif command == "set_max_delay":
            for port in names:
                entry(port)["notes"].add(f"max delay {first_number(words):g}")
        elif command == "set_false_path":
            kind = "hold " if "-hold" in words else ("setup " if "-setup" in words else "")
            for port in names:
                entry(port)["notes"].add(f"no {kind}check".replace("  ", " "))
    return ports


def read_pins(path):
    with open(path, newline="") as file:
        return list(csv.DictReader(file))


def show(value):
    return "" if value is None else f"{value:g}"


def tables(options):
    pins = read_pins(options.pins)
    directions = {}
    for pin in pins:
        directions.setdefault(pin["pin"], pin["direction"])
    modes = {}
    for pair in options.sdc:
        mode, path = pair.split("=", 1)
        modes[mode] = read_sdc(path)

    # Budgets: one row per bus and mode, split where bits differ
    rows = []
    signal_ports = [name for name, direction in directions.items() if direction in ("input", "output")]
    for mode, ports in modes.items():
        groups = {}
        for port in signal_ports:
            found = ports.get(port, {"delays": {}, "driver": "", "load": "", "notes": set()})
            side = directions[port]
            key = (
                bus_of(port), side,
                show(found["delays"].get((side, "max"))), show(found["delays"].get((side, "min"))),
                found["driver"] if side == "input" else "", found["load"] if side == "output" else "",
                "; ".join(sorted(found["notes"])),
            )
            groups.setdefault(key, []).append(port)
        for key, members in groups.items():
            bus, side, high, low, driver, load, notes = key
            rows.append([options.level, mode, bus, side, len(members), high or "none", low or "none",
                         driver, load, notes])
    rows.sort(key=lambda row: (row[1], row[2], row[3]))
    Path(options.budgets).parent.mkdir(parents=True, exist_ok=True)
    with open(options.budgets, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["level", "mode", "bus", "direction", "bits", "max_delay_ps", "min_delay_ps",
                         "driver", "load_ff", "exceptions"])
        writer.writerows(rows)
    print(f"handoff: wrote {len(rows)} budget rows of {options.level} to {options.budgets}")

    # Pin map: buses in order along each edge, supply straps by net and layer
    groups = {}
    for pin in pins:
        edge = pin["edge"]
        # Measure along the edge, or across the straps for a supply pin
        upright = float(pin["height_um"]) >= float(pin["width_um"])
        if edge in ("north", "south") or (edge == "across" and upright):
            along = float(pin["x_um"])
        else:
            along = float(pin["y_um"])
        name = pin["pin"] if pin["use"] in ("power", "ground") else bus_of(pin["pin"])
        key = (edge, name, pin["direction"], pin["use"])
        group = groups.setdefault(key, {"positions": [], "layers": set(), "widths": set()})
        group["positions"].append(along)
        group["layers"].add(pin["layer"])
        group["widths"].add(min(float(pin["width_um"]), float(pin["height_um"])))
    map_rows = []
    for (edge, name, direction, use), group in groups.items():
        positions = sorted(group["positions"])
        pitch = ""
        if use in ("power", "ground") and len(positions) > 1:
            pitch = f"{statistics.median(b - a for a, b in zip(positions, positions[1:])):.3f}"
        map_rows.append([options.level, edge, name, direction, use, len(positions), " ".join(sorted(group["layers"])),
                         f"{positions[0]:.3f}", f"{positions[-1]:.3f}",
                         " ".join(f"{width:.3f}" for width in sorted(group["widths"])), pitch])
    map_rows.sort(key=lambda row: (EDGE_ORDER.index(row[1]) if row[1] in EDGE_ORDER else 9, float(row[7]), row[2]))
    Path(options.pin_map).parent.mkdir(parents=True, exist_ok=True)
    with open(options.pin_map, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["level", "edge", "group", "direction", "use", "pins", "layers", "from_um", "to_um",
                         "width_um", "pitch_um"])
        writer.writerows(map_rows)
    print(f"handoff: wrote {len(map_rows)} pin groups of {options.level} to {options.pin_map}")
    return 0


def describe(name):
    """What a hand-off file is, and its level, corner and mode, from its name."""
    folder, stem = Path(name).parent.name, Path(name).stem
    level = re.match(r"(iecc_[a-z_]+?)(_(slow|fast|typical|func|shift|pins|pin_map|budgets|flat))?$", stem)
    level = level.group(1) if level else ""
    corner = next((word for word in ("slow", "fast", "typical") if stem.endswith("_" + word)), "")
    mode = next((word for word in ("func", "shift") if stem.endswith("_" + word)), "")
    kind = folder
    if stem.endswith("_flat"):
        kind = "flat"
    elif stem.endswith("_pin_map"):
        kind = "pin_map"
    what = KINDS[kind]
    if kind == "spef" and level in SERVES:
        what += f", {SERVES[level]}"
    if kind == "sdc" and level in SERVES:
        what += ", the partition's budgets"
    estimate = "yes" if kind == "lib" else ""
    return what, level, corner, mode, estimate


def digest(path):
    total = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


def manifest(options):
    root = Path(options.root)
    targets = dict(entry.split("=", 1) for entry in options.entry)
    missing = [name for name in targets if not (root / name).is_file()]
    for name in missing:
        print(f"handoff: FAIL {root / name} is missing")
    rows = []
    for name in sorted(targets):
        if name in missing:
            continue
        what, level, corner, mode, estimate = describe(name)
        path = root / name
        rows.append([name, what, level, corner, mode, estimate, path.stat().st_size, digest(path),
                     options.commit, f"make {targets[name]}"])
    with open(options.manifest, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["file", "what", "level", "corner", "mode", "estimate", "bytes", "sha256", "commit", "written_by"])
        writer.writerows(rows)
    print(f"handoff: wrote {options.manifest} with {len(rows)} files at commit {options.commit}")
    print("handoff: every timing model rests on the typical-only SRAM views and is marked as an estimate")
    return 1 if missing else 0


def read(options):
    failures = 0
    for path in options.report:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            print(f"handoff: FAIL cannot read {path}: {error}")
            failures += 1
            continue
        results = [line for line in lines if line.startswith(("PASS ", "FAIL "))]
        if not results:
            print(f"handoff: FAIL {path} gives no result")
            failures += 1
        for line in results:
            print(f"handoff: {Path(path).stem}: {line}")
            failures += line.startswith("FAIL ")
    print(f"handoff: read back {len(options.report)} reports, {failures} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    table_parser = commands.add_parser("tables")
    table_parser.add_argument("--level", required=True)
    table_parser.add_argument("--pins", required=True)
    table_parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE")
    table_parser.add_argument("--budgets", required=True)
    table_parser.add_argument("--pin-map", required=True)
    manifest_parser = commands.add_parser("manifest")
    manifest_parser.add_argument("--root", required=True)
    manifest_parser.add_argument("--commit", required=True)
    manifest_parser.add_argument("--entry", action="append", default=[], help="NAME=TARGET")
    manifest_parser.add_argument("--manifest", required=True)
    read_parser = commands.add_parser("read")
    read_parser.add_argument("--report", action="append", default=[])
    options = parser.parse_args()
    return {"tables": tables, "manifest": manifest, "read": read}[options.command](options)


if __name__ == "__main__":
    sys.exit(main())
