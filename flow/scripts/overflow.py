#!/usr/bin/env python3
# ==============================================================================
# overflow.py : global-route overflow by layer and by region
# ==============================================================================

import re
import sys
from collections import defaultdict

DIE_X = 236.250
DIE_Y = 177.120
COLUMNS = 4
ROWS = 3

if len(sys.argv) != 3:
    sys.exit("usage: overflow.py GLOBAL_ROUTE_LOG CONGESTION_REPORT")
log_path, report_path = sys.argv[1:]

# By layer, from the router's final congestion table
layers = []
with open(log_path) as log:
    text = log.read()
table = text.split("Final congestion report:")
if len(table) < 2:
    sys.exit(f"{log_path}: no final congestion report")
for line in table[-1].splitlines():
    match = re.match(r"^(M\d|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", line)
    if match:
        layers.append(match.groups())
    if line.startswith("Total"):
        break
if not layers or layers[-1][0] != "Total":
    sys.exit(f"{log_path}: final congestion table not read")

print("Overflow by layer")
print(f"  {'layer':6} {'resource':>9} {'demand':>9} {'usage':>7} {'overflow':>9}")
for name, resource, demand, usage, _, _, total in layers:
    print(f"  {name:6} {resource:>9} {demand:>9} {usage:>6}% {total:>9}")

# By region, from the congested edges
edges = defaultdict(lambda: [0, 0])
kind = None
count = 0
with open(report_path) as report:
    for line in report:
        line = line.strip()
        if line.startswith("violation type:"):
            kind = 0 if "Horizontal" in line else 1
        elif line.startswith("comment:"):
            match = re.search(r"overflow:(\d+)", line)
            if not match:
                sys.exit(f"{report_path}: unread line: {line}")
            overflow = int(match.group(1))
        elif line.startswith("bbox"):
            match = re.search(r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if not match or kind is None:
                sys.exit(f"{report_path}: unread line: {line}")
            x = (float(match.group(1)) + float(match.group(3))) / 2
            y = (float(match.group(2)) + float(match.group(4))) / 2
            column = min(int(x / DIE_X * COLUMNS), COLUMNS - 1)
            row = min(int(y / DIE_Y * ROWS), ROWS - 1)
            edges[(row, column)][kind] += overflow
            count += 1

print()
print(f"Overflow by region ({count} congested edges; horizontal/vertical, north row first)")
width = DIE_X / COLUMNS
print("  " + " " * 14 + "".join(f"{f'x {c * width:.0f}-{(c + 1) * width:.0f}':>16}" for c in range(COLUMNS)))
for row in reversed(range(ROWS)):
    height = DIE_Y / ROWS
    cells = "".join(f"{'%d/%d' % tuple(edges[(row, c)]):>16}" for c in range(COLUMNS))
    print(f"  y {row * height:5.0f}-{(row + 1) * height:<5.0f}  {cells}")
