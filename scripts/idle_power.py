#!/usr/bin/env python3
"""Idle against workload standard-cell power"""

import argparse
import json
import sys


def cell_power(path):
    """Standard-cell power in mW from one report.json of the power check."""
    print(f"idle-power: reading {path}")
    try:
        report = json.load(open(path))
        check = report["checks"]["power"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise ValueError(f"{path}: no power check in the report ({error})")
    if check.get("status") != "pass":
        texts = [item.get("text", "") for item in check.get("items", []) if item.get("status") != "pass"]
        raise ValueError(f"{path}: the power check ended '{check.get('status')}' {texts[:3]}")
    # A check's figures are entries with a value
    figures = {name: entry.get("value") for name, entry in check.get("figures", {}).items() if isinstance(entry, dict)}
    missing = [name for name in ("power_mw", "macro_power_mw") if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise ValueError(f"{path}: no figure {', '.join(missing)}")
    total, macros = figures["power_mw"], figures["macro_power_mw"]
    if total <= 0 or macros < 0 or macros >= total:
        raise ValueError(f"{path}: power_mw {total} and macro_power_mw {macros} leave no cell power")
    print(f"  power {total:.4f} mW, macros {macros:.4f} mW, cells {total - macros:.4f} mW")
    return total - macros, report.get("inputs", {})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("workload_report")
    parser.add_argument("idle_report")
    parser.add_argument("--max-pct", type=float, default=15.0)
    parser.add_argument("--max-workload-mw", type=float, default=None)
    args = parser.parse_args()

    try:
        workload, workload_inputs = cell_power(args.workload_report)
        idle, idle_inputs = cell_power(args.idle_report)
    except ValueError as error:
        print(f"idle-power: cannot run: {error}")
        return 2

    # Both runs must have read the same layout, constraints and sources
    differ = sorted(name for name in set(workload_inputs) & set(idle_inputs) if workload_inputs[name] != idle_inputs[name])
    if differ or not workload_inputs or set(workload_inputs) != set(idle_inputs):
        print(f"idle-power: cannot run: the two reports come from different inputs {differ[:5]}")
        return 2

    share = 100.0 * idle / workload
    print(f"FIGURE workload_cell_power_mw {workload:.4f}")
    print(f"FIGURE idle_cell_power_mw {idle:.4f}")
    print(f"FIGURE idle_power_pct {share:.2f}")
    verdict = "PASS" if share <= args.max_pct else "FAIL"
    print(f"idle-power: {verdict}, idle standard-cell power is {share:.2f}% of the workload's, limit at most {args.max_pct:g}%")
    if args.max_workload_mw is not None:
        within = workload <= args.max_workload_mw
        print(f"idle-power: {'PASS' if within else 'FAIL'}, workload standard-cell power {workload:.2f} mW, limit at most {args.max_workload_mw:g} mW")
        if not within:
            verdict = "FAIL"
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
