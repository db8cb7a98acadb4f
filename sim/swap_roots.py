#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# swap_roots.py : netlist copy with the divided root clocks swapped
# ---------------------------------------------------------------------------

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Functional inputs of the clk_half and clk_qtr root multiplexers
inputs = []
for name in ("u_mux_half", "u_mux_qtr"):
    match = re.search(r"\\u_clkgen\." + name + r"\.u_mux +\(\.A1\(([^)]+)\)", text)
    if not match:
        sys.exit(f"swap_roots: no A1 pin of u_clkgen.{name}.u_mux in {source}")
    inputs.append(match)
first, second = sorted(inputs, key=lambda match: match.start(1))
if first.group(1) == second.group(1):
    sys.exit("swap_roots: both multiplexers take one net")

swapped = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
           + first.group(1) + text[second.end(1):])
open(target, "w").write(swapped)
print(f"swapped {first.group(1)} and {second.group(1)} at the clk_half and clk_qtr root multiplexers")
