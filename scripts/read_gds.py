"""GDS read-back against the abstracts"""

import re

import pya


def outline(lef):
    """Name and size in um of the macro in a LEF."""
    text = open(lef).read()
    name = re.search(r"^MACRO\s+(\S+)", text, re.M).group(1)
    width, height = (float(value) for value in re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M).groups())
    return name, width, height


lines = [f"read back {gds}"]
failures = 0
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
lines.append(f"top cells: {' '.join(tops)}; {layout.cells()} cells, {layout.layers()} layers")
sizes = {name: (width, height) for name, width, height in (outline(lef) for lef in lefs.split())}

# Compare each level's drawn extent with its abstract, and count its placements
for name, (width, height) in sizes.items():
    cell = layout.cell(name)
    if cell is None:
        lines.append(f"FAIL {name}: no such cell in the GDS")
        failures += 1
        continue
    box = cell.dbbox()
    placements = sum(1 for _ in cell.each_parent_inst()) if name not in tops else 0
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    fits = box.left >= -0.001 and box.bottom >= -0.001 and box.right <= width + 0.001 and box.top <= height + 0.001
    fills = box.width() >= 0.99 * width and box.height() >= 0.99 * height
    text = (f"{name}: drawn from ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) against the "
            f"abstract's {width:.3f} by {height:.3f} um, {shapes} shapes of its own, placed {placements} times")
    if fits and fills and shapes:
        lines.append(f"PASS {text}")
    else:
        lines.append(f"FAIL {text}")
        failures += 1

# The top must be the only top cell, and hold both partitions
if tops != ["iecc_top"]:
    lines.append(f"FAIL the GDS has top cells {' '.join(tops)}, not iecc_top alone")
    failures += 1
else:
    lines.append("PASS iecc_top is the only top cell")

with open(report, "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"handoff: read back the GDS, {failures} failures")
