#!/usr/bin/env python3
"""Setup path classes"""

import argparse
import csv
import re
import sys

# (class, start pattern, end pattern), first match wins
CLASSES = [
    ("counters", r"u_control_port\.g_counter", r"u_control_port\.g_counter"),
    ("lane partial products", r"u_lane\.factor_q", r"u_lane\.product_(low|high)_q"),
    ("operand broadcast", r"u_mac_array\.(operand_q|groups\[\d+\]\.values)", r"u_lane\.product_(low|high)_q"),
    ("accumulation loop", r"u_mac_array\.(a_first|lanes)", r"u_lane\.acc_q"),
    ("bank read to the lanes", r"u_bank|u_macro", r"u_lane\."),
    ("drain and reduction", r"u_mac_array\.(d_last|d_stage|d_shape|lanes\[\d+\]\.u_lane\.(drain|acc_q))", r"u_scale_unit\.sum|u_output_formatter"),
    ("wider reduction", r"u_scale_unit\.(sum_[ab]|partial|t_join|mask|v_)", r"u_scale_unit\.(t_biased|partial)"),
    ("operands of each lane", r".", r"u_scale_unit\.operand\["),
    ("look-ahead buffer", r"u_scale_unit\.", r"u_scale_unit\.(wq_hold|stage_|hold_valid|weigh_element)"),
    ("scale unit", r"u_scale_unit\.", r"u_scale_unit\."),
    ("sequencer", r"u_sequencer\.", r"u_sequencer\."),
    ("output formatter", r"u_output_formatter\.", r"u_output_formatter\."),
    ("charge queue to its memory", r"u_charge_queue", r"u_charge_queue"),
    ("clock-gate enables", r".", r"u_cell/ENA|/SE$"),
    ("port paths", r"^[a-z_]+(\[\d+\])?$", r"."),
    ("port paths", r".", r"^[a-z_]+(\[\d+\])?$"),
]


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description="Count failing setup ends by path class; an end of no class fails")
    parser.add_argument("table", help="ends table of scripts/timing_ends.tcl")
    parser.add_argument("--worst", help="write the worst end of each class to this file")
    args = parser.parse_args()
    classes = {}
    unknown = []
    with open(args.table) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        name = classify(row["start"], row["end"])
        if name is None:
            unknown.append(row)
            continue
        entry = classes.setdefault(name, {"ends": 0, "worst": float("inf"), "depth": 0})
        entry["ends"] += 1
        if float(row["slack_ps"]) < entry["worst"]:
            entry["worst"] = float(row["slack_ps"])
            entry["row"] = row
        entry["depth"] += int(row["depth"])
    print(f"{'class':30s} {'ends':>5s} {'worst ps':>9s} {'mean depth':>11s}")
    for name, entry in sorted(classes.items(), key=lambda item: item[1]["worst"]):
        print(f"{name:30s} {entry['ends']:5d} {entry['worst']:9.1f} {entry['depth'] / entry['ends']:11.1f}")
    print(f"{'all':30s} {len(rows):5d}")
    if args.worst:
        with open(args.worst, "w") as out:
            for name, entry in sorted(classes.items(), key=lambda item: item[1]["worst"]):
                out.write(f"{name}\t{entry['row']['start']}\t{entry['row']['end']}\n")
    for row in unknown:
        print(f"path_classes: no class for {row['start']} -> {row['end']} ({row['slack_ps']} ps)")
    if unknown:
        sys.exit(f"path_classes: {len(unknown)} ends fit no class")


if __name__ == "__main__":
    main()
