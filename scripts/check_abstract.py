#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_abstract.py : hand-off LEF abstract against the L outline
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from check_floorplan import read_settings

# Pin groups and the face that each must stand on
FACES = [
    (re.compile(r"^(ing_|sts_|frm_strobe$|clk_mac$)"), "west edge"),
    (re.compile(r"^tx0_"), "notch west face"),
    (re.compile(r"^(tx1_|clk_dac$)"), "notch south face"),
    (re.compile(r"^(rst_dac_n|rst_mac_n|scan_clk|test_mode|scan_en|scan_in|scan_out)"), "south edge"),
]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
GRID = 0.001


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_layers(path):
    """Layer names of the technology LEF in order, with their types."""
    layers = []
    for match in re.finditer(r"^LAYER (\S+)\s*\n\s*TYPE (\S+) ;", Path(path).read_text(), re.M):
        layers.append((match[1], match[2]))
    return layers


def read_outline(path):
    """Die polygon of the DEF in um, from its header."""
    units, points = None, None
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
    if not units or not points:
        raise SystemExit(f"FAULT: no units or die area in {path}")
    return [(x / units, y / units) for x, y in points]


def read_liberty_pins(path):
    text = Path(path).read_text()
    return {name: direction for name, direction in re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction : (\w+);', text)}


def read_abstract(path):
    """Size, pins and obstructions of the one macro in a LEF."""
    macro = {"size": None, "pins": {}, "obstructions": {}}
    pin, layer, section = None, None, None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0] == "#":
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif words[0] == "OBS":
            section = "obstructions"
        elif words[0] == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obstructions":
                macro["obstructions"].setdefault(layer, []).append(box)
            else:
                raise SystemExit(f"FAULT: {path}:{number}: a shape outside any pin or obstruction")
        elif words[0] == "END" and len(words) == 1 and section == "obstructions":
            section = None
    if macro["size"] is None:
        raise SystemExit(f"FAULT: no macro size in {path}")
    return macro


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

def outline_parts(points):
    """Bounding box and the notch, the part of the box outside the L."""
    xs, ys = [x for x, _ in points], [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    inner = [(x, y) for x, y in points if box[0] < x < box[2] and box[1] < y < box[3]]
    if len(inner) != 1:
        raise SystemExit(f"FAULT: the die is no L: {points}")
    x, y = inner[0]
    if set(points) != {(box[0], box[1]), (box[2], box[1]), (box[2], y), (x, y), (x, box[3]), (box[0], box[3])}:
        raise SystemExit(f"FAULT: the die is no L with its notch at the northeast corner: {points}")
    notch = (x, y, box[2], box[3])
    return box, notch


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > GRID and
            min(first[3], second[3]) - max(first[1], second[1]) > GRID)


def inside(inner, outer):
    return (inner[0] >= outer[0] - GRID and inner[1] >= outer[1] - GRID and
            inner[2] <= outer[2] + GRID and inner[3] <= outer[3] + GRID)


def union_area(boxes):
    """Area covered by rectangles, on the grid their edges make."""
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    covered = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            middle = ((left + right) / 2, (bottom + top) / 2)
            if any(box[0] <= middle[0] <= box[2] and box[1] <= middle[1] <= box[3] for box in boxes):
                covered += (right - left) * (top - bottom)
    return covered


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def check_outline(macro, box, notch, layers, settings, faults):
    width, height = macro["size"]
    if abs(width - (box[2] - box[0])) > GRID or abs(height - (box[3] - box[1])) > GRID:
        faults.append(f"size {width} x {height} um is not the die's {box[2] - box[0]} x {box[3] - box[1]} um")
    frozen = (float(settings["OUTLINE_WIDTH"]), float(settings["OUTLINE_HEIGHT"]))
    if abs(width - frozen[0]) > GRID or abs(height - frozen[1]) > GRID:
        faults.append(f"size {width} x {height} um is not the settings' outline {frozen[0]} x {frozen[1]} um")
    print(f"outline: {width} x {height} um (settings {frozen[0]} x {frozen[1]} um), notch"
          f" {notch[2] - notch[0]:.3f} x {notch[3] - notch[1]:.3f} um from ({notch[0]}, {notch[1]})")


def check_obstructions(macro, box, notch, layers, settings, faults):
    names = [name for name, _ in layers]
    top = names.index(settings["MAX_ROUTING_LAYER"])
    routing = [name for name, kind in layers[:top + 1] if kind == "ROUTING"]
    l_area = area(box) - area(notch)
    problems = {}
    for layer in routing:
        if layer not in macro["obstructions"]:
            problems.setdefault("no obstruction on", []).append(layer)
    for layer, boxes in macro["obstructions"].items():
        if layer not in names:
            problems.setdefault("obstructions on layers the technology does not have:", []).append(layer)
            continue
        if names.index(layer) > top:
            problems.setdefault(f"obstructions above the top signal layer {names[top]} on", []).append(layer)
        if any(overlap(shape, notch) for shape in boxes):
            problems.setdefault("obstructions reach into the notch on", []).append(layer)
        if any(not inside(shape, box) for shape in boxes):
            problems.setdefault("obstructions outside the die on", []).append(layer)
        covered = union_area(boxes)
        if layer in routing and abs(covered - l_area) > 0.01:
            problems.setdefault(f"obstructions cover other than the L's {l_area:.1f} um2 on", []).append(
                f"{layer} ({covered:.1f} um2)")
    for problem, affected in problems.items():
        faults.append(f"{problem} {', '.join(affected)}")
    print(f"obstructions: {len(macro['obstructions'])} layers, {', '.join(macro['obstructions'])}")


def check_pins(macro, box, notch, layers, settings, faults, liberty):
    setback = float(settings["NOTCH_PIN_SETBACK"])
    horizontal, vertical = settings["PIN_LAYER_HORIZONTAL"], settings["PIN_LAYER_VERTICAL"]
    signals = {name: pin for name, pin in macro["pins"].items() if name not in SUPPLIES}
    for name in sorted(set(liberty) - set(signals)):
        faults.append(f"pin {name} of the timing view is missing")
    counts = {}
    for name, pin in sorted(signals.items()):
        if name not in liberty:
            faults.append(f"pin {name} is not in the timing view")
        elif (pin["direction"] or "").lower() != liberty[name]:
            faults.append(f"pin {name} is {pin['direction']}, the timing view has it {liberty[name]}")
        if pin["use"] != "SIGNAL":
            faults.append(f"pin {name} has use {pin['use']}")
        face = next((face for pattern, face in FACES if pattern.match(name)), None)
        if face is None or not pin["shapes"]:
            faults.append(f"pin {name} has no face or no shape")
            continue
        counts[face] = counts.get(face, 0) + 1
        for layer, shape in pin["shapes"]:
            wanted_layer = horizontal if face in ("west edge", "notch west face") else vertical
            if face == "west edge":
                on_face = abs(shape[0] - box[0]) <= GRID
            elif face == "notch west face":
                on_face = abs(shape[2] - (notch[0] - setback)) <= GRID and shape[1] >= notch[1]
            elif face == "notch south face":
                on_face = abs(shape[3] - (notch[1] - setback)) <= GRID and shape[0] >= notch[0]
            else:
                on_face = abs(shape[1] - box[1]) <= GRID
            if not on_face:
                faults.append(f"pin {name} at {shape} is not on the {face}")
            if layer != wanted_layer:
                faults.append(f"pin {name} is on {layer}, not {wanted_layer}")
            if not inside(shape, box) or overlap(shape, notch):
                faults.append(f"pin {name} lies outside the L")
    print("pins: " + ", ".join(f"{count} on the {face}" for face, count in counts.items()))


def check_supplies(macro, box, notch, layers, settings, faults):
    names = [name for name, _ in layers]
    top = names.index(settings["MAX_ROUTING_LAYER"])
    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        if pin is None:
            faults.append(f"no supply pin {name}")
            continue
        if pin["use"] != use or pin["direction"] != "INOUT":
            faults.append(f"supply pin {name} has use {pin['use']} and direction {pin['direction']}")
        used = sorted({layer for layer, _ in pin["shapes"]})
        if not used or any(names.index(layer) <= top for layer in used):
            faults.append(f"supply pin {name} is on {used}, not above {names[top]} alone")
        for layer, shape in pin["shapes"]:
            if not inside(shape, box) or overlap(shape, notch):
                faults.append(f"supply pin {name} on {layer} at {shape} lies outside the L")
        print(f"supplies: {name} with {len(pin['shapes'])} straps on {', '.join(used)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    layers = read_layers(arguments.technology)
    box, notch = outline_parts(read_outline(arguments.def_file))
    macro = read_abstract(arguments.lef)
    liberty = read_liberty_pins(arguments.liberty)
    if not liberty:
        raise SystemExit(f"FAULT: no pins in {arguments.liberty}")

    checks = [
        ("outline", lambda faults: check_outline(macro, box, notch, layers, settings, faults)),
        ("obstructions", lambda faults: check_obstructions(macro, box, notch, layers, settings, faults)),
        ("pins", lambda faults: check_pins(macro, box, notch, layers, settings, faults, liberty)),
        ("supplies", lambda faults: check_supplies(macro, box, notch, layers, settings, faults)),
    ]
    failed = 0
    for name, check in checks:
        faults = []
        check(faults)
        for fault in faults[:10]:
            print(f"FAULT {name}: {fault}")
        if len(faults) > 10:
            print(f"FAULT {name}: {len(faults) - 10} more")
        failed += bool(faults)
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
