#!/usr/bin/env python3
# ============================================================================
# unit_cells.py  Cells, flip-flops and area of each tile unit
# ============================================================================

import argparse
import re
import sys

# Units of the tile by module name, in table order
UNITS = [
    ("Dot products, T1 to T3", r"pse_tile_dot\$"),
    ("Tables", r"pse_tile_tables\$"),
    ("Positional table reads", r"pse_tile_position\$"),
    ("Scale products, T4 and T5", r"pse_tile_scale\$"),
    ("Round units", r"pse_tile_round\$"),
    ("T0, offsets, T7 sum and result", r"pse_tile$"),
]

parser = argparse.ArgumentParser()
parser.add_argument("stat", help="synth_stat.txt of a synthesis with the units kept")
args = parser.parse_args()

module = None
counts = {}
section = re.compile(r"^=== (.+) ===$")
cell = re.compile(r"^\s+(\d+)\s+([\d.]+(?:E[+-]\d+)?)\s+(\w+_ASAP7_75t_\w+)$")

with open(args.stat) as stat:
    for line in stat:
        line = line.rstrip("\n")
        match = section.match(line)
        if match:
            module = None if match.group(1) == "design hierarchy" else match.group(1)
            if module:
                counts[module] = {"flops": 0, "inv_buf": 0, "logic": 0, "area": 0.0}
            continue
        match = cell.match(line)
        if module and match:
            number, area, name = int(match.group(1)), float(match.group(2)), match.group(3)
            if re.match(r"(DFF|SDF|DHL|DLL)", name):
                kind = "flops"
            elif re.match(r"(INV|BUF)", name):
                kind = "inv_buf"
            else:
                kind = "logic"
            counts[module][kind] += number
            counts[module]["area"] += area

if not counts:
    sys.exit(f"no module sections in {args.stat}")

rows = []
claimed = set()
for label, pattern in UNITS:
    total = {"flops": 0, "inv_buf": 0, "logic": 0, "area": 0.0}
    names = [name for name in counts if re.search(pattern, name)]
    if not names:
        sys.exit(f"no module for unit '{label}'")
    for name in names:
        for key in total:
            total[key] += counts[name][key]
        claimed.add(name)
    rows.append((label, total))

unclaimed = [name for name in counts if name not in claimed]
if unclaimed:
    sys.exit("modules in no unit: " + ", ".join(unclaimed))

print(f"{'Unit':34s}  {'Cells':>7s}  {'Flip-flops':>10s}  {'INV, BUF':>8s}  {'Logic':>7s}  {'Area um2':>9s}")
summary = {"flops": 0, "inv_buf": 0, "logic": 0, "area": 0.0}
for label, total in rows:
    cells = total["flops"] + total["inv_buf"] + total["logic"]
    print(f"{label:34s}  {cells:7,d}  {total['flops']:10,d}  {total['inv_buf']:8,d}  {total['logic']:7,d}  {total['area']:9.1f}")
    for key in summary:
        summary[key] += total[key]
cells = summary["flops"] + summary["inv_buf"] + summary["logic"]
print(f"{'Tile':34s}  {cells:7,d}  {summary['flops']:10,d}  {summary['inv_buf']:8,d}  {summary['logic']:7,d}  {summary['area']:9.1f}")
