#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py : placed design against the floorplan and scan rules
# ---------------------------------------------------------------------------

import argparse
import collections
import re
import sys
from pathlib import Path

SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
BUFFERS = re.compile(r"^(BUF|INV|CKINV|HB)")
WEST_PORTS = re.compile(r"^(ing_|sts_|frm_strobe$|clk_mac$)")
SOUTH_PORTS = re.compile(r"^(rst_dac_n|rst_mac_n|scan_clk|test_mode|scan_en|scan_in|scan_out)")
CHANNEL_MIN = 18.0
TRACKS_PER_UM = 25.0
ROOT_REACH = 30.0
ROOT_CELLS = re.compile(r"^u_clkgen\.u_(gate_(dac|half|qtr|chain[01]_(dac|half|qtr))\.u_icg|mux_(dac|half|qtr|mac)\.u_mux)$")
UTILIZATION_BAND = 0.005
SLVT_MAX = 0.28
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^([A-Z_][A-Z0-9_]*)\s*=\s*(.*?)\s*$", line)
        if match:
            settings[match[1]] = match[2]
    return settings


def read_lef(paths):
    """Sizes, classes and output pins of the masters."""
    masters = {}
    for path in paths:
        name, pin = None, None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "outputs": set(), "pins": set()}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"].add(pin)
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def statements(text, section):
    """The statements of one DEF section, each split into words."""
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not body:
        return []
    return [part.split() for part in body[1].split(";") if part.strip()]


def read_def(path):
    text = Path(path).read_text()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])}
    die = re.search(r"DIEAREA (.*?);", text)[1]
    design["die"] = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]

    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = map(int, match.groups())
        design["rows"].append((x, y, x + count * step))

    design["components"] = {}
    for words in statements(text, "COMPONENTS"):
        name, master = words[1], words[2]
        status, x, y, orient = None, None, None, None
        if "PLACED" in words or "FIXED" in words or "FIRM" in words:
            at = next(index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM"))
            status, x, y, orient = words[at], int(words[at + 2]), int(words[at + 3]), words[at + 5]
        design["components"][name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}

    design["pins"] = {}
    for words in statements(text, "PINS"):
        name = words[1]
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        at = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
        if at is None:
            design["pins"][name] = None
            continue
        corners = [int(value) for value in words[words.index("LAYER") + 2:at] if value.lstrip("-").isdigit()]
        x, y = int(words[at + 2]), int(words[at + 3])
        design["pins"][name] = {"layer": layer, "x": x, "y": y, "box": corners, "orient": words[at + 5]}

    design["nets"] = {}
    for words in statements(text, "NETS"):
        name = words[1]
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:]).split("+")[0])
        design["nets"][name] = terms
        if "ROUTED" in words:
            design.setdefault("routed_layers", set()).update(
                words[index + 1] for index, word in enumerate(words) if word in ("ROUTED", "NEW"))

    design["special_layers"] = set()
    for words in statements(text, "SPECIALNETS"):
        design["special_layers"].update(words[index + 1] for index, word in enumerate(words) if word in ("ROUTED", "NEW"))
    return design


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

def outline(design):
    """Die box and the inner corner of the notch."""
    xs, ys = [x for x, _ in design["die"]], [y for _, y in design["die"]]
    box = (min(xs), min(ys), max(xs), max(ys))
    inner = [(x, y) for x, y in design["die"] if box[0] < x < box[2] and box[1] < y < box[3]]
    return box, inner[0] if inner else None


def footprint(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + round(width * units), component["y"] + round(height * units))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def check_utilization(design, masters, settings, faults):
    units = design["units"]
    box, notch = outline(design["start"])
    margin = round(float(settings["CORE_MARGIN"]) * units)
    core = (box[2] - box[0] - 2 * margin) * (box[3] - box[1] - 2 * margin)
    if notch:
        core -= (box[2] - notch[0]) * (box[3] - notch[1])
    used = 0.0
    for component in design["start"]["components"].values():
        width, height = masters[component["master"]]["size"]
        if not masters[component["master"]]["class"].startswith(("CORE SPACER", "CORE ANTENNACELL")):
            used += width * height * units * units
    utilization = used / core
    target = float(settings["START_UTILIZATION"])
    print(f"utilization: {utilization:.4f} of the L's core after scan insertion (target {target:.3f}"
          f" +/- {UTILIZATION_BAND:.3f})")
    if abs(utilization - target) > UTILIZATION_BAND:
        faults.append(f"starting utilization {utilization:.4f} is outside {target - UTILIZATION_BAND:.3f}"
                      f" to {target + UTILIZATION_BAND:.3f}")
    size = ((box[2] - box[0]) / units, (box[3] - box[1]) / units)
    frozen = (float(settings["OUTLINE_WIDTH"]), float(settings["OUTLINE_HEIGHT"]))
    print(f"outline: {size[0]:.3f} x {size[1]:.3f} um (frozen {frozen[0]:.3f} x {frozen[1]:.3f})")
    if max(abs(size[0] - frozen[0]), abs(size[1] - frozen[1])) > 0.5 / units:
        faults.append(f"outline {size[0]:.3f} x {size[1]:.3f} um is not the frozen {frozen[0]:.3f} x {frozen[1]:.3f}")


def check_keepouts(design, masters, settings, faults):
    units = design["units"]
    box, notch = outline(design)
    halo = round(float(settings["MACRO_HALO"]) * units)
    if not notch:
        faults.append("the die is no L: it has no inner corner")
        return
    notch_box = (notch[0], notch[1], box[2], box[3])
    macros, cells = [], []
    for name, component in design["components"].items():
        if component["x"] is None:
            faults.append(f"{name} is not placed")
            continue
        shape = footprint(component, masters, units)
        if overlaps(shape, notch_box):
            faults.append(f"{name} lies in the notch")
        (macros if masters[component["master"]]["class"].startswith("BLOCK") else cells).append((name, shape))
    for x0, y, x1 in design["rows"]:
        if x1 > notch[0] and y >= notch[1]:
            faults.append(f"a row at y = {y / units:.3f} um reaches into the notch")
        if (x1 - x0) < 14 * units:
            faults.append(f"a row of {(x1 - x0) / units:.2f} um at ({x0 / units:.3f}, {y / units:.3f}) is under 14 um and gets no tap")
    for name, shape in macros:
        kept = (shape[0] - halo, shape[1] - halo, shape[2] + halo, shape[3] + halo)
        intruders = [cell for cell, place in cells if overlaps(place, kept)]
        if intruders:
            faults.append(f"{len(intruders)} cells inside the halo of {name}, such as {intruders[0]}")
    print(f"keep-outs: {len(macros)} macros with {halo / units:g} um halos, notch from "
          f"({notch[0] / units:.3f}, {notch[1] / units:.3f})")


def check_macros(design, masters, settings, faults):
    """Banks in rows of four, two back-to-back pairs each, and the maps in line with the channel."""
    units = design["units"]
    bank_master, map_master = settings["MACRO_MASTERS"].split()[:2]
    banks = sorted((component["y"], component["x"], name, component["orient"])
                   for name, component in design["components"].items() if component["master"] == bank_master)
    maps = [(name, component) for name, component in design["components"].items() if component["master"] == map_master]
    if not banks or len(banks) % 4 or len(banks) > 8 or len(maps) != 2:
        faults.append(f"{len(banks)} banks and {len(maps)} maps, not one or two rows of four banks and 2 maps")
        return
    width, height = (round(size * units) for size in masters[bank_master]["size"])
    face_pins = len(masters[bank_master]["pins"] - {"VDD", "VSS"})
    # Every pin of both faces of the channel may leave it on the vertical
    # layers, and a strip has one face.
    channel = max(CHANNEL_MIN, 2 * face_pins / TRACKS_PER_UM)
    strip = max(CHANNEL_MIN, face_pins / TRACKS_PER_UM)
    rows = [banks[start:start + 4] for start in range(0, len(banks), 4)]
    for row in rows:
        if len({y for y, _, _, _ in row}) != 1:
            faults.append("a bank row is not level")
        orients = [ORIENTATIONS.get(orient, orient) for _, _, _, orient in row]
        if orients != ["R0", "MY", "R0", "MY"]:
            faults.append(f"bank row at y = {row[0][0] / units:.3f} um has {orients}, not R0 MY R0 MY")
        xs = [x for _, x, _, _ in row]
        if xs[1] - xs[0] != width or xs[3] - xs[2] != width:
            faults.append(f"bank row at y = {row[0][0] / units:.3f} um is not two abutted pairs")
        if xs[2] - xs[1] - width < channel * units:
            faults.append(f"the channel between the pairs is {(xs[2] - xs[1] - width) / units:.2f} um, under {channel:.2f} um")
        if xs[0] < strip * units:
            faults.append(f"the west strip is {xs[0] / units:.2f} um, under {strip:.2f} um")
    box, _ = outline(design)
    if rows[0][0][0] > box[1] + 2 * units:
        faults.append("the first bank row does not stand against the south edge")
    if len(rows) == 2 and rows[1][0][0] + height < box[3] - 2 * units:
        faults.append("the second bank row does not stand against the north edge")
    channel_box = (rows[0][1][1] + width, rows[0][2][1])
    band = (rows[0][0][0] + height, rows[1][0][0] if len(rows) == 2 else box[3])
    for name, component in maps:
        if ORIENTATIONS.get(component["orient"], component["orient"]) not in ("R0", "MY", "MX", "R180"):
            faults.append(f"map {name} has orientation {component['orient']}")
        shape = footprint(component, masters, units)
        if shape[0] < channel_box[0] or shape[2] > channel_box[1] or shape[1] < band[0] or shape[3] > band[1]:
            faults.append(f"map {name} at ({shape[0] / units:.3f}, {shape[1] / units:.3f}) is not in line with the channel"
                          f" between the bank rows or above the row")
    margin = round(float(settings["CORE_MARGIN"]) * units)
    for name, component in design["components"].items():
        if masters[component["master"]]["class"].startswith("BLOCK"):
            shape = footprint(component, masters, units)
            if shape[0] < box[0] + margin or shape[1] < box[1] + margin or shape[2] > box[2] - margin \
                    or shape[3] > box[3] - margin:
                faults.append(f"macro {name} at {tuple(v / units for v in shape)} leaves the core")
    print(f"macros: {len(rows)} bank rows {' | '.join(' '.join(ORIENTATIONS.get(b[3], b[3]) for b in row) for row in rows)},"
          f" channel at least {channel:.2f} um and west strip {strip:.2f} um for {face_pins} pins a face, maps "
          f"{' '.join(ORIENTATIONS.get(component['orient'], component['orient']) for _, component in maps)}")


def check_pins(design, masters, settings, faults):
    units = design["units"]
    box, notch = outline(design)
    sides = collections.Counter()
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if pin is None:
            faults.append(f"pin {name} is not placed")
            continue
        x, y = pin["x"], pin["y"]
        if WEST_PORTS.match(name):
            wanted, good = "west", x <= box[0] + units
        elif name.startswith("tx0_"):
            wanted, good = "notch west face", abs(x - notch[0]) <= units and y >= notch[1]
        elif name.startswith("tx1_"):
            wanted, good = "notch south face", abs(y - notch[1]) <= units and x >= notch[0]
        elif name == "clk_dac":
            wanted, good = "notch inner corner", abs(x - notch[0]) + abs(y - notch[1]) <= 5 * units
        elif SOUTH_PORTS.match(name):
            banks_east = max((footprint(c, masters, units)[2] for c in design["components"].values()
                              if c["master"] == settings["MACRO_MASTERS"].split()[0]), default=0)
            wanted, good = "south, east of the banks", y <= box[1] + units and x >= banks_east
        else:
            wanted, good = "a known side", False
        sides[wanted] += 1
        if not good:
            faults.append(f"pin {name} at ({x / units:.3f}, {y / units:.3f}) is not on the {wanted}")
        if pin["layer"] not in SIGNAL_LAYERS:
            faults.append(f"pin {name} is on {pin['layer']}, above the signal layers")
    print("pins: " + ", ".join(f"{count} {side}" for side, count in sorted(sides.items())))


def check_scan(design, masters, settings, faults):
    """Trace every chain from its scan input to its scan output."""
    terms = collections.defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            terms[instance, pin].append(net)
    nets = design["nets"]
    components = design["components"]
    lockup_cell = settings["SCAN_LOCKUP_CELL"]

    def driver(net):
        for instance, pin in nets.get(net, []):
            if instance != "PIN" and pin in masters[components[instance]["master"]]["outputs"]:
                return instance
        return None

    def domain(instance):
        net = terms[instance, "CLK"][0] if terms[instance, "CLK"] else None
        while net and (source := driver(net)) and BUFFERS.match(components[source]["master"]):
            net = terms[source, "A"][0] if terms[source, "A"] else None
        return driver(net) if net and driver(net) else net

    def reached(net):
        """Loads of a net and of the buffers and inverters behind it."""
        found, queue, visited = [], [net], set()
        while queue:
            current = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in nets.get(current, []):
                if instance != "PIN" and BUFFERS.match(components[instance]["master"]) and pin == "A":
                    outputs = masters[components[instance]["master"]]["outputs"]
                    queue.extend(net for output in outputs for net in terms[instance, output])
                else:
                    found.append((instance, pin))
        return found

    flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    # Repair may size a lockup latch or change its threshold, so any drive
    # and flavour of the set cell counts.
    lockup_family = re.sub(r"x[0-9p]+_ASAP7_75t_[A-Z]+$", "x", lockup_cell)
    latches = {name for name, component in components.items() if component["master"].startswith(lockup_family)}
    wanted = int(settings["SCAN_CHAINS"])
    slack = int(settings["SCAN_LENGTH_SLACK"])
    mean = len(flops) / wanted
    seen, used, lengths, trees = set(), set(), [], []
    for bit in range(wanted):
        net = next(iter(terms["PIN", f"scan_in[{bit}]"]), None)
        chain, latch = [], None
        while net is not None:
            loads = reached(net)
            if ("PIN", f"scan_out[{bit}]") in loads:
                break
            following = [instance for instance, pin in loads if pin == "SI" and instance in flops]
            lockups = [instance for instance, pin in loads if pin == "D" and instance in latches]
            if len(following) + len(lockups) != 1 or (lockups and latch):
                faults.append(f"chain {bit} forks or stops after {len(chain)} flops")
                break
            if lockups:
                latch = lockups[0]
                used.add(latch)
                if not chain or domain(latch) != domain(chain[-1]):
                    faults.append(f"lockup latch {latch} of chain {bit} is not clocked by the tree of the flop before it")
                net = next(iter(terms[latch, "Q"]), None)
                continue
            flop = following[0]
            if flop in seen or flop in chain:
                faults.append(f"chain {bit} meets {flop} a second time")
                break
            if chain and domain(flop) != domain(chain[-1]) and not latch:
                faults.append(f"chain {bit} passes from {domain(chain[-1])} to {domain(flop)} at {flop} without a lockup latch")
            chain.append(flop)
            latch = None
            net = next(iter(terms[flop, "QN"]), None)
        else:
            faults.append(f"chain {bit} does not reach scan_out[{bit}]")
        if abs(len(chain) - mean) > slack:
            faults.append(f"chain {bit} has {len(chain)} flops, more than {slack} from the mean of {mean:.1f}")
        seen.update(chain)
        lengths.append(len(chain))
        runs = []
        for flop in chain:
            if runs and runs[-1][0] == domain(flop):
                runs[-1][1] += 1
            else:
                runs.append([domain(flop), 1])
        trees.append(", ".join(f"{tree} ({count})" for tree, count in runs))
    if flops - seen:
        faults.append(f"{len(flops - seen)} scan flops are on no chain, such as {sorted(flops - seen)[0]}")
    if latches - used:
        faults.append(f"{len(latches - used)} lockup latches are on no chain, such as {sorted(latches - used)[0]}")
    print(f"scan: {wanted} chains of {min(lengths)} to {max(lengths)} flops, {len(seen)} of {len(flops)} flops, "
          f"{len(used)} lockup latches")
    for bit, runs in enumerate(trees):
        print(f"  chain {bit}: {runs}")


def check_layers(design, masters, settings, faults):
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    for name in (low, high):
        if name not in SIGNAL_LAYERS:
            faults.append(f"routing layer setting {name} is outside M1 to M7")
    above = design.get("routed_layers", set()) - set(SIGNAL_LAYERS) - {"VIRTUAL"}
    if above:
        faults.append(f"signal wires on {', '.join(sorted(above))}")
    print(f"layers: signals {low} to {high}, supplies on {' '.join(sorted(design['special_layers']))}")


def check_threshold(design, masters, settings, faults):
    """SLVT share, and the flavour of the sample outputs' registers and buffers."""
    flavours = collections.Counter()
    for component in design["components"].values():
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", component["master"])
        if match and not masters[component["master"]]["class"].startswith(("CORE WELLTAP", "CORE SPACER")):
            flavours[match[1]] += 1
    share = flavours["SL"] / max(1, sum(flavours.values()))
    print(f"threshold: {flavours['R']} RVT, {flavours['L']} LVT, {flavours['SL']} SLVT cells ({100 * share:.1f}% SLVT)")
    if share > SLVT_MAX:
        faults.append(f"SLVT share {100 * share:.1f}% is over {100 * SLVT_MAX:.0f}%")
    terms = collections.defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            terms[instance, pin].append(net)
    components = design["components"]
    for name in design["pins"]:
        if not name.startswith("tx"):
            continue
        net = next(iter(terms["PIN", name]), None)
        while net:
            driver = next((instance for instance, pin in design["nets"][net] if instance != "PIN"
                           and pin in masters[components[instance]["master"]]["outputs"]), None)
            if driver is None:
                break
            master = components[driver]["master"]
            if master.endswith("_ASAP7_75t_R"):
                faults.append(f"{driver} ({master}) drives {name} and is RVT")
            if not BUFFERS.match(master):
                break
            net = next(iter(terms[driver, "A"]), None)


def check_clock_roots(design, masters, settings, faults):
    units = design["units"]
    _, notch = outline(design)
    roots = {name: component for name, component in design["components"].items() if ROOT_CELLS.match(name)}
    if len(roots) != 13 or not notch:
        faults.append(f"{len(roots)} of the 13 root gates and multiplexers found")
        return
    reach = max(abs(notch[0] - component["x"]) + abs(notch[1] - component["y"]) for component in roots.values())
    print(f"clock roots: 13 root gates and multiplexers within {reach / units:.1f} um of the notch's inner corner")
    if reach > ROOT_REACH * units:
        faults.append(f"a clock root cell is {reach / units:.1f} um from the notch's inner corner, over {ROOT_REACH} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start-def", help="the scan-stitched design, before placement's buffers (default: --def)")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    lefs = sorted(Path(arguments.platform, "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [Path(arguments.platform, "lef", f"{macro}.lef") for macro in settings["MACRO_MASTERS"].split()]
    masters = read_lef(lefs)
    design = read_def(arguments.def_file)
    design["start"] = read_def(arguments.start_def) if arguments.start_def else design

    failed = 0
    checks = (check_utilization, check_keepouts, check_macros, check_pins, check_clock_roots, check_scan,
              check_layers, check_threshold)
    for check in checks:
        faults = []
        check(design, masters, settings, faults)
        for fault in faults:
            print(f"FAULT {check.__name__[6:]}: {fault}")
        failed += bool(faults)
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
