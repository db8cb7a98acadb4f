#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gds_plant.py : copy of a GDS with boxes added to its top cell
# ---------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a GDS with boxes added to its top cell.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--box", action="append", required=True, metavar="LAYER/DATATYPE:X0,Y0,X1,Y1",
                        help="a box in um on a GDS layer, such as 60/0:0.2,0.2,0.3,0.3")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL: {args.gds} has no cell {args.top}")

    for box in args.box:
        match = re.match(r"^(\d+)/(\d+):([-\d.]+),([-\d.]+),([-\d.]+),([-\d.]+)$", box)
        if not match:
            sys.exit(f"FAIL: box '{box}' is not LAYER/DATATYPE:X0,Y0,X1,Y1")
        layer = layout.layer(int(match[1]), int(match[2]))
        corners = [float(value) for value in match.groups()[2:]]
        top.shapes(layer).insert(db.DBox(*corners).to_itype(layout.dbu))
        print(f"added {box} um")

    layout.write(args.out)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
