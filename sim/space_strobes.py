#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# space_strobes.py : case copy with each strobe after an idle chain
# ---------------------------------------------------------------------------

import sys

source, target, extra = sys.argv[1], sys.argv[2], int(sys.argv[3])
lines = [line.strip() for line in open(source) if line.strip() and not line.startswith("//")]

# Lengthen every clk_dac wait that leads into a strobe, so that each frame
# starts from its own strobe and never waits on the frame before it.
spaced = []
for index, line in enumerate(lines):
    following = lines[index + 1] if index + 1 < len(lines) else ""
    if line.startswith("07") and following.startswith("03"):
        line = line[:4] + format(int(line[4:], 16) + extra, "016X")
    spaced.append(line)

with open(target, "w") as output:
    output.write("\n".join(spaced) + "\n")
