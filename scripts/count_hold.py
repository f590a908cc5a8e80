#!/usr/bin/env python3
"""Hold buffers of a netlist by what they protect"""

import argparse
import collections
import re
import sys
from pathlib import Path

HOLD = re.compile(r"hold\d+")
# A chain that reaches several kinds of pin counts as the first of them
CLASSES = ["scan input", "flip-flop D", "SRAM pin", "clock gate", "output port", "partition pin", "other"]


def read_netlist(path):
    """Cells with their pin connections, and the output ports, of the netlist's last module."""
    text = Path(path).read_text()
    module = text[text.rfind("\nmodule "):]
    outputs = set()
    for declaration in re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", module, re.M):
        high, low, name = declaration
        if high:
            outputs.update(f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
        else:
            outputs.add(name)
    cells = []
    body = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in body.findall(module):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: [net.strip().lstrip("\\") for net in nets.strip("{} \n").split(",") if net.strip()]
                for pin, nets in re.findall(r"\.(\w+)\((.*?)\)(?=\s*[,)]|\s*$)", connections, re.S)}
        cells.append((master, name.lstrip("\\"), pins))
    return cells, outputs


def classify(master, pin):
    if re.match(r"fake", master):
        return "SRAM pin"
    if re.match(r"iecc_", master):
        return "partition pin"
    if re.match(r"ICG", master):
        return "clock gate"
    if re.match(r"(S?DFF|SDF|ASYNC_DFF)", master):
        return {"SI": "scan input", "D": "flip-flop D"}.get(pin, "other")
    return "other"


def count(path):
    cells, outputs = read_netlist(path)
    loads = collections.defaultdict(list)
    holds = {}
    for master, name, pins in cells:
        if HOLD.fullmatch(name.split("/")[-1]):
            holds[name] = (pins.get("A", [""])[0], pins.get("Y", [""])[0])
            loads[holds[name][0]].append(("hold", name, "A"))
            continue
        for pin, nets in pins.items():
            for net in nets:
                loads[net].append((master, name, pin))
    driven_by_hold = {output: name for name, (_, output) in holds.items()}
    buffer_outputs = {name: pins["Y"][0] for master, name, pins in cells
                      if re.match(r"(BUF|INV)", master) and pins.get("Y")}
    inputs = input_nets(cells, path)

    # Follow each net through hold buffers and plain buffers to the pins that end its chain
    ends = {}

    def net_ends(net, seen):
        if net in ends:
            return ends[net]
        found = set()
        if net in outputs:
            found.add("output port")
        for master, load, pin in loads[net]:
            if master == "hold":
                output = holds[load][1]
            elif load in buffer_outputs and pin == "A":
                output = buffer_outputs[load]
            else:
                found.add(classify(master, pin))
                continue
            if output not in seen:
                seen.add(output)
                found |= net_ends(output, seen)
        ends[net] = found or {"other"}
        return ends[net]

    def chain_ends(name):
        return net_ends(holds[name][1], {holds[name][1]})

    buffers = collections.Counter()
    chains = collections.Counter()
    from_ports = collections.Counter()
    for name, (source, _) in holds.items():
        found = chain_ends(name)
        kind = next(kind for kind in CLASSES if kind in found)
        buffers[kind] += 1
        head = source
        while head in driven_by_hold:
            head = holds[driven_by_hold[head]][0]
        if head in inputs:
            from_ports[kind] += 1
        if source not in driven_by_hold:
            chains[kind] += 1
    return buffers, chains, from_ports


def input_nets(cells, path):
    """Nets of the input ports, and the outputs of the buffers that the layout put on them."""
    module = Path(path).read_text()
    module = module[module.rfind("\nmodule "):]
    nets = set()
    for high, low, name in re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", module, re.M):
        if high:
            nets.update(f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
        else:
            nets.add(name)
    for master, name, pins in cells:
        if re.fullmatch(r"input\d+", name) and pins.get("Y"):
            nets.add(pins["Y"][0])
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()
    for path in options.netlists:
        print(f"hold: reading {path}", flush=True)
        buffers, chains, from_ports = count(path)
        total = sum(buffers.values())
        print(f"hold: {path}: {total} hold buffers in {sum(chains.values())} chains")
        for kind in CLASSES:
            if buffers[kind]:
                print(f"hold:   {kind:14} {buffers[kind]:6} buffers {chains[kind]:6} chains"
                      f" ({from_ports[kind]} buffers behind an input port) {100 * buffers[kind] / total:5.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
