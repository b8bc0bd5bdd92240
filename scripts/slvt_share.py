#!/usr/bin/env python3
"""Share of SLVT cells among the placed logic cells"""

import argparse
import collections
import sys

import design_files

# Fill and decap cells are CORE SPACER, taps CORE WELLTAP
LEFT_OUT = ("CORE SPACER", "CORE WELLTAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-pct", type=float, default=35.0)
    args = parser.parse_args()

    # Read the views
    print(f"slvt-share: reading {args.def_file}")
    try:
        cells, _ = design_files.read_lefs(args.lef)
        layout = design_files.Def(args.def_file)
    except (OSError, design_files.ReadError) as error:
        design_files.fail("slvt-share", error)

    # Count logic cells by threshold voltage
    flavours = collections.Counter()
    left_out = collections.Counter()
    unplaced = 0
    for name, (master, status) in layout.components.items():
        if master not in cells:
            design_files.fail("slvt-share", f"{name} is a {master}, which no LEF defines")
        kind = cells[master]["class"]
        if kind == "BLOCK" or kind in LEFT_OUT:
            left_out[kind] += 1
            continue
        if not kind.startswith("CORE"):
            design_files.fail("slvt-share", f"{name} is a {master} of class {kind}")
        unplaced += status == "UNPLACED"
        flavours[master.rsplit("_", 1)[-1]] += 1
    logic = sum(flavours.values())
    if logic == 0:
        design_files.fail("slvt-share", "no logic cells in the DEF")
    if unplaced:
        design_files.fail("slvt-share", f"{unplaced} logic cells are not placed")

    # Report
    for flavour, count in sorted(flavours.items()):
        print(f"  {flavour:<4} {count:7d}")
    for kind, count in sorted(left_out.items()):
        print(f"  left out, {kind:<14} {count:7d}")
    share = 100.0 * flavours["SL"] / logic
    print(f"FIGURE slvt_share_pct {share:.2f}")
    print(f"FIGURE lvt_share_pct {100.0 * flavours['L'] / logic:.2f}")
    print(f"FIGURE rvt_share_pct {100.0 * flavours['R'] / logic:.2f}")
    print(f"FIGURE logic_cells {logic}")
    verdict = "PASS" if share <= args.max_pct else "FAIL"
    print(f"slvt-share: {verdict}, {flavours['SL']} SLVT of {logic} logic cells ({share:.2f}%), "
          f"fill, decap and tap cells left out, limit at most {args.max_pct:g}%; "
          f"LVT {flavours['L']}, RVT {flavours['R']}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
