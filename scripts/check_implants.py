#!/usr/bin/env python3
# Implant layers of the abstract against the threshold voltages of the layout
import argparse
import re
import sys

import design_files

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract of the block")
    parser.add_argument("def_file", help="routed layout of the block")
    parser.add_argument("--drop-layer", nargs=2, metavar=("LAYER", "OUT"),
                        help="write a copy of the abstract without the blockage on LAYER, and stop")
    args = parser.parse_args()

    try:
        text = open(args.lef).read()
    except OSError as error:
        design_files.fail("implants", error)

    # Plant a missing blockage
    if args.drop_layer:
        layer, out = args.drop_layer
        planted, count = re.subn(rf"\n\s*LAYER {layer} ;\n(\s*RECT [^\n]*\n)*", "\n", text)
        if count == 0:
            design_files.fail("implants", f"{args.lef} blocks no {layer}")
        open(out, "w").write(planted)
        print(f"implants: {out} no longer blocks {layer}")
        return 0

    print(f"implants: reading {args.def_file} and {args.lef}")
    try:
        layout = design_files.Def(args.def_file)
    except (OSError, design_files.ReadError) as error:
        design_files.fail("implants", error)
    used = {}
    for name, (master, _) in layout.components.items():
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if match:
            used[FLAVOURS[match.group(1)]] = used.get(FLAVOURS[match.group(1)], 0) + 1
    if not used:
        design_files.fail("implants", f"{args.def_file} has no kit cells")

    blocked = set(re.findall(r"\bLAYER (\w+) ;", text))
    misses = []
    for flavour, count in sorted(used.items()):
        print(f"  {flavour:5s} {count:7d} cells")
        misses += [f"{count} {flavour} cells and no blockage on {layer}" for layer in (flavour + "N", flavour + "P")
                   if layer not in blocked]
    for miss in misses:
        print(f"MISS {miss}")
    print(f"FIGURE views_lef_implants \"{' '.join(sorted(used))}\"")
    verdict = "FAIL" if misses else "PASS"
    print(f"implants: {verdict}, the abstract blocks the implant layers of {', '.join(sorted(used))}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
