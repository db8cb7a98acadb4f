#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# marked_picture.py : picture of the final layout with marked cells
# ---------------------------------------------------------------------------
"""Draws the placed cells of a final DEF in grey and a square mark around
each cell whose name matches a pattern, in that pattern's colour."""

import argparse
import fnmatch
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_picture import def_components, lef_sizes, placed_boxes  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--mark", action="append", required=True, help="PATTERN:RRGGBB")
    parser.add_argument("--size", type=float, default=3.0, help="side of a mark in um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=960)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    units, die, cells = def_components(args.def_file)
    marks = [(pattern, int(colour, 16)) for pattern, colour in (mark.rsplit(":", 1) for mark in args.mark)]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("top")
    cell_layer = layout.layer(1, 0)
    die_layer = layout.layer(2, 0)
    mark_layers = [layout.layer(10 + index, 0) for index in range(len(marks))]
    top.shapes(die_layer).insert(db.Box(die[0], die[1], die[2], die[3]))
    counts = [0] * len(marks)
    half = int(round(args.size * units / 2))
    for name, box in placed_boxes(cells, sizes, units):
        top.shapes(cell_layer).insert(box)
        for index, (pattern, _) in enumerate(marks):
            if fnmatch.fnmatchcase(name, pattern):
                centre = box.center()
                top.shapes(mark_layers[index]).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
                counts[index] += 1
                break
    for (pattern, _), count in zip(marks, counts):
        if count == 0:
            raise SystemExit(f"no cell matches {pattern} in {args.def_file}")
        print(f"{pattern}: {count} cells marked")

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.max_hier()
    styles = [(cell_layer, 0x606060, 0x606060, False), (die_layer, 0x000000, 0xffffff, True)]
    styles += [(layer, colour, colour, False) for layer, (_, colour) in zip(mark_layers, marks)]
    for layer, fill, frame, transparent in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.transparent = transparent
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    frame = db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units).enlarged(2, 2)
    height = int(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.out, args.width, height, 0, 0, 0, frame, False)


if __name__ == "__main__":
    main()
