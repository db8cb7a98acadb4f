#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_by_unit.py : sign-off power by unit, kind and gating candidate
# ---------------------------------------------------------------------------

import argparse
import collections
import csv
import json
import re
import sys
import tomllib

OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "CON", "SN", "H", "L", "rd_out"}
CLOCK_PINS = {"CLK", "clk"}

KINDS = [
    ("macro", "Macros"),
    ("sequential", "Flops and latches"),
    ("clock", "Clock tree cells"),
    ("inserted", "Hold and repair buffers"),
    ("logic", "Other combinational"),
    ("physical", "Taps and fill"),
]

# Sign-off group of each kind
GROUPS = {
    "macro": "macro",
    "sequential": "sequential",
    "clock": "clock",
    "inserted": "combinational",
    "logic": "combinational",
    "physical": "combinational",
}

UNITS = [
    ("u_chain0", "Chain 0"),
    ("u_chain1", "Chain 1"),
    ("u_replay", "Replay banks"),
    ("u_seqmap", "Sequence maps"),
    ("u_ingest", "Ingest"),
    ("u_status", "Status"),
    ("u_cutover", "Cutover controller"),
    ("u_config", "Configuration"),
    ("u_strobe", "Strobe"),
    ("u_clkgen", "Clock generator"),
    ("ports", "Taps, fill and loose ties"),
]

CHAIN_STAGES = [
    ("u_reader", "Frame reader"),
    ("u_mapper", "Mapper"),
    ("u_rrc", "RRC filter"),
    ("u_half_serializer", "Half serializer"),
    ("u_halfband", "Half-band filter"),
    ("u_dac_serializer", "DAC serializer"),
    ("u_delay", "Integer delay"),
    ("u_farrow", "Farrow filter"),
    ("u_nco", "NCO"),
    ("u_mixer", "Mixer"),
    ("u_output", "Output"),
    ("own", "Frame parameters, local resets"),
]

# Register groups that hold for long stretches, each with one gate: monitor
# name, instance pattern and clock
REGISTER_GROUPS = [
    ("CONFIG", "Configuration registers", r"u_config\.", "clk_qtr"),
    ("ENTRY_VALID", "Sequence map valid bits", r"u_seqmap\.entry_valid", "clk_qtr"),
    ("READ_SELECT", "Replay read select", r"u_replay\.read_select", "clk_qtr"),
    ("FRAME_PARAMS0", "Frame parameters, chain 0", r"u_chain0\.frame_", "clk_qtr"),
    ("FRAME_PARAMS1", "Frame parameters, chain 1", r"u_chain1\.frame_", "clk_qtr"),
    ("READER_BUFFER0", "Reader word buffer, chain 0", r"u_chain0\.u_reader\.buffer_word", "clk_qtr"),
    ("READER_BUFFER1", "Reader word buffer, chain 1", r"u_chain1\.u_reader\.buffer_word", "clk_qtr"),
    ("STATUS_FIFO", "Status FIFO storage", r"u_status\.u_link\.u_fifo\.storage", "clk_qtr"),
    ("INGEST_FIFO", "Ingest FIFO storage", r"u_ingest\.u_link\.u_fifo\.storage", "clk_mac"),
]

# Candidates of the plan: the macros and the register groups above this
# saving. Only the macro gates are taken in release 1.4.
PLAN_THRESHOLD_UW = 100.0
GOAL_MW = 36.0
TAKEN = {"One gate on each macro clock"}


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_instances(path):
    rows = []
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            rows.append({
                "name": row["instance"],
                "cell": row["cell"],
                "internal": float(row["internal_w"]) * 1e3,
                "switching": float(row["switching_w"]) * 1e3,
                "leakage": float(row["leakage_w"]) * 1e3,
                "total": float(row["total_w"]) * 1e3,
            })
    if not rows:
        sys.exit(f"{path}: no instances")
    return rows


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)")
    for match in pattern.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("wire", "input", "output", "assign", "endmodule"):
            continue
        pins = {}
        for pin, value in pin_pattern.findall(connections):
            nets = value.strip("{}").split(",") if value.startswith("{") else [value]
            pins[pin] = [net.strip().lstrip("\\").strip() for net in nets if net.strip()]
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        sys.exit(f"{path}: no instances")
    return instances


def read_access(path):
    access = {"macros": {}, "chains": {}, "groups": {}}
    with open(path) as log:
        for line in log:
            fields = line.split()
            if not fields or fields[0] != "ACCESS":
                continue
            if fields[1] == "run_ns":
                access["run_ns"] = float(fields[2])
            elif fields[1] == "clocks":
                access["clocks"] = {fields[index]: int(fields[index + 1]) for index in range(2, len(fields), 2)}
            elif fields[1] == "macro":
                access["macros"][fields[2]] = {"reads": int(fields[4]), "writes": int(fields[6])}
            elif fields[1] == "chain":
                chain = access["chains"].setdefault(int(fields[2]), {})
                for index in range(4, len(fields), 2):
                    chain[fields[index]] = int(fields[index + 1])
            elif fields[1] == "group":
                access["groups"][fields[2]] = {fields[index]: int(fields[index + 1]) for index in range(3, len(fields), 2)}
    if "run_ns" not in access or not access["macros"]:
        sys.exit(f"{path}: no ACCESS lines")
    return access


def clock_pin_energy(path):
    """Rise and fall energy of the clk pin, the first value of each table."""
    with open(path) as library:
        text = library.read()
    pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{", text)
    if not pin:
        sys.exit(f"{path}: no clk pin")
    values = re.findall(r"(rise|fall)_power\s*\(\w+\)\s*\{[^}]*?values\s*\(\s*\"([-0-9.e]+)", text[pin.end():])
    energies = dict(values[:2])
    if set(energies) != {"rise", "fall"}:
        sys.exit(f"{path}: no rise and fall energy on clk")
    return float(energies["rise"]), float(energies["fall"])


# ---------------------------------------------------------------------------
# Kinds and units
# ---------------------------------------------------------------------------

def kind_of(name, cell):
    if cell.startswith("fakeram"):
        return "macro"
    if re.match(r"(FILLER|TAPCELL|DECAP)", cell):
        return "physical"
    if cell.startswith("ICG") or re.match(r"(clkbuf_|clk_mac_delay|scan_clk_delay)", name) \
            or re.search(r"\.u_mux_\w+\.u_mux$", name):
        return "clock"
    if re.match(r"(SDF|DFF|DHL|DLL)", cell):
        return "sequential"
    if re.match(r"(hold|load_slew|rebuffer|wire|fanout|split|input|output|remap|scan_enable_tree|scan_en_port|bank_row|bank_trunk)", name):
        return "inserted"
    return "logic"


def named_unit(name):
    """Unit and chain stage of a cell that keeps its RTL path."""
    parts = name.split(".")
    if not parts[0].startswith("u_") or len(parts) < 2:
        return None
    stage = None
    if parts[0].startswith("u_chain"):
        stage = parts[1] if parts[1].startswith("u_") and len(parts) > 2 else "own"
    return parts[0], stage


def is_tree_cell(name):
    return re.match(r"(clkbuf_|clk_mac_delay|scan_clk_delay)", name) is not None


class Netlist:
    def __init__(self, instances):
        self.instances = instances
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.driver[net] = name
                    else:
                        self.loads[net].append((name, pin))

    def inputs(self, name):
        return [net for pin, nets in self.instances[name][1].items() if pin not in OUTPUT_PINS for net in nets]

    def outputs(self, name):
        return [net for pin, nets in self.instances[name][1].items() if pin in OUTPUT_PINS for net in nets]

    def units(self):
        """Unit of every cell: its own path, else the nearest named cell that
        it feeds, else the nearest that feeds it. Clock tree cells share out
        among the units of the sinks behind them, by count."""
        units = {}
        for name in self.instances:
            unit = named_unit(name)
            if unit:
                units[name] = {unit: 1.0}

        # Nearest named cell ahead, then behind
        front = list(units)
        while front:
            ahead = []
            for name in front:
                for net in self.inputs(name):
                    driver = self.driver.get(net)
                    if driver and driver not in units and not is_tree_cell(driver):
                        units[driver] = units[name]
                        ahead.append(driver)
            front = ahead
        front = list(units)
        while front:
            behind = []
            for name in front:
                for net in self.outputs(name):
                    for load, pin in self.loads[net]:
                        if load not in units and not is_tree_cell(load):
                            units[load] = units[name]
                            behind.append(load)
            front = behind
        for name in self.instances:
            if not is_tree_cell(name):
                units.setdefault(name, {("ports", None): 1.0})

        # Clock tree cells by sinks
        sinks = {}

        def tree_sinks(name):
            if name in sinks:
                return sinks[name]
            counts = collections.Counter()
            for net in self.outputs(name):
                for load, pin in self.loads[net]:
                    counts.update(tree_sinks(load) if is_tree_cell(load) else units[load])
            sinks[name] = counts
            return counts

        sys.setrecursionlimit(10000)
        for name in self.instances:
            if is_tree_cell(name):
                counts = tree_sinks(name)
                total = sum(counts.values())
                units[name] = {unit: count / total for unit, count in counts.items()} if total else {("ports", None): 1.0}
        return units

    def clock_root(self, net):
        """Clock gate, multiplexer or port at the root of a clock net."""
        while net in self.driver:
            name = self.driver[net]
            cell = self.instances[name][0]
            if cell.startswith("ICG") or re.search(r"\.u_mux_\w+\.u_mux$", name):
                return name
            if not is_tree_cell(name):
                return name
            net = self.instances[name][1]["A"][0]
        return net

    def clock_net(self, name):
        for pin in CLOCK_PINS:
            if pin in self.instances[name][1]:
                return self.instances[name][1][pin][0]
        return None


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def table(headers, rows, aligns=None):
    """reStructuredText simple table, numbers right-aligned. A row of None
    leaves a blank line before the totals."""
    aligns = aligns or ["<"] + [">"] * (len(headers) - 1)
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *[row for row in rows if row])]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(f"{str(cell):{align}{width}}" for cell, align, width in zip(cells, aligns, widths)).rstrip()

    lines = [rule, line(headers), rule]
    for row in rows:
        lines.append("" if row is None else line(row))
    lines.append(rule)
    return "\n".join(lines)


def mw(value, places=3):
    return f"{value:.{places}f}"


def uw(value):
    return f"{value * 1e3:,.1f}"


def percent(part, whole, places=1):
    return f"{100.0 * part / whole:.{places}f}" if whole else "-"


def print_block(title, source, text):
    print(f".. {title}: generated by scripts/power_by_unit.py from {source}")
    print()
    print(text)
    print()


def main():
    parser = argparse.ArgumentParser(description="Power tables from the sign-off's instance power table.")
    parser.add_argument("instances", help="instances.tsv of the sign-off's power run")
    parser.add_argument("--report", required=True, help="the sign-off's report.json")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--netlist", required=True, help="flat netlist of the same layout")
    parser.add_argument("--access", help="log of make macro-access on the same case")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files of the macros")
    parser.add_argument("--run", required=True, help="name of the run, for the captions")
    arguments = parser.parse_args()

    rows = read_instances(arguments.instances)
    with open(arguments.report) as report:
        figures = json.load(report)["figures"]
    with open(arguments.limits, "rb") as limits:
        fixed = tomllib.load(limits)["power"]["macro_mw"]
    netlist = Netlist(read_netlist(arguments.netlist))
    missing = [row["name"] for row in rows if row["name"] not in netlist.instances]
    if missing:
        sys.exit(f"{len(missing)} instances of the power table are not in the netlist, first {missing[0]}")
    units = netlist.units()
    source = f"run {arguments.run}"

    # Kinds against the sign-off's groups
    by_kind = collections.defaultdict(lambda: collections.Counter())
    for row in rows:
        row["kind"] = kind_of(row["name"], row["cell"])
        entry = by_kind[row["kind"]]
        entry["cells"] += 1
        for field in ("internal", "switching", "leakage", "total"):
            entry[field] += row[field]
    fixed_total = sum(fixed[row["cell"]] for row in rows if row["kind"] == "macro")
    lines = []
    for kind, label in KINDS:
        entry = by_kind[kind]
        lines.append([label, f"{entry['cells']:,}", mw(entry["internal"]), mw(entry["switching"]),
                      mw(entry["leakage"]), mw(entry["total"])])
    lines.append(["Fixed macro figure of the limits", "", "", "", "", mw(fixed_total)])
    lines.append(None)
    total = sum(entry["total"] for entry in by_kind.values()) + fixed_total
    lines.append(["Total", f"{len(rows):,}", mw(sum(e["internal"] for e in by_kind.values())),
                  mw(sum(e["switching"] for e in by_kind.values())), mw(sum(e["leakage"] for e in by_kind.values())),
                  mw(total)])
    print_block("kinds", source, table(["Kind", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW"], lines))

    groups = collections.Counter()
    for kind, entry in by_kind.items():
        groups[GROUPS[kind]] += entry["total"]
    groups["macro"] += fixed_total
    lines = []
    for group, kinds in (("macro", "macros and their fixed figure"), ("sequential", "flops and latches"),
                         ("clock", "clock tree cells"), ("combinational", "hold and repair buffers, other")):
        reported = figures[f"{group}_power_mw"]
        lines.append([group.capitalize(), kinds, mw(groups[group]), mw(reported), f"{groups[group] - reported:+.4f}"])
    lines.append(None)
    lines.append(["Total", "", mw(total), mw(figures["power_mw"]), f"{total - figures['power_mw']:+.4f}"])
    print_block("groups", source, table(["Sign-off group", "Kinds", "Sum mW", "Sign-off mW", "Difference mW"], lines,
                                        ["<", "<", ">", ">", ">"]))

    # Units by kind
    kind_names = [kind for kind, label in KINDS if kind != "physical"] + ["fixed"]
    sums = collections.defaultdict(collections.Counter)
    stages = collections.defaultdict(collections.Counter)
    for row in rows:
        for (unit, stage), share in units[row["name"]].items():
            sums[unit][row["kind"]] += share * row["total"]
            if row["kind"] == "macro":
                sums[unit]["fixed"] += share * fixed[row["cell"]]
            if stage:
                stages[(unit, stage)][row["kind"]] += share * row["total"]
    lines = []
    for unit, label in UNITS:
        lines.append([label] + [mw(sums[unit][kind]) for kind in kind_names] + [mw(sum(sums[unit].values()))])
    lines.append(None)
    lines.append(["Total"] + [mw(sum(sums[unit][kind] for unit, label in UNITS)) for kind in kind_names] +
                 [mw(sum(sum(sums[unit].values()) for unit, label in UNITS))])
    print_block("units", source, table(["Unit", "Macros", "Flops", "Clock tree", "Buffers", "Other", "Fixed", "Total mW"],
                                       lines))

    lines = []
    for stage, label in CHAIN_STAGES + [(None, "Total")]:
        line = [label]
        for chain in ("u_chain0", "u_chain1"):
            keys = [(chain, stage)] if stage else [(chain, name) for name, label in CHAIN_STAGES]
            entry = sum((stages[key] for key in keys), collections.Counter())
            line += [mw(entry["sequential"]), mw(entry["clock"]), mw(sum(entry.values()))]
        if stage is None:
            lines.append(None)
        lines.append(line)
    print_block("stages", source, table(["Stage", "Chain 0 flops", "Clock tree", "Total mW", "Chain 1 flops", "Clock tree",
                                         "Total mW"], lines))

    if not arguments.access:
        return
    access = read_access(arguments.access)
    run_ns = access["run_ns"]
    clocks = access["clocks"]
    power = {row["name"]: row for row in rows}
    source = f"run {arguments.run} and make macro-access"

    # Macro clock pins
    energies = {}
    for path in arguments.liberty:
        cell = re.sub(r"\.lib$", "", path.rsplit("/", 1)[-1])
        energies[cell] = clock_pin_energy(path)
    lines = []
    sums = collections.Counter()
    for name, counts in access["macros"].items():
        row = power[name]
        if row["cell"] not in energies:
            sys.exit(f"no Liberty given for {row['cell']}")
        cycle_pj = sum(energies[row["cell"]])
        accesses = counts["reads"] + counts["writes"]
        entry = {"reads": counts["reads"], "writes": counts["writes"], "accesses": accesses,
                 "pin": cycle_pj * clocks["clk_qtr"] / run_ns, "internal": row["internal"],
                 "gated": cycle_pj * accesses / run_ns}
        entry["saving"] = entry["internal"] - entry["gated"]
        sums.update(entry)
        lines.append([name.replace(".u_macro", ""), entry["reads"], entry["writes"], percent(accesses, clocks["clk_qtr"]),
                      mw(entry["pin"], 4), mw(entry["internal"], 4), mw(entry["gated"], 4), mw(entry["saving"], 4)])
    lines.append(None)
    lines.append(["Total", sums["reads"], sums["writes"], percent(sums["accesses"], 10 * clocks["clk_qtr"]),
                  mw(sums["pin"], 4), mw(sums["internal"], 4), mw(sums["gated"], 4), mw(sums["saving"], 4)])
    print_block("macros", source, table(["Macro", "Reads", "Writes", "Access %", "Clock pin mW", "Internal mW",
                                         "Gated mW", "Saving mW"], lines))
    saved_macros = sums["saving"]

    # Gate cost from the chains' own clk_qtr gates
    qtr_gates = [power[name]["total"] for name in power if re.match(r"u_clkgen\.u_gate_chain\d_qtr\.", name)]
    gate_qtr = max(qtr_gates)
    frequency = {"clk_qtr": clocks["clk_qtr"] / run_ns, "clk_mac": clocks["clk_mac"] / run_ns}
    gate_cost = {clock: gate_qtr * frequency[clock] / frequency["clk_qtr"] for clock in frequency}

    # Registers that hold
    leaf_sinks = collections.Counter()
    for name in netlist.instances:
        net = netlist.clock_net(name)
        if net and net in netlist.driver:
            leaf_sinks[netlist.driver[net]] += 1
    lines = []
    plan = [("One gate on each macro clock", 10, gate_cost["clk_qtr"] * 10, saved_macros - gate_cost["clk_qtr"] * 10)]
    for key, label, pattern, clock in REGISTER_GROUPS:
        counts = access["groups"][key]
        flops = [name for name in power if re.match(pattern, name) and power[name]["kind"] == "sequential"]
        internal = sum(power[name]["internal"] for name in flops)
        leaf = 0.0
        for name in flops:
            driver = netlist.driver.get(netlist.clock_net(name))
            if driver and is_tree_cell(driver):
                leaf += power[driver]["total"] / leaf_sinks[driver]
        saving = (internal + leaf) * (1.0 - counts["enabled"] / counts["edges"]) - gate_cost[clock]
        lines.append([label, len(flops), clock, counts["edges"], counts["enabled"], counts["changed"],
                      percent(counts["changed"], counts["edges"], 2), uw(internal), uw(leaf), uw(saving)])
        if saving * 1e3 >= PLAN_THRESHOLD_UW:
            plan.append((label, 1, gate_cost[clock], saving))
    print_block("registers", source, table(["Group", "Flops", "Clock", "Edges", "Enabled", "Changed", "Changed %",
                                            "Flops uW", "Leaves uW", "Saving uW"], lines))

    # Chain clocks
    energy_flop = sum(power[name]["internal"] for name in power
                      if name.startswith("u_config.") and power[name]["kind"] == "sequential")
    config_flops = sum(1 for name in power if name.startswith("u_config.") and power[name]["kind"] == "sequential")
    cycle_fj = energy_flop / config_flops * run_ns / clocks["clk_qtr"] * 1e3
    edges_per_qtr = {"dac": 4, "half": 2, "qtr": 1}
    chain_sinks = collections.Counter()
    chain_tree = collections.Counter()
    for name, (cell, pins) in netlist.instances.items():
        net = netlist.clock_net(name)
        if net and not is_tree_cell(name) and power[name]["kind"] == "sequential":
            root = netlist.clock_root(net)
            match = re.match(r"u_clkgen\.u_gate_chain(\d)_(\w+)\.", root)
            if match:
                chain_sinks[(int(match.group(1)), match.group(2))] += 1
        if is_tree_cell(name):
            match = re.match(r"u_clkgen\.u_gate_chain(\d)_(\w+)\.", netlist.clock_root(pins["A"][0]))
            if match:
                chain_tree[(int(match.group(1)), match.group(2))] += power[name]["total"]
    lines = []
    for chain, counts in sorted(access["chains"].items()):
        per_qtr_pj = 0.0
        for domain, ratio in edges_per_qtr.items():
            edges = counts[f"clk_{domain}"]
            tree_pj = chain_tree[(chain, domain)] * run_ns / edges if edges else 0.0
            per_qtr_pj += ratio * (chain_sinks[(chain, domain)] * cycle_fj * 1e-3 + tree_pj)
        off = clocks["clk_qtr"] - counts["clk_qtr"]
        lines.append([f"Chain {chain}", sum(chain_sinks[(chain, domain)] for domain in edges_per_qtr),
                      counts["clk_qtr"], counts["flush"], counts["serving"], counts["drain"], counts["armed"], off,
                      mw(per_qtr_pj * clocks["clk_qtr"] / run_ns), mw(per_qtr_pj * off / run_ns),
                      mw(per_qtr_pj * counts["armed"] / run_ns)])
    print_block("chains", f"{source}; {cycle_fj:.2f} fJ a flop and clock cycle",
                table(["Chain", "Flops", "Clocked", "Flush", "Serving", "Drain", "Armed", "Stopped", "Always on mW",
                       "Stop saves mW", "Armed costs mW"], lines))

    # Plan
    lines = []
    for label, gates, cost, saving in plan:
        lines.append([label, gates, uw(cost), mw(saving), "yes" if label in TAKEN else "no"])
    taken = [item for item in plan if item[0] in TAKEN]
    saved = sum(item[3] for item in taken)
    lines.append(None)
    lines.append(["Release 1.3 at sign-off", "", "", mw(figures["power_mw"]), ""])
    lines.append(["Estimate with the gates taken", sum(item[1] for item in taken), "", mw(figures["power_mw"] - saved), ""])
    lines.append(["Goal", "", "", mw(GOAL_MW, 1), ""])
    print_block("plan", source, table(["Item", "Gates", "Gates uW", "Saving mW", "Taken"], lines))


if __name__ == "__main__":
    main()
