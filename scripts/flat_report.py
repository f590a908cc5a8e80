#!/usr/bin/env python3
"""Flat timing and clock checks"""

import argparse
import fnmatch
import math
import re
import subprocess
import sys
from pathlib import Path

# Spare cells for metal-only changes, whose flip-flops have a tied clock
SPARE = re.compile(r"(^|/)spare_\d+_")


def fail_or_open(failures, key, pending):
    if not failures:
        print(f"flat: PASS {key}")
        return 0
    for failure in failures:
        print(f"flat: FAIL {failure}", flush=True)

    # A miss passes only while its key stands in the pending list with a reason
    lookup = [sys.executable, str(Path(__file__).with_name("open_item.py")), key, "--pending", pending]
    return subprocess.run(lookup).returncode


def number(text):
    return None if text in ("none", "-") else float(text)


def show(value):
    return "no path" if value is None else f"{value:+.1f}"


def read_report(path):
    lines = Path(path).read_text().splitlines()
    words = lines[0].split() if lines else []
    if len(words) != 7 or words[:2] != ["flat", "timing"]:
        raise ValueError(f"{path} has no title line")
    report = {"path": path, "corner": words[4], "mode": words[6], "sections": set(),
              "unannotated": {}, "ports": []}
    for line in lines[1:]:
        words = line.split()
        if line.startswith("== "):
            report["sections"].add(line[3:].strip())
        elif words[:1] == ["unannotated"]:
            report["unannotated"][words[1]] = int(words[2])
        elif words[:1] in (["unconstrained"], ["static"]):
            report[words[0]] = int(words[1])
        elif words[:2] in (["setup", "worst"], ["hold", "worst"]):
            report[words[0]] = (float(words[2]), words[4])
        elif words[:2] in (["setup", "failing"], ["hold", "failing"]):
            report[words[0] + "_failing"] = int(words[2])
        elif words[:1] == ["reference"] and len(words) == 11:
            report["reference"] = (words[1], float(words[5]), float(words[8]), int(words[10]))
        elif words[:1] == ["port"] and len(words) == 7:
            report["ports"].append(words[1:3] + [words[3], words[4], number(words[5]), number(words[6])])
    return report


def check_report(report):
    name = f"{report['corner']} corner, {report['mode']} mode"
    failures = []
    wanted = ["reference", "parasitics", "unconstrained", "hold", "ports", "end"]
    if report["corner"] == "slow":
        wanted.insert(2, "setup")
    for section in wanted:
        if section not in report["sections"]:
            failures.append(f"{name}: the report has no {section} section ({report['path']})")
    for instance, count in report["unannotated"].items():
        if count:
            failures.append(f"{name}: {count} drivers in {instance} have no parasitics")
    figures = ["unconstrained", "hold"] + (["setup"] if report["corner"] == "slow" else [])
    for figure in figures:
        if figure not in report:
            failures.append(f"{name}: the report gives no {figure} figure ({report['path']})")
    if "reference" in report["sections"] and report.get("reference", (0, 0, 0, 0))[3] == 0:
        failures.append(f"{name}: no port delay counts from the top's own registers")
    if report.get("unconstrained", 0):
        failures.append(f"{name}: {report['unconstrained']} endpoints are unconstrained")
    for side in ("setup", "hold"):
        if side in report and report[side][0] < 0:
            failures.append(f"{name}: {side} slack {report[side][0]:+.1f} ps at {report[side][1]}, "
                            f"{report[side + '_failing']} endpoints failing")
    if "ports" in report["sections"] and not report["ports"]:
        failures.append(f"{name}: no partition port was timed")
    return failures


def read_budgets(paths):
    rows = []
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["budget"] and len(words) == 6:
                rows.append({"partition": words[1], "group": words[2], "direction": words[3],
                             "budget": words[4], "alone": number(words[5])})
    if not rows:
        raise ValueError(f"no budgets in {' '.join(paths)}")
    return rows


def read_minimums(path):
    """Minimum input and output budget of each partition's port group, from the generated constraints."""
    minimums = {}
    partition = None
    for line in Path(path).read_text().splitlines():
        found = re.fullmatch(r"  (\w+) \{", line)
        if found:
            partition = found.group(1)
        found = re.fullmatch(r"    \{([^}]*)\} \{(-?\d+) (-?\d+)\}", line)
        if found and partition:
            minimums[(partition, found.group(1))] = {"input": found.group(2), "output": found.group(3)}
    if not minimums:
        raise ValueError(f"{path} gives no minimum budgets")
    return minimums


def minimum_of(minimums, partition, group, direction):
    """The minimum budget of the constraint group that holds a table group's patterns."""
    values = set()
    for (name, patterns), budget in minimums.items():
        if name != partition:
            continue
        for pattern in group.split("/"):
            if any(fnmatch.fnmatchcase(pattern.rstrip("*"), other) or fnmatch.fnmatchcase(other.rstrip("*"), pattern)
                   for other in patterns.split()):
                values.add(budget[direction])
    return values.pop() if len(values) == 1 else "0"


def budget_table(rows, reports, run, minimums):
    functional = [report for report in reports if report["mode"] == "func" and report["corner"] == "slow"]
    lines = [
        f".. Generated by scripts/flat_report.py from the flat timing reports of run {run}.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 14 18 8 8 9 9 10 8 9 10",
        "",
        "   * - Partition",
        "     - Port group",
        "     - Direction",
        "     - Budget (ps)",
        "     - Setup slack alone (ps)",
        "     - Flat setup slack (ps)",
        "     - Flat setup worst at",
        "     - Minimum budget (ps)",
        "     - Flat hold slack (ps)",
        "     - Flat hold worst at",
    ]
    for row in rows:
        key = (row["partition"], row["group"], row["direction"])
        setups = [(port[4], port[0]) for report in functional for port in report["ports"]
                  if (port[1], port[2], port[3]) == key and port[4] is not None]
        holds = [(port[5], port[0]) for report in reports for port in report["ports"]
                 if (port[1], port[2], port[3]) == key and port[5] is not None]
        setup, setup_at = min(setups) if setups else (None, "none")
        hold, hold_at = min(holds) if holds else (None, "none")
        group = ", ".join(f"``{pattern}``" for pattern in row["group"].split("/"))
        lines += [
            f"   * - {row['partition']}",
            f"     - {group}",
            f"     - {row['direction']}",
            f"     - {row['budget']}",
            f"     - {show(row['alone'])}",
            f"     - {show(setup)}",
            f"     - {setup_at}",
            f"     - {minimum_of(minimums, row['partition'], row['group'], row['direction'])}",
            f"     - {show(hold)}",
            f"     - {hold_at}",
        ]
    return "\n".join(lines) + "\n"


def timing(options):
    failures = []
    reports = []
    for path in options.report:
        try:
            reports.append(read_report(path))
        except (OSError, ValueError, IndexError) as error:
            failures.append(f"cannot read {path}: {error}")
    for report in reports:
        setup = f"setup {show(report['setup'][0])} ps" if "setup" in report else "setup not timed"
        hold = f"hold {show(report['hold'][0])} ps" if "hold" in report else "hold not reported"
        if "reference" in report:
            pin, own, every, delays = report["reference"]
            print(f"flat: {report['corner']} corner, {report['mode']} mode: {delays} port delays count from {pin},"
                  f" the top's registers at {own:.1f} ps against {every:.1f} ps for all")
        print(f"flat: {report['corner']} corner, {report['mode']} mode: {setup}, {hold},"
              f" {report.get('unconstrained', 'unknown')} unconstrained endpoints,"
              f" {report.get('static', 'unknown')} static in this mode")
        failures += check_report(report)
    wanted = {tuple(name.split("_")) for name in options.expect}
    for corner, mode in sorted(wanted - {(report["corner"], report["mode"]) for report in reports}):
        failures.append(f"no report for the {corner} corner in {mode} mode")

    # Compare each port budget with its flat slack
    if options.table:
        try:
            minimums = read_minimums(options.minimums)
            table = budget_table(read_budgets(options.budgets), reports, options.run, minimums)
            Path(options.table).parent.mkdir(parents=True, exist_ok=True)
            Path(options.table).write_text(table)
            print(f"flat: wrote {options.table}")
        except (OSError, ValueError) as error:
            failures.append(f"cannot write the budget table: {error}")
    return fail_or_open(failures, options.key, options.pending)


def clock(options):
    failures = []
    sinks = []
    unclocked = []
    shared = None
    for line in Path(options.arrivals).read_text().splitlines():
        words = line.split()
        if len(words) != 4:
            continue
        try:
            early, late = float(words[2]), float(words[3])
        except ValueError:
            early, late = math.nan, math.nan
        if not (math.isfinite(early) and math.isfinite(late)):
            unclocked.append(words[1])
        elif words[0] == "shared":
            shared = (words[1], early, late)
        else:
            sinks.append((late, early, words[0], words[1]))
    spares = [pin for pin in unclocked if SPARE.search(pin)]
    unclocked = [pin for pin in unclocked if not SPARE.search(pin)]
    if spares:
        print(f"flat: {len(spares)} spare flip-flops have their clock tied low and are left out")
    if unclocked:
        failures.append(f"{len(unclocked)} clock pins see no clock, among them {', '.join(unclocked[:3])}")
    if shared is None or not sinks:
        failures.append(f"{options.arrivals} has no shared clock path or no clock pins")
        return fail_or_open(failures, options.key, options.pending)

    # Take insertion as the late arrival, and skew as late against early less the pessimism on the shared spine
    sinks.sort()
    latest, earliest = sinks[-1], min(sinks, key=lambda sink: sink[1])
    insertion = latest[0]
    spread = latest[0] - sinks[0][0]
    shared_pessimism = shared[2] - shared[1]
    skew = latest[0] - earliest[1] - shared_pessimism
    flops = sum(1 for sink in sinks if sink[2] == "flop")
    print(f"flat: {flops} flip-flop and {len(sinks) - flops} SRAM clock pins")
    print(f"flat: insertion {sinks[0][0]:.1f} to {insertion:.1f} ps (late), spread {spread:.1f} ps")
    print(f"flat: skew with derates {skew:.1f} ps, after {shared_pessimism:.1f} ps of pessimism on the path"
          f" to {shared[0]} ({shared[2]:.1f} ps)")

    # Show the extremes of each instance and the worst pins
    levels = {}
    for late, early, kind, pin in sinks:
        names = pin.split("/")
        level = names[0] if len(names) > 2 else "top"
        low, high = levels.get(level, (late, late))
        levels[level] = (min(low, late), max(high, late))
    for level, (low, high) in sorted(levels.items()):
        print(f"flat: {level:14} {low:7.1f} to {high:7.1f} ps")
    print("flat: latest clock pins")
    for late, early, kind, pin in sinks[-options.worst:][::-1]:
        print(f"  {late:7.1f} ps  {kind:5} {pin}")
    print("flat: earliest clock pins (early arrival)")
    for late, early, kind, pin in sorted(sinks, key=lambda sink: sink[1])[:options.worst]:
        print(f"  {early:7.1f} ps  {kind:5} {pin}")

    if insertion > options.max_insertion:
        failures.append(f"insertion {insertion:.1f} ps at {latest[3]} is over {options.max_insertion:g} ps")
    if skew > options.max_skew:
        failures.append(f"skew {skew:.1f} ps between {latest[3]} and {earliest[3]} is over {options.max_skew:g} ps")
    return fail_or_open(failures, options.key, options.pending)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    commands = parser.add_subparsers(dest="command", required=True)

    timing_parser = commands.add_parser("timing")
    timing_parser.add_argument("--report", action="append", default=[])
    timing_parser.add_argument("--budgets", action="append", default=[])
    timing_parser.add_argument("--table")
    timing_parser.add_argument("--minimums", default="constraints/port_minimums.tcl")
    timing_parser.add_argument("--run", default="unnamed")
    timing_parser.add_argument("--key", default="flat_timing")
    timing_parser.add_argument("--expect", nargs="+", default=["slow_func", "slow_shift", "fast_func", "fast_shift"])

    clock_parser = commands.add_parser("clock")
    clock_parser.add_argument("--arrivals", required=True)
    clock_parser.add_argument("--max-insertion", type=float, default=595)
    clock_parser.add_argument("--max-skew", type=float, default=100)
    clock_parser.add_argument("--worst", type=int, default=10)
    clock_parser.add_argument("--key", default="flat_clock")

    options = parser.parse_args()
    if options.command == "timing":
        return timing(options)
    try:
        return clock(options)
    except OSError as error:
        return fail_or_open([f"cannot read the arrivals: {error}"], options.key, options.pending)


if __name__ == "__main__":
    sys.exit(main())
