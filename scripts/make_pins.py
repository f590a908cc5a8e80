#!/usr/bin/env python3
"""Pin assignment of the partitions and the top"""

import argparse
import re
import sys
from pathlib import Path

# Routing layers: track offset and pitch across their direction in um, pin width
TRACKS = {
    "M3": (0.009, 0.036, 0.018),
    "M4": (0.012, 0.048, 0.024),
    "M5": (0.012, 0.048, 0.024),
    "M6": (0.016, 0.064, 0.032),
    "M7": (0.016, 0.064, 0.032),
}
PIN_DEPTH = 0.4
LEAST_TRACKS_APART = 2


def read_settings(config):
    settings = {}
    for line in Path(config).read_text().splitlines():
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if found:
            settings[found.group(1)] = found.group(2).strip()
    return settings


def read_ports(netlist, top):
    """Port bits of the top module, in declaration order."""
    text = Path(netlist).read_text()
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"make_pins: no module {top} in {netlist}")
    bits = []
    for direction, width, names in re.findall(
        r"^\s*(input|output)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", module.group(1), re.M
    ):
        for name in [name.strip() for name in names.split(",")]:
            if width:
                ends = [int(number) for number in re.findall(r"\d+", width)]
                bits += [f"{name}[{index}]" for index in range(min(ends), max(ends) + 1)]
            else:
                bits.append(name)
    return bits


def pick(bits, patterns, taken):
    """Bits matching any pattern, in the given pattern order, each once."""
    chosen = []
    for pattern in patterns:
        expression = re.compile(pattern)
        for bit in bits:
            if bit not in taken and expression.fullmatch(bit):
                chosen.append(bit)
                taken.add(bit)
    return chosen


class Edge:
    """One edge of the outline, filled with pins along it: west to east, or south to north."""

    def __init__(self, name, position):
        self.name = name
        self.position = position
        self.pins = []

    def snap(self, x, layer):
        offset, pitch, _ = TRACKS[layer]
        return offset + round((x - offset) / pitch) * pitch

    def spread(self, bits, start, end, layers):
        """Spread bits evenly over [start, end], alternating layers where one is too full."""
        if not bits:
            return
        for count in range(1, len(layers) + 1):
            used = layers[:count]
            spacing = (end - start) / len(bits) * count
            if all(spacing >= LEAST_TRACKS_APART * TRACKS[layer][1] for layer in used):
                break
        else:
            sys.exit(f"make_pins: {len(bits)} pins do not fit {end - start:.1f} um on the {self.name} edge")
        step = (end - start) / len(bits)
        for index, bit in enumerate(bits):
            layer = used[index % len(used)]
            self.pins.append((bit, layer, self.snap(start + (index + 0.5) * step, layer)))

    def place(self, bit, x, layer):
        self.pins.append((bit, layer, self.snap(x, layer)))

    def check(self):
        """No two pins on one layer closer than the least spacing."""
        for layer in TRACKS:
            places = sorted(x for _, pin_layer, x in self.pins if pin_layer == layer)
            for left, right in zip(places, places[1:]):
                if right - left < LEAST_TRACKS_APART * TRACKS[layer][1] - 1e-6:
                    sys.exit(f"make_pins: pins {left:.3f} and {right:.3f} on {layer} of the {self.name} edge are too close")

    def commands(self):
        lines = []
        for bit, layer, along in self.pins:
            width = TRACKS[layer][2]
            if self.name in ("north", "south"):
                location, size = f"{along:.3f} {self.position:.3f}", f"{width} {PIN_DEPTH}"
            else:
                location, size = f"{self.position:.3f} {along:.3f}", f"{PIN_DEPTH} {width}"
            lines.append(
                f"place_pin -pin_name {{{bit}}} -layer {layer} -location {{{location}}}"
                f" -pin_size {{{size}}} -force_to_die_boundary"
            )
        return lines


def carve(edge, bits, start, end, layers, anchors):
    """Spread bits over [start, end] around anchored pins, which keep their own places."""
    spans = []
    left = start
    for x in sorted(anchors):
        spans.append((left, x - 0.5))
        left = x + 0.5
    spans.append((left, end))
    total = sum(right - left for left, right in spans)
    placed = 0
    for number, (left, right) in enumerate(spans):
        share = len(bits) - placed if number == len(spans) - 1 else round(len(bits) * (right - left) / total)
        edge.spread(bits[placed:placed + share], left, right, layers)
        placed += share


def slice_pins(bits, settings):
    width = float(settings["DIE_AREA"].split()[2])
    height = float(settings["DIE_AREA"].split()[3])
    chains = int(settings["SCAN_CHAINS"])
    taken = set()
    north = Edge("north", height)
    south = Edge("south", 0.0)
    layers = ["M5", "M3"]

    # Clock at the middle of the north edge
    middle = width / 2
    north.place("clk", middle, "M5")
    taken.add("clk")
    anchors = [middle]

    # Each chain's ports below its strip, near the top's scan ports on the south edge
    south_anchors = []
    for chain in range(chains):
        x = (chain + 0.5) * width / chains
        for offset, port in ((-0.25, f"scan_in[{chain}]"), (0.25, f"scan_out[{chain}]")):
            south.place(port, x + offset, "M5")
            taken.add(port)
        south_anchors.append(x)

    # NoC ports west of the clock, crossbar and the rest east of it
    noc = pick(bits, [r"noc_wr_.*", r"noc_rd_.*", r"noc_ack_.*", r"noc_rsp_.*"], taken)
    east = pick(bits, [r"xbar_out_.*", r"xbar_in_.*", r"cfg_.*", r"map_.*", r"err_.*", r"idle",
                       r"slice_id.*", r"rst_n", r"scan_en"], taken)
    margin = 1.0
    carve(north, noc, margin, middle - 0.5, layers, [x for x in anchors if x < middle])
    carve(north, east, middle + 0.5, width - margin, layers, [x for x in anchors if x > middle])

    # Controller ports along the south edge
    controller = pick(bits, [r"mc_wr_.*", r"mc_rd_.*", r"mc_rsp_.*"], taken)
    carve(south, controller, margin, width - margin, layers, south_anchors)
    return [north, south], taken


def check_cache_pins(bits, settings):
    width = float(settings["DIE_AREA"].split()[2])
    columns = [float(value) for value in settings["BANK_LOGIC_COLUMNS"].split()]
    chains = int(settings["SCAN_CHAINS"])
    taken = set()
    south = Edge("south", 0.0)
    layers = ["M5", "M3"]

    # Clock in the middle of bank 1's logic column
    bank_one = (columns[2] + columns[3]) / 2
    south.place("clk", bank_one, "M5")
    taken.add("clk")

    # Each chain's ports below its strip
    anchors = {bank: [] for bank in range(4)}
    anchors[1].append(bank_one)
    for chain in range(chains):
        x = (chain + 0.5) * width / chains
        for offset, port in ((-0.25, f"scan_in[{chain}]"), (0.25, f"scan_out[{chain}]")):
            south.place(port, x + offset, "M5")
            taken.add(port)
        bank = min(range(4), key=lambda number: abs((columns[2 * number] + columns[2 * number + 1]) / 2 - x))
        anchors[bank].append(x)

    # Each bank's crossbar and error ports below its logic column
    for bank in range(4):
        patterns = [rf"bank{bank}_in_.*", rf"bank{bank}_out_.*", rf"err_valid\[{bank}\]"]
        patterns += [rf"err_type\[{3 * bank + bit}\]" for bit in range(3)]
        patterns += [rf"err_line\[{27 * bank + bit}\]" for bit in range(27)]
        if bank == 1:
            patterns += [r"flush_req", r"flush_done", r"idle", r"rst_n", r"scan_en"]
        group = pick(bits, patterns, taken)
        start, end = columns[2 * bank], columns[2 * bank + 1]
        inside = [x for x in anchors[bank] if start < x < end]
        carve(south, group, start, end, layers, inside)
    return [south], taken


def partition_pins(level):
    """Pin places of a partition, as its own pin assignment gives them."""
    places = {}
    text = Path(f"flow/pins/{level}.tcl").read_text()
    for name, x in re.findall(r"-pin_name \{(\S+)\} -layer \w+ -location \{([\d.]+) ", text):
        places[name] = float(x)
    return places


def top_pins(bits, settings):
    width = float(settings["DIE_AREA"].split()[2])
    height = float(settings["DIE_AREA"].split()[3])
    slices = [float(value) for value in settings["SLICE_X"].split()]
    slice_width = float(settings["SLICE_WIDTH"])
    cache_x = float(settings["CACHE_X"])
    chains = int(settings["SCAN_CHAINS"])
    slice_chains = int(read_settings("flow/iecc_slice/config.mk")["SCAN_CHAINS"])
    cache_chains = int(read_settings("flow/iecc_check_cache/config.mk")["SCAN_CHAINS"])
    cache_first = chains + len(slices) * slice_chains
    taken = set()
    north = Edge("north", height)
    south = Edge("south", 0.0)
    layers = ["M7", "M5"]

    # Each partition's scan ports straight across the partition from its own scan pins, the check
    # cache's moved aside where the NoC ports above the slices stand
    slice_places = partition_pins("iecc_slice")
    cache_places = partition_pins("iecc_check_cache")
    noc_places = [x for name, x in slice_places.items() if name.startswith("noc_")]
    noc_spans = [(left + min(noc_places) - 0.5, left + max(noc_places) + 0.5) for left in slices]
    south_anchors = []
    used = []
    for index in range(cache_chains):
        x = cache_x + cache_places[f"scan_in[{index}]"]
        away = 0.8
        for start, end in noc_spans:
            if start < x < end:
                x, away = (end + 0.5, 0.8) if end - x < x - start else (start - 0.5, -0.8)
        while any(abs(x - other) < 0.8 for other in used):
            x += away
        used.append(x)
        for offset, port in ((-0.25, "scan_in"), (0.25, "scan_out")):
            north.place(f"{port}[{cache_first + index}]", x + offset, "M7")
            taken.add(f"{port}[{cache_first + index}]")
    for number, left in enumerate(slices):
        for index in range(slice_chains):
            for port in ("scan_in", "scan_out"):
                x = left + slice_places[f"{port}[{index}]"]
                south.place(f"{port}[{chains + slice_chains * number + index}]", x, "M7")
                taken.add(f"{port}[{chains + slice_chains * number + index}]")
                south_anchors.append(x)

    # Each channel's NoC ports straight above its slice's own pins, controller ports straight below
    for channel, left in enumerate(slices):
        for edge, prefix in ((north, "noc"), (south, "mc")):
            group = pick(bits, [rf"{prefix}{channel}_.*"], taken)
            places = sorted((left + slice_places[bit.replace(f"{prefix}{channel}_", f"{prefix}_")], bit) for bit in group)
            for index, (x, bit) in enumerate(places):
                edge.place(bit, x, layers[index % len(layers)])

    # Clock, reset and scan enable at the southwest corner, on the west edge
    west = Edge("west", 0.0)
    east = Edge("east", width)
    corner = pick(bits, [r"clk", r"rst_n", r"scan_en"], taken)
    west.spread(corner, 1.0, 2.0, ["M6", "M4"])

    # The top's own chains run in the band between the slices and the check cache, so their ports
    # stand at the band's height, the western chains' on the west edge and the eastern chains' on
    # the east edge. At the southwest corner, the port of a chain in the middle of the band lay
    # some 330 um from its last flip-flop (flat run F4).
    band_low = float(settings["SLICE_Y"]) + float(settings["SLICE_HEIGHT"])
    band_high = float(settings["CACHE_Y"])
    middle = (band_low + band_high) / 2
    for edge, own in ((west, range(0, chains // 2)), (east, range(chains // 2, chains))):
        ports = pick(bits, [rf"scan_(in|out)\[{chain}\]" for chain in own], taken)
        edge.spread(ports, middle - 5.0, middle + 5.0, ["M6", "M4"])
    return [north, south, west, east], taken


LEVELS = {
    "iecc_slice": slice_pins,
    "iecc_check_cache": check_cache_pins,
    "iecc_top": top_pins,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    settings = read_settings(options.config)
    bits = read_ports(options.netlist, options.level)
    edges, taken = LEVELS[options.level](bits, settings)

    missing = [bit for bit in bits if bit not in taken]
    if missing:
        sys.exit(f"make_pins: {len(missing)} ports have no place, such as {missing[0]}")

    lines = [f"# Pin assignment of {options.level}", ""]
    for edge in edges:
        edge.check()
        print(f"make_pins: {len(edge.pins)} pins on the {edge.name} edge of {options.level}")
        lines.append(f"# Pins on the {edge.name} edge")
        lines += edge.commands()
        lines.append("")
    Path(options.output).write_text("\n".join(lines))
    print(f"make_pins: wrote {options.output}")


if __name__ == "__main__":
    main()
