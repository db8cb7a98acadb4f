# ---------------------------------------------------------------------------
# write_gds.py : routed DEF and cell layouts merged into GDS
# ---------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--empty", action="append", default=[], help="masters with no layout of their own")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF through the platform's layer map
    # The technology file names its LEFs relative to the DEF's folder; they
    # are given here in full, or the DEF's vias would be lost with a warning.
    technology = db.Technology()
    technology.load(args.technology)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL: the DEF has no cell {args.top}")

    # Cell views from LEF
    # Each placed master holds its LEF abstract after the DEF; it is emptied
    # and takes the kit's layout, read into the same layout by cell name.
    masters = {layout.cell(index).name for index in top.each_child_cell()}
    for name in masters:
        if not name.startswith("VIA") and name not in args.empty:
            layout.cell(name).clear()
    for path in args.gds:
        layout.read(path)

    # Masters left without layout
    missing = sorted(name for name in masters
                     if layout.cell(name).is_empty() and not name.startswith("VIA") and name not in args.empty)
    if missing:
        sys.exit(f"FAIL: {len(missing)} masters have no layout, first {missing[:5]}")

    # Cells that the placement does not use
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)

    layout.write(args.out)
    print(f"wrote {args.out}: {len(masters)} masters, top {args.top}")


if __name__ == "__main__":
    main()
