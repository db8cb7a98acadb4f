#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# heavy_clock_leaf.py : deliberate test bug, one clock leaf net made heavy
# ---------------------------------------------------------------------------
# Usage: heavy_clock_leaf.py FILE.spef
# Every capacitance of the first clock leaf net that reaches ten or more
# register clock pins is taken
# a hundred times, as a leaf wire shorted to a wide neighbour would load it, so
# that its registers' clock arrives late and the clock report must fail.

import re
import sys
from pathlib import Path

path = Path(sys.argv[1])
lines = path.read_text().split("\n")

names = {}
for line in lines:
    match = re.match(r"\*(\d+) (\S+)$", line)
    if match:
        names[match[1]] = match[2]

def clock_pins(start):
    count = 0
    for line in lines[start + 1:]:
        if line.startswith("*CAP"):
            return count
        count += bool(re.match(r"\*I \S+:CLK I", line))
    return count


net = None
inside = False
for number, line in enumerate(lines):
    match = re.match(r"\*D_NET \*(\d+) (\S+)", line)
    if match:
        inside = (net is None and names.get(match[1], "").startswith("clknet_leaf_")
                  and clock_pins(number) >= 10)
        if inside:
            net = names[match[1]]
            lines[number] = f"*D_NET *{match[1]} {float(match[2]) * 100:g}"
        continue
    if inside and line.startswith("*END"):
        inside = False
    elif inside:
        cap = re.match(r"(\d+ \S+ )(\S+)$", line)
        if cap:
            lines[number] = f"{cap[1]}{float(cap[2]) * 100:g}"
if net is None:
    sys.exit("heavy_clock_leaf: no clock leaf net with ten register clock pins in " + str(path))
path.write_text("\n".join(lines))
print(f"loaded {net} a hundred times over")
