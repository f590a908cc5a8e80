#!/usr/bin/env python3
"""Reset testbench set-up from a level's ports"""

import argparse
import re
import sys
from pathlib import Path

PORT = re.compile(r"^\s*(input|output)\s+logic\s*((?:\[[^\]]*\])*)\s*(\w+)\s*,?\s*(//.*)?$")
CHANNEL = re.compile(r"^(noc|mc)(\d*)_(rd|wr|rsp|ack)_(\w+)$")

# Output words that name a data, address or identifier payload, left unchecked
PAYLOAD_OUTPUTS = {"data", "addr", "id", "flit", "line", "index"}

# Channel signals that the access drives or watches
ACCESS_SIGNALS = [
    "noc_rd_valid", "noc_rd_ready", "noc_rd_addr", "noc_rd_id", "noc_rd_config",
    "noc_wr_valid", "noc_wr_ready", "noc_wr_addr", "noc_wr_id", "noc_wr_config",
    "noc_wr_data", "noc_wr_mask", "noc_wr_last",
    "noc_rsp_valid", "noc_rsp_ready", "noc_rsp_last", "noc_ack_valid", "noc_ack_ready",
    "mc_rd_valid", "mc_rd_ready", "mc_rd_id", "mc_wr_valid", "mc_wr_ready",
    "mc_rsp_valid", "mc_rsp_ready", "mc_rsp_id", "mc_rsp_data", "mc_rsp_error", "mc_rsp_last",
]


def read_ports(files, top):
    for path in files:
        text = Path(path).read_text()
        match = re.search(rf"^module\s+{top}\b.*?\)\s*;", text, re.S | re.M)
        if not match:
            continue
        ports = []
        for line in match.group(0).splitlines():
            found = PORT.match(line)
            if found:
                direction, dimensions, name = found.group(1), found.group(2), found.group(3)
                ports.append((direction, dimensions, name))
        return ports
    sys.exit(f"reset_x: FAIL no module {top} in the sources")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    options = parser.parse_args()

    ports = read_ports(options.files, options.top)
    names = {name for _, _, name in ports}
    inputs = {name for direction, _, name in ports if direction == "input"}
    for name in ("clk", "rst_n"):
        if name not in inputs:
            sys.exit(f"reset_x: FAIL {options.top} has no {name} input")

    # Channel ports map onto arrays indexed by channel, which the access drives. Levels without
    # NoC ports get arrays of one, left undriven.
    channels = sorted({int(found.group(2) or 0) for found in map(CHANNEL.match, names) if found})
    arrays = {signal: "" for signal in ACCESS_SIGNALS}
    declarations = []
    connections = []
    local = {}
    for direction, dimensions, name in ports:
        found = CHANNEL.match(name)
        if found:
            array = f"{found.group(1)}_{found.group(3)}_{found.group(4)}"
            arrays[array] = dimensions
            local[name] = f"{array}[{int(found.group(2) or 0)}]"
        else:
            local[name] = name
            if name not in ("clk", "rst_n"):
                declarations.append(f"logic {dimensions} {name};".replace("  ", " "))
        connections.append(f".{name}({local[name]})")
    slots = max(len(channels), 1)
    for array, dimensions in sorted(arrays.items()):
        declarations.append(f"logic {dimensions} {array} [{slots}];".replace("  ", " "))

    # Idle values: valid low, ready high, a channel's payload unknown, every other input low
    idle = []
    for direction, dimensions, name in ports:
        if direction != "input" or name in ("clk", "rst_n"):
            continue
        prefix, _, word = name.rpartition("_")
        if word == "valid":
            value = "1'b0"
        elif word == "ready":
            value = "1'b1"
        elif name == "scan_in" or (f"{prefix}_valid" in inputs and word != "credit"):
            value = "'x"
        else:
            value = "'0"
        idle.append(f"  {local[name]} = {value};")

    # Outputs checked each cycle: valid, ready and every other output but a payload. A qualifier
    # of a transfer, such as last, status or mask, is checked while its channel's valid is high,
    # because the interface leaves it free otherwise.
    outputs = {name for direction, _, name in ports if direction == "output"}
    checked = []
    checks = []
    for direction, dimensions, name in ports:
        prefix, _, word = name.rpartition("_")
        if direction != "output" or word in PAYLOAD_OUTPUTS:
            continue
        checked.append(name)
        valid = f"{prefix}_valid"
        if valid in outputs and word not in ("valid", "ready", "credit"):
            checks.append(f"  if ((|{local[valid]}) === 1'b1 && $isunknown({local[name]})) unknown(\"{name}\");")
            checks.append(f"  else if ($isunknown({local[name]})) unknown_while_invalid(\"{name}\");")
        else:
            checks.append(f"  if ($isunknown({local[name]})) unknown(\"{name}\");")

    # Power-up value of every input
    unknown_inputs = [f"  {local[name]} = 'x;" for direction, _, name in ports
                      if direction == "input" and name != "clk"]

    text = [f"localparam int CHANNELS = {len(channels)};",
            f"localparam int CHECKED = {len(checked)};", ""]
    text += declarations + [""]
    text += [f"{options.top} dut (", "  " + ",\n  ".join(connections), ");", ""]
    text += ["task automatic power_up_inputs();"] + unknown_inputs + ["endtask", ""]
    text += ["task automatic idle_inputs();"] + idle + ["endtask", ""]
    text += ["task automatic check_controls();"] + checks + ["endtask", ""]
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "reset_x_design.svh").write_text("\n".join(text))

    # Source list, the testbench last
    project = Path(__file__).resolve().parent.parent
    sources = [str(Path(path).resolve()) for path in options.files] + [str(project / "tb/checks/reset_x_tb.sv")]
    (out / "files.f").write_text(f"+incdir+{out.resolve()}\n" + "\n".join(sources) + "\n")
    print(f"reset_x: {options.top} has {len(ports)} ports, of which {len(checked)} outputs are checked")
    print(f"reset_x: checking {' '.join(checked)}")


if __name__ == "__main__":
    main()
