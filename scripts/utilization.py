#!/usr/bin/env python3
"""Utilization of the core by cells, taps and macros"""

import argparse
import sys

import design_files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-pct", type=float, help="highest utilization that leaves room to route")
    parser.add_argument("--figure", default="utilization_pct", help="name of the printed figure")
    args = parser.parse_args()

    # Read the views
    print(f"utilization: reading {args.def_file}")
    try:
        cells, sites = design_files.read_lefs(args.lef)
        layout = design_files.Def(args.def_file)
        x_low, y_low, x_high, y_high = layout.core_box(sites)
    except (OSError, design_files.ReadError) as error:
        design_files.fail("utilization", error)
    core = (x_high - x_low) * (y_high - y_low)

    # Add up the areas by kind, leaving fill and decap out
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill and decap": 0.0}
    for name, (master, _) in layout.components.items():
        if master not in cells:
            design_files.fail("utilization", f"{name} is a {master}, which no LEF defines")
        cell = cells[master]
        kind = {"BLOCK": "macros", "CORE WELLTAP": "taps", "CORE SPACER": "fill and decap"}.get(cell["class"], "cells")
        areas[kind] += cell["width"] * cell["height"]
    if areas["cells"] == 0 or areas["macros"] == 0:
        design_files.fail("utilization", "no standard cells or no macros in the DEF")

    # Report
    print(f"  core {x_high - x_low:.3f} x {y_high - y_low:.3f} um, {core:.1f} um2")
    for kind, area in areas.items():
        print(f"  {kind:<15} {area:10.1f} um2")
    used = areas["cells"] + areas["taps"] + areas["macros"]
    share = 100.0 * used / core
    print(f"FIGURE {args.figure} {share:.2f}")
    print(f"FIGURE core_area_um2 {core:.1f}")
    if args.max_pct is None:
        print(f"utilization: {share:.2f}% (cells, taps and macros over the core), no limit at this stage")
        return 0
    verdict = "PASS" if share <= args.max_pct else "FAIL"
    print(f"utilization: {verdict}, {share:.2f}% (cells, taps and macros over the core), limit at most {args.max_pct:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
