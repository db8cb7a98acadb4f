#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_cones.py : cones of the changed registers for a functional ECO
# ---------------------------------------------------------------------------
"""Writes the gates that a routed layout lacks for the new next-state logic
of the listed registers, taken from the newly synthesized netlist.

Each changed register's cone in the new netlist is walked from its D pin
toward registers, macros and ports. A net is taken from the layout where a
layout net has the same function, or its complement, over the registers,
macros and ports that both netlists share: random simulation proposes the
net and a SAT proof settles it. A proof that needs more than a thousand
conflicts is not taken, so that the layout's logic stays close enough to the
new netlist's for an equivalence check with such a budget a node. Every
other gate is copied.
"""

import argparse
import gzip
import hashlib
import re
from collections import defaultdict

import numpy as np
from pysat.solvers import Solver

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
WORDS = 64
ANCHOR_CONFLICTS = 1000
CHECK_CONFLICTS = 200000
CANDIDATES = 8


def family(master):
    """Cell function without threshold voltage and drive strength."""
    base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)
    return re.sub(r"x(p)?\d+(p\d+)?[A-Za-z]*$", "", base)


def register_key(instance):
    """A register's name without the cell kind that synthesis appends."""
    return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$", "", instance)


def constant(net):
    match = re.fullmatch(r"1'b([01])", net)
    return int(match.group(1)) if match else None


# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

def read_lef_pins(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "USE" and macro and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                directions[macro].pop(pin, None)
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_functions(paths):
    """Output functions of the combinational cells, as sums of products:
    a list of terms, each a list of (pin, polarity)."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    text = match.group(1).strip()
                    if re.search(r"IQ|CLK", text):
                        continue
                    functions.setdefault(cell, {})[pin] = parse_function(text, cell)
    return functions


def parse_function(text, cell):
    if text in ("0", "1"):
        return int(text)
    terms = []
    for term in text.split("+"):
        literals = []
        for literal in term.strip().strip("()").split("*"):
            literal = literal.strip()
            match = re.fullmatch(r"(!?)\s*(\w+)", literal)
            if not match:
                raise SystemExit(f"{cell}: unread function {text}")
            literals.append((match.group(2), match.group(1) != "!"))
        terms.append(literals)
    return terms


class Netlist:
    """A flat structural Verilog netlist."""

    def __init__(self, path, directions):
        self.cells = {}            # instance -> (master, {pin: net})
        self.inputs = set()
        self.outputs = set()
        self.driver = {}           # net -> (instance, pin), ("<port>", name)
        self.loads = defaultdict(list)
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output"):
                self.declare(words[0], words[1])
            elif words[0] in ("wire", "inout"):
                continue
            elif words[0] == "assign":
                raise SystemExit(f"{path}: assign statements are not read: {statement[:80]}")
            else:
                self.instance(statement, directions, path)
        for name in self.inputs:
            self.driver[name] = ("<port>", name)

    def declare(self, kind, rest):
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)$", rest.strip())
        names = []
        if match:
            high, low, base = int(match.group(1)), int(match.group(2)), match.group(3).strip()
            names = [f"{base}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
        else:
            names = [rest.strip()]
        (self.inputs if kind == "input" else self.outputs).update(names)

    def instance(self, statement, directions, path):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise SystemExit(f"{path}: unparsed statement: {statement[:80]}")
        master, name, ports = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if master not in directions:
            raise SystemExit(f"{path}: no view of {master}")
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)", ports):
            if value == "":
                continue
            if value.startswith("{"):
                nets = [net.strip() for net in value.strip("{} ").split(",")]
                bits = [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
            else:
                nets, bits = [value], [pin]
            for bit, net in zip(bits, nets):
                net = net.lstrip("\\").strip()
                direction = directions[master].get(bit)
                if direction is None:
                    raise SystemExit(f"{path}: {master} has no signal pin {bit}")
                pins[bit] = net
                if direction == "OUTPUT":
                    self.driver[net] = (name, bit)
                else:
                    self.loads[net].append((name, bit))
        self.cells[name] = (master, pins)


# ---------------------------------------------------------------------------
# Logic of a netlist
# ---------------------------------------------------------------------------

class Logic:
    """Combinational view of a netlist over shared leaves: register and
    macro outputs by name, input ports, and constants."""

    def __init__(self, netlist, functions, directions, leaf_values):
        self.netlist = netlist
        self.functions = functions
        self.directions = directions
        self.leaf_values = leaf_values
        self.signatures = {}

    def leaf(self, net):
        """The leaf key of a net, or None for a gate's output."""
        value = constant(net)
        if value is not None:
            return ("const", value)
        source = self.netlist.driver.get(net)
        if source is None:
            return ("undriven", net)
        instance, pin = source
        if instance == "<port>":
            return ("port", pin)
        master = self.netlist.cells[instance][0]
        if SEQUENTIAL.match(master):
            return ("register", register_key(instance), pin)
        if master not in self.functions or pin not in self.functions[master]:
            raise SystemExit(f"no function for {master} pin {pin}")
        return None

    def gate(self, net):
        instance, pin = self.netlist.driver[net]
        master, pins = self.netlist.cells[instance]
        return master, pins, self.functions[master][pin]

    def leaf_signature(self, key):
        if key[0] == "const":
            return np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF) if key[1] else np.uint64(0), dtype=np.uint64)
        if key not in self.leaf_values:
            seed = int.from_bytes(hashlib.blake2b(repr(key).encode(), digest_size=8).digest(), "little")
            self.leaf_values[key] = np.random.default_rng(seed).integers(0, 2 ** 64, size=WORDS, dtype=np.uint64)
        return self.leaf_values[key]

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            key = self.leaf(current)
            if key is not None:
                self.signatures[current] = self.leaf_signature(key)
                stack.pop()
                continue
            master, pins, function = self.gate(current)
            if isinstance(function, int):
                self.signatures[current] = self.leaf_signature(("const", function))
                stack.pop()
                continue
            missing = [pins[p] for term in function for p, _ in term if pins[p] not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            result = np.zeros(WORDS, dtype=np.uint64)
            for term in function:
                product = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)
                for pin, positive in term:
                    value = self.signatures[pins[pin]]
                    product &= value if positive else ~value
                result |= product
            self.signatures[current] = result
            stack.pop()
        return self.signatures[net]

    def clauses(self, net, variables, new_variable, clauses, tag):
        """Tseitin clauses of the cone of net; leaves share variables."""
        stack = [net]
        while stack:
            current = stack[-1]
            name = (tag, current)
            if name in variables:
                stack.pop()
                continue
            key = self.leaf(current)
            if key is not None:
                if key not in variables:
                    variables[key] = new_variable()
                    if key[0] == "const":
                        clauses.append([variables[key] if key[1] else -variables[key]])
                variables[name] = variables[key]
                stack.pop()
                continue
            master, pins, function = self.gate(current)
            if isinstance(function, int):
                variables[name] = self.constant_variable(function, variables, new_variable, clauses)
                stack.pop()
                continue
            missing = [pins[p] for term in function for p, _ in term if (tag, pins[p]) not in variables]
            if missing:
                stack.extend(missing)
                continue
            output = new_variable()
            products = []
            for term in function:
                literals = [variables[(tag, pins[p])] * (1 if positive else -1) for p, positive in term]
                product = new_variable()
                for literal in literals:
                    clauses.append([-product, literal])
                clauses.append([product] + [-literal for literal in literals])
                products.append(product)
            for product in products:
                clauses.append([output, -product])
            clauses.append([-output] + products)
            variables[name] = output
            stack.pop()
        return variables[(tag, net)]

    @staticmethod
    def constant_variable(value, variables, new_variable, clauses):
        key = ("const", value)
        if key not in variables:
            variables[key] = new_variable()
            clauses.append([variables[key] if value else -variables[key]])
        return variables[key]


def proven_equal(new_logic, new_net, layout_logic, layout_net, inverted, conflicts=CHECK_CONFLICTS):
    """SAT proof that the two nets agree (or are complements) for every
    value of their shared leaves. None if the solver gave up."""
    variables, clauses = {}, []
    counter = [0]

    def new_variable():
        counter[0] += 1
        return counter[0]

    a = new_logic.clauses(new_net, variables, new_variable, clauses, "new")
    b = layout_logic.clauses(layout_net, variables, new_variable, clauses, "layout")
    if inverted:
        b = -b
    # Miter: a differs from b
    clauses.append([a, b])
    clauses.append([-a, -b])
    with Solver(name="g4", bootstrap_with=clauses) as solver:
        solver.conf_budget(conflicts)
        answer = solver.solve_limited()
    if answer is None:
        return None
    return not answer


# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="synthesized netlist of the change")
    parser.add_argument("--layout", required=True, help="netlist of the routed base layout")
    parser.add_argument("--changed", required=True, help="registers whose next state the change alters")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--patch", required=True, help="patch for the layout database")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    functions = read_functions(args.liberty)
    new = Netlist(args.new, directions)
    layout = Netlist(args.layout, directions)
    leaf_values = {}
    new_logic = Logic(new, functions, directions, leaf_values)
    layout_logic = Logic(layout, functions, directions, leaf_values)

    # Registers of the change, and the units whose other registers are
    # compared too ("compare NAME")
    wanted, scopes = [], []
    for line in open(args.changed):
        words = line.split("#")[0].split()
        if len(words) == 2 and words[0] == "compare":
            scopes.append(words[1])
        elif len(words) == 1:
            wanted.append(words[0])
        elif words:
            raise SystemExit(f"{args.changed}: unread line: {line.strip()}")
    new_registers = {register_key(name): name for name, (master, _) in new.cells.items() if SEQUENTIAL.match(master)}
    layout_registers = {register_key(name): name for name, (master, _) in layout.cells.items()
                        if SEQUENTIAL.match(master)}
    # A name without an index stands for every bit of the register.
    expanded = []
    for name in wanted:
        bits = sorted((key for key in new_registers if key == name or key.startswith(name + "[")),
                      key=lambda key: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", key)])
        if not bits:
            raise SystemExit(f"register {name} is not in the new netlist")
        expanded += bits
    wanted = expanded
    for name in wanted:
        if name not in layout_registers:
            raise SystemExit(f"register {name} is not in the layout")

    # Layout nets by signature, original logic ahead of buffers
    by_signature = defaultdict(list)
    for net in layout.driver:
        signature = layout_logic.signature(net).tobytes()
        by_signature[signature].append(net)

    def rank(net):
        source = layout.driver[net]
        if source[0] == "<port>":
            return 0
        kind = family(layout.cells[source[0]][0])
        return 2 if kind.startswith(("BUF", "HB", "INV")) else 1

    for nets in by_signature.values():
        nets.sort(key=lambda net: (rank(net), len(layout.loads.get(net, [])) > 16, net))

    # Copy each changed cone down to nets that the layout has
    copies, order, net_map = {}, [], {}
    inverters = {}
    proofs = {"equal": 0, "complement": 0, "refuted": 0, "undecided": 0}

    def anchor(net):
        signature = new_logic.signature(net)
        for inverted, key in ((False, signature.tobytes()), (True, (~signature).tobytes())):
            for candidate in by_signature.get(key, [])[:CANDIDATES]:
                verdict = proven_equal(new_logic, net, layout_logic, candidate, inverted, ANCHOR_CONFLICTS)
                if verdict is None:
                    proofs["undecided"] += 1
                elif verdict:
                    proofs["complement" if inverted else "equal"] += 1
                    return ("layout_inverted" if inverted else "layout", candidate)
                else:
                    proofs["refuted"] += 1
        return None

    def resolve(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in net_map:
                stack.pop()
                continue
            key = new_logic.leaf(current)
            if key is not None:
                if key[0] == "const":
                    net_map[current] = ("const", str(key[1]))
                elif key[0] == "port":
                    net_map[current] = ("layout", key[1])
                elif key[0] == "register":
                    layout_name = layout_registers.get(key[1])
                    layout_pins = layout.cells[layout_name][1] if layout_name else {}
                    if key[2] not in layout_pins:
                        raise SystemExit(f"{key[1]} pin {key[2]} is not in the layout")
                    net_map[current] = ("layout", layout_pins[key[2]])
                else:
                    raise SystemExit(f"net {current} of the new netlist is undriven")
                stack.pop()
                continue
            found = anchor(current) if current not in fresh else None
            if found is not None:
                net_map[current] = found
                stack.pop()
                continue
            instance, pin = new.driver[current]
            master, pins, function = new_logic.gate(current)
            inputs = [p for p in pins if directions[master].get(p) != "OUTPUT"]
            missing = [pins[p] for p in inputs if pins[p] not in net_map]
            if missing:
                stack.extend(missing)
                continue
            if instance not in copies:
                copies[instance] = f"{args.prefix}cell_{len(copies) + len(inverters) + 1}"
                order.append(instance)
            for output_pin, output_net in pins.items():
                if directions[master].get(output_pin) == "OUTPUT" and output_net not in net_map:
                    net_map[output_net] = ("new", f"{args.prefix}net_{len(net_map) + 1}")
            stack.pop()
        return net_map[net]

    # Each listed register must change. Synthesis may also build another
    # register's logic anew with other values in states that the design
    # never reaches; in the units named for comparison, a register whose
    # next state is not proved equal for every state takes its new cone too.
    # The rest are proved unchanged by the equivalence check of the layout.
    for name in wanted:
        new_d = new.cells[new_registers[name]][1]["D"]
        layout_d = layout.cells[layout_registers[name]][1]["D"]
        if proven_equal(new_logic, new_d, layout_logic, layout_d, False) is not False:
            raise SystemExit(f"register {name} is listed as changed, but its next state is not shown to differ")
    rebuilt = []
    for key in sorted(new_registers):
        if key in wanted or not any(key.startswith(scope + ".") for scope in scopes):
            continue
        if key not in layout_registers or "D" not in new.cells[new_registers[key]][1]:
            continue
        new_d = new.cells[new_registers[key]][1]["D"]
        layout_d = layout.cells[layout_registers[key]][1].get("D")
        if layout_d is None or proven_equal(new_logic, new_d, layout_logic, layout_d, False) is not True:
            rebuilt.append(key)
    wanted += rebuilt

    # A compared register's own D net is copied, never read from the layout.
    fresh = {new.cells[new_registers[name]][1]["D"] for name in rebuilt}
    reconnect = []
    for name in wanted:
        master, pins = new.cells[new_registers[name]]
        target = resolve(pins["D"])
        reconnect.append((layout_registers[name], "D", target))

    def connection(target):
        kind, name = target
        if kind == "layout_inverted":
            if name not in inverters:
                inverters[name] = (f"{args.prefix}cell_{len(copies) + len(inverters) + 1}",
                                   f"{args.prefix}net_inverted_{len(inverters) + 1}")
            return ("new", inverters[name][1])
        return target

    lines = []
    for instance in order:
        master, pins = new.cells[instance]
        lines.append(f"cell {copies[instance]} {master} {instance}")
        for pin, net in sorted(pins.items()):
            kind, name = connection(net_map[net])
            lines.append(f"pin {copies[instance]} {pin} {kind} {name}")
    sinks = []
    for instance, pin, target in reconnect:
        kind, name = connection(target)
        sinks.append(f"sink {instance} {pin} {kind} {name}")
    inverter_lines = []
    for name, (cell, output) in inverters.items():
        inverter_lines += [f"cell {cell} INVx1_ASAP7_75t_R -", f"pin {cell} A layout {name}",
                           f"pin {cell} Y new {output}"]

    with open(args.patch, "w") as patch:
        patch.write("# Generated by scripts/eco_cones.py: cells, connections and sinks of the ECO\n")
        patch.write("\n".join(inverter_lines + lines + sinks) + "\n")

    anchors = sorted({name for kind, name in net_map.values() if kind.startswith("layout")})
    with open(args.report, "w") as report:
        report.write("# Generated by scripts/eco_cones.py\n")
        report.write(f"new netlist     {args.new}\nlayout netlist  {args.layout}\n")
        report.write(f"changed registers {len(reconnect)}, of which {len(rebuilt)} compared and not proved "
                     f"equal\ncopied cells      {len(order)}\n")
        report.write(f"inverters         {len(inverters)}\nlayout nets read  {len(anchors)}\n")
        report.write("proofs            " + ", ".join(f"{k} {v}" for k, v in proofs.items()) + "\n\n")
        report.write("Registers compared and not proved equal\n")
        for key in rebuilt:
            report.write(f"  {key}\n")
        report.write("\nChanged registers (layout instance, pin, new source)\n")
        for line in sinks:
            report.write(f"  {line[5:]}\n")
        report.write("\nCopied cells (patch name, master, name in the new netlist)\n")
        for instance in order:
            report.write(f"  {copies[instance]} {new.cells[instance][0]} {instance}\n")
        report.write("\nLayout nets that the copies read\n")
        for name in anchors:
            report.write(f"  {name}\n")
    print(f"changed registers {len(reconnect)} ({len(rebuilt)} compared and not proved equal), copied cells {len(order)}, inverters {len(inverters)}, "
          f"proofs {proofs}")
    if proofs["undecided"]:
        print("note: some proofs were undecided; their gates were copied")


if __name__ == "__main__":
    main()
