#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_eco.py : changed read-back logic mapped onto tied spare cells
# ---------------------------------------------------------------------------
"""Maps a read-only register onto the spare cells of a routed layout.

The change list names the address register, the new address and value, and
registers that the read-back word shows at known addresses. Each bit of the
read-back word is found in the layout by random simulation: the net that
shows those registers there and reads 0 at unknown addresses. The change
enters through an input of that net's gate that is a term of its output:
the input's pin moves behind a spare gate that adds (select and tie) to the
term, where the tie is the cluster's low or high net, so that a later value
is a change of wiring alone. The select is decoded from layout nets of the address. The
gates are taken from the nearest clusters with free masters, and the new
next state of every register behind the changed nets is proved equal to the
newly synthesized netlist's before the patch is written.
"""

import argparse
import csv
import hashlib
import math
import re
from collections import defaultdict

import numpy as np

from eco_cones import (SEQUENTIAL, WORDS, Logic, Netlist, constant, proven_equal, read_functions,
                       read_lef_pins, register_key)

PATTERNS = WORDS * 64
PROOF_CONFLICTS = 2000000
REPEATER_DISTANCE = 6.0


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_changes(path):
    changes = {"shows": [], "unknown": []}
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        key = words[0]
        if key == "address" and len(words) == 4:
            changes["address"] = (words[1], int(words[2]), int(words[3]))
        elif key in ("select", "value") and len(words) == 2:
            changes[key] = int(words[1], 0)
        elif key == "width" and len(words) == 2:
            changes["width"] = int(words[1])
        elif key == "prefix" and len(words) == 2:
            changes["prefix"] = words[1]
        elif key == "top_layer" and len(words) == 2:
            changes["top_layer"] = int(words[1].lstrip("M"))
        elif key == "shows" and len(words) == 4:
            changes["shows"].append((int(words[1], 0), words[2], int(words[3])))
        elif key == "unknown" and len(words) >= 2:
            changes["unknown"] += [int(word, 0) for word in words[1:]]
        else:
            raise SystemExit(f"{path}: unread line: {line.strip()}")
    for key in ("address", "select", "value", "width", "prefix", "top_layer"):
        if key not in changes:
            raise SystemExit(f"{path}: no '{key}' line")
    if not changes["shows"] or not changes["unknown"]:
        raise SystemExit(f"{path}: 'shows' and 'unknown' lines are needed to find the read-back word")
    return changes


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_places(path, sizes):
    """Centre of each placed component in microns, the highest metal layer
    of each net's wiring, and the DEF's hash."""
    places, top, units = {}, {}, 1000.0
    digest = hashlib.sha256()
    section = None
    net = None
    with open(path, "rb") as handle:
        for raw in handle:
            digest.update(raw)
            line = raw.decode()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif re.match(r"^(COMPONENTS|NETS) ", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    name, master = match.group(1).replace("\\", ""), match.group(2)
                    width, height = sizes.get(master, (0.0, 0.0))
                    x, y = int(match.group(3)) / units, int(match.group(4)) / units
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    places[name] = (x + width / 2, y + height / 2)
            elif section == "NETS":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    net = match.group(1).replace("\\", "")
                    top[net] = 0
                for layer in re.findall(r"\bM(\d)\b", line.split("+", 1)[-1] if match else line):
                    top[net] = max(top[net], int(layer))
                for via in re.findall(r"\bVIA(\d)(\d)\b", line):
                    top[net] = max(top[net], int(via[1]))
    return places, top, digest.hexdigest()[:16]


def evaluate(function, values):
    return any(all(values[pin] == positive for pin, positive in term) for term in function)


def or_inputs(function, complement):
    """Input pins of a gate through which (select and tie) can be added to
    its output: each with the sense of the change at the pin, True where
    the pin takes (pin or s) and False where it takes (pin and not s), such
    that the output becomes (out or s), or (out and not s) where the output
    carries the complement."""
    pins = sorted({pin for term in function for pin, _ in term})
    found = []
    for pin in pins:
        for sense in (True, False):
            ok = True
            for code in range(1 << (len(pins) + 1)):
                values = {name: bool((code >> index) & 1) for index, name in enumerate(pins)}
                extra = bool((code >> len(pins)) & 1)
                out = evaluate(function, values)
                changed = dict(values)
                changed[pin] = (values[pin] or extra) if sense else (values[pin] and not extra)
                wanted = (out and not extra) if complement else (out or extra)
                if evaluate(function, changed) != wanted:
                    ok = False
                    break
            if ok:
                found.append((pin, sense))
    return found


# ---------------------------------------------------------------------------
# Simulation over chosen address values
# ---------------------------------------------------------------------------

def pack(bits):
    words = bits.reshape(WORDS, 64).astype(np.uint64)
    return np.bitwise_or.reduce(words << np.arange(64, dtype=np.uint64), axis=1)


def unpack(signature):
    return ((signature[:, None] >> np.arange(64, dtype=np.uint64)) & np.uint64(1)).astype(np.uint8).reshape(-1)


def seeded(key, salt):
    seed = int.from_bytes(hashlib.blake2b(repr(key).encode() + salt, digest_size=8).digest(), "little")
    return np.random.default_rng(seed).integers(0, 2 ** 64, size=WORDS, dtype=np.uint64)


class Scenario(Logic):
    """The layout's logic with the address register driven by given values
    and every other leaf random, drawn by salt."""

    def __init__(self, netlist, functions, directions, address_pins, values, salt):
        super().__init__(netlist, functions, directions, {})
        self.salt = salt
        for index, (key, positive) in enumerate(address_pins):
            bits = pack((values >> index) & 1)
            self.leaf_values[key] = bits if positive else ~bits

    def leaf_signature(self, key):
        if key[0] == "const":
            return super().leaf_signature(key)
        if key not in self.leaf_values:
            self.leaf_values[key] = seeded(key, self.salt)
        return self.leaf_values[key]


def output_pin(netlist, directions, instance):
    master, pins = netlist.cells[instance]
    outputs = [pin for pin in pins if directions[master].get(pin) == "OUTPUT"]
    if len(outputs) != 1:
        raise SystemExit(f"{instance}: expected one output pin, found {outputs}")
    return outputs[0], pins[outputs[0]]


# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

# Templates of one bit: new = old | (select & tie). "x" is the layout net,
# positive when it carries the old bit and negative when its complement;
# the gate's output takes the same sense. A tie of sense "low-is-set" is
# connected low for a 1. The templates that load the layout net least come
# first.
TEMPLATES = {
    "positive": [
        ("AO22", [("AO22x1", {"A1": "select", "A2": "tie", "B1": "x", "B2": "high"}, "out")]),
        ("AOI21", [("AOI21x1", {"A1": "select", "A2": "tie", "B": "x"}, "inner"),
                   ("inverter", {"A": "inner"}, "out")]),
        ("OAI21", [("inverter", {"A": "x"}, "inner"),
                   ("OAI21x1", {"A1": "select_n", "A2": "tie_n", "B": "inner"}, "out")]),
    ],
    "negative": [
        ("AO22", [("AO22x1", {"A1": "x", "A2": "select_n", "B1": "x", "B2": "tie_n"}, "out")]),
        ("OAI21", [("OAI21x1", {"A1": "select_n", "A2": "tie_n", "B": "x"}, "inner"),
                   ("inverter", {"A": "inner"}, "out")]),
        ("AOI21", [("inverter", {"A": "x"}, "inner"),
                   ("AOI21x1", {"A1": "select", "A2": "tie", "B": "inner"}, "out")]),
    ],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="netlist of the routed start layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed start layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the change")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--mapping", required=True, help="CSV of each used spare and its role")
    parser.add_argument("--ties", required=True, help="CSV of each bit's tie pin and the nets it can take")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    changes = read_changes(args.changes)
    prefix = changes["prefix"]
    directions = read_lef_pins(args.lef)
    functions = read_functions(args.liberty)
    sizes = read_sizes(args.lef)
    layout = Netlist(args.layout, directions)
    new = Netlist(args.new, directions)
    places, top_layer, def_hash = read_places(args.def_file, sizes)
    report = [f"# Generated by scripts/spare_eco.py from {args.layout} and {args.def_file} (sha256 {def_hash})"]

    registers = {register_key(name): name for name, (master, _) in layout.cells.items() if SEQUENTIAL.match(master)}
    new_registers = {register_key(name): name for name, (master, _) in new.cells.items() if SEQUENTIAL.match(master)}

    # Address register bits, by the sense of their output pins
    base, low, count = changes["address"]
    address_pins = []
    for index in range(count):
        name = registers.get(f"{base}[{low + index}]")
        if name is None:
            raise SystemExit(f"address register {base}[{low + index}] is not in the layout")
        pin, _ = output_pin(layout, directions, name)
        address_pins.append((("register", register_key(name), pin), pin != "QN"))

    # Address values of the patterns: known addresses, unknown ones and the
    # rest at random
    rng = np.random.default_rng(1)
    known = sorted({address for address, _, _ in changes["shows"]} | set(changes["unknown"]))
    values = rng.integers(0, 1 << count, PATTERNS)
    values[:len(known) * 256] = np.repeat(known, 256)
    values[len(known) * 256:len(known) * 256 + (1 << count) * 4] = np.tile(np.arange(1 << count), 4)
    first = Scenario(layout, functions, directions, address_pins, values, b"first")
    second = Scenario(layout, functions, directions, address_pins, values, b"second")

    def register_bit(name, index):
        instance = registers.get(f"{name}[{index}]")
        if instance is None:
            raise SystemExit(f"register {name}[{index}] is not in the layout")
        pin, net = output_pin(layout, directions, instance)
        bits = unpack(first.signature(net))
        return bits if pin != "QN" else 1 - bits

    signatures = {net: unpack(first.signature(net)) for net in layout.driver}

    # Read-back bits: the net nearest the select of the status word, with its
    # complement allowed. A net that feeds another candidate of the same bit
    # is passed for that one.
    width = changes["width"]
    points = []
    for bit in range(width):
        expected = np.zeros(PATTERNS, np.uint8)
        mask = np.zeros(PATTERNS, bool)
        for address, name, offset in changes["shows"]:
            where = values == address
            expected[where] = register_bit(name, offset + bit)[where]
            mask |= where
        for address in changes["unknown"]:
            mask |= values == address
        found = []
        for net, bits in signatures.items():
            if np.array_equal(bits[mask], expected[mask]):
                found.append((net, True))
            elif np.array_equal(1 - bits[mask], expected[mask]):
                found.append((net, False))
        # The first candidate of the chain is the output of the read-back's
        # own gate. The change enters through one of that gate's inputs
        # that is a term of the read-back, so the read-back net keeps its
        # wiring, which runs on the upper layers. An input whose net stays
        # below ECO_ROUTING_LAYERS's top is taken first.
        nets = {net for net, _ in found}
        first_candidates = [(net, positive) for net, positive in found
                            if not any(layout.driver.get(pin_net) and layout.driver[pin_net][0] != "<port>"
                                       for pin_net in layout.cells.get(layout.driver[net][0], ("", {}))[1].values()
                                       if pin_net in nets and pin_net != net)]
        if len(first_candidates) != 1:
            raise SystemExit(f"read-back bit {bit}: {len(first_candidates)} first candidates "
                             f"({', '.join(net for net, _ in found)})")
        net, positive = first_candidates[0]
        gate, out_pin = layout.driver[net]
        master, gate_pins = layout.cells[gate]
        choices = []
        for pin, sense in or_inputs(functions[master][out_pin], not positive):
            term = gate_pins[pin]
            source = layout.driver.get(term)
            if source is None or source[0] == "<port>" or constant(term) is not None:
                continue
            choices.append(((top_layer.get(term, 0) > changes["top_layer"], len(layout.loads[term]), term),
                            term, sense, (gate, pin)))
        if not choices:
            raise SystemExit(f"read-back bit {bit}: gate {gate} ({master}) has no input that is a term of its output")
        _, term, sense, load = min(choices)
        points.append((bit, term, sense, load))
        report.append(f"read-back bit {bit:2d}: net {net} ({'true' if positive else 'complement'}) of {gate} "
                      f"{master}; the change enters at pin {load[1]} from net {term} "
                      f"({'or' if sense else 'and not'}, wiring up to M{top_layer.get(term, 0)}), "
                      f"candidates {len(found)}")

    # Address-only nets: the same values under both draws of the other leaves
    address_nets = {}
    for net in layout.driver:
        bits = signatures[net]
        if np.array_equal(first.signature(net), second.signature(net)):
            table = np.full(1 << count, -1)
            ok = True
            for value in range(1 << count):
                seen = set(bits[values == value].tolist())
                if len(seen) != 1:
                    ok = False
                    break
                table[value] = seen.pop()
            if ok and 0 < table.sum() < (1 << count):
                address_nets[net] = table

    # Decode: the smallest cube of the address held by one net, and the
    # true-sense literals of the other bits
    select = changes["select"]
    best = None
    for net, table in address_nets.items():
        for sense in (1, 0):
            ones = [value for value in range(1 << count) if table[value] == sense]
            if select not in ones:
                continue
            fixed = [index for index in range(count)
                     if all(((value >> index) & 1) == ((select >> index) & 1) for value in ones)]
            if len(ones) != 1 << (count - len(fixed)):
                continue
            rank = (len(ones), 1 - sense, top_layer.get(net, 0) > changes["top_layer"], len(layout.loads[net]))
            if best is None or rank < best[0]:
                best = (rank, net, sense, fixed)
    literals = {}
    for net, table in address_nets.items():
        for index in range(count):
            if all(table[value] == (value >> index) & 1 for value in range(1 << count)):
                literals.setdefault(index, []).append(net)
    if best is None:
        raise SystemExit("no layout net decodes a cube of the address that holds the select")
    _, cube_net, cube_sense, fixed = best
    report.append(f"select 0x{select:02x}: cube net {cube_net} (fixes bits {fixed}, sense {cube_sense})")
    rest = [index for index in range(count) if index not in fixed]
    if len(rest) != 4 or cube_sense != 1:
        raise SystemExit(f"decode expects a true cube net and four other bits, found bits {rest}, sense {cube_sense}")

    # ---------------------------------------------------------------------------
    # Spares and places
    # ---------------------------------------------------------------------------

    spares = defaultdict(list)      # cluster -> [(instance, kind)]
    cluster_low = {}
    for name, (master, pins) in layout.cells.items():
        match = re.fullmatch(r"spare_(\d+)_(\w+?)_\d+", name)
        if match:
            spares[int(match.group(1))].append((name, match.group(2)))
        match = re.fullmatch(r"spare_(\d+)_tie", name)
        if match:
            cluster_low[int(match.group(1))] = output_pin(layout, directions, name)[1]
    if not spares:
        raise SystemExit("the layout has no spare cells")
    for cluster, cells in spares.items():
        for instance, _ in cells:
            if instance not in places:
                raise SystemExit(f"spare {instance} is not placed in the DEF")
            master, pins = layout.cells[instance]
            for pin, net in pins.items():
                if directions[master].get(pin) != "OUTPUT" and net != cluster_low.get(cluster):
                    raise SystemExit(f"spare {instance} pin {pin} is on {net}, not its cluster's tie")

    def centre(points):
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def distance(a, b):
        return math.hypot(a[0] - b[0], a[1] - b[1])

    def driver_place(net):
        source = layout.driver.get(net)
        if source is None or source[0] == "<port>" or source[0] not in places:
            raise SystemExit(f"net {net} has no placed driver")
        return places[source[0]]

    def strength(net):
        """Drive of a net's driver from its name (x2 is 2, xp67 is 0.67)."""
        master = layout.cells[layout.driver[net][0]][0]
        match = re.search(r"x(p?)(\d+)", re.sub(r"_ASAP7.*", "", master))
        value = float("0." + match.group(2)) if match and match.group(1) else float(match.group(2)) if match else 1.0
        return value / 2 if master.startswith("HB") else value

    cluster_place = {cluster: centre([places[instance] for instance, _ in cells]) for cluster, cells in spares.items()}
    free = {cluster: list(cells) for cluster, cells in spares.items()}

    # Roles and the masters that can fill them. A NAND2 or NOR2 with both
    # inputs on one net is an inverter, and with both inputs low a high tie.
    FILL = {"inverter": ["NAND2x1", "NOR2x1", "INVx2"], "high": ["NOR2x1", "NAND2x1", "INVx2"],
            "local": ["INVx2"]}

    def options(kind):
        return FILL.get(kind, [kind])

    def can_take(cluster, kinds):
        pool = [kind for _, kind in free[cluster]]
        for kind in kinds:
            for option in options(kind):
                if option in pool:
                    pool.remove(option)
                    break
            else:
                return False
        return True

    def take(cluster, kind):
        for option in options(kind):
            for entry in free[cluster]:
                if entry[1] == option:
                    free[cluster].remove(entry)
                    return entry
        raise SystemExit(f"cluster {cluster} has no free {kind}")

    def connect(spare, pins, kind):
        """Pins of a spare for a role; inputs left out stay on the tie."""
        if kind == "inverter" and spare[1] in ("NAND2x1", "NOR2x1"):
            return {"A": pins["A"], "B": pins["A"]}
        return pins

    used = []        # (spare, pins, output net, role, target place)
    moves = []       # (load, pin, new net)

    def place_gate(cluster, kind, pins, output, role, target):
        spare = take(cluster, kind)
        used.append((spare, connect(spare, pins, kind), output, role, target))

    # ---------------------------------------------------------------------------
    # Decode
    # ---------------------------------------------------------------------------

    # One cluster near the address register decodes the select, and its
    # buffer drives it to every cluster that holds bits. The literals are
    # true-sense layout nets of the address nearest that cluster, weak
    # drivers such as hold buffers counted as farther: a NAND2 of the two
    # bits that must be 1, a NOR2 of the two that must be 0, a NAND2 of the
    # latter with the cube, and an AOI21 with both A inputs on one net as the
    # NOR2 of the two complements.
    ones = [index for index in rest if (select >> index) & 1]
    zeros = [index for index in rest if not (select >> index) & 1]
    if len(ones) != 2 or len(zeros) != 2:
        raise SystemExit(f"the decode maps two bits at 1 and two at 0 beside the cube; 0x{select:02x} has "
                         f"{len(ones)} and {len(zeros)}")
    decode_kinds = ["NAND2x1", "NAND2x1", "NOR2x1", "AOI21x1", "BUFx2"]
    address_places = [places[registers[f"{base}[{low + index}]"]] for index in rest]
    decode_target = centre(address_places + [driver_place(cube_net)])
    decode_cluster = min((c for c in free if can_take(c, decode_kinds)),
                         key=lambda c: distance(cluster_place[c], decode_target))
    here = cluster_place[decode_cluster]

    def literal(index):
        nets = literals.get(index)
        if not nets:
            raise SystemExit(f"no layout net carries address bit {index}")
        return min(nets, key=lambda net: (top_layer.get(net, 0) > changes["top_layer"],
                                          distance(driver_place(net), here) + (20.0 if strength(net) < 1.5 else 0.0), net))

    chosen = {index: literal(index) for index in rest}
    place_gate(decode_cluster, "NAND2x1", {"A": chosen[ones[0]], "B": chosen[ones[1]]}, f"{prefix}ones_n",
               f"select decode, not (a{ones[0]} and a{ones[1]})", centre([driver_place(chosen[i]) for i in ones]))
    place_gate(decode_cluster, "NOR2x1", {"A": chosen[zeros[0]], "B": chosen[zeros[1]]}, f"{prefix}zeros",
               f"select decode, a{zeros[0]} and a{zeros[1]} low", centre([driver_place(chosen[i]) for i in zeros]))
    place_gate(decode_cluster, "NAND2x1", {"A": f"{prefix}zeros", "B": cube_net}, f"{prefix}upper_n",
               f"select decode, not (a{zeros[0]} and a{zeros[1]} low and bits {min(fixed)} to {max(fixed)} match)",
               centre([here, driver_place(cube_net)]))
    place_gate(decode_cluster, "AOI21x1", {"A1": f"{prefix}upper_n", "A2": f"{prefix}upper_n", "B": f"{prefix}ones_n"},
               f"{prefix}decode", f"select decode, address 0x{select:02x}", here)
    place_gate(decode_cluster, "BUFx2", {"A": f"{prefix}decode"}, f"{prefix}select",
               "select driver to the bit clusters", here)
    report.append(f"select decode in cluster {decode_cluster}, literals "
                  + ", ".join(f"a{index} {chosen[index]}" for index in rest))

    # ---------------------------------------------------------------------------
    # Bits
    # ---------------------------------------------------------------------------

    # Each bit's gates go to the cluster that adds the least wire between the
    # driver of its layout net and the load, with the driver's new wire
    # counted up where the driver is weaker than the spares. The weakest
    # drivers choose first. A cluster that holds bits has its own complement
    # of the select, the select again where a template needs it, and its own
    # high tie.
    local = {}
    ties = []        # (bit, spare, pin, level that sets the bit, low net, high net)
    weakest = sorted(points, key=lambda point: (min(strength(point[1]), 1.0), point[0]))
    for bit, net, positive, (load, load_pin) in weakest:
        target = driver_place(net)

        def cost(cluster):
            """Wire that the layout net's driver takes on, counted up for a
            weak driver, and wire from the cluster to the load."""
            return (distance(cluster_place[cluster], target) / min(strength(net), 1.0)
                    + distance(cluster_place[cluster], places[load]))

        for cluster in sorted(free, key=cost):
            extra = [] if cluster in local else ["local", "high"]

            def feasible(template):
                kinds = [kind for kind, _, _ in template]
                needs_select = any(value == "select" for _, pins, _ in template for value in pins.values())
                more = ["local"] if needs_select and "select" not in local.get(cluster, {}) else []
                return more if can_take(cluster, kinds + extra + more) else None

            options_here = [(name, template) for name, template in TEMPLATES["positive" if positive else "negative"]
                            if feasible(template) is not None]
            if not options_here:
                continue

            # A weak driver far from the cluster gets a spare buffer from the
            # cluster nearest it, which then drives the long wire. A strong
            # source takes the template that loads it most, so that the
            # lighter ones stay for weak drivers.
            source = net
            far = distance(cluster_place[cluster], target)
            if strength(net) < 1.0 and far > REPEATER_DISTANCE:
                near = [c for c in free if c != cluster and can_take(c, ["BUFx2"])
                        and distance(cluster_place[c], target) < far - REPEATER_DISTANCE / 2]
                if near:
                    nearest = min(near, key=lambda c: distance(cluster_place[c], target))
                    source = f"{prefix}bit_{bit}_term"
                    place_gate(nearest, "BUFx2", {"A": net}, source, f"REVISION bit {bit} repeater of net {net}", target)
            if source != net or strength(net) >= 1.0:
                options_here.reverse()
            name, template = options_here[0]
            choice = (name, template, feasible(template))
            if cluster not in local:
                local[cluster] = {"select_n": f"{prefix}select_n_{cluster}", "high": f"{prefix}high_{cluster}"}
                place_gate(cluster, "local", {"A": f"{prefix}select"}, local[cluster]["select_n"],
                           f"select complement of cluster {cluster}", cluster_place[cluster])
                place_gate(cluster, "high", {}, local[cluster]["high"], f"high tie of cluster {cluster}",
                           cluster_place[cluster])
            if choice[2]:
                local[cluster]["select"] = f"{prefix}select_{cluster}"
                place_gate(cluster, "local", {"A": local[cluster]["select_n"]}, local[cluster]["select"],
                           f"select of cluster {cluster}", cluster_place[cluster])
            set_bit = (changes["value"] >> bit) & 1
            nets = {"x": source, "select": local[cluster].get("select"), "select_n": local[cluster]["select_n"],
                    "tie": local[cluster]["high"] if set_bit else cluster_low[cluster],
                    "tie_n": cluster_low[cluster] if set_bit else local[cluster]["high"],
                    "high": local[cluster]["high"],
                    "inner": f"{prefix}bit_{bit}_inner", "out": f"{prefix}bit_{bit}"}
            for kind, pins, output in choice[1]:
                role = f"REVISION bit {bit} {'output' if output == 'out' else 'first stage'} ({choice[0]} template)"
                place_gate(cluster, kind, {pin: nets[value] for pin, value in pins.items()}, nets[output], role,
                           target if output != "out" else centre([target, places[load]]))
                for pin, value in pins.items():
                    if value in ("tie", "tie_n"):
                        ties.append((bit, used[-1][0][0], pin, "high" if value == "tie" else "low",
                                     cluster_low[cluster], local[cluster]["high"]))
            moves.append((load, load_pin, nets["out"]))
            report.append(f"bit {bit:2d}: value {set_bit}, {choice[0]} template in cluster {cluster}, "
                          f"load {load} {load_pin} moves to {nets['out']}")
            break
        else:
            raise SystemExit(f"no cluster holds a template for bit {bit}")

    # ---------------------------------------------------------------------------
    # Proof on the patched layout netlist
    # ---------------------------------------------------------------------------

    patched = Netlist.__new__(Netlist)
    patched.cells = {name: (master, dict(pins)) for name, (master, pins) in layout.cells.items()}
    patched.inputs, patched.outputs = layout.inputs, layout.outputs
    for spare, pins, output, role, target in used:
        instance = spare[0]
        master, cell_pins = patched.cells[instance]
        cell_pins.update(pins)
        out_pin = [pin for pin, direction in directions[master].items() if direction == "OUTPUT"]
        cell_pins[out_pin[0]] = output
    for load, load_pin, output in moves:
        patched.cells[load][1][load_pin] = output
    patched.driver, patched.loads = {}, defaultdict(list)
    for name in patched.inputs:
        patched.driver[name] = ("<port>", name)
    for name, (master, pins) in patched.cells.items():
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                patched.driver[net] = (name, pin)
            else:
                patched.loads[net].append((name, pin))

    leaf_values = {}
    new_logic = Logic(new, functions, directions, leaf_values)
    patched_logic = Logic(patched, functions, directions, leaf_values)
    touched = {output for _, _, output in moves}
    stack, seen, ends = list(touched), set(), set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in patched.loads.get(net, []):
            master = patched.cells[instance][0]
            if SEQUENTIAL.match(master):
                ends.add(instance)
                continue
            for out_pin, out_net in patched.cells[instance][1].items():
                if directions[master].get(out_pin) == "OUTPUT":
                    stack.append(out_net)
    proved = 0
    for instance in sorted(ends):
        key = register_key(instance)
        if key not in new_registers:
            raise SystemExit(f"register {key} behind the change is not in the new netlist")
        patched_d = patched.cells[instance][1]["D"]
        new_d = new.cells[new_registers[key]][1]["D"]
        verdict = proven_equal(new_logic, new_d, patched_logic, patched_d, False, PROOF_CONFLICTS)
        if verdict is not True:
            raise SystemExit(f"register {key}: next state {'undecided' if verdict is None else 'differs'} "
                             "between the patched layout and the new netlist")
        proved += 1
    changed = 0
    layout_logic = Logic(layout, functions, directions, leaf_values)
    for instance in sorted(ends):
        key = register_key(instance)
        layout_d = layout.cells[instance][1]["D"]
        new_d = new.cells[new_registers[key]][1]["D"]
        if proven_equal(new_logic, new_d, layout_logic, layout_d, False) is False:
            changed += 1
    report.append(f"proof: {proved} registers behind the change proved equal to the new netlist, "
                  f"{changed} of them differ from the start layout")
    if changed == 0:
        raise SystemExit("no register's next state differs from the start layout: the change is not seen")

    # ---------------------------------------------------------------------------
    # Outputs
    # ---------------------------------------------------------------------------

    new_nets = sorted({output for spare, _, output, _, _ in used})
    with open(args.patch, "w") as patch:
        patch.write("# Generated by scripts/spare_eco.py: spares rewired for the change; do not edit\n")
        for net in new_nets:
            patch.write(f"net {net}\n")
        for spare, pins, output, role, target in used:
            instance = spare[0]
            master = layout.cells[instance][0]
            out_pin = [pin for pin, direction in directions[master].items() if direction == "OUTPUT"]
            patch.write(f"spare {instance}\n")
            for pin, net in sorted(pins.items()):
                patch.write(f"pin {instance} {pin} {net}\n")
            patch.write(f"pin {instance} {out_pin[0]} {output}\n")
        for load, load_pin, output in moves:
            patch.write(f"pin {load} {load_pin} {output}\n")
    with open(args.mapping, "w", newline="") as mapping:
        mapping.write(f"# Generated by scripts/spare_eco.py from {args.def_file} (sha256 {def_hash}); do not edit\n")
        writer = csv.writer(mapping, lineterminator="\n")
        writer.writerow(["spare", "role"])
        for spare, pins, output, role, target in used:
            writer.writerow([spare[0], role])
    if sorted(bit for bit, *_ in ties) != list(range(width)):
        raise SystemExit("not every bit has exactly one tie pin")
    with open(args.ties, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/spare_eco.py from {args.def_file} (sha256 {def_hash}); do not edit\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["bit", "spare", "pin", "sets_bit", "low", "high"])
        for row in sorted(ties):
            writer.writerow(row)
    report.append("")
    report.append(f"{'spare':<24} {'distance um':>11}  role")
    for spare, pins, output, role, target in used:
        report.append(f"{spare[0]:<24} {distance(places[spare[0]], target):11.1f}  {role}")
    report.append("")
    total = sum(distance(places[spare[0]], target) for spare, _, _, _, target in used)
    count_used = sum(1 for spare, _, _, _, _ in used)
    report.append(f"spares used {count_used}, new nets {len(new_nets)}, loads moved {len(moves)}, "
                  f"sum of distances {total:.1f} um")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[-3:]))


if __name__ == "__main__":
    main()
