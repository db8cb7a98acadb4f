#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bad_floorplan.py : a placed DEF with floorplan and scan faults
# ---------------------------------------------------------------------------
# Usage: bad_floorplan.py GOOD.def BAD.def [GOOD_START.def BAD_START.def [RELEASE]]
# The floorplan check must fail on the result: one bank of a pair faces the
# wrong way, the south row's second pair stands 4 um west, narrowing the
# channel, map 0 stands 30 um east of the channel, the clk_mac multiplexer
# stands 60 um west of the root gates,
# tx1_valid leaves the notch for the west edge, one chain skips
# its lockup latch, another latch takes the next tree's clock, and chain 0
# ends 300 flops early. The scan-stitched design, where given, is drawn on
# release 1.1's outline (RELEASE 1.1, the default), whose core release 1.6's
# cells fill below the target, or on release 1.6's (RELEASE 1.6), whose core
# the four-bank derivative's cells fill above it.

import re
import sys
from pathlib import Path

text = Path(sys.argv[1]).read_text()

banks = re.findall(r"^\s*- (\S+) (fakeram_256x\d+) .*? FN ;", text, re.M)
turned, bank_master = banks[0]
text = re.sub(rf"^(\s*- {re.escape(turned)} {bank_master} .*?) FN ;", r"\1 N ;", text, count=1, flags=re.M)

# The south row's second pair, the two banks furthest east on the lowest row
placed = [(int(y), int(x), name) for name, x, y in
          re.findall(rf"^\s*- (\S+) {bank_master} \+ \w+ \( (\d+) (\d+) \)", text, re.M)]
south = sorted(bank for bank in placed if bank[0] == min(placed)[0])
for _, _, name in south[2:4]:
    text = re.sub(rf"^(\s*- {re.escape(name)} {bank_master} \+ \w+ \( )(\d+)",
                  lambda match: match[1] + str(int(match[2]) - 4000), text, count=1, flags=re.M)

map_name = sorted(re.findall(r"^\s*- (\S+) fakeram7_64x28 ", text, re.M))[0]
text = re.sub(rf"^(\s*- {re.escape(map_name)} fakeram7_64x28 \+ \w+ \( )(\d+)",
              lambda match: match[1] + str(int(match[2]) + 30000), text, count=1, flags=re.M)

mux = re.search(r"^(\s*- u_clkgen\.u_mux_mac\.u_mux \S+ \+ \w+ \( )(\d+) (\d+)( \))", text, re.M)
text = text[:mux.start(2)] + str(int(mux[2]) - 60000) + text[mux.end(2):]

pin = re.search(r"^\s*- tx1_valid \+ NET tx1_valid.*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\w+) ;", text, re.M | re.S)
start, end = pin.span(1)[0], pin.span(2)[1]
text = text[:start] + f"150 {int(pin[2]) + 20000}" + text[end:]

# ---------------------------------------------------------------------------
# Scan faults
# ---------------------------------------------------------------------------

section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
statements = [part + ";" for part in section[1].split(";") if part.strip()]
nets = [re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]) for statement in statements]
masters = dict(re.findall(r"^\s*- (\S+) (\S+)", text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")], re.M))
lockup_latches = [name for name, master in masters.items() if master.startswith("DLL")]
if not lockup_latches:
    sys.exit("bad_floorplan: no lockup latch in " + sys.argv[1])


def net_with(term):
    return next(index for index, terms in enumerate(nets) if term in terms)


def drop(term, source):
    statements[source] = statements[source].replace(f" ( {term[0]} {term[1]} )", "", 1)
    nets[source].remove(term)


def move(term, source, target):
    drop(term, source)
    name_end = re.match(r"\s*- \S+", statements[target]).end()
    statements[target] = statements[target][:name_end] + f" ( {term[0]} {term[1]} )" + statements[target][name_end:]
    nets[target].append(term)


# The flop after a lockup latch takes the latch's input instead
for latch in lockup_latches:
    after = net_with((latch, "Q"))
    following = [term for term in nets[after] if term[1] == "SI"]
    if following:
        before = net_with((latch, "D"))
        drop((latch, "D"), before)
        move(following[0], after, before)
        bypassed = latch
        break

# Another lockup latch takes the clock of the flop after it
for latch in lockup_latches:
    following = [term for term in nets[net_with((latch, "Q"))] if term[1] == "SI"]
    if latch != bypassed and following:
        move((latch, "CLK"), net_with((latch, "CLK")), net_with((following[0][0], "CLK")))
        reclocked = latch
        break

# Chain 0's scan output moves 300 flops back along its chain
INPUTS = {"QN": "SI", "Q": "D", "Y": "A"}
output = net_with(("PIN", "scan_out[0]"))
current, flops = output, 0
while flops < 300:
    driver = next(term for term in nets[current] if term[0] != "PIN" and term[1] in INPUTS
                  and re.match(r"^(SDFH|DLL|BUF|HB)", masters[term[0]]))
    flops += masters[driver[0]].startswith("SDFH")
    current = net_with((driver[0], INPUTS[driver[1]]))
move(("PIN", "scan_out[0]"), output, current)

text = text[:section.start(1)] + "".join(statements) + "\n" + text[section.end(1):]
Path(sys.argv[2]).write_text(text)
print(f"turned {turned} to R0, moved {south[2][2]} and {south[3][2]} 4 um west and {map_name} 30 um east, moved the clk_mac multiplexer 60 um west, moved tx1_valid to the west edge, bypassed {bypassed}, "
      f"reclocked {reclocked} and cut chain 0 300 flops short")

# ---------------------------------------------------------------------------
# Another release's outline
# ---------------------------------------------------------------------------

OUTLINES = {
    "1.1": ("216.324 x 144.180", "( 0 0 ) ( 0 144180 ) ( 140616 144180 ) ( 140616 86400 ) ( 216324 86400 ) ( 216324 0 )"),
    "1.6": ("213.030 x 142.020", "( 0 0 ) ( 0 142020 ) ( 138456 142020 ) ( 138456 85320 ) ( 213030 85320 ) ( 213030 0 )"),
}

if len(sys.argv) in (5, 6):
    release = sys.argv[5] if len(sys.argv) == 6 else "1.1"
    size, polygon = OUTLINES[release]
    start = Path(sys.argv[3]).read_text()
    start, count = re.subn(r"^DIEAREA .*? ;$", f"DIEAREA {polygon} ;", start, count=1, flags=re.M)
    if count != 1:
        sys.exit("bad_floorplan: no DIEAREA in " + sys.argv[3])
    Path(sys.argv[4]).write_text(start)
    print(f"drew the scan-stitched design on release {release}'s outline, {size} um")
