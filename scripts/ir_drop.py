#!/usr/bin/env python3
"""Static drop of each rail against a tighter limit"""

import argparse
import json
import re
import sys


def read_drops(path, level):
    """Worst static drop in % of each rail, and the check's overall figure, from a sign-off report.json."""
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise ValueError(f"cannot read {path}: {error}")
    if level and report.get("name") != level:
        raise ValueError(f"{path}: the report is of level {report.get('name')}, not of {level}")
    try:
        check = report["checks"]["ir"]
    except (KeyError, TypeError):
        raise ValueError(f"{path}: the report holds no ir check")
    if check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{path}: the ir check ended '{check.get('status')}'")
    rails = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        value = re.match(r"\s*([\d.]+) %", item.get("text", ""))
        if not value:
            raise ValueError(f"{path}: cannot read the drop of item {name}: '{item.get('text', '')[:60]}'")
        rails[name.split("/", 1)[1]] = float(value.group(1))
    figure = check.get("figures", {}).get("ir_drop_pct", {})
    overall = figure.get("value") if isinstance(figure, dict) else None
    if not rails or not isinstance(overall, (int, float)):
        raise ValueError(f"{path}: the ir check has no drop/ items or no figure ir_drop_pct")
    return rails, overall


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run that includes the ir check")
    parser.add_argument("--max-pct", type=float, required=True)
    parser.add_argument("--grade", help="core_clk period in ps, added to the figure names")
    parser.add_argument("--level", help="name of the sign-off level that the report must be of")
    args = parser.parse_args()
    label = f"ir-drop-{args.grade}" if args.grade else "ir-drop"
    suffix = f"_{args.grade}" if args.grade else ""

    print(f"{label}: reading {args.report}")
    try:
        rails, overall = read_drops(args.report, args.level)
    except ValueError as error:
        print(f"{label}: cannot run: {error}")
        return 2

    # Report
    print(f"FIGURE ir_drop_pct{suffix} {overall:.4f}")
    for rail, drop in sorted(rails.items()):
        print(f"FIGURE ir_drop_{rail.lower()}_pct{suffix} {drop:.4f}")

    # Judge every rail and the overall figure
    misses = [f"{rail} {drop:.4f}%" for rail, drop in sorted(rails.items()) if drop > args.max_pct]
    if overall > args.max_pct:
        misses.append(f"ir_drop_pct {overall:.4f}%")
    if misses:
        print(f"{label}: FAIL, static drop over {args.max_pct:g}%: {', '.join(misses)}")
        return 1
    print(f"{label}: PASS, static drop of {', '.join(sorted(rails))} at most {max(rails.values()):.4f}%, "
          f"limit at most {args.max_pct:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
