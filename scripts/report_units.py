#!/usr/bin/env python3
# Cells by unit from a hierarchical Yosys stat

import json
import re
import sys

stat = json.load(open(sys.argv[1]))
modules = {name.lstrip("\\"): data for name, data in stat["modules"].items()}

# Read macro areas from their Liberty
macro_area = {}
for path in sys.argv[2:]:
    text = open(path).read()
    name = re.search(r"cell\s*\(\s*(\w+)\s*\)", text).group(1)
    macro_area[name] = float(re.search(r"area\s*:\s*([\d.]+)", text).group(1))


# Sum cells, flops and macros with the submodules; stat's area already includes them
def totals(name):
    data = modules[name]
    cells, flops, macros, area = 0, 0, 0, data["area"]
    for cell_type, count in data["num_cells_by_type"].items():
        cell_type = cell_type.lstrip("\\")
        if cell_type in modules:
            sub = totals(cell_type)
            cells += count * sub[0]
            flops += count * sub[1]
            macros += count * sub[2]
            area -= count * (modules[cell_type]["area"] - sub[3])
        elif cell_type in macro_area:
            macros += count
            area -= count * macro_area[cell_type]
        else:
            cells += count
            flops += count if cell_type.startswith("DFF") else 0
    return cells, flops, macros, area


# List instances depth first; uniquified module names carry the instance path
def walk(name, depth, rows):
    path = name.split("$", 1)[1] if "$" in name else name
    label = "  " * depth + (path.split(".", depth)[-1] if depth else path)
    rows.append((label, name.split("$", 1)[0], *totals(name)))
    subs = [t.lstrip("\\") for t in modules[name]["num_cells_by_type"] if t.lstrip("\\") in modules]
    for sub in sorted(subs):
        walk(sub, depth + 1, rows)
    return rows


top = [name for name in modules if "$" not in name][0]
print("Cells by unit, each unit mapped on its own; the flat netlist, mapped across units, is smaller.")
print(f"{'instance':40} {'module':16} {'cells':>8} {'flops':>7} {'macros':>6} {'cell um2':>9}")
for label, module, cells, flops, macros, area in walk(top, 0, []):
    if cells > 1:
        print(f"{label:40} {module:16} {cells:8d} {flops:7d} {macros:6d} {area:9.1f}")
