#!/usr/bin/env python3
"""Cells of a flat netlist by unit, where a unit is the first level of an instance's name."""
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")

cells = Counter()
flops = Counter()
slvt = Counter()
with open(sys.argv[1]) as netlist:
    for line in netlist:
        match = INSTANCE.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        master, name = match.groups()
        name = name.lstrip("\\")
        unit = name.split(".")[0] if "." in name else "dddc"
        unit = re.sub(r"\[\d+\]$", "", unit)
        cells[unit] += 1
        if master.startswith(("DFF", "SDF")):
            flops[unit] += 1
        if master.endswith("_SL"):
            slvt[unit] += 1

print("unit\tcells\tflops\tslvt")
for unit in sorted(cells):
    print(f"{unit}\t{cells[unit]}\t{flops[unit]}\t{slvt[unit]}")
print(f"total\t{sum(cells.values())}\t{sum(flops.values())}\t{sum(slvt.values())}")
