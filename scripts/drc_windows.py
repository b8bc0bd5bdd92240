#!/usr/bin/env python3
"""Windows of the die that the sign-off's DRC drew"""

import argparse
import csv
import glob
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
CUT_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)]


def window_place(path, pitch_x, pitch_y, columns, rows):
    """Column and row of a drawn window, from the routing cuts it holds."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    region = db.Region()
    for layer in CUT_LAYERS:
        index = layout.find_layer(db.LayerInfo(*layer))
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index))
    if region.is_empty():
        raise ValueError(f"{path} holds no cut to place it by")
    box = region.bbox().to_dtype(layout.dbu)
    if box.width() > pitch_x + 2.5 or box.height() > pitch_y + 2.5:
        raise ValueError(f"{path}: the cuts span {box}, more than one window")
    column = min(columns - 1, int(box.center().x // pitch_x))
    row = min(rows - 1, int(box.center().y // pitch_y))
    return column, row, box


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def contents(def_path, boxes, sizes):
    """Cells, macros and pins of the DEF in each box, by kind."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = {box: {} for box in boxes}

    def count(point, kind, extent=(0, 0)):
        for box in boxes:
            x, y = point
            if x + extent[0] > box[0] and x < box[2] and y + extent[1] > box[1] and y < box[3]:
                found[box][kind] = found[box].get(kind, 0) + 1

    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+)[^;]*?\( (-?\d+) (-?\d+) \)", section, re.M):
        if master.startswith("fakeram"):
            kind = f"memory {master}"
            if master not in sizes:
                raise ValueError(f"no macro LEF gives the size of {master}")
            extent = sizes[master]
        elif master.startswith(("FILLER", "DECAP")):
            kind, extent = "filler cells", (0.5, 0.27)
        elif master.startswith("TAPCELL"):
            kind, extent = "tap cells", (0.2, 0.27)
        else:
            kind, extent = "logic cells", (0.5, 0.27)
        count((int(x) / units, int(y) / units), kind, extent)
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for name, x, y in re.findall(r"^\s*- (\S+) \+ NET[^;]*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.M | re.S):
        count((int(x) / units, int(y) / units), "supply pins" if name in ("VDD", "VSS") else "signal pins")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the layout")
    parser.add_argument("--gds", required=True, help="the layout's GDS, for the wiring in each window")
    parser.add_argument("--macros", nargs="*", default=[], help="macro LEFs, for the memories' sizes")
    parser.add_argument("--csv", required=True, help="windows that each run drew")
    parser.add_argument("runs", nargs="+", help="sign-off DRC folders, as SEED=PATH")
    args = parser.parse_args()

    # Read the die and its window grid
    text = open(args.def_file).read(20000)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    width, height = die[2] - die[0], die[3] - die[1]
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    pitch_x, pitch_y = width / columns, height / rows
    print(f"drc_windows: die {width:.3f} x {height:.3f} um, {columns} x {rows} = {columns * rows} windows of {pitch_x:.3f} x {pitch_y:.3f} um")

    # Place every window of every run
    drawn = {}
    failures = 0
    with open(args.csv, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["seed", "window", "column", "row", "x1", "y1", "x2", "y2"])
        for run in args.runs:
            seed, _, folder = run.partition("=")
            paths = sorted(glob.glob(os.path.join(folder, "window*.gds")), key=lambda path: int(re.search(r"(\d+)\.gds$", path).group(1)))
            if not paths:
                print(f"MISS {folder} holds no window")
                failures += 1
                continue
            places = set()
            for path in paths:
                try:
                    column, row, box = window_place(path, pitch_x, pitch_y, columns, rows)
                except ValueError as error:
                    print(f"MISS {error}")
                    failures += 1
                    continue
                places.add((column, row))
                drawn.setdefault((column, row), []).append(seed)
                writer.writerow([seed, os.path.basename(path), column, row,
                                 f"{column * pitch_x:.3f}", f"{row * pitch_y:.3f}", f"{(column + 1) * pitch_x:.3f}", f"{(row + 1) * pitch_y:.3f}"])
            new = sum(1 for place in places if drawn[place] == [seed])
            print(f"drc_windows: seed {seed} drew {len(paths)} windows at {len(places)} places, {new} new, {len(drawn)} of {columns * rows} so far")
    print(f"drc_windows: wrote {args.csv}")

    # Draw the map, north at the top
    for row in reversed(range(rows)):
        line = "".join(str(min(9, len(drawn.get((column, row), [])))) if (column, row) in drawn else "." for column in range(columns))
        print(f"drc_windows: row {row:2d} {line}")

    # List the windows never drawn, with what they hold
    missing = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in drawn]
    boxes = [(column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y) for column, row in missing]
    held = contents(args.def_file, boxes, macro_sizes(args.macros))

    # Count the routed wires and vias of the top cell in each
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    for box in boxes:
        search = db.DBox(*box).to_itype(layout.dbu)
        wires = vias = 0
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype != 0 or not 19 <= info.layer <= 90:
                continue
            if info.layer % 10 == 0 or info.layer == 19:
                wires += sum(1 for _ in top.shapes(index).each_touching(search))
        vias = sum(1 for instance in top.each_touching_inst(search) if instance.cell.name.startswith("VIA"))
        if wires:
            held[box]["routed wires"] = wires
        if vias:
            held[box]["vias"] = vias
    for (column, row), box in zip(missing, boxes):
        what = ", ".join(f"{count} {kind}" for kind, count in sorted(held[box].items())) or "nothing placed"
        print(f"drc_windows: never drawn: column {column} row {row} ({box[0]:.1f}, {box[1]:.1f}; {box[2]:.1f}, {box[3]:.1f}) holds {what}")
    print(f"FIGURE drc_windows_drawn {len(drawn)}")
    print(f"FIGURE drc_windows_never_drawn {len(missing)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
