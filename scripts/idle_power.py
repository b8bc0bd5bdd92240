#!/usr/bin/env python3
"""Idle against workload standard-cell power"""

import argparse
import json
import re
import sys


def cell_power(path, label, grade, corner=None):
    """Standard-cell power in mW from one report.json of the power check."""
    print(f"{label}: reading {path}")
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
    # Take the period from the check's own item, so that a run at the other grade cannot pass as this one
    if grade:
        texts = [item.get("text", "") for item in check.get("items", []) if item.get("name") == "period/core_clk"]
        period = re.search(r"runs core_clk at ([\d.]+) ns", texts[0]) if len(texts) == 1 else None
        if not period:
            raise ValueError(f"{path}: no single item period/core_clk that gives the run's period")
        if abs(1000 * float(period.group(1)) - float(grade)) > 0.5:
            raise ValueError(f"{path}: the run clocks core_clk at {period.group(1)} ns, not at {grade} ps")
    # Likewise the corner, from the item that gives the total
    if corner:
        texts = [item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"]
        found = re.search(r"corner (\w+)$", texts[0]) if len(texts) == 1 else None
        if not found or found.group(1) != corner:
            raise ValueError(f"{path}: the run is not at corner {corner} ({texts[:1]})")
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
    parser.add_argument("--max-idle-mw", type=float, default=None)
    parser.add_argument("--fwd-off-report", help="report.json of the workload run with FWD_OFF at 1")
    parser.add_argument("--min-saving-mw", type=float, default=None,
                        help="least cell power that FWD_OFF at 1 must save against the workload")
    parser.add_argument("--grade", help="core_clk period in ps, added to the figure names")
    parser.add_argument("--corner", help="corner that every run must be at; added to the figure names unless TT")
    args = parser.parse_args()
    label = f"idle-power-{args.grade}" if args.grade else "idle-power"
    suffix = f"_{args.grade}" if args.grade else ""
    if args.corner and args.corner != "TT":
        label += f" at {args.corner}"
        suffix += f"_{args.corner}"
    if (args.fwd_off_report is None) != (args.min_saving_mw is None):
        print(f"{label}: cannot run: --fwd-off-report and --min-saving-mw go together")
        return 2

    try:
        workload, workload_inputs = cell_power(args.workload_report, label, args.grade, args.corner)
        idle, idle_inputs = cell_power(args.idle_report, label, args.grade, args.corner)
        others = [(args.idle_report, idle_inputs)]
        if args.fwd_off_report:
            fwd_off, fwd_off_inputs = cell_power(args.fwd_off_report, label, args.grade, args.corner)
            others.append((args.fwd_off_report, fwd_off_inputs))
    except ValueError as error:
        print(f"{label}: cannot run: {error}")
        return 2

    # Every run must have read the same layout, constraints and sources
    for path, inputs in others:
        differ = sorted(name for name in set(workload_inputs) & set(inputs) if workload_inputs[name] != inputs[name])
        if differ or not workload_inputs or set(workload_inputs) != set(inputs):
            print(f"{label}: cannot run: {path} and the workload come from different inputs {differ[:5]}")
            return 2

    share = 100.0 * idle / workload
    print(f"FIGURE workload_cell_power_mw{suffix} {workload:.4f}")
    print(f"FIGURE idle_cell_power_mw{suffix} {idle:.4f}")
    print(f"FIGURE idle_power_pct{suffix} {share:.2f}")
    verdict = "PASS" if share <= args.max_pct else "FAIL"
    print(f"{label}: {verdict}, idle standard-cell power is {share:.2f}% of the workload's, limit at most {args.max_pct:g}%")
    if args.max_idle_mw is not None:
        within = idle <= args.max_idle_mw
        print(f"{label}: {'PASS' if within else 'FAIL'}, idle standard-cell power {idle:.2f} mW, limit at most {args.max_idle_mw:g} mW")
        if not within:
            verdict = "FAIL"
    if args.max_workload_mw is not None:
        within = workload <= args.max_workload_mw
        print(f"{label}: {'PASS' if within else 'FAIL'}, workload standard-cell power {workload:.2f} mW, limit at most {args.max_workload_mw:g} mW")
        if not within:
            verdict = "FAIL"
    if args.fwd_off_report:
        saving = workload - fwd_off
        print(f"FIGURE fwd_off_cell_power_mw{suffix} {fwd_off:.4f}")
        print(f"FIGURE fwd_off_saving_mw{suffix} {saving:.4f}")
        enough = saving >= args.min_saving_mw
        print(f"{label}: {'PASS' if enough else 'FAIL'}, FWD_OFF at 1 saves {saving:.3f} mW of standard-cell power "
              f"({workload:.3f} against {fwd_off:.3f} mW), limit at least {args.min_saving_mw:g} mW")
        if not enough:
            verdict = "FAIL"
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
