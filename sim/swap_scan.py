#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# swap_scan.py : netlist copy with two scan inputs swapped
# ---------------------------------------------------------------------------

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Scan inputs of the first and last scan flop in netlist order
pins = [match for match in re.finditer(r"SDFH\w+ +(\S+) +\(.*?\.SI\(([^)]+)\)", text, re.S)]
if len(pins) < 2:
    sys.exit("swap_scan: fewer than two scan flops in " + source)
first, last = pins[0], pins[-1]
if first.group(2) == last.group(2):
    sys.exit("swap_scan: both scan inputs are on one net")

swapped = (text[:first.start(2)] + last.group(2) + text[first.end(2):last.start(2)]
           + first.group(2) + text[last.end(2):])
open(target, "w").write(swapped)
print(f"swapped the scan inputs of {first.group(1)} and {last.group(1)}")
