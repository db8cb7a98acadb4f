#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# splice_routes.py : routed nets of a scratch DEF put into the edited DEF
# ---------------------------------------------------------------------------
"""Writes the edited DEF with the listed nets' wiring as the scratch route
left it.

Each listed net of two pins or more must be routed in the scratch DEF, and
every listed net must have exactly the same connections there as in the
edited DEF, and every other net of the scratch
DEF must be special there, so that no other wire can have moved.
"""

import argparse
import re


def net_blocks(path, section):
    """The text of each net of a DEF section, by name."""
    blocks = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = bool(re.match(rf"^{section}\s+\d+\s*;", line))
                continue
            if line.startswith(f"END {section}"):
                break
            if current is None:
                match = re.match(r"^\s*-\s+(\S+)", line)
                if not match:
                    raise SystemExit(f"{path}: unread line in {section}: {line.strip()}")
                current = match.group(1)
                blocks[current] = [line]
            else:
                blocks[current].append(line)
            if line.rstrip().endswith(";"):
                current = None
    if not inside:
        raise SystemExit(f"{path}: no {section} section")
    return blocks


def connections(lines):
    text = " ".join(lines)
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True, help="DEF of the edited database, changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch route")
    parser.add_argument("--nets", required=True, help="list of the changed nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    edited = net_blocks(args.edited, "NETS")
    routed = net_blocks(args.routed, "NETS")
    special = net_blocks(args.routed, "SPECIALNETS")

    # A DEF escapes the brackets of a name that is not a bus bit
    keys = {name: name if name in edited else re.sub(r"([\[\]])", r"\\\1", name) for name in names}

    for name, key in keys.items():
        if key not in edited:
            raise SystemExit(f"net {name} is not in the edited DEF")
        if key not in routed:
            raise SystemExit(f"net {name} is not among the routed nets of the scratch DEF")
        if connections(edited[key]) != connections(routed[key]):
            raise SystemExit(f"net {name} has other connections in the scratch DEF")
        if len(connections(routed[key])) > 1 and not any("ROUTED" in line for line in routed[key]):
            raise SystemExit(f"net {name} has no wiring in the scratch DEF")
    replaced = set(keys.values())
    strays = [name for name, block in routed.items()
              if name not in replaced and any("ROUTED" in line for line in block)]
    if strays:
        raise SystemExit(f"{len(strays)} nets other than the changed ones are routed in the scratch DEF, "
                         f"such as {strays[0]}")
    missing = [name for name in edited if name not in routed and name not in special]
    if missing:
        raise SystemExit(f"{len(missing)} nets of the edited DEF are in neither section of the scratch DEF, "
                         f"such as {missing[0]}")

    # The edited DEF as it stands, with the routed blocks in place of the
    # changed nets' unrouted ones. The database takes its port order from
    # the DEF's PINS, which lists the supply ports first, while the edited
    # database has them last, as the grid added them. The abstract lists
    # ports in the database's order, so the supply ports move to the end of
    # PINS.
    inside = False
    current = None
    pins, supplies, block = False, [], []
    with open(args.edited) as source, open(args.out, "w") as out:
        for line in source:
            if re.match(r"^PINS\s+\d+\s*;", line):
                pins = True
                out.write(line)
                continue
            if pins:
                if line.startswith("END PINS"):
                    out.writelines(supplies)
                    out.write(line)
                    pins = False
                    continue
                block.append(line)
                if line.rstrip().endswith(";"):
                    if "+ SPECIAL" in block[0]:
                        supplies += block
                    else:
                        out.writelines(block)
                    block = []
                continue
            if not inside:
                out.write(line)
                inside = bool(re.match(r"^NETS\s+\d+\s*;", line))
                continue
            if line.startswith("END NETS"):
                inside = False
                out.write(line)
                continue
            if current is None:
                current = re.match(r"^\s*-\s+(\S+)", line).group(1)
                if current in replaced:
                    out.writelines(routed[current])
            if current not in replaced:
                out.write(line)
            if line.rstrip().endswith(";"):
                current = None
    print(f"spliced {len(names)} routed nets; {len(special)} nets held as special wiring in the scratch route")


if __name__ == "__main__":
    main()
