#!/usr/bin/env python3
"""Scan chain cut in a netlist copy"""

import re
import sys
from pathlib import Path


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = Path(source).read_text()

    # Take the scan flip-flop in the middle of the first module, in the order written
    end = text.index("endmodule")
    flops = list(re.finditer(r"^\s*(SDF\w+)\s+(\\?\S+)\s*\((.*?)\);", text[:end], re.S | re.M))
    if not flops:
        sys.exit(f"scan_chain_cut: no scan flip-flop in the first module of {source}")
    flop = flops[len(flops) // 2]

    # Leave its scan input unconnected
    body = flop.group(3)
    cut = re.sub(r"\.SI\((.*?)\)", ".SI()", body, count=1, flags=re.S)
    if cut == body:
        sys.exit(f"scan_chain_cut: {flop.group(2)} has no scan input to cut")
    net = re.search(r"\.SI\((.*?)\)", body, re.S).group(1).strip()
    text = text[:flop.start(3)] + cut + text[flop.end(3):]
    Path(target).write_text(text)
    print(f"scan_chain_cut: {flop.group(1)} {flop.group(2)} no longer takes {net} on SI, written to {target}")


if __name__ == "__main__":
    main()
