#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bad_floorplan.py : a placed DEF with a turned bank and a moved pin
# ---------------------------------------------------------------------------
# Usage: bad_floorplan.py GOOD.def BAD.def
# The floorplan check must fail on the result: one bank of a pair faces the
# wrong way, and tx1_valid leaves the notch for the west edge.

import re
import sys
from pathlib import Path

text = Path(sys.argv[1]).read_text()

banks = re.findall(r"^\s*- (\S+) fakeram_256x64 .*? FN ;", text, re.M)
turned = banks[0]
text = re.sub(rf"^(\s*- {re.escape(turned)} fakeram_256x64 .*?) FN ;", r"\1 N ;", text, count=1, flags=re.M)

pin = re.search(r"^\s*- tx1_valid \+ NET tx1_valid.*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\w+) ;", text, re.M | re.S)
start, end = pin.span(1)[0], pin.span(2)[1]
text = text[:start] + f"150 {int(pin[2]) + 20000}" + text[end:]

Path(sys.argv[2]).write_text(text)
print(f"turned {turned} to R0 and moved tx1_valid to the west edge")
