#!/usr/bin/env python3
"""Gate-level change of a functional ECO"""

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

WIDTH = 4096
MASK = (1 << WIDTH) - 1

# Templates a spare cell can take, as (kind, function, pins for the old D net and the other net)
TEMPLATES = [
    ("nand2", lambda a, b: MASK ^ (a & b), "A", "B"),
    ("nor2", lambda a, b: MASK ^ (a | b), "A", "B"),
    ("and2", lambda a, b: a & b, "A1", "A2"),
    ("or2", lambda a, b: a | b, "A1", "B"),
]


def read_functions(folders):
    functions = {}
    for folder in folders:
        for path in sorted(Path(folder).glob("asap7sc7p5t_*_TT_nldm_*.lib*")):
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as handle:
                text = handle.read()
            for cell in re.finditer(r'\n  cell \(\s*"?(\w+)"?\s*\)', text):
                end = text.find("\n  cell (", cell.end())
                body = text[cell.end():end if end > 0 else len(text)]
                for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body, re.S):
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = pin.group(2)
    return functions


class Netlist:
    """A flat netlist of library cells and boxes, evaluated on bit-parallel samples"""

    def __init__(self, path, functions, box_outputs):
        text = Path(path).read_text()
        self.cells = {}
        self.driver = {}
        self.free = {}
        self.functions = functions
        for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            if master == "module":
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", body):
                value = value.strip()
                if value.startswith("{"):
                    bits = [bit.strip() for bit in value.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif value:
                    pins[pin] = value
            self.cells[name] = (master, pins)
            outputs = functions.get(master)
            if outputs is None:
                # A box: its pins that nothing else drives are free, named by the box's pin
                continue
            for pin, function in outputs.items():
                if pin not in pins:
                    continue
                if "IQ" in function:
                    # A register output: the stored value, complemented on QN
                    self.free[pins[pin]] = (f"reg:{name.split('$')[0]}", pin == "QN" or function.startswith("!"))
                else:
                    self.driver[pins[pin]] = (master, name, pin)
        for name, (master, pins) in self.cells.items():
            if master in functions:
                continue
            for pin, net in pins.items():
                if pin.split("[")[0] in box_outputs.get(master, ()) and net not in self.driver:
                    self.free[net] = (f"box:{name}/{pin}", False)
        self.values = {}

    def registers(self, prefix):
        found = {}
        for name, (master, pins) in self.cells.items():
            outputs = self.functions.get(master, {})
            if name.startswith(prefix) and "D" in pins and any("IQ" in f for f in outputs.values()):
                found[name.split("$")[0]] = (name, pins["D"])
        return found

    def sample(self, assignment):
        self.values = {}
        self.assignment = assignment

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net.startswith("1'b"):
            result = MASK if net.endswith("1") else 0
        elif net in self.driver:
            master, name, pin = self.driver[net]
            inputs = self.cells[name][1]
            function = self.functions[master][pin]
            local = {}
            for symbol in sorted(set(re.findall(r"[A-Za-z_]\w*", function))):
                local[symbol] = self.value(inputs[symbol]) if symbol in inputs else 0
            expression = re.sub(r"[A-Za-z_]\w*", lambda m: f"local['{m.group(0)}']", function)
            expression = expression.replace("!", "~").replace("+", "|").replace("*", "&")
            result = eval(expression) & MASK
        else:
            key, inverted = self.free.get(net, (f"net:{net}", False))
            result = self.assignment(key)
            if inverted:
                result ^= MASK
        self.values[net] = result
        return result

    def loads(self, net):
        if not hasattr(self, "_loads"):
            self._loads = {}
            for name, (master, pins) in self.cells.items():
                for pin, value in pins.items():
                    if self.driver.get(value, (None, None, None))[1:] != (name, pin):
                        self._loads.setdefault(value, []).append((name, pin))
        return self._loads.get(net, [])

    def private_path(self, register, depth):
        """Cells whose only load leads to the register's D, each with the pin it feeds"""
        path = []
        sinks = [(register, "D")]
        for level in range(depth):
            found = []
            for name, pin in sinks:
                net = self.cells[name][1][pin]
                if net not in self.driver or len(self.loads(net)) != 1:
                    continue
                master, cell, output = self.driver[net]
                path.append((cell, output, name, pin))
                found.extend((cell, p) for p in self.cells[cell][1] if p != output)
            sinks = found
        return path

    def value_with(self, register, sink, pin, value, path):
        """D of the register with one pin of a path cell, or its own D, driven by value"""
        loads = {cell: (output, load, load_pin) for cell, output, load, load_pin in path}
        overridden = {(sink, pin): value}
        current = sink
        while current != register:
            output, load, load_pin = loads[current]
            master, pins = self.cells[current]
            function = self.functions[master][output]
            local = {}
            for symbol in sorted(set(re.findall(r"[A-Za-z_]\w*", function))):
                if (current, symbol) in overridden:
                    local[symbol] = overridden[(current, symbol)]
                else:
                    local[symbol] = self.value(pins[symbol]) if symbol in pins else 0
            expression = re.sub(r"[A-Za-z_]\w*", lambda m: f"local['{m.group(0)}']", function)
            expression = expression.replace("!", "~").replace("+", "|").replace("*", "&")
            overridden[(load, load_pin)] = eval(expression) & MASK
            current = load
        return overridden[(register, "D")]

    def cone(self, roots):
        seen = set()
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.driver:
                master, name, pin = self.driver[net]
                stack.extend(n for p, n in self.cells[name][1].items() if p != pin)
        return seen


def read_box_outputs(paths):
    outputs = {}
    for path in paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro.group(2), re.M | re.S):
                if re.search(r"DIRECTION OUTPUT", pin.group(2)):
                    outputs.setdefault(macro.group(1), set()).add(pin.group(1).split("[")[0])
    return outputs


def top_layers(path):
    """Highest metal of each net's routed wires in a DEF, counting the vias"""
    highest = {}
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            words = line.split()
            if words[:1] == ["-"]:
                net = words[1].replace("\\", "")
                highest[net] = 0
            for word in words:
                metal = re.fullmatch(r"M(\d)", word)
                via = re.fullmatch(r"VIA(\d)(\d)\w*", word)
                if metal:
                    highest[net] = max(highest[net], int(metal.group(1)))
                elif via:
                    highest[net] = max(highest[net], int(via.group(2)))
    return highest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="final netlist of the released layout")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True, help="folder of the cell libraries")
    parser.add_argument("--box-lef", action="append", default=[], help="abstract of a box, for its outputs")
    parser.add_argument("--scope", required=True, help="instance prefix of the registers to compare")
    parser.add_argument("--batches", type=int, default=96)
    parser.add_argument("--depth", type=int, default=2, help="levels of private fan-in to insert at")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--def", dest="layout", help="routed start, to keep forms off nets routed high")
    parser.add_argument("--top-layer", type=int, default=9,
                        help="highest metal that a net routed again may use in the start")
    parser.add_argument("--out", required=True, help="Tcl list of changes for the ECO script")
    options = parser.parse_args()

    functions = read_functions(options.liberty)
    box_outputs = read_box_outputs(options.box_lef)
    released = Netlist(options.released, functions, box_outputs)
    patched = Netlist(options.patched, functions, box_outputs)
    old_registers = released.registers(options.scope)
    new_registers = patched.registers(options.scope)
    shared = sorted(set(old_registers) & set(new_registers))
    print(f"eco cones: {len(shared)} registers under {options.scope} in both netlists")
    missing = sorted(set(old_registers) ^ set(new_registers))
    if missing:
        sys.exit(f"eco cones: registers in one netlist only: {' '.join(missing[:10])}")

    # Every net of the released scope's logic may feed a spare
    candidates = sorted(released.cone(old_registers[name][1] for name in shared))
    generator = random.Random(options.seed)
    changed = {}
    survivors = {}
    paths = {}
    for batch in range(options.batches):
        drawn = {}

        def assignment(key):
            if key not in drawn:
                drawn[key] = generator.getrandbits(WIDTH)
            return drawn[key]

        released.sample(assignment)
        patched.sample(assignment)
        for name in shared:
            old = released.value(old_registers[name][1])
            new = patched.value(new_registers[name][1])
            if old != new:
                changed.setdefault(name, 0)
                changed[name] += bin(old ^ new).count("1")
        for name in changed:
            register = old_registers[name][0]
            new = patched.value(new_registers[name][1])
            if name not in survivors:
                # Insertion points: the register's D, and each input of a cell whose only load
                # leads to it. The spare takes the pin's old net, or a net of its complement,
                # and any scope net outside the path.
                path = released.private_path(register, options.depth)
                paths[name] = path
                loads = {cell: load for cell, output, load, load_pin in path}
                points = [(register, "D")] + [(cell, pin) for cell, output, load, load_pin in path
                                              for pin in released.cells[cell][1] if pin != output]
                survivors[name] = []
                for sink, pin in points:
                    # Nets from the insertion point on would close a loop through the spare
                    inside = set()
                    cell = sink
                    while cell in loads:
                        master, pins = released.cells[cell]
                        inside.update(pins[o] for o in released.functions[master] if o in pins)
                        cell = loads[cell]
                    old_net = released.cells[sink][1][pin]
                    old = released.value(old_net)
                    firsts = [old_net] + [net for net in candidates
                                          if net not in inside and released.value(net) == MASK ^ old]
                    for first in firsts:
                        for second in candidates:
                            if second == first or second in inside:
                                continue
                            for kind, function, a, b in TEMPLATES:
                                value = function(released.value(first), released.value(second))
                                if released.value_with(register, sink, pin, value, path) == new:
                                    survivors[name].append((kind, first, second, a, b, sink, pin))
            else:
                functions_by_kind = {t[0]: t[1] for t in TEMPLATES}
                survivors[name] = [item for item in survivors[name]
                                   if released.value_with(register, item[5], item[6], functions_by_kind[item[0]](
                                       released.value(item[1]), released.value(item[2])), paths[name]) == new]
        print(f"eco cones: batch {batch + 1}: {len(changed)} registers changed, "
              + ", ".join(f"{name} {len(survivors.get(name, []))} forms" for name in sorted(changed)), flush=True)

    if not changed:
        sys.exit("eco cones: no register of the scope changed")
    # A net routed again loses its old wires: keep the forms whose nets lie below the top layer
    highest = top_layers(options.layout) if options.layout else {}
    lines = []
    for name in sorted(changed):
        forms = []
        for form in survivors[name]:
            kind, first, second, a, b, sink, pin = form
            nets = (first, second, released.cells[sink][1][pin])
            high = [net for net in nets if highest.get(net, 0) > options.top_layer]
            if high:
                print(f"eco cones: {name}: {kind}({first}, {second}) into {sink}/{pin} set aside, "
                      f"{' '.join(high)} routed above M{options.top_layer}")
            else:
                forms.append(form)
        if not forms:
            sys.exit(f"eco cones: {name} changed in {changed[name]} samples, and no single spare gate gives its new D")
        register = old_registers[name][0]
        print(f"eco cones: {name} differs in {changed[name]} of {options.batches * WIDTH} samples; {len(forms)} forms")
        for kind, first, second, a, b, sink, pin in forms[:12]:
            print(f"eco cones:   {kind}({first}, {second}) into {sink}/{pin}")
        entries = " ".join(f"{{{kind} {a} {{{first}}} {b} {{{second}}} {{{sink}}} {pin}}}"
                           for kind, first, second, a, b, sink, pin in forms[:60])
        lines.append(f"{{{{{register}}} {{{entries}}}}}")
    Path(options.out).write_text("# Registers whose D changes, with gate forms of the change: the spare's kind, its\n"
                                 "# pins and nets, and the cell pin that it drives\n"
                                 "set eco_changes {\n  " + "\n  ".join(lines) + "\n}\n")
    print(f"eco cones: wrote {options.out}")


if __name__ == "__main__":
    main()
