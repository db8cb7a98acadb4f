#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gds_layers.py : layer by layer comparison of two GDS layouts
# ---------------------------------------------------------------------------

import argparse
import inspect
import os
import re
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from functools import partial

import klayout.db as db

VIA_PREFIX = "VIA"
MASK_LIMIT = 10000

PROBE_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN probe ;
UNITS DISTANCE MICRONS {units} ;
DIEAREA ( 0 0 ) ( 1000 1000 ) ;
REGIONS 1 ;
    - region_0 ( 0 0 ) ( 100 100 ) + TYPE FENCE ;
END REGIONS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 0 0 ) ( 100 100 ) ;
END BLOCKAGES
END DESIGN
"""


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Layer names of the kit
# ---------------------------------------------------------------------------

def layer_names(technology_file, lef_files):
    """GDS layer and datatype to name, as the flow's DEF reader assigns them."""
    if not os.path.isfile(technology_file):
        raise CheckError(f"no technology file {technology_file}")
    technology = db.Technology()
    technology.load(technology_file)
    names = {}

    # Names of the DEF reader's layer map
    options = technology.load_layout_options
    config = options.lefdef_config
    for line in config.layer_map.to_string().splitlines():
        match = re.match(r"^\s*(\S+)\s*:\s*(\d+)/(\d+)\s*$", line)
        if not match:
            raise CheckError(f"unparsed layer map entry '{line}' in {technology_file}")
        names.setdefault((int(match[2]), int(match[3])), match[1])

    # Names of the layer properties, such as "11 / 0 Active drawing"
    properties = os.path.join(os.path.dirname(os.path.abspath(technology_file)), technology.layer_properties_file)
    if not os.path.isfile(properties):
        raise CheckError(f"no layer properties file {properties}")
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = re.match(r"^(\d+)/(\d+)", entry.findtext("source", ""))
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name", "")).split()
        if not source or not words:
            continue
        purpose = " ".join(words[1:])
        name = words[0] if purpose in ("", "drawing") else f"{words[0]}.{purpose.upper()}"
        names.setdefault((int(source[1]), int(source[2])), name)

    # Layers that the DEF reader numbers itself
    # Placement blockages and regions have a name in the technology but no
    # number. The reader gives them numbers that depend on the layers of the
    # LEF files it has read, so a small DEF is read through the same options
    # and LEF files as the GDS writer's.
    for path in lef_files:
        if not os.path.isfile(path):
            raise CheckError(f"no LEF file {path}")
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    with tempfile.TemporaryDirectory() as folder:
        probe = os.path.join(folder, "probe.def")
        with open(probe, "w") as file:
            file.write(PROBE_DEF.format(units=round(1 / technology.dbu)))
        layout = db.Layout()
        layout.dbu = technology.dbu
        layout.read(probe, options)
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layer = (info.layer, info.datatype)
            if names.get(layer, info.name) != info.name:
                raise CheckError(f"the DEF reader puts {info.name} on {number(layer)}, the kit's {names[layer]}, "
                                 "without the GDS writer's LEF files")
            names[layer] = info.name
    return names


def number(layer):
    return f"{layer[0]}/{layer[1]}"


# ---------------------------------------------------------------------------
# Layouts
# ---------------------------------------------------------------------------

def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"no GDS file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path} is not readable: {error}") from None
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{path} has no cell {top_name}")
    return layout, top


def gds_layer(info):
    return (info.layer, info.datatype)


def region(boxes):
    result = db.Region()
    for box in boxes:
        result.insert(box)
    return result


class Differences:
    """Shapes, vias and cells that differ between two layouts, from their top cells down."""

    def __init__(self, layouts, tops):
        self.layouts = layouts
        self.tops = tops
        self.shapes = defaultdict(lambda: ([], []))
        self.instances = ([], [])
        self.cells = set()
        self.vias = defaultdict(set)
        self.dbu = None
        self.cell = None
        self.layer = None
        self.errors = []
        self.one_sided = []

        # Whole hierarchy at zero tolerance
        # Properties carry the net and instance names, which leave the masks
        # as they are. A layer that only one side has is not compared shape by
        # shape, and is collected below.
        diff = db.LayoutDiff()
        diff.on_begin_cell = self.guarded(self.begin_cell)
        diff.on_begin_layer = self.guarded(self.begin_layer)
        diff.on_dbu_differs = self.guarded(self.dbu_differs)
        for side, letter in enumerate("ab"):
            for kind in ("box", "polygon", "path", "text", "edge", "edge_pair"):
                setattr(diff, f"on_{kind}_in_{letter}_only", self.guarded(partial(self.shape, side, kind)))
            setattr(diff, f"on_instance_in_{letter}_only", self.guarded(partial(self.instance, side)))
            setattr(diff, f"on_layer_in_{letter}_only", self.guarded(partial(self.one_side, side)))
        flags = db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.FlattenArrayInsts
        diff.compare(tops[0], tops[1], flags, 0)
        if self.errors:
            raise CheckError(f"the comparison stopped on {self.errors[0]!r}")

        for side, layer in self.one_sided:
            self.one_sided_layer(side, layer)
        for name, layers in self.vias.items():
            for side in (0, 1):
                self.via_placements(side, self.layouts[side].cell(name), layers)

    def guarded(self, function):
        # The comparison passes a callback as many arguments as it takes, and
        # loses an exception raised in it, so each one is kept and raised when
        # the comparison returns.
        def record(*arguments):
            try:
                function(*arguments)
            except Exception as error:
                self.errors.append(error)
        count = len(inspect.signature(function).parameters)
        return (lambda first: record(first),
                lambda first, second: record(first, second),
                lambda first, second, third: record(first, second, third))[count - 1]

    def begin_cell(self, first, second):
        self.cell = (first or second).name

    def begin_layer(self, info, first, second):
        self.layer = gds_layer(info)

    def dbu_differs(self, first, second):
        self.dbu = (first, second)

    def one_side(self, side, info):
        self.one_sided.append((side, gds_layer(info)))

    def shape(self, side, kind, shape, properties):
        if self.cell == self.tops[0].name:
            self.shapes[self.layer][side].append((1, shape.bbox(), kind))
        elif self.cell.startswith(VIA_PREFIX):
            self.vias[self.cell].add(self.layer)
        else:
            self.cells.add(self.cell)

    def instance(self, side, instance, properties):
        layout = self.layouts[side]
        cell = layout.cell(instance.cell_index)
        if self.cell != self.tops[0].name:
            self.cells.add(self.cell)
        elif cell.name.startswith(VIA_PREFIX):
            self.via(side, cell, instance)
        else:
            for trans in instance.each_cplx_trans():
                self.instances[side].append((cell.name, str(trans)))

    def via(self, side, cell, instance, layers=None):
        layout = self.layouts[side]
        for index in layout.layer_indexes():
            layer = gds_layer(layout.get_info(index))
            count = cell.shapes(index).size()
            if count and (layers is None or layer in layers):
                box = cell.bbox(index)
                self.shapes[layer][side].extend((count, box.transformed(trans), "via")
                                                for trans in instance.each_cplx_trans())

    def via_placements(self, side, cell, layers=None):
        if cell is None:
            return
        for parent in cell.each_parent_inst():
            if parent.parent_cell_index() == self.tops[side].cell_index():
                self.via(side, cell, parent.child_inst().cell_inst, layers)

    def one_sided_layer(self, side, layer):
        layout = self.layouts[side]
        index = layout.find_layer(*layer)
        top = self.tops[side]
        placed = set(top.called_cells()) | {top.cell_index()}
        for cell in layout.each_cell():
            if cell.shapes(index).is_empty() or cell.cell_index() not in placed:
                continue
            if cell.cell_index() == top.cell_index():
                self.shapes[layer][side].extend((1, shape.bbox(), "text" if shape.is_text() else "shape")
                                                for shape in cell.shapes(index).each())
            elif cell.name.startswith(VIA_PREFIX):
                self.via_placements(side, cell, {layer})
            else:
                self.cells.add(cell.name)


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def layer_region(layout, top, layer, window):
    index = layout.find_layer(layer[0], layer[1])
    if index is None:
        return db.Region()
    return db.Region(db.RecursiveShapeIterator(layout, top, index, window, False)) & window


def mask_equal(layouts, tops, layer, changes):
    """Whether the layer's merged geometry, cells included, is equal around the changed shapes.

    A new via's landing on M1 is a new shape, though it lies on the cell's
    own M1 pin and leaves the mask as it was.
    """
    if any(kind in ("text", "edge", "edge_pair") for side in changes for _, _, kind in side):
        return False
    window = region(box for side in changes for _, box, _ in side)
    window.merge()
    regions = [layer_region(layouts[side], tops[side], layer, window) for side in (0, 1)]
    return (regions[0] ^ regions[1]).is_empty()


def compare(arguments):
    started = time.time()
    names = layer_names(arguments.technology, arguments.lef)
    numbers = {}
    for layer, name in names.items():
        numbers.setdefault(name, set()).add(layer)
    faults = []

    # Planned layers
    allowed = set()
    for name in arguments.allow:
        if name not in numbers:
            faults.append(f"planned layer {name} is not a layer of the kit")
        else:
            allowed |= numbers[name]

    base, base_top = read_gds(arguments.base, arguments.top)
    eco, eco_top = read_gds(arguments.eco, arguments.top)
    layouts, tops = (base, eco), (base_top, eco_top)
    for layer in sorted({gds_layer(layout.get_info(index)) for layout in layouts for index in layout.layer_indexes()}):
        if layer not in names:
            faults.append(f"GDS layer {number(layer)} has no name in the kit")
    differences = Differences(layouts, tops)
    if differences.dbu:
        faults.append(f"database units differ: {differences.dbu[0]} and {differences.dbu[1]}")

    # Routing by layer
    rows = []
    for layer in sorted(differences.shapes):
        changes = differences.shapes[layer]
        name = names.get(layer, "?")
        # Masks are compared only for a few changed shapes, since the merge
        # of a large window takes minutes. A layer with more counts as changed.
        if layer in allowed:
            result = "planned"
        elif len(changes[0]) + len(changes[1]) <= MASK_LIMIT and mask_equal(layouts, tops, layer, changes):
            result = "mask equal"
        else:
            result = "changed"
            faults.append(f"{name} ({number(layer)}) is outside the planned layers and differs")
        removed, added = (sum(count for count, _, _ in side) for side in changes)
        rows.append((name, number(layer), removed, added, "yes" if layer in allowed else "no", result))

    # Cells and their places
    removed, added = (Counter(side) for side in differences.instances)
    removed, added = removed - added, added - removed
    if removed or added:
        first = min(removed or added)
        faults.append(f"cell instances differ: {sum(removed.values())} only in the base, {sum(added.values())} "
                      f"only in the ECO, first {first[0]} at {first[1]}")
    differ = sorted(differences.cells)
    if differ:
        faults.append(f"{len(differ)} placed cells differ in content, first {', '.join(differ[:3])}")
    vias = sorted(differences.vias)

    # Table
    lines = [f"Base     {arguments.base}",
             f"ECO      {arguments.eco}",
             f"Planned  {' '.join(arguments.allow) or '(none)'}",
             "",
             f"{'Layer':<14}{'GDS':<10}{'Removed':>10}{'Added':>10}  {'Planned':<9}Result"]
    lines += [f"{name:<14}{gds:<10}{lost:>10}{new:>10}  {planned:<9}{result}"
              for name, gds, lost, new, planned, result in rows]
    if not rows:
        lines.append("(no layer differs)")
    lines += ["",
              f"Cell instances  {sum(removed.values())} removed, {sum(added.values())} added",
              f"Placed cells    {len(differ)} differ in content",
              f"Via cells       {len(vias)} differ in content{': ' + ', '.join(vias) if vias else ''}"]
    planned = ", ".join(f"{row[0]} -{row[2]} +{row[3]}" for row in rows if row[5] == "planned")
    covered = ", ".join(row[0] for row in rows if row[5] == "mask equal")
    if faults:
        lines += [f"FAULT: {fault}" for fault in faults]
        verdict = f"FAIL: {faults[0]}" + (f" ({len(faults) - 1} more faults)" if len(faults) > 1 else "")
    elif rows:
        verdict = (f"PASS: only planned layers differ ({planned or 'none'})"
                   + (f", shapes of {covered} differ with their masks equal" if covered else "")
                   + ", base layers and cell instances equal")
    else:
        verdict = "PASS: no layer differs, base layers and cell instances equal"
    lines += [verdict, f"Run time {time.time() - started:.1f} s"]
    return lines, not faults


def main():
    parser = argparse.ArgumentParser(description="Compares the GDS of an ECO with its base, layer by layer.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", action="append", default=[], help="LEF files that the GDS writer read")
    parser.add_argument("--allow", nargs="*", default=[], metavar="LAYER")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    try:
        lines, passed = compare(arguments)
    except (CheckError, RuntimeError, OSError) as error:
        lines, passed = [f"FAIL: {error}"], False
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as file:
            file.write(text)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
