#!/usr/bin/env python3
"""Design file of the 1.25 GHz grade"""

import argparse
import json
import sys

PERIOD_NS = 0.800


def graded(design):
    design = json.loads(json.dumps(design))
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        sys.exit("grade_design: design.json has no single core_clk entry")
    clocks[0]["period_ns"] = PERIOD_NS
    clocks[0]["target_ns"] = PERIOD_NS
    runs = []
    for run in design["bench"]["plusargs"]:
        if "+period_ns=" in run:
            sys.exit(f"grade_design: run '{run}' already sets a period")
        runs.append(f"{run} +period_ns={PERIOD_NS:.3f}")
    design["bench"]["plusargs"] = runs
    return design


def main():
    parser = argparse.ArgumentParser(description="Write design_1250.json from design.json with core_clk and every bench run at 0.800 ns")
    parser.add_argument("--source", default="design.json")
    parser.add_argument("--out", default="design_1250.json")
    parser.add_argument("--check", action="store_true", help="fail unless --out equals what would be written")
    args = parser.parse_args()
    with open(args.source) as handle:
        text = json.dumps(graded(json.load(handle)), indent=2) + "\n"
    if args.check:
        try:
            with open(args.out) as handle:
                current = handle.read()
        except OSError as error:
            sys.exit(f"grade_design: FAIL, cannot read {args.out}: {error}")
        if current != text:
            sys.exit(f"grade_design: FAIL, {args.out} differs from what {args.source} gives; run scripts/grade_design.py")
        print(f"grade_design: {args.out} is current")
        return
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"grade_design: wrote {args.out}")


if __name__ == "__main__":
    main()
