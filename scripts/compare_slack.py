#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# compare_slack.py : compares two slack tables within a tolerance
# ---------------------------------------------------------------------------

import argparse
import sys


def read_table(path):
    rows = {}
    faults = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4:
                faults.append(f"{path}:{number}: unparsed line: {line.rstrip()}")
                continue
            kind, name, check, value = fields
            if value != "none":
                try:
                    value = float(value)
                except ValueError:
                    faults.append(f"{path}:{number}: no number: {line.rstrip()}")
                    continue
            rows[(kind, name, check)] = value
    if not rows:
        faults.append(f"{path}: no rows")
    return rows, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--tolerance", type=float, required=True, help="ps that the candidate may lie above")
    parser.add_argument("--below", type=float, help="ps that the candidate may lie below, if not the tolerance")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    reference, faults = read_table(args.reference)
    candidate, more = read_table(args.candidate)
    faults += more

    below = args.tolerance if args.below is None else args.below
    worst = 0.0
    worst_row = None
    for key in sorted(set(reference) | set(candidate)):
        label = " ".join(key)
        if key not in reference or key not in candidate:
            side = "reference" if key not in reference else "candidate"
            faults.append(f"{label}: missing from the {side}")
            continue
        old, new = reference[key], candidate[key]
        if old == "none" or new == "none":
            if old != new:
                faults.append(f"{label}: {old} against {new}")
            continue
        delta = new - old
        if abs(delta) > abs(worst) or worst_row is None:
            worst, worst_row = delta, label
        if delta > args.tolerance or -delta > below:
            faults.append(f"{label}: {old:.3f} against {new:.3f} ps, {delta:+.3f} ps")

    print(f"{args.label}: {len(reference)} rows, largest difference {worst:+.3f} ps"
          f" ({worst_row}), allowed +{args.tolerance} and -{below} ps")
    for fault in faults[:20]:
        print(f"FAULT: {fault}")
    if len(faults) > 20:
        print(f"FAULT: {len(faults) - 20} more")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
