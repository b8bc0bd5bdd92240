#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells."""

import argparse
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        for line in open(path):
            found = re.match(r"\s*MACRO (\S+)", line)
            if found:
                names.add(found.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files with the cells' layouts")
    parser.add_argument("--allow-empty", default="^$", help="pattern of cells that may stay without a layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()

    # Read the DEF with the kit's layer map; the LEF paths are given here because the
    # technology file counts its own from the DEF's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.dbu = technology.dbu
    print(f"stream_gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.top_cell()
    top.name = args.top

    # Read the cell layouts
    cells = db.Layout()
    for path in args.gds:
        print(f"stream_gds: reading {path}")
        cells.read(path)

    # Replace each cell's abstract with its layout
    masters = lef_macros(args.lef[1:])
    allow_empty = re.compile(args.allow_empty)
    replaced = 0
    empty = []
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in masters:
            continue
        source = cells.cell(cell.name)
        cell.clear()
        if source is not None:
            cell.copy_tree(source)
            replaced += 1
        elif allow_empty.search(cell.name):
            empty.append(cell.name)
        else:
            missing.append(cell.name)
    print(f"stream_gds: {replaced} cells from their layouts, {len(empty)} left empty: {', '.join(sorted(empty))}")
    if missing:
        print(f"stream_gds: no layout for {', '.join(sorted(missing))}")
        sys.exit(1)

    # Stop on a top cell that lost its wiring
    wired = sum(1 for _ in top.each_shape(layout.find_layer(db.LayerInfo(20, 0)))) if layout.find_layer(db.LayerInfo(20, 0)) is not None else 0
    if wired == 0:
        print("stream_gds: the top cell has no M2 wiring")
        sys.exit(1)

    # Write no dates, so that the same layout streams to the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"stream_gds: wrote {args.out} ({top.name}, {len(list(top.each_inst()))} instances, {wired} M2 shapes)")


if __name__ == "__main__":
    main()
