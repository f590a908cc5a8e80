#!/usr/bin/env python3
"""Scan chain tracing and shift testbench set-up"""

import argparse
import json
import re
import sys
from pathlib import Path

FLOP = re.compile(r"SDF\w*")
BUFFER = re.compile(r"(BUF|HB|CKBUF)\w*")
INVERTER = re.compile(r"(INV|CKINV)\w*")
KIT_CELL = re.compile(r"(\w+_ASAP7_75t_)(R|L|SL|SRAM)")
SPARE = re.compile(r"spare_\d+_\w+")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens_of(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    return TOKEN.findall(text)


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            yield statement
            yield ["endmodule"]
            statement = []
        else:
            statement.append(token)


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    count = int(width) if width else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(character * 4 if character in "xz" else f"{int(character, 16):04b}" for character in digits)
    elif base == "o":
        bits = "".join(character * 3 if character in "xz" else f"{int(character, 8):03b}" for character in digits)
    else:
        bits = f"{int(digits):b}"
    bits = bits.rjust(count, "0")[-count:]
    return [f"1'b{bit}" for bit in bits]


def expression_bits(module, tokens):
    """Bits of a connection, most significant first"""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        if "'" in token:
            bits.extend(constant_bits(token))
            position += 1
            continue
        name = token
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            closing = tokens.index("]", position)
            inside = tokens[position + 2:closing]
            if ":" in inside:
                msb, lsb = int(inside[0]), int(inside[2])
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
            else:
                bits.append(f"{name}[{inside[0]}]")
            position = closing + 1
        else:
            bits.extend(module.bits(name))
            position += 1
    return bits


def parse_declaration(module, words):
    kind = words[0]
    rest = words[1:]
    while rest and rest[0] in ("wire", "logic", "reg", "signed", "supply0", "supply1"):
        rest = rest[1:]
    span = None
    if rest and rest[0] == "[":
        closing = rest.index("]")
        span = (int(rest[1]), int(rest[3]))
        rest = rest[closing + 1:]
    for name in [word for word in rest if word != ","]:
        if span:
            module.ranges[name] = span
        if kind in ("input", "output", "inout"):
            module.direction[name] = kind


def parse_netlist(path, modules):
    module = None
    for words in statements(tokens_of(Path(path).read_text())):
        if not words:
            continue
        if words[0] == "module":
            module = Module(words[1])
            modules[module.name] = module
            module.ports = [word for word in words[2:] if word not in ("(", ")", ",")]
        elif words[0] == "endmodule":
            module = None
        elif module is None:
            continue
        elif words[0] in ("input", "output", "inout", "wire"):
            parse_declaration(module, words)
        elif words[0] == "assign":
            equal = words.index("=")
            module.aliases.append((words[1:equal], words[equal + 1:]))
        elif len(words) > 2 and words[2] == "(":
            pins = {}
            position = 3
            while position < len(words):
                if words[position] == ".":
                    pin = words[position + 1]
                    depth = 0
                    start = position + 3
                    end = start
                    while True:
                        if words[end] == "(":
                            depth += 1
                        elif words[end] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        end += 1
                    pins[pin] = words[start:end]
                    position = end + 1
                else:
                    position += 1
            module.instances.append((words[0], words[1], pins))
    return modules


def parse_cell_library(paths):
    """Module and primitive texts of the cell models, and each module's pin directions"""
    texts = {}
    primitives = {}
    pins = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*(module|primitive)\s+(\w+).*?^\s*end\1\b", text, re.S | re.M):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0).strip())
                continue
            texts.setdefault(name, (path, match.group(0).strip()))
            directions = {}
            body = re.sub(r"//[^\n]*", "", match.group(0))
            for direction, names in re.findall(r"\b(input|output|inout)\b([^;()]*?)(?=[;)]|\b(?:input|output|inout)\b)", body):
                names = re.sub(r"\[[^]]*\]|\b(logic|wire|reg|signed)\b", " ", names)
                for name_found in re.findall(r"[A-Za-z_]\w*", names):
                    directions[name_found] = direction
            pins[name] = directions
    return texts, primitives, pins


class Design:
    def __init__(self, modules, cell_pins):
        self.modules = modules
        self.cell_pins = cell_pins
        self.indexes = {}
        self.memo = {}

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].direction.get(pin)
        if cell in self.cell_pins:
            return self.cell_pins[cell].get(pin)
        base = KIT_CELL.sub(r"\1R", cell)
        return self.cell_pins.get(base, {}).get(pin)

    def index(self, name):
        """Loads and drivers of every net bit of a module"""
        if name in self.indexes:
            return self.indexes[name]
        module = self.modules[name]
        loads = {}
        outputs = {}
        for number, (cell, _, pins) in enumerate(module.instances):
            for pin, expression in pins.items():
                bits = expression_bits(module, expression)

                # A block's bus can be connected bit by bit, under escaped names such as \scan_in[3]
                pin = pin.lstrip("\\")
                single = re.fullmatch(r"(\w+)\[\d+\]", pin) if cell in self.modules else None
                direction = self.direction(cell, single.group(1) if single else pin)
                if direction is None:
                    raise ChainError(f"{name}: pin {pin} of {cell} has no known direction")
                if single:
                    port_bits = [pin]
                elif cell in self.modules:
                    port_bits = self.modules[cell].bits(pin)
                else:
                    port_bits = [pin] if len(bits) == 1 else [f"{pin}[{offset}]" for offset in range(len(bits) - 1, -1, -1)]
                for bit, port_bit in zip(bits, port_bits):
                    if direction == "input":
                        loads.setdefault(bit, []).append((number, port_bit))
                    else:
                        outputs[(number, port_bit)] = bit
        for left, right in module.aliases:
            for target, source in zip(expression_bits(module, left), expression_bits(module, right)):
                loads.setdefault(source, []).append((None, target))
        output_ports = {bit for port, direction in module.direction.items() if direction == "output"
                        for bit in module.bits(port)}
        self.indexes[name] = (loads, outputs, output_ports)
        return self.indexes[name]

    def endpoints(self, name, start):
        """Scan inputs, scan outputs and partition chains reached through buffers and inverters"""
        module = self.modules[name]
        loads, outputs, output_ports = self.index(name)
        found = []
        seen = {start: 0}
        queue = [start]
        while queue:
            bit = queue.pop()
            inverted = seen[bit]
            if bit in output_ports and bit.startswith("scan_out"):
                found.append(("port", bit, inverted))
            for number, pin in loads.get(bit, []):
                if number is None:
                    next_bits = [pin]
                    flip = 0
                else:
                    cell = module.instances[number][0]
                    if cell in self.modules:
                        inner = self.chain(cell, pin)
                        if inner is not None:
                            found.append(("block", (number, inner), inverted ^ inner["inverted"]))
                        continue
                    if FLOP.fullmatch(cell):
                        if pin == "SI":
                            found.append(("flop", number, inverted))
                        continue
                    if BUFFER.fullmatch(cell) or INVERTER.fullmatch(cell):
                        next_bits = [outputs.get((number, "Y"))]
                        flip = 1 if INVERTER.fullmatch(cell) else 0
                    else:
                        continue
                for next_bit in next_bits:
                    if next_bit is None:
                        continue
                    if next_bit in seen:
                        if seen[next_bit] != inverted ^ flip:
                            raise ChainError(f"{name}: net {next_bit} is reached both inverted and not")
                        continue
                    seen[next_bit] = inverted ^ flip
                    queue.append(next_bit)
        return found

    def chain(self, name, start):
        """Walk a chain from an input bit to a scan output of the module, or None where none starts"""
        key = (name, start)
        if key in self.memo:
            return self.memo[key]
        module = self.modules[name]
        _, outputs, _ = self.index(name)
        bit = start
        length = 0
        inverted = 0
        visited = set()
        while True:
            found = self.endpoints(name, bit)
            if not found:
                if length == 0 and bit == start and not start.startswith("scan_in"):
                    self.memo[key] = None
                    return None
                raise ChainError(f"{name}: chain from {start} ends at net {bit} after {length} flip-flops, "
                                 "reaching no scan input or scan output")
            if len(found) > 1:
                names = ", ".join(describe(module, item) for item in found[:4])
                raise ChainError(f"{name}: chain from {start} forks at net {bit} after {length} flip-flops ({names})")
            kind, target, flip = found[0]
            inverted ^= flip
            if kind == "port":
                result = {"end": target, "length": length, "inverted": inverted}
                self.memo[key] = result
                return result
            if kind == "flop":
                if target in visited:
                    raise ChainError(f"{name}: chain from {start} loops at {module.instances[target][1]}")
                visited.add(target)
                length += 1
                inverted ^= 1
                bit = outputs.get((target, "QN"))
                if bit is None:
                    raise ChainError(f"{name}: {module.instances[target][1]} drives no net from QN")
            else:
                number, inner = target
                length += inner["length"]
                bit = outputs.get((number, inner["end"]))
                if bit is None:
                    raise ChainError(f"{name}: {module.instances[number][1]} port {inner['end']} is unconnected")

    def flop_count(self, name):
        """Scan flip-flops of a module and its blocks, spare flip-flops left out"""
        module = self.modules[name]
        count = 0
        for cell, instance, _ in module.instances:
            if cell in self.modules:
                count += self.flop_count(cell)
            elif FLOP.fullmatch(cell) and not SPARE.fullmatch(instance.lstrip("\\")):
                count += 1
        return count


def describe(module, item):
    kind, target, _ = item
    if kind == "port":
        return f"port {target}"
    if kind == "flop":
        return f"flip-flop {module.instances[target][1]}"
    return f"block {module.instances[target[0]][1]}"


def write_cells(path, used, models, kit):
    """Cell models for the netlist, with each threshold's cells renamed from the kit's regular ones"""
    model_texts, _, _ = parse_cell_library(models)
    kit_texts, primitives, _ = parse_cell_library(kit)
    parts = ["`timescale 1ns/10ps"]
    parts.extend(primitives.values())
    files = []
    missing = []
    for cell in sorted(used):
        if cell in model_texts:
            files.append(str(Path(model_texts[cell][0]).resolve()))
            continue
        base = KIT_CELL.sub(r"\1R", cell)
        if base not in kit_texts:
            missing.append(cell)
            continue
        text = kit_texts[base][1]
        text = re.sub(r"^(\s*module\s+)" + re.escape(base) + r"\b", r"\g<1>" + cell, text)
        parts.append("`celldefine\n" + text + "\n`endcelldefine")
    if missing:
        raise ChainError(f"no cell model for {', '.join(missing)}")
    Path(path).write_text("\n\n".join(parts) + "\n")
    return sorted(set(files))


def used_cells(modules):
    used = set()
    for module in modules.values():
        for cell, _, _ in module.instances:
            if cell not in modules:
                used.add(cell)
    return used


def restore_scan_outputs(path, target):
    """Copy of a netlist whose scan outputs were taken off as ports, with the ports put back"""
    text = Path(path).read_text()
    declaration = re.search(r"^\s*wire\s+(\[\d+:\d+\]\s+)?scan_out\s*;", text, re.M)
    header = re.search(r"^module\s+\S+\s*\(", text, re.M)
    if not declaration or "scan_out" in text[header.end():text.index(";", header.end())]:
        return False
    width = declaration.group(1) or ""
    text = text[:declaration.start()] + f"\n output {width}scan_out;" + text[declaration.end():]
    text = text[:header.end()] + "scan_out,\n    " + text[header.end():]
    Path(target).write_text(text)
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlist of the level, then of its blocks")
    parser.add_argument("--models", action="append", default=[], help="the project's own cell and macro models")
    parser.add_argument("--kit", action="append", default=[], help="the kit's cell models")
    parser.add_argument("--support", action="append", default=[], help="packages that the models import")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", help="take this chain table instead of tracing")
    parser.add_argument("--margin", type=int, default=100)
    options = parser.parse_args()

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    # Put back scan outputs that a netlist for equivalence left as wires
    netlists = []
    for number, netlist in enumerate(options.netlist):
        if not Path(netlist).is_file():
            sys.exit(f"scan_chains: FAIL netlist {netlist} does not exist")
        copy = out / f"netlist{number}.v"
        if restore_scan_outputs(netlist, copy):
            print(f"scan_chains: {netlist} has its scan outputs as wires, so they are made ports in {copy}")
            netlists.append(str(copy))
        else:
            netlists.append(str(Path(netlist).resolve()))

    # Read the netlists and the cell models
    modules = {}
    for netlist in netlists:
        print(f"scan_chains: reading {netlist}")
        parse_netlist(netlist, modules)
    if options.top not in modules:
        sys.exit(f"scan_chains: FAIL no module {options.top} in the netlists")
    _, _, cell_pins = parse_cell_library(options.models + options.kit)
    design = Design(modules, cell_pins)
    top = modules[options.top]
    if "scan_in" not in top.direction or "scan_out" not in top.direction:
        sys.exit(f"scan_chains: FAIL {options.top} has no scan_in and scan_out ports")
    chain_count = len(top.bits("scan_in"))

    # Trace every chain from its scan input, or take the table given
    if options.chains:
        chains = json.loads(Path(options.chains).read_text())["chains"]
        print(f"scan_chains: taking {len(chains)} chains from {options.chains} without tracing")
    else:
        chains = []
        failures = []
        for chain in range(chain_count):
            start = f"scan_in[{chain}]" if "scan_in" in top.ranges else "scan_in"
            try:
                result = design.chain(options.top, start)
            except ChainError as error:
                failures.append(str(error))
                print(f"scan_chains: chain {chain}: FAIL {error}")
                continue
            expected = start.replace("scan_in", "scan_out")
            if result["end"] != expected:
                failures.append(f"chain {chain} ends at {result['end']}, not {expected}")
                print(f"scan_chains: chain {chain}: FAIL ends at {result['end']}, not {expected}")
                continue
            if result["length"] == 0:
                failures.append(f"chain {chain} holds no flip-flops")
                print(f"scan_chains: chain {chain}: FAIL holds no flip-flops")
                continue
            chains.append({"chain": chain, "length": result["length"], "inverted": result["inverted"]})
            print(f"scan_chains: chain {chain}: {result['length']} flip-flops, "
                  f"{'inverted' if result['inverted'] else 'not inverted'}")

        # Every scan flip-flop must lie on a chain
        total = design.flop_count(options.top)
        chained = sum(chain["length"] for chain in chains)
        if not failures and chained != total:
            failures.append(f"{total - chained} of {total} scan flip-flops lie on no chain")
        if failures:
            print(f"scan_chains: FAIL {len(failures)} chains could not be traced")
            for failure in failures:
                print(f"scan_chains:   {failure}")
            sys.exit(1)
        print(f"scan_chains: {chain_count} chains hold all {total} scan flip-flops, "
              f"the longest {max(chain['length'] for chain in chains)}")
        (out / "chains.json").write_text(json.dumps({"top": options.top, "chains": chains}, indent=1) + "\n")

    # Cell models the netlists use
    model_files = write_cells(out / "cells.v", used_cells(modules), options.models, options.kit)

    # Chain table and design instance for the testbench
    inputs = [port for port in top.ports if top.direction.get(port) == "input"]
    outputs = [port for port in top.ports if top.direction.get(port) == "output"]
    connections = []
    for port in inputs:
        if port == "clk":
            connections.append(".clk(clk)")
        elif port == "scan_en":
            connections.append(".scan_en(scan_en)")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        else:
            connections.append(f".{port}('x)")
    for port in outputs:
        connections.append(".scan_out(scan_out)" if port == "scan_out" else f".{port}()")
    for name in ("clk", "scan_en"):
        if name not in inputs:
            sys.exit(f"scan_chains: FAIL {options.top} has no {name} port")
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = ", ".join(str(chain["inverted"]) for chain in chains)
    header = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};",
        f"localparam int CYCLES = {max(chain['length'] for chain in chains) + options.margin};",
    ]
    (out / "scan_chains.svh").write_text("\n".join(header) + "\n")
    instance = f"{options.top} dut (\n  " + ",\n  ".join(connections) + "\n);\n"
    (out / "scan_design.svh").write_text(instance)

    # Source list, cell models first
    project = Path(__file__).resolve().parent.parent
    support = [str(Path(path).resolve()) for path in options.support]
    sources = support + [str(out / "cells.v")] + model_files + netlists + [str(project / "tb/checks/scan_shift_tb.sv")]
    (out / "files.f").write_text(f"+incdir+{out}\n" + "\n".join(sources) + "\n")
    print(f"scan_chains: wrote the testbench inputs to {out}")


if __name__ == "__main__":
    main()
