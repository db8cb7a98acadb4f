#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_picture.py : pictures of the ECO's cells in the final layout
# ---------------------------------------------------------------------------
"""Draws the placed cells of a final DEF, with the cells that are not in the
start list in red: the whole die, and the ECO's region with a margin."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay


def lef_sizes(paths):
    sizes, macro = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    outline = re.search(r"DIEAREA([^;]*);", text).group(1)
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", outline)]
    xs, ys = [x for x, _ in points], [y for _, y in points]
    die = [min(xs), min(ys), max(xs), max(ys)]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for entry in section.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            cells.append((name.replace("\\", ""), master, int(x), int(y), orient))
    return units, die, cells


def placed_boxes(cells, sizes, units):
    """Name and outline of every placed cell but fill and taps."""
    for name, master, x, y, orient in cells:
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        yield name, db.Box(x, y, x + int(round(width * units)), y + int(round(height * units)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    marks = parser.add_mutually_exclusive_group(required=True)
    marks.add_argument("--start-cells", help="cells of the start layout; the others are marked")
    marks.add_argument("--marked", help="CSV whose first column names the cells to mark, such as used spares")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--whole", required=True)
    parser.add_argument("--region", required=True)
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    if args.start_cells:
        start = {line.strip().replace("\\", "") for line in open(args.start_cells) if line.strip()}
    else:
        marked = {line.split(",")[0].strip() for line in open(args.marked)
                  if line.strip() and not line.startswith(("#", "spare,"))}
    sizes = lef_sizes(args.lef)
    units, die, cells = def_components(args.def_file)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("top")
    old_layer = layout.layer(1, 0)
    new_layer = layout.layer(2, 0)
    die_layer = layout.layer(3, 0)
    top.shapes(die_layer).insert(db.Box(die[0], die[1], die[2], die[3]))
    added = []
    for name, box in placed_boxes(cells, sizes, units):
        if (name in start) if args.start_cells else (name not in marked):
            top.shapes(old_layer).insert(box)
        else:
            top.shapes(new_layer).insert(box)
            added.append(box)
    if not added:
        raise SystemExit(f"no cell of the ECO in {args.def_file}")
    region = db.Box()
    for box in added:
        region += box
    region = region.enlarged(8 * units, 8 * units)
    print(f"cells of the ECO: {len(added)}, region {region.left / units:.2f} {region.bottom / units:.2f} "
          f"{region.right / units:.2f} {region.top / units:.2f} um")

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.max_hier()
    for layer, fill, frame in ((old_layer, 0x808080, 0xa0a0a0), (new_layer, 0xff2020, 0xff2020),
                               (die_layer, 0x000000, 0xffffff)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if layer != die_layer else 1
        properties.transparent = layer == die_layer
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.zoom_box(db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units))
    view.save_image(args.whole, args.width, int(args.width * (die[3] - die[1]) / (die[2] - die[0])))
    view.zoom_box(db.DBox(region.left / units, region.bottom / units, region.right / units, region.top / units))
    view.save_image(args.region, args.width, int(args.width * region.height() / region.width()))


if __name__ == "__main__":
    main()
