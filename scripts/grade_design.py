#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# grade_design.py : design description of the 1.25 GHz speed grade
# ---------------------------------------------------------------------------
"""Write design_1g25.json from design.json.

The grade's description is design.json with the sample clock at 0.8 ns and
the grade's functional constraints. JSON holds no comment, so this script is
the file's generator of record; --check fails when the file is stale.
"""

import argparse
import json
import sys

SAMPLE_CLOCK = "clk_dac"
SAMPLE_PERIOD_NS = 0.8
GRADE_SDC = "constraints/func_1g25.sdc"
BASE_SDC = "constraints/func.sdc"


def grade(design):
    clocks = [clock for clock in design["clocks"] if clock["port"] == SAMPLE_CLOCK]
    if len(clocks) != 1:
        raise SystemExit(f"FAULT: {len(clocks)} entries for {SAMPLE_CLOCK} in the design description")
    clocks[0]["period_ns"] = SAMPLE_PERIOD_NS
    clocks[0]["target_ns"] = SAMPLE_PERIOD_NS
    if design["flow"]["sdc"] != [BASE_SDC]:
        raise SystemExit(f"FAULT: the flow constraints are {design['flow']['sdc']}, not [{BASE_SDC!r}]")
    design["flow"]["sdc"] = [GRADE_SDC]
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", default="design.json")
    parser.add_argument("--out", default="design_1g25.json")
    parser.add_argument("--check", action="store_true", help="fail if the written file differs")
    args = parser.parse_args()

    with open(args.base) as source:
        text = json.dumps(grade(json.load(source)), indent=2) + "\n"
    if args.check:
        try:
            with open(args.out) as current:
                same = current.read() == text
        except FileNotFoundError:
            same = False
        if not same:
            print(f"FAULT: {args.out} is not what {sys.argv[0]} writes from {args.base}")
            return 1
        print(f"{args.out} matches {args.base} with the grade's clock and constraints")
        return 0
    with open(args.out, "w") as out:
        out.write(text)
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
