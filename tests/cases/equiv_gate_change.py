#!/usr/bin/env python3
"""Placed netlist with one gate changed"""

import collections
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT = re.compile(r"^ output (?:\[\d+:\d+\] )?(\w+);", re.M)

# Gates and their complements, with the same pins
COMPLEMENTS = {
    "AND2x2": "NAND2x2", "NAND2x2": "AND2x2",
    "OR2x2": "NOR2x2", "NOR2x2": "OR2x2",
    "AND3x1": "NAND3x1", "NAND3x1": "AND3x1",
    "OR3x1": "NOR3x1", "NOR3x1": "OR3x1",
    "XOR2x1": "XNOR2x1", "XNOR2x1": "XOR2x1",
    "XOR2x2": "XNOR2x2", "XNOR2x2": "XOR2x2",
}
CELL = re.compile(r"(\w+?)_ASAP7_75t_(\w+)")


def main():
    source, target = sys.argv[1:3]
    text = Path(source).read_text()
    outputs = set(OUTPUT.findall(text))
    instances = [(match, {pin: net.strip() for pin, net in PIN.findall(match.group(3))})
                 for match in INSTANCE.finditer(text)]
    print(f"equiv_gate_change: {len(instances)} instances in {source}")

    # Index drivers and loads by net
    drivers = {}
    loads = collections.defaultdict(list)
    for match, pins in instances:
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q"):
                drivers[net] = (match, pins)
            else:
                loads[net].append((match, pins))

    # Follow a register output through buffers and inverters to a port
    def reaches_output(net, depth=0):
        if re.sub(r"\[\d+\]$", "", net) in outputs:
            return True
        if depth == 4:
            return False
        return any(match.group(1).startswith(("BUF", "INV", "HB")) and reaches_output(pins.get("Y", ""), depth + 1)
                   for match, pins in loads[net])

    # Invert the gate in front of the first output register that has one with a twin
    for match, pins in instances:
        if not match.group(1).startswith(("SDFH", "DFFH")) or not reaches_output(pins.get("QN", "")):
            continue
        gate, gate_pins = drivers.get(pins.get("D"), (None, None))
        found = gate and CELL.fullmatch(gate.group(1))
        if not found or found.group(1) not in COMPLEMENTS:
            continue
        changed = f"{COMPLEMENTS[found.group(1)]}_ASAP7_75t_{found.group(2)}"
        text = text[:gate.start(1)] + changed + text[gate.end(1):]
        Path(target).write_text(text)
        print(f"equiv_gate_change: {gate.group(2).strip()} is now {changed} (was {gate.group(1)}), "
              f"in front of {match.group(2).strip()}")
        return 0

    sys.exit("equiv_gate_change: no output register has a gate with a twin in front of it")


if __name__ == "__main__":
    sys.exit(main())
