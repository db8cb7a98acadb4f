#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# grade_design.py : design description of the 1.25 GHz speed grade
# ---------------------------------------------------------------------------
"""Write design_1g25.json from design.json.

The grade's description is design.json with the sample clock at 0.8 ns, the
grade's functional constraints, and each bench case NAME other than the
grade's locked cases replaced by NAME_1g25, which tests/cases/generate.py
--grade 1g25 writes for the grade's clock. The clock and the locked cases
are taken from tests/cases/grades.py, which the generator also reads. JSON
holds no comment, so this script is the file's generator of record; --check
fails when the file is stale.
"""

import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tests" / "cases"))

from grades import LOCKED_CASES, PERIOD_NS

GRADE = "1g25"
SAMPLE_CLOCK = "clk_dac"
SAMPLE_PERIOD_NS = PERIOD_NS[GRADE][1]
GRADE_SDC = "constraints/func_1g25.sdc"
BASE_SDC = "constraints/func.sdc"
CASE_SUFFIX = "_" + GRADE
CASE_FILES = ["stim", "tx0", "tx1", "sts"]
CASE_FOLDER = pathlib.Path("tests/cases")


def grade_case(name):
    if name in LOCKED_CASES:
        return name
    graded = name + CASE_SUFFIX
    missing = [kind for kind in CASE_FILES if not (CASE_FOLDER / f"{graded}.{kind}.hex").exists()]
    if missing:
        raise SystemExit(f"FAULT: case {graded} has no {', '.join(missing)} file in {CASE_FOLDER}")
    return graded


def grade_plusargs(entry):
    words = []
    for word in entry.split():
        if word.startswith("+case="):
            word = "+case=" + grade_case(word[len("+case="):])
        elif word.startswith("+then="):
            word = "+then=" + ",".join(grade_case(name) for name in word[len("+then="):].split(","))
        words.append(word)
    if not any(word.startswith("+case=") for word in words):
        raise SystemExit(f"FAULT: bench run '{entry}' names no case")
    return " ".join(words)


def grade(design):
    clocks = [clock for clock in design["clocks"] if clock["port"] == SAMPLE_CLOCK]
    if len(clocks) != 1:
        raise SystemExit(f"FAULT: {len(clocks)} entries for {SAMPLE_CLOCK} in the design description")
    clocks[0]["period_ns"] = SAMPLE_PERIOD_NS
    clocks[0]["target_ns"] = SAMPLE_PERIOD_NS
    if design["flow"]["sdc"] != [BASE_SDC]:
        raise SystemExit(f"FAULT: the flow constraints are {design['flow']['sdc']}, not [{BASE_SDC!r}]")
    design["flow"]["sdc"] = [GRADE_SDC]
    design["bench"]["plusargs"] = [grade_plusargs(entry) for entry in design["bench"]["plusargs"]]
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
        print(f"{args.out} matches {args.base} with the grade's clock, constraints and cases")
        return 0
    with open(args.out, "w") as out:
        out.write(text)
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
