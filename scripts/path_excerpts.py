#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# path_excerpts.py : worst paths from the sign-off's timing reports
# ---------------------------------------------------------------------------
"""Prints the worst paths of sign-off timing reports, shortened.

Each argument is LABEL=REPORT:COUNT. The paths of REPORT are sorted by slack
and the worst COUNT are printed with their start, end, group, clock
arrivals, the cells of the data path and the slack.
"""

import re
import sys


def paths(report):
    text = open(report).read()
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        slack = re.search(r"^\s+(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if slack is None:
            sys.exit(f"path_excerpts: no slack line in a path of {report}")
        yield float(slack[1]), block


ROW = re.compile(r"\s+(?:\d+\s+[0-9.]+\s+)?[0-9.]+\s+(-?[0-9.]+)\s+(-?[0-9.]+) [v^] (\S+)(?: \((\S+)\))?")


def shorten(block):
    lines = block.split("\n")
    head = [line for line in lines[:6] if line.startswith(("Startpoint", "Endpoint", "Path Group", "Path Type"))]
    start = re.search(r"^Startpoint: (\S+)", block, re.M)[1]
    end = re.search(r"^Endpoint: (\S+)", block, re.M)[1]
    arrival = lines.index(next(line for line in lines if line.endswith("data arrival time")))
    launch = None
    data = []
    for line in lines[:arrival]:
        row = ROW.match(line)
        if not row:
            continue
        if launch is None and row[3].startswith(start + "/"):
            launch = float(row[2])
        elif launch is not None and row[4]:
            data.append(row[4].replace("_ASAP7_75t", ""))
    capture = None
    for line in lines[arrival + 1:]:
        row = ROW.match(line)
        if row and row[3].startswith(end + "/"):
            capture = float(row[2])
    keep = [line for line in lines if re.search(r"library (?:setup|hold) time|clock reconvergence|uncertainty|"
                                                 r"max_delay|external delay|slack \(", line)]
    clocks = []
    if launch is not None:
        clocks.append(f"launch clock at {launch * 1000:.1f} ps")
    if capture is not None:
        clocks.append(f"capture clock at {capture * 1000:.1f} ps")
    summary = [f"    {'; '.join(clocks)}" if clocks else "    port path",
               f"    {len(data)} cells on the data path: " + " ".join(data)]
    return "\n".join(head + summary + keep)


def main():
    for argument in sys.argv[1:]:
        label, rest = argument.split("=", 1)
        report, count = rest.rsplit(":", 1)
        found = sorted(paths(report), key=lambda item: item[0])
        if not found:
            sys.exit(f"path_excerpts: no path in {report}")
        print(f"=== {label}: {min(int(count), len(found))} worst of {len(found)} paths in the report")
        for slack, block in found[:int(count)]:
            print(shorten(block))
            print()


if __name__ == "__main__":
    main()
