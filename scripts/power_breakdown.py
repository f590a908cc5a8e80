#!/usr/bin/env python3
"""Power breakdown by level and group"""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

# Agreement asked of sums, in mW, and of a macro's split against its own figure, in W
SUM_TOLERANCE_MW = 0.005
MACRO_TOLERANCE_W = 1e-9

GROUP_ORDER = [
    "clock buffers and inverters",
    "clock gates",
    "registers",
    "combinational logic",
    "hold buffers",
    "spare cells",
    "tie cells",
    "fill, decap and tap",
]
REGISTER_MASTERS = ("DFF", "SDF", "DHL", "DLL")
BUFFER_MASTERS = ("BUF", "INV", "CKINV", "HB")
FILL_MASTERS = ("FILLER", "DECAP", "TAPCELL")
OUTPUT_PINS = ("Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN")

# Clock, address and write-data pins behind each enable that the probe reports
PORT_PINS = {
    "ce_in": ("clk", "addr_in", "wd_in"),
    "wen_in": ("wclk", "waddr_in", "wdata_in"),
    "ren_in": ("rclk", "raddr_in", None),
}


class BreakdownError(Exception):
    pass


def progress(message):
    print(f"power_breakdown: {message}", flush=True)


def need(path):
    path = Path(path)
    if not path.is_file():
        raise BreakdownError(f"missing file {path}")
    return path


def master(cell):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)


# Liberty, only as far as the macros' pins and their internal energies
def parse_liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    root = {"kind": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    for match in re.finditer(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(([^;{}()]*)\)\s*;?', text):
        if match.group(1):
            group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(0) == "}":
            if len(stack) == 1:
                raise BreakdownError("unbalanced braces in a Liberty file")
            stack.pop()
        elif match.group(3):
            stack[-1]["attributes"][match.group(3)] = match.group(4).strip().strip('"')
        else:
            stack[-1]["attributes"][match.group(5)] = match.group(6).strip()
    return root


def flat_energy(table, where):
    numbers = [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", table["attributes"].get("values", ""))]
    if not numbers:
        raise BreakdownError(f"no energy values in {where}")
    if max(numbers) - min(numbers) > 1e-12:
        raise BreakdownError(f"{where} depends on slew or load, which this script does not look up")
    return numbers[0]


def macro_pin_energies(path):
    """Energy per transition (pJ) of each input pin or bus, and whether it is a bus, by cell"""
    library = parse_liberty_groups(path.read_text())
    cells = {}
    for top in library["groups"]:
        for cell in top["groups"]:
            if cell["kind"] != "cell":
                continue
            pins = {}
            for pin in cell["groups"]:
                if pin["kind"] not in ("pin", "bus"):
                    continue
                where = f"{path.name} {cell['name']}.{pin['name']}"
                cases = []
                for power in pin["groups"]:
                    if power["kind"] != "internal_power":
                        continue
                    if "related_pin" in power["attributes"]:
                        raise BreakdownError(f"{where} has internal power on a related pin")
                    tables = {table["kind"]: flat_energy(table, where) for table in power["groups"]}
                    if set(tables) != {"rise_power", "fall_power"}:
                        raise BreakdownError(f"{where} lacks a rise or fall energy")
                    condition = re.sub(r"\s+", "", power["attributes"].get("when", ""))
                    cases.append((condition, (tables["rise_power"] + tables["fall_power"]) / 2.0))
                if not cases:
                    continue

                # Take a pair of complementary conditions with one energy as that energy on every transition
                conditions = sorted(condition for condition, _ in cases)
                energies = {energy for _, energy in cases}
                plain = len(cases) == 1 and not conditions[0]
                paired = (len(cases) == 2 and len(energies) == 1
                          and re.sub(r"^\(!\((.*)\)\)$", r"(\1)", conditions[0]) == conditions[1])
                if not (plain or paired):
                    raise BreakdownError(f"{where} has internal power under conditions {conditions}")
                pins[pin["name"]] = (cases[0][1], pin["kind"] == "bus")
            cells[cell["name"]] = pins
    return cells


# Sign-off folder of one level
def read_level(folder):
    folder = Path(folder)
    report = json.loads(need(folder / "report.json").read_text())
    level = {"folder": folder, "name": report["name"], "figures": report["figures"]}
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw",
                "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "workload_ns"):
        if key not in level["figures"]:
            raise BreakdownError(f"{folder}/report.json has no figure {key}")

    instances = {}
    lines = need(folder / "power" / "instances.tsv").read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise BreakdownError(f"{folder}/power/instances.tsv has no header line")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            instances[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]))
        except (IndexError, ValueError):
            raise BreakdownError(f"{folder}/power/instances.tsv line {number} is not parsed: {line[:120]}")
    level["instances"] = instances

    power_script = need(folder / "power" / "power.tcl").read_text()
    libraries = re.search(r"set ::so::libs \[list (.*?)\]\n", power_script)
    if not libraries:
        raise BreakdownError(f"{folder}/power/power.tcl names no libraries")
    here = str((folder / "power").resolve())
    level["macro_libraries"] = [Path(name) for name in re.findall(r'"([^"]+)"', libraries.group(1))
                                if str(Path(name).resolve().parent) == here]

    clocks = need(folder / "power" / "clocks.log").read_text().splitlines()
    level["clock_sources"] = [line.split()[1] for line in clocks if line.startswith("CLOCK ")]
    level["signoff_clock_group"] = {line.split()[2] for line in clocks if line.startswith("GROUP clock ")}
    if not level["clock_sources"]:
        raise BreakdownError(f"{folder}/power/clocks.log names no clock source")
    return level


def read_macro_activity(path, macro_instances):
    """Density and duty of the macros' pins, from the sign-off's activity file"""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    prefixes = tuple(name + "." for name in macro_instances)
    with need(path).open() as lines:
        for line in lines:
            if not line.startswith("set "):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                raise BreakdownError(f"{path}: line not parsed: {line[:120]}")
            name = match.group(1).replace("\\", "")
            if name.startswith(prefixes):
                activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


# Netlist: instances and the nets on their pins
def read_netlist(path):
    text = need(path).read_text()
    module = re.search(r"^module\s+(\S+)\s*\([^;]*\);", text, re.M)
    if not module:
        raise BreakdownError(f"{path} holds no module")
    cells = {}
    pins = {}
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^(){},\s]+)\s*\)")
    concatenation = re.compile(r"\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)")
    for statement in text[module.end():].split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("input", "output", "inout", "wire", "endmodule"):
            continue
        if statement.startswith("assign"):
            raise BreakdownError(f"{path} holds an assign, which this script does not follow")
        head = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\(", statement)
        if not head:
            raise BreakdownError(f"{path}: statement not parsed: {statement[:120]}")
        name = head.group(2).lstrip("\\")
        cells[name] = head.group(1)
        pins[name] = {pin: net.lstrip("\\") for pin, net in connection.findall(statement[head.end():])}
        for pin, nets in concatenation.findall(statement[head.end():]):
            bits = [net.strip().lstrip("\\") for net in nets.split(",")]
            for index, net in enumerate(bits):
                pins[name][f"{pin}[{len(bits) - 1 - index}]"] = net
    return module.group(1), cells, pins


def trace_clock(cells, pins, sources):
    """Buffers, inverters and gates reached from the clock source, and each clock sink"""
    sinks = {}
    for name, connections in pins.items():
        for pin, net in connections.items():
            sinks.setdefault(net, []).append((name, pin))
    network = {}
    reached = {}
    pending = [(source, False) for source in sources]
    seen = set()
    while pending:
        net, gated = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in sinks.get(net, []):
            base = master(cells[name])
            if base.startswith("ICG") and pin == "CLK":
                network[name] = "gate"
                pending.append((pins[name]["GCLK"], True))
            elif base.startswith(BUFFER_MASTERS) and pin == "A":
                network[name] = "buffer"
                pending.append((pins[name]["Y"], gated))
            else:
                reached[(name, pin)] = gated
    return network, reached


def limits_macro_mw(paths):
    macro_mw = {}
    for path in paths:
        limits = tomllib.loads(need(path).read_text())
        for cell, value in limits.get("power", {}).get("macro_mw", {}).items():
            if cell in macro_mw and macro_mw[cell] != value:
                raise BreakdownError(f"{cell} is given {macro_mw[cell]} and {value} mW in the limits files")
            macro_mw[cell] = float(value)
    return macro_mw


def read_probe(path):
    lines = need(path).read_text().splitlines()
    if "BENCH PASS" not in (line.strip() for line in lines):
        raise BreakdownError(f"{path}: the workload run did not pass")
    figures = {}
    ports = {}
    for line in lines:
        if line.startswith("FIGURE "):
            fields = line.split()
            figures[fields[1]] = float(fields[2])
        if not line.startswith("SRAM_ACCESS"):
            continue
        fields = dict(re.findall(r"(\w+)=(\S+)", line))
        expected = ["macro", "port", "scope", "from_ns", "to_ns", "cycles", "enabled", "address_bits",
                    "address_changes_enabled", "address_changes_idle", "address_toggles_enabled",
                    "address_toggles_idle", "data_bits", "data_changes_enabled", "data_changes_idle",
                    "data_toggles_enabled", "data_toggles_idle"]
        if list(fields) != expected or len(line.split()) != len(expected) + 1:
            raise BreakdownError(f"{path}: probe line not parsed: {line[:160]}")
        counts = {key: (value if key in ("macro", "port", "scope") else float(value)) for key, value in fields.items()}
        ports[(counts["macro"], counts["port"], counts["scope"])] = counts
    if not ports:
        raise BreakdownError(f"{path} holds no probe line")
    for key in ("workload_start_ns", "workload_end_ns"):
        if key not in figures:
            raise BreakdownError(f"{path} lacks the bench's figure {key}")
    for (_, _, scope), counts in ports.items():
        if scope == "window" and (counts["from_ns"], counts["to_ns"]) != (figures["workload_start_ns"],
                                                                         figures["workload_end_ns"]):
            raise BreakdownError(f"{path}: the probe's window {counts['from_ns']} to {counts['to_ns']} ns is not the "
                                 f"bench's {figures['workload_start_ns']} to {figures['workload_end_ns']} ns")
    return ports


# Groups of one level
def classify(level, netlist, macro_cells, partition_power):
    name = level["name"]
    module, cells, pins = netlist
    if module != name:
        raise BreakdownError(f"the netlist given for {name} holds {module}")
    network, reached = trace_clock(cells, pins, level["clock_sources"])

    groups = {group: [0.0, 0.0, 0.0] for group in GROUP_ORDER}
    macros = {}
    partitions = {}
    for instance, (cell, internal, switching, leakage) in level["instances"].items():
        base = master(cell)
        if cell in partition_power:
            if internal or switching or leakage:
                raise BreakdownError(f"{name}: partition {instance} has power of its own in instances.tsv")
            partitions.setdefault(cell, []).append(instance)
            continue
        if cell in macro_cells:
            macros.setdefault(cell, []).append((instance, internal, switching, leakage))
            continue
        if base.startswith(FILL_MASTERS):
            group = "fill, decap and tap"
        elif instance.startswith("spare_"):
            group = "spare cells"
        elif base.startswith("ICG"):
            group = "clock gates"
        elif network.get(instance) == "buffer":
            group = "clock buffers and inverters"
        elif base.startswith(REGISTER_MASTERS):
            group = "registers"
        elif base.startswith("TIE"):
            group = "tie cells"
        elif instance.startswith("hold"):
            group = "hold buffers"
        else:
            group = "combinational logic"
        for column, value in enumerate((internal, switching, leakage)):
            groups[group][column] += value

    # Check the clock rule against the names and the sign-off's own clock group
    named = {instance for instance in level["instances"] if instance.startswith(("clkbuf_", "clock_"))}
    missing = sorted(named - set(network))
    if missing:
        raise BreakdownError(f"{name}: clock buffers by name that the trace did not reach: {missing[:5]}")
    if set(network) != level["signoff_clock_group"]:
        extra = sorted(set(network) ^ level["signoff_clock_group"])
        raise BreakdownError(f"{name}: the traced clock network and the sign-off's clock group differ: {extra[:5]}")
    if any(value for value in groups["fill, decap and tap"]):
        raise BreakdownError(f"{name}: fill, decap or tap cells draw power")
    return groups, macros, partitions, reached, cells


def split_macros(level, macros, macro_cells, activity):
    """Internal power of each macro kind by clock pin and other pins, in W"""
    rows = {}
    for cell, members in sorted(macros.items()):
        energies = macro_cells[cell]
        clock_pins = [pin for pin in energies if pin in ("clk", "wclk", "rclk")]
        if not clock_pins:
            raise BreakdownError(f"{cell} has no clock pin with internal power")
        row = {"count": len(members), "clock": 0.0, "other": 0.0, "bus": 0.0, "switching": 0.0, "leakage": 0.0,
               "instances": {}}
        for instance, internal, switching, leakage in members:
            clock = other = bus = 0.0
            for key, (density, _) in activity.items():
                if not key.startswith(instance + "."):
                    continue
                pin = key[len(instance) + 1:]
                base_pin = re.sub(r"\[\d+\]$", "", pin)
                if base_pin not in energies:
                    continue
                energy, is_bus = energies[base_pin]
                power = energy * 1e-12 * density
                if base_pin in clock_pins:
                    clock += power
                elif is_bus:
                    bus += power
                else:
                    other += power

            # The sign-off's power analysis charges no internal energy to the bits of a bus, so
            # the split leaves the buses out, and their energies in the view are shown apart.
            if abs(clock + other - internal) > MACRO_TOLERANCE_W + 1e-6 * internal:
                raise BreakdownError(f"{level['name']}: {instance} splits into {clock + other:.9f} W, its internal "
                                     f"power is {internal:.9f} W")
            row["clock"] += clock
            row["other"] += other
            row["bus"] += bus
            row["switching"] += switching
            row["leakage"] += leakage
            row["instances"][instance] = {"clock": clock, "other": other, "bus": bus}
        rows[cell] = row
    return rows


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Power of each level by group, and the SRAMs' access shares")
    parser.add_argument("--signoff", nargs="+", required=True, help="sign-off folders of the levels")
    parser.add_argument("--limits", nargs="+", required=True, help="limits files with [power] macro_mw")
    parser.add_argument("--netlists", nargs="+", required=True, help="final netlists of the levels")
    parser.add_argument("--probe", required=True, help="log of the workload run with the SRAM access probe")
    parser.add_argument("--release", required=True, help="release named in the tables' heading")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    arguments = parser.parse_args()

    progress("reading the sign-off folders")
    levels = {}
    for folder in arguments.signoff:
        level = read_level(folder)
        levels[level["name"]] = level
    macro_mw = limits_macro_mw(arguments.limits)
    partition_power = {name: level["figures"]["power_mw"] for name, level in levels.items()}

    progress("reading the macros' views")
    macro_cells = {}
    for level in levels.values():
        for path in level["macro_libraries"]:
            for cell, energies in macro_pin_energies(need(path)).items():
                if cell not in partition_power:
                    macro_cells[cell] = energies
    for cell in macro_mw:
        if cell not in macro_cells:
            raise BreakdownError(f"no view read by the sign-off gives the pins of {cell}")

    progress("reading the netlists")
    netlists = {}
    for path in arguments.netlists:
        netlist = read_netlist(path)
        netlists[netlist[0]] = netlist
    for name in levels:
        if name not in netlists:
            raise BreakdownError(f"no netlist given for {name}")

    progress("reading the probe's log")
    probe = read_probe(arguments.probe)

    output = [f"..  Generated by scripts/power_breakdown.py for release {arguments.release} from the sign-off folders of "
              f"{', '.join(levels)} and the probe's log. Do not edit.", ""]
    summary = {}
    for name in levels:
        level = levels[name]
        figures = level["figures"]
        progress(f"{name}: classifying {len(level['instances'])} instances")
        groups, macros, partitions, reached, cells = classify(
            level, netlists[name], macro_cells, {cell: power for cell, power in partition_power.items() if cell != name})
        macro_instances = [instance for members in macros.values() for instance, *_ in members]
        activity = read_macro_activity(level["folder"] / "activity" / "activity.tcl", macro_instances)
        macro_rows = split_macros(level, macros, macro_cells, activity)
        for cell, row in macro_rows.items():
            progress(f"{name}: {row['count']} x {cell}: clock pins {milliwatts(row['clock'])} mW, other pins "
                     f"{milliwatts(row['other'])} mW, leakage {milliwatts(row['leakage'])} mW, bus pins in the "
                     f"view but not charged {milliwatts(row['bus'])} mW")

        # Rows of the level's table, in W
        rows = []
        fixed_total = 0.0
        for cell, row in macro_rows.items():
            fixed = macro_mw.get(cell)
            if fixed is None:
                raise BreakdownError(f"{name}: no macro_mw for {cell} in the limits files")
            label = f"``{cell}`` ({row['count']})"
            rows.append((f"{label}, clock pin", row["clock"], 0.0, 0.0))
            rows.append((f"{label}, other pins and outputs", row["other"], row["switching"], 0.0))
            rows.append((f"{label}, leakage", 0.0, 0.0, row["leakage"]))
            rows.append((f"{label}, figure added by the sign-off", None, None, None, fixed * row["count"] / 1e3))
            fixed_total += fixed * row["count"] / 1e3
        for cell, members in sorted(partitions.items()):
            power = partition_power[cell] * len(members) / 1e3
            rows.append((f"``{cell}`` ({len(members)}), from its own run", None, None, None, power))
            fixed_total += power
        for group in GROUP_ORDER:
            if group == "fill, decap and tap":
                continue
            rows.append((group, *groups[group]))

        # Check the sums against the sign-off's figures
        sums = [0.0, 0.0, 0.0]
        for row in rows:
            if row[1] is not None:
                for column in range(3):
                    sums[column] += row[1 + column]
        total = sum(sums) + fixed_total
        checks = [("internal_power_mw", sums[0]), ("switching_power_mw", sums[1]), ("leakage_power_mw", sums[2]),
                  ("power_mw", total),
                  ("macro_power_mw", fixed_total + sum(r["clock"] + r["other"] + r["switching"] + r["leakage"]
                                                       for r in macro_rows.values()))]
        for key, value in checks:
            if abs(value * 1e3 - figures[key]) > SUM_TOLERANCE_MW:
                raise BreakdownError(f"{name}: the groups add up to {value * 1e3:.4f} mW against {key} "
                                     f"{figures[key]:.4f}")
            progress(f"{name}: {key} {figures[key]:.3f} mW, groups {value * 1e3:.3f} mW")
        clock_network = sum(groups["clock buffers and inverters"]) + sum(groups["clock gates"])
        progress(f"{name}: clock network {clock_network * 1e3:.3f} mW, sign-off's clock_power_mw "
                 f"{figures['clock_power_mw']:.3f}")

        # Registers behind a clock gate
        register_names = [instance for instance, cell in cells.items()
                          if master(cell).startswith(REGISTER_MASTERS) and not instance.startswith("spare_")]
        clocked = {instance: reached[(instance, "CLK")] for instance in register_names if (instance, "CLK") in reached}
        gated = sum(1 for value in clocked.values() if value)
        summary[name] = {"registers": len(register_names), "clocked": len(clocked), "gated": gated,
                         "ungated_internal_w": sum(level["instances"][instance][1]
                                                   for instance, value in clocked.items() if not value),
                         "clock_network_w": clock_network, "macro_rows": macro_rows, "activity": activity,
                         "power_mw": figures["power_mw"], "partitions": partitions}
        progress(f"{name}: {gated} of {len(clocked)} clocked registers behind a clock gate "
                 f"({len(register_names)} registers)")

        output += [name, "~" * len(name), ""]
        body = []
        for label, internal, switching, leakage, *fixed in rows:
            if internal is None:
                body.append([label, "", "", "", milliwatts(fixed[0])])
            else:
                body.append([label, milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                             milliwatts(internal + switching + leakage)])
        body.append(["Level, as the sign-off gives it", f"{figures['internal_power_mw']:.3f}",
                     f"{figures['switching_power_mw']:.3f}", f"{figures['leakage_power_mw']:.3f}",
                     f"{figures['power_mw']:.3f}"])
        output += table(["Group", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"], body,
                        [40, 15, 15, 15, 15])

    # Access shares of every macro port
    progress("comparing the probe's enable shares with the sign-off's duty")
    expected = set()
    for name, entry in summary.items():
        for partition, owners in entry["partitions"].items():
            for owner in owners:
                expected |= {f"{owner}.{instance}" for row in summary[partition]["macro_rows"].values()
                             for instance in row["instances"]}
    probed = {macro for macro, _, _ in probe}
    if probed != expected:
        raise BreakdownError(f"the probe's macros and the netlists' differ: {sorted(probed ^ expected)[:4]}")
    body = []
    for (macro, port, scope), counts in sorted(probe.items()):
        if scope != "run":
            continue
        window = probe.get((macro, port, "window"))
        if window is None:
            raise BreakdownError(f"the probe gives no window line for {macro} {port}")
        owner, local = macro.split(".", 1)
        level_name = "iecc_check_cache" if owner == "u_check_cache" else "iecc_slice"
        duty = ""
        compared = owner in ("u_check_cache", "u_slice0")
        if compared:
            key = f"{local}.{port}"
            if key not in summary[level_name]["activity"]:
                raise BreakdownError(f"the sign-off's activity has no pin {key} of {level_name}")
            density, duty_value = summary[level_name]["activity"][key]
            share = counts["enabled"] / counts["cycles"]
            if abs(duty_value - share) > 0.01:
                raise BreakdownError(f"{macro} {port}: the probe gives {share:.4f} of cycles, the sign-off's duty "
                                     f"is {duty_value:.4f}")
            duty = f"{duty_value * 100:.1f}"
        idle = counts["cycles"] - counts["enabled"]

        def percent(part, whole):
            return f"{100.0 * part / whole:.1f}" if whole else "0.0"

        has_data = counts["data_bits"] > 0
        body.append([f"``{macro.replace('.u_macro', '')}``", f"``{port}``",
                     percent(counts["enabled"], counts["cycles"]), duty or "not in its run",
                     percent(window["enabled"], window["cycles"]),
                     percent(counts["address_changes_enabled"], counts["cycles"]),
                     percent(counts["address_changes_idle"], counts["cycles"]),
                     percent(counts["data_changes_enabled"], counts["cycles"]) if has_data else "",
                     percent(counts["data_changes_idle"], counts["cycles"]) if has_data else ""])
    output += ["SRAM access shares", "~" * 18, ""]
    output += table(["Macro", "Enable", "Enabled, run (%)", "Sign-off duty (%)", "Enabled, workload (%)",
                     "Address changes with access (%)", "Address changes without (%)",
                     "Data changes with access (%)", "Data changes without (%)"], body)

    # What each change of the next release can recover, from these figures
    progress("estimating what each change can recover")
    body = []
    for name, owner, copies in (("iecc_check_cache", "u_check_cache", 1), ("iecc_slice", "u_slice0", 4)):
        level = levels[name]
        pins = netlists[name][2]
        drivers = {}
        for instance, connections in pins.items():
            for pin, net in connections.items():
                if pin in OUTPUT_PINS:
                    drivers[net] = instance
        gates = view_buses = nets = 0.0
        for (macro, port, scope), counts in probe.items():
            if scope != "run" or not macro.startswith(owner + "."):
                continue
            local = macro.split(".", 1)[1]
            cell = next(cell for cell, row in summary[name]["macro_rows"].items() if local in row["instances"])
            energies = macro_cells[cell]
            clock_pin, address_pin, data_pin = PORT_PINS[port]
            density = summary[name]["activity"][f"{local}.{clock_pin}"][0]
            gates += energies[clock_pin][0] * 1e-12 * density * (1.0 - counts["enabled"] / counts["cycles"])
            seconds = counts["cycles"] * level["figures"]["period_ns"] * 1e-9
            for pin, kind in ((address_pin, "address"), (data_pin, "data")):
                if pin is None:
                    continue
                idle = counts[f"{kind}_toggles_idle"]
                toggles = idle + counts[f"{kind}_toggles_enabled"]
                view_buses += energies[pin][0] * 1e-12 * idle / seconds
                bits = [key for key in pins[local] if re.fullmatch(re.escape(pin) + r"\[\d+\]", key)]
                if not bits:
                    raise BreakdownError(f"{name}: the netlist connects no bit of {local}.{pin}")
                switching = 0.0
                for bit in bits:
                    driver = drivers.get(pins[local][bit])
                    if driver is not None:
                        switching += level["instances"][driver][2]
                nets += switching * idle / toggles if toggles else 0.0
        summary[name].update({"gates_w": gates, "view_buses_w": view_buses, "nets_w": nets, "copies": copies})
        body.append([name, str(copies), milliwatts(gates), milliwatts(nets), milliwatts(view_buses)])
        progress(f"{name}: SRAM clock gates {milliwatts(gates)} mW, held address and data {milliwatts(nets)} mW "
                 f"in the nets, {milliwatts(view_buses)} mW in the view's bus energies")
    output += ["Recoverable by the changes", "~" * 26, ""]
    output += table(["Level", "Instances in the block", "SRAM clock gates (mW each)",
                     "Held address and write data, nets into the pins (mW each)",
                     "Held address and write data, bus energies of the view (mW each)"], body)

    body = []
    for name in levels:
        entry = summary[name]
        body.append([name, str(entry["registers"]), str(entry["clocked"]), str(entry["gated"]),
                     f"{100.0 * entry['gated'] / entry['clocked']:.1f}" if entry["clocked"] else "0.0",
                     milliwatts(entry["ungated_internal_w"])])
    output += ["Registers behind a clock gate", "~" * 29, ""]
    output += table(["Level", "Registers", "On the clock tree", "Behind a clock gate", "Share (%)",
                     "Internal power of the others (mW)"], body)

    Path(arguments.out).write_text("\n".join(output))
    progress(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except BreakdownError as error:
        print(f"power_breakdown: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
