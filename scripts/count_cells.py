#!/usr/bin/env python3
"""Cell counts of a netlist"""

import collections
import re
import sys
from pathlib import Path

KINDS = [
    ("registers", r"(S?DFF|SDF|ASYNC_DFF)\w*"),
    ("clock gates", r"ICG\w*"),
    ("macros", r"fake\w*|iecc_\w*"),
    ("buffers and inverters", r"(BUF|INV|HB)\w*"),
    ("ties", r"TIE\w*"),
]


def main():
    for netlist in sys.argv[1:]:
        counts = collections.Counter()
        text = Path(netlist).read_text()
        for cell in re.findall(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", text, re.M):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            kind = next((name for name, pattern in KINDS if re.fullmatch(pattern, cell)), "logic")
            counts[kind] += 1
        total = sum(counts.values())
        parts = ", ".join(f"{counts[name]} {name}" for name, _ in KINDS + [("logic", "")] if counts[name])
        print(f"count_cells: {netlist}: {total} cells ({parts})")


if __name__ == "__main__":
    main()
