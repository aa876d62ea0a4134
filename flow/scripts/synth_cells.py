#!/usr/bin/env python3
# Synthesized cell count and area by type

import re
import sys
from collections import Counter, defaultdict

netlist, liberty = sys.argv[1], sys.argv[2]

areas = {}
with open(liberty) as stream:
    text = stream.read()
for name, area in re.findall(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{\s*area\s*:\s*([\d.eE+-]+)", text, flags=re.M):
    areas[name] = float(area)
macro_areas = {"fakeram_256x128": 16.72 * 84.0, "fakeram7_256x32": 8.36 * 42.0}

counts = Counter()
with open(netlist) as stream:
    for line in stream:
        match = re.match(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\($", line)
        if match and (match.group(1) in areas or match.group(1) in macro_areas):
            counts[match.group(1)] += 1

def family(cell):
    if cell in macro_areas:
        return cell
    base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
    return re.sub(r"x\d\w*$", "", base)

def group(cell):
    name = family(cell)
    if cell in macro_areas:
        return "macro"
    if re.match(r"(DFF|SDF|ASYNC|DHL|DLL)", name):
        return "flop or latch"
    if name.startswith("ICG"):
        return "clock gate"
    if re.match(r"(BUF|INV|HB|CKINV)", name):
        return "buffer or inverter"
    if name.startswith("TIE"):
        return "tie"
    return "logic"

by_family = defaultdict(lambda: [0, 0.0])
by_group = defaultdict(lambda: [0, 0.0])
flavours = Counter()
for cell, count in counts.items():
    area = count * (macro_areas.get(cell) or areas[cell])
    by_family[family(cell)][0] += count
    by_family[family(cell)][1] += area
    by_group[group(cell)][0] += count
    by_group[group(cell)][1] += area
    flavour = re.search(r"_ASAP7_75t_(\w+)$", cell)
    if flavour:
        flavours[flavour.group(1)] += count

standard = sum(count for cell, count in counts.items() if cell not in macro_areas)
standard_area = sum(values[1] for name, values in by_group.items() if name != "macro")
print(f"synth_cells: {standard} standard cells, {standard_area:.1f} um2")
print(f"synth_cells: {by_group['macro'][0]} macros, {by_group['macro'][1]:.1f} um2")
print("synth_cells: flavours " + ", ".join(f"{name} {count} ({100.0 * count / standard:.1f}%)" for name, count in sorted(flavours.items())))
print(f"{'group':22s} {'cells':>8s} {'area um2':>10s}")
for name, (count, area) in sorted(by_group.items(), key=lambda item: -item[1][1]):
    print(f"{name:22s} {count:8d} {area:10.1f}")
print(f"{'type':22s} {'cells':>8s} {'area um2':>10s}")
for name, (count, area) in sorted(by_family.items(), key=lambda item: -item[1][1]):
    print(f"{name:22s} {count:8d} {area:10.1f}")
