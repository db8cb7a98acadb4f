#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_settings.py : derivative flow settings against release settings
# ---------------------------------------------------------------------------
"""Compare a derivative's settings file with the release's, line by line.

The files must match line for line but for the title line of the banner and
the values of the names given with --allow. Every line must be blank, a
comment or an assignment; any other line is a fault.
"""

import argparse
import difflib
import re
import sys
from pathlib import Path

RULE = re.compile(r"^# -{20,}$")
ASSIGNMENT = re.compile(r"^([A-Z_][A-Z0-9_]*)\s*(=|:=|\?=|\+=)\s*(.*?)\s*$")


# ---------------------------------------------------------------------------
# Reading
# ---------------------------------------------------------------------------

def read_settings(path, allowed):
    """Lines as (number, key, text) and the faults of the file."""
    text = Path(path).read_text().splitlines()
    lines, faults, values = [], [], {}
    if len(text) < 3 or not RULE.match(text[0]) or not RULE.match(text[2]) or not text[1].startswith("# "):
        faults.append(f"{path}: no ruled banner in lines 1 to 3")
    for number, line in enumerate(text, 1):
        match = ASSIGNMENT.match(line)
        if number == 2 and not faults:
            key = ("banner",)
        elif not line.strip():
            key = ("blank",)
        elif line.startswith("#"):
            key = ("comment", line.rstrip())
        elif match:
            name, operator, value = match.groups()
            key = ("setting", name, operator, None if name in allowed else value)
            if name in allowed:
                values.setdefault(name, []).append(value)
        else:
            faults.append(f"{path} line {number}: unparsed line '{line}'")
            key = ("unparsed", line)
        lines.append((number, key, line))
    for name in sorted(allowed):
        count = len(values.get(name, []))
        if count != 1:
            faults.append(f"{path}: {name} is set {count} times, not once")
    return lines, faults, values


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def compare(base_path, base, derivative_path, derivative):
    faults = []
    matcher = difflib.SequenceMatcher(None, [key for _, key, _ in base], [key for _, key, _ in derivative],
                                      autojunk=False)
    for operation, base_start, base_end, derivative_start, derivative_end in matcher.get_opcodes():
        if operation == "equal":
            continue
        for number, _, line in base[base_start:base_end]:
            faults.append(f"{base_path} line {number} not repeated: '{line}'")
        for number, _, line in derivative[derivative_start:derivative_end]:
            faults.append(f"{derivative_path} line {number} differs: '{line}'")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="release settings")
    parser.add_argument("--derivative", required=True, help="derivative settings")
    parser.add_argument("--allow", action="append", default=[], help="a name whose value may differ")
    arguments = parser.parse_args()

    allowed = set(arguments.allow)
    base, faults, base_values = read_settings(arguments.base, allowed)
    derivative, derivative_faults, derivative_values = read_settings(arguments.derivative, allowed)
    faults += derivative_faults
    if not faults:
        faults = compare(arguments.base, base, arguments.derivative, derivative)

    for name in sorted(allowed):
        if name in base_values and name in derivative_values:
            print(f"{name:<16} {' '.join(base_values[name]):<32} {' '.join(derivative_values[name])}")
    for fault in faults:
        print(f"FAULT: {fault}")
    if faults:
        print(f"FAIL: {arguments.derivative} differs from {arguments.base}, {len(faults)} faults")
        return 1
    print(f"PASS: {arguments.derivative} repeats {arguments.base} but for the banner and {', '.join(sorted(allowed))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
