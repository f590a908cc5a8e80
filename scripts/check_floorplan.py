#!/usr/bin/env python3
"""Floorplan and scan check of a placed level"""

import argparse
import collections
import os
import re
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LEF_DIR = FLOW_HOME / "platforms/asap7/lef"
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
CHECKS = ["utilization", "keepouts", "pins", "macros", "chains", "layers"]

# DEF orientation: (x, y) of a point in the master's frame, width and height -> placed offset
TURNS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
}


# Spare cells for metal-only changes, counted apart from the design's own
SPARE = re.compile(r"spare_\d+_\w+")


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, text):
        if not condition:
            self.items.append(text)
        return condition


def read_settings(config):
    settings = {}
    for line in Path(config).read_text().splitlines():
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if found:
            settings[found.group(1)] = found.group(2).strip()
    return settings


def read_lefs(paths):
    """Size and pin centres of each master, in um."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                rect = re.search(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin_body)
                if rect:
                    x0, y0, x1, y1 = (float(value) for value in rect.groups())
                    pins[pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    return masters


def read_def(path):
    """Die, components, pins and nets of a DEF, in um."""
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    section = None
    units = 1000.0
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", stripped)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS) ", stripped):
                section = stripped.split()[0]
            continue
        if stripped == f"END {section}":
            section = None
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text, statement = statement.strip(), ""
        name = text.split()[1].replace("\\", "")
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
            design["components"][name] = {
                "master": text.split()[2],
                "place": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
                "orient": place.group(4) if place else None,
            }
        elif section == "PINS":
            if re.search(r"\+ USE (POWER|GROUND)", text):
                continue
            layer = re.search(r"\+ LAYER (\w+)", text)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            design["pins"][name] = {
                "layer": layer.group(1) if layer else None,
                "place": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            }
        elif section == "NETS":
            # Take the connections alone, ahead of any routed wire's points
            connections = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)", text)[0]
            design["nets"][name] = [
                (instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", connections)
            ]
        elif section == "SPECIALNETS":
            design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|RECT) (M\d)", text))
    return design


def macros(design, masters):
    return {name: part for name, part in design["components"].items()
            if part["master"] in masters and masters[part["master"]]["size"][1] > 0.27 * 2}


def box(part, masters):
    width, height = masters[part["master"]]["size"]
    x, y = part["place"]
    return (x, y, x + width, y + height)


def pin_place(part, masters, pin):
    """Placed centre of a master pin."""
    width, height = masters[part["master"]]["size"]
    x, y = masters[part["master"]]["pins"][pin]
    dx, dy = TURNS[part["orient"]](x, y, width, height)
    return part["place"][0] + dx, part["place"][1] + dy


def check_utilization(design, settings, masters, failures):
    core = [float(value) for value in settings["CORE_AREA"].split()]
    halo_x, halo_y = float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked = 0.0
    cells = 0.0
    spares = [0, 0.0]
    for name, part in design["components"].items():
        width, height = masters[part["master"]]["size"]
        if part["master"] in macros_masters(masters):
            blocked += (width + 2 * halo_x) * (height + 2 * halo_y)
        elif SPARE.fullmatch(name):
            spares[0] += 1
            spares[1] += width * height
        elif not re.match(r"(FILLER|DECAP)", part["master"]):
            cells += width * height
    utilization = 100 * cells / (core_area - blocked)
    plan = float(settings["PLAN_UTILIZATION"])
    print(f"check_floorplan: utilization {utilization:.1f}% of the free core (plan {plan:.0f}%), "
          f"without the {spares[0]} cells of the spare groups, {spares[1]:.1f} um2")
    failures.check(plan - 8 <= utilization <= plan + 12,
                   f"utilization {utilization:.1f}% is not within -8 and +12 points of the plan's {plan:.0f}%")


def macros_masters(masters):
    return {name for name, master in masters.items() if master["size"][1] > 0.27 * 2}


def check_keepouts(design, settings, masters, failures):
    halo_x, halo_y = float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"])
    blocks = [box(part, masters) for part in macros(design, masters).values()]
    die = design["die"]
    for index, (x0, y0, x1, y1) in enumerate(blocks):
        failures.check(x0 >= die[0] and y0 >= die[1] and x1 <= die[2] and y1 <= die[3],
                       f"macro at {x0:.2f} {y0:.2f} leaves the die")
        for other in blocks[index + 1:]:
            failures.check(x1 <= other[0] or other[2] <= x0 or y1 <= other[1] or other[3] <= y0,
                           f"macros at {x0:.2f} {y0:.2f} and {other[0]:.2f} {other[1]:.2f} overlap")
    intruders = 0
    for name, part in design["components"].items():
        if part["master"] in macros_masters(masters) or part["place"] is None or part["master"].startswith("TAPCELL"):
            continue
        x0, y0 = part["place"]
        width, height = masters[part["master"]]["size"]
        for bx0, by0, bx1, by1 in blocks:
            if x0 < bx1 + halo_x - 1e-3 and x0 + width > bx0 - halo_x + 1e-3 and \
               y0 < by1 + halo_y - 1e-3 and y0 + height > by0 - halo_y + 1e-3:
                intruders += 1
                break
    print(f"check_floorplan: {len(blocks)} macros, {intruders} cells inside their keep-outs")
    failures.check(intruders == 0, f"{intruders} cells stand inside a macro keep-out")
    if "CHANNEL_LIMIT" in settings:
        check_channels(blocks, float(settings["CHANNEL_LIMIT"]), failures)


def check_channels(blocks, limit, failures):
    """Plain channels between side-by-side partitions."""
    for x0, y0, x1, y1 in blocks:
        neighbours = [other[0] - x1 for other in blocks
                      if other[0] >= x1 and min(y1, other[3]) - max(y0, other[1]) > 1.0]
        if neighbours:
            failures.check(min(neighbours) <= limit,
                           f"channel of {min(neighbours):.2f} um east of the block at {x0:.2f} {y0:.2f} is over {limit} um")


def side_of(design, pin):
    x, y = design["pins"][pin]["place"]
    die = design["die"]
    distances = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
    return min(distances, key=distances.get)


def check_pins(design, settings, level, failures):
    pins = design["pins"]
    unplaced = [name for name, pin in pins.items() if pin["place"] is None]
    failures.check(not unplaced, f"{len(unplaced)} pins are not placed, such as {unplaced[:1]}")
    rules = []
    die = design["die"]
    if level == "iecc_slice":
        rules = [(r"(mc_|scan_in|scan_out).*", "south", None), (r"(?!mc_|scan_in|scan_out).*", "north", None)]
        x, _ = pins["clk"]["place"]
        failures.check(abs(x - (die[0] + die[2]) / 2) < 2.0, f"clock pin at x {x:.2f} is not at the middle of the north edge")
    elif level == "iecc_check_cache":
        columns = [float(value) for value in settings["BANK_LOGIC_COLUMNS"].split()]
        rules = [(r".*", "south", None)]
        rules += [(rf"bank{bank}_.*", "south", (columns[2 * bank], columns[2 * bank + 1])) for bank in range(4)]
        x, _ = pins["clk"]["place"]
        failures.check(columns[2] <= x <= columns[3], f"clock pin at x {x:.2f} is not in bank 1's logic column")
    elif level == "iecc_top":
        slices = [float(value) for value in settings["SLICE_X"].split()]
        width = float(settings["SLICE_WIDTH"])
        rules = [(rf"noc{channel}_.*", "north", (left, left + width)) for channel, left in enumerate(slices)]
        rules += [(rf"mc{channel}_.*", "south", (left, left + width)) for channel, left in enumerate(slices)]
        x, y = pins["clk"]["place"]
        failures.check(x < die[2] / 4 and side_of(design, "clk") in ("south", "west"),
                       f"clock pin at {x:.2f} {y:.2f} is not at the southwest corner")
    wrong = collections.Counter()
    for name, pin in pins.items():
        if pin["place"] is None:
            continue
        for pattern, side, span in rules:
            if re.fullmatch(pattern, name):
                x = pin["place"][0]
                if side_of(design, name) != side or (span and not span[0] - 1e-3 <= x <= span[1] + 1e-3):
                    wrong[pattern] += 1
    for pattern, count in wrong.items():
        failures.check(False, f"{count} pins matching {pattern} are off their side or span")
    print(f"check_floorplan: {len(pins)} pins, {sum(wrong.values())} off their side or span")


def check_macros(design, settings, masters, level, failures):
    placed = macros(design, masters)
    if level == "iecc_check_cache":
        columns = [float(value) for value in settings["BANK_LOGIC_COLUMNS"].split()]
        for bank in range(4):
            middle = (columns[2 * bank] + columns[2 * bank + 1]) / 2
            for master, clock in (("fakeram_256x128", "clk"), ("fakeram7_64x28", "clk")):
                members = sorted(name for name, part in placed.items()
                                 if part["master"] == master and name.startswith(f"u_bank{bank}."))
                failures.check(len(members) == 2, f"bank {bank} has {len(members)} {master}")
                for name in members:
                    part = placed[name]
                    x0, y0, x1, y1 = box(part, masters)
                    clock_x, clock_y = pin_place(part, masters, clock)
                    data_x, _ = pin_place(part, masters, "rd_out[0]")
                    failures.check(clock_y < (y0 + y1) / 2, f"{name} ({part['orient']}) has its clock pin at the north end")
                    facing = abs(data_x - middle) < abs((x0 + x1) / 2 - middle)
                    failures.check(facing, f"{name} ({part['orient']}) turns its pins away from bank {bank}'s logic")
                if master == "fakeram7_64x28" and len(members) == 2:
                    ways = [placed[name] for name in sorted(placed) if placed[name]["master"] == "fakeram_256x128"
                            and name.startswith(f"u_bank{bank}.")]
                    for tag, way in zip(members, ways):
                        tag_box, way_box = box(placed[tag], masters), box(way, masters)
                        beside = tag_box[0] >= way_box[0] - 1e-3 and tag_box[2] <= way_box[2] + 1e-3
                        failures.check(beside and tag_box[3] <= way_box[1], f"{tag} is not below its data way's pins")
    elif level == "iecc_slice":
        core = [float(value) for value in settings["CORE_AREA"].split()]
        for name, part in placed.items():
            x0, y0, x1, y1 = box(part, masters)
            failures.check(y0 - core[1] < 1.0, f"{name} is not on the slice's south side")
            data_x, _ = pin_place(part, masters, "rdata_out[0]")
            failures.check(abs(data_x - x0) < 0.1 or abs(data_x - x1) < 0.1, f"{name} has no pin edge on a side")
        low = [part for name, part in placed.items() if "u_rf_low" in name]
        high = [part for name, part in placed.items() if "u_rf_high" in name]
        if failures.check(len(low) == 1 and len(high) == 1, "the slice lacks its two write-buffer SRAMs"):
            failures.check(box(low[0], masters)[2] <= box(high[0], masters)[0] + 1e-3,
                           "the write buffer's low half is not west of its high half")
    print(f"check_floorplan: {len(placed)} macros with their orientations checked")


def check_chains(design, settings, level, failures):
    """Walk every chain from scan_in to scan_out through scan inputs, over buffers."""
    loads = collections.defaultdict(list)
    drives = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = design["components"][instance]["master"]
            if pin in ("QN", "Y", "Q", "L", "H"):
                drives[(instance, pin)] = net
            else:
                loads[net].append((instance, pin, master))
    port_net = {pin: net for net, connections in design["nets"].items() for instance, pin in connections if instance == "PIN"}

    # Spare flip-flops stay off the chains
    own = {name: part for name, part in design["components"].items() if not SPARE.fullmatch(name)}
    scan_flops = {name for name, part in own.items() if part["master"].startswith("SDFH")}
    plain = [name for name, part in own.items()
             if re.match(r"DFF", part["master"]) and not part["master"].startswith("DFFASRHQN")]
    failures.check(not plain, f"{len(plain)} flip-flops are not scan flip-flops, such as {plain[:1]}")
    limit = int(settings.get("SCAN_CHAIN_LIMIT", 1000))

    def next_scan_input(net):
        """The one scan input that a net reaches, through buffers and inverters."""
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin, master in loads.get(current, []):
                if pin == "SI":
                    found.append(instance)
                elif re.match(r"(BUF|INV|HB|CKINV)", master) and (instance, "Y") in drives:
                    queue.append(drives[(instance, "Y")])
        return found, seen

    chained = set()
    for chain in range(int(settings["SCAN_CHAINS"])):
        net = port_net.get(f"scan_in[{chain}]")
        length = 0
        ends_at_port = False
        while net is not None:
            found, reached = next_scan_input(net)
            if port_net.get(f"scan_out[{chain}]") in reached and not found:
                ends_at_port = True
                break
            if len(found) != 1 or found[0] in chained:
                failures.check(False, f"chain {chain} forks or loops after {length} flip-flops")
                break
            chained.add(found[0])
            length += 1
            net = drives.get((found[0], "QN"))
        failures.check(ends_at_port, f"chain {chain} does not reach scan_out[{chain}]")
        failures.check(length <= limit, f"chain {chain} holds {length} flip-flops, over {limit}")
        print(f"check_floorplan: chain {chain} holds {length} flip-flops")
    missing = len(scan_flops - chained)
    failures.check(missing == 0, f"{missing} scan flip-flops are on no chain")
    spares = sorted(chained & {name for name in design["components"] if SPARE.fullmatch(name)})
    failures.check(not spares, f"{len(spares)} spare flip-flops are on a chain, such as {spares[:1]}")


def check_layers(design, settings, level, failures):
    top = settings["MAX_ROUTING_LAYER"]
    expected = "M7" if level == "iecc_top" else "M6"
    failures.check(top == expected, f"signals route up to {top}, not {expected}")
    highest = max(ROUTING_LAYERS.index(pin["layer"]) for pin in design["pins"].values() if pin["layer"])
    failures.check(highest <= ROUTING_LAYERS.index(top), f"a pin lies on {ROUTING_LAYERS[highest]}, above {top}")
    supply = sorted(design["special_layers"], key=ROUTING_LAYERS.index)
    if level == "iecc_top":
        failures.check({"M8", "M9"} <= set(supply), f"the top's grid uses {supply}, without M8 and M9")
    else:
        failures.check(supply and supply[-1] == "M6", f"the partition's grid uses {supply}, not up to M6")
    print(f"check_floorplan: signals up to {top}, supply on {' '.join(supply)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["iecc_slice", "iecc_check_cache", "iecc_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--checks", default=",".join(CHECKS))
    options = parser.parse_args()

    config = options.config or f"flow/{options.level}/config.mk"
    settings = read_settings(config)
    lefs = sorted(LEF_DIR.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + sorted(LEF_DIR.glob("fake*.lef")) + options.lef
    if options.level == "iecc_top":
        lefs += [f"build/{partition}/views/{partition}.lef" for partition in ("iecc_slice", "iecc_check_cache")]
    masters = read_lefs(lefs)
    print(f"check_floorplan: reading {options.def_file}")
    design = read_def(options.def_file)

    failures = Failures()
    for check in options.checks.split(","):
        print(f"check_floorplan: {check}")
        if check == "utilization":
            check_utilization(design, settings, masters, failures)
        elif check == "keepouts":
            check_keepouts(design, settings, masters, failures)
        elif check == "pins":
            check_pins(design, settings, options.level, failures)
        elif check == "macros":
            check_macros(design, settings, masters, options.level, failures)
        elif check == "chains":
            check_chains(design, settings, options.level, failures)
        elif check == "layers":
            check_layers(design, settings, options.level, failures)
        else:
            sys.exit(f"check_floorplan: no check named {check}")

    for text in failures.items:
        print(f"check_floorplan: FAIL {text}")
    print(f"check_floorplan: {options.level} {'fails' if failures.items else 'passes'} ({len(failures.items)} failures)")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
