#!/usr/bin/env python3
"""Planted seam fault for the seam checks"""

import argparse
import re
import sys

import klayout.db as db

# M5 wires on the first track at the west edge and on the last track at the east edge
WIRE_WIDTH = 0.024
EAST_INSET = 0.006


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--y", type=float, default=10.0, help="um of the wires' lower end")
    parser.add_argument("--length", type=float, default=1.0)
    parser.add_argument("--out-gds", required=True)
    parser.add_argument("--out-def", required=True)
    args = parser.parse_args()

    # Place one M5 wire from x = 0 and one ending 0.006 um inside the east edge
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    metal = layout.layer(db.LayerInfo(50, 0))
    boundary = layout.find_layer(db.LayerInfo(235, 0))
    width = db.Region(top.shapes(boundary)).bbox().width() * dbu
    wires = {
        "seam_plant_west": db.DBox(0, args.y, WIRE_WIDTH, args.y + args.length),
        "seam_plant_east": db.DBox(width - EAST_INSET - WIRE_WIDTH, args.y, width - EAST_INSET, args.y + args.length),
    }

    # Refuse a place where the wires would touch the layout's own M5
    for name, box in wires.items():
        region = db.Region(top.begin_shapes_rec_touching(metal, box.enlarged(0.1, 0.1).to_itype(dbu)))
        if not region.is_empty():
            print(f"seam_plant: M5 of the layout lies within 0.1 um of {name} at {box}")
            return 1
        top.shapes(metal).insert(box.to_itype(dbu))
        print(f"seam_plant: {name} on M5 at ({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f})")
    layout.write(args.out_gds)

    # Add the wires to the DEF as two nets of their own
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = re.search(r"^NETS (\d+) ;", text, re.M)
    end = text.find("\nEND NETS")
    if not found or end < 0:
        print(f"seam_plant: {args.def_file} has no NETS section")
        return 1
    lines = ""
    for name, box in wires.items():
        x = round((box.left + box.right) / 2 * units)
        y1 = round((box.bottom + WIRE_WIDTH / 2) * units)
        y2 = round((box.top - WIRE_WIDTH / 2) * units)
        lines += f"\n- {name}\n  + ROUTED M5 ( {x} {y1} ) ( * {y2} ) ;"
    text = text[:found.start()] + f"NETS {int(found.group(1)) + len(wires)} ;" + text[found.end():end] + lines + text[end:]
    open(args.out_def, "w").write(text)
    print(f"seam_plant: wrote {args.out_gds} and {args.out_def}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
