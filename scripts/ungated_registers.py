#!/usr/bin/env python3
"""Ungated register groups and their clock power"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_breakdown import (REGISTER_MASTERS, BreakdownError, master, need, read_level,  # noqa: E402
                             read_netlist, trace_clock)

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
INDEX = re.compile(r"\[\d+\]")


def progress(message):
    print(f"ungated_registers: {message}", flush=True)


def read_activity(path):
    """Toggle density (per second) and duty of every pin"""
    activity = {}
    with need(path).open() as lines:
        for line in lines:
            if not line.startswith("set "):
                continue
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                raise BreakdownError(f"{path}: line not parsed: {line[:120]}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def solve(matrix, vector):
    """Gaussian elimination for the small normal equations of the fit"""
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        if abs(rows[pivot][column]) < 1e-30:
            return None
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def clock_energy(samples):
    """Internal power per unit clock rate, Q rate and D rate, by least squares over one cell kind"""
    if len(samples) < 8:
        return None
    matrix = [[sum(s[0][i] * s[0][j] for s in samples) for j in range(3)] for i in range(3)]
    vector = [sum(s[0][i] * s[1] for s in samples) for i in range(3)]
    coefficients = solve(matrix, vector)
    if coefficients is None:
        return None
    error = (sum((sum(c * x for c, x in zip(coefficients, s[0])) - s[1]) ** 2 for s in samples) / len(samples)) ** 0.5
    return coefficients, error


def group_key(instance):
    """RTL register of an instance name, with every index and unit number taken out"""
    register = instance.split("$", 1)[0]
    parts = register.split(".")
    hierarchy = [re.sub(r"\d+$", "*", INDEX.sub("[]", part)) for part in parts[:-1]]
    return ".".join(hierarchy + [INDEX.sub("[]", parts[-1])]), register


def read_probe(path):
    """Gates and the share of gate-cycles enabled for each group, from the register load probe's log"""
    counts = {}
    pattern = re.compile(r"^REGISTER_LOAD group=(\S+) gates=(\d+) cycles=(\d+) loads=(\d+) share=\S+$")
    lines = need(path).read_text().splitlines()
    if "BENCH PASS" not in (line.strip() for line in lines):
        raise BreakdownError(f"{path}: the workload run did not pass")
    for line in lines:
        if not line.startswith("REGISTER_LOAD"):
            continue
        match = pattern.match(line)
        if not match:
            raise BreakdownError(f"{path}: probe line not parsed: {line[:160]}")
        key = group_key(match.group(1))[0]
        gates, cycles, loads = (int(match.group(i)) for i in (2, 3, 4))
        total = counts.setdefault(key, [0, 0, 0])
        total[0] += loads
        total[1] += gates * cycles
        total[2] += gates
    if not counts:
        raise BreakdownError(f"{path} holds no probe line")
    return {key: (loads / gate_cycles, gates) for key, (loads, gate_cycles, gates) in counts.items()}


def rtl_lines(rtl, key):
    """Lines of the RTL that assign the register, in its unit's file when one is named after the instance"""
    parts = key.split(".")
    name = parts[-1].split("[", 1)[0]
    assignment = re.compile(rf"\b{re.escape(name)}(\s*\[[^\]]*\])*\s*<=")
    units = [part.rstrip("*") for part in parts[:-1] if part.startswith("u_")]
    files = sorted(Path(rtl).rglob(f"iecc_{units[-1][2:]}.sv")) if units else []
    found = []
    for path in files or sorted(Path(rtl).rglob("*.sv")):
        for number, line in enumerate(path.read_text().splitlines(), start=1):
            if assignment.search(line):
                found.append(f"{path.as_posix()}:{number}: {line.strip()}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Rank the registers that no clock gate drives by what gating saves")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--signoff", required=True, help="sign-off folder of the level")
    parser.add_argument("--rtl", default="rtl", help="RTL folder searched for each group's assignment")
    parser.add_argument("--probe", help="log of the workload run with the register load probe")
    parser.add_argument("--rows", type=int, default=25, help="groups to list")
    arguments = parser.parse_args()

    progress(f"reading {arguments.signoff}")
    level = read_level(arguments.signoff)
    activity = read_activity(Path(arguments.signoff) / "activity" / "activity.tcl")
    clock_rate = activity.get(level["clock_sources"][0], (None,))[0]
    if not clock_rate:
        raise BreakdownError(f"no activity for the clock source {level['clock_sources'][0]}")
    cycles_per_second = clock_rate / 2

    progress(f"reading {arguments.netlist}")
    module, cells, pins = read_netlist(arguments.netlist)
    if module != level["name"]:
        raise BreakdownError(f"the netlist holds {module}, the sign-off folder {level['name']}")
    network, reached = trace_clock(cells, pins, level["clock_sources"])
    drivers = {}
    loads = {}
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin in ("Y", "GCLK", "Q", "QN"):
                if name in network:
                    drivers[net] = name
            else:
                loads[net] = loads.get(net, 0) + 1

    # Fit each register kind's internal power to its clock, Q and D rates
    progress("fitting the clock-pin energy of each register kind")
    samples = {}
    registers = []
    for (name, pin), gated in reached.items():
        if pin != "CLK" or not master(cells[name]).startswith(REGISTER_MASTERS) or name.startswith("spare_"):
            continue
        if name not in level["instances"]:
            raise BreakdownError(f"{name} has no line in instances.tsv")
        output = activity.get(f"{name}.QN", activity.get(f"{name}.Q"))
        rates = (activity.get(f"{name}.CLK", (0.0,))[0] / clock_rate,
                 output[0] / cycles_per_second if output else 0.0,
                 activity.get(f"{name}.D", (0.0,))[0] / cycles_per_second)
        internal = level["instances"][name][1]
        samples.setdefault(master(cells[name]), []).append((rates, internal))
        registers.append((name, gated, rates, internal))
    energy = {}
    for kind, members in sorted(samples.items()):
        fit = clock_energy(members)
        if fit is None:
            energy[kind] = max(internal for _, internal in members)
            progress(f"{kind}: {len(members)} registers, too few to fit, taking the largest internal power "
                     f"{energy[kind] * 1e6:.3f} uW")
            continue
        (per_clock, per_output, per_data), error = fit
        energy[kind] = per_clock
        progress(f"{kind}: {len(members)} registers, {per_clock * 1e6:.3f} uW at the full clock, "
                 f"{per_output * 1e6:.3f} uW per Q toggle a cycle, {per_data * 1e6:.3f} uW per D toggle a cycle, "
                 f"fit error {error * 1e6:.3f} uW")

    # Own cost of a gate: the level's clock gates on average
    gates = [power for name, (cell, *power) in level["instances"].items() if master(cell).startswith("ICG")]
    if not gates:
        raise BreakdownError(f"{level['name']} holds no clock gate to cost a new one by")
    gate_cost = sum(sum(power) for power in gates) / len(gates)
    progress(f"{len(gates)} clock gates, {gate_cost * 1e6:.3f} uW each on average")

    # Group the ungated registers by RTL name
    groups = {}
    for name, gated, rates, internal in registers:
        if gated:
            continue
        key, register = group_key(name)
        group = groups.setdefault(key, {"bits": 0, "internal": 0.0, "clock": 0.0, "tree": 0.0, "output": [],
                                        "data": [], "enables": set(), "kinds": set()})
        net = pins[name]["CLK"]
        driver = drivers.get(net)
        if driver is None:
            raise BreakdownError(f"{name}: no clock buffer drives {net}")
        tree = sum(level["instances"][driver][1:4]) / loads[net]
        group["bits"] += 1
        group["internal"] += internal
        group["clock"] += energy[master(cells[name])] * rates[0]
        group["tree"] += tree
        group["output"].append(rates[1])
        group["data"].append(rates[2])
        group["enables"].add(register.rsplit("[", 1)[0] if register.endswith("]") else register)
        group["kinds"].add(name.split("$", 1)[1] if "$" in name else "")
    measured = {}
    if arguments.probe:
        progress(f"reading the load probe's log {arguments.probe}")
        measured = {key: value for key, value in read_probe(arguments.probe).items() if key in groups}
        progress(f"{len(measured)} groups of {level['name']} measured by the probe")

    # Saving: clock power on the cycles without a load, less the new gates
    rows = []
    for key, group in groups.items():
        load, gates = measured.get(key, (max(group["output"]), len(group["enables"])))
        group["load"] = load
        group["measured"] = key in measured
        group["gates"] = gates
        group["saving"] = (group["clock"] + group["tree"]) * (1 - load) - group["gates"] * gate_cost
        rows.append((key, group))
    rows.sort(key=lambda row: -row[1]["saving"])

    total = sum(group["internal"] for group in groups.values())
    progress(f"{len(groups)} ungated groups, {sum(g['bits'] for g in groups.values())} registers, "
             f"internal power {total * 1e3:.3f} mW")
    print(f"LEVEL {level['name']} gate_uW={gate_cost * 1e6:.3f}")
    print("\t".join(["group", "kind", "bits", "gates", "internal_mW", "clock_pin_mW", "tree_mW", "q_max",
                     "q_mean", "d_mean", "load", "load_from", "saving_mW"]))
    for key, group in rows[:arguments.rows]:
        bits = group["bits"]
        print("\t".join([key, ",".join(sorted(group["kinds"])), str(bits), str(group["gates"]),
                         f"{group['internal'] * 1e3:.4f}", f"{group['clock'] * 1e3:.4f}",
                         f"{group['tree'] * 1e3:.4f}", f"{max(group['output']):.4f}",
                         f"{sum(group['output']) / bits:.4f}", f"{sum(group['data']) / bits:.4f}",
                         f"{group['load']:.4f}", "probe" if group["measured"] else "Q toggles",
                         f"{group['saving'] * 1e3:.4f}"]))
    for key, _ in rows[:arguments.rows]:
        for line in rtl_lines(arguments.rtl, key)[:3]:
            print(f"RTL {key} {line}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except BreakdownError as error:
        print(f"ungated_registers: {error}", file=sys.stderr)
        sys.exit(1)
