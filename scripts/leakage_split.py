#!/usr/bin/env python3
# Standard-cell leakage by threshold voltage and by class
import argparse
import collections
import fnmatch
import json
import os
import re
import sys

VOLTAGES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
MASTER = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL)$")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")

# First match wins, so spares and the clock network go ahead of flops and buffers
CLASSES = (
    ("spares", ["spare_*"], None),
    ("taps", ["TAP_*", "PHY_*"], re.compile(r"^(TAPCELL|FILLER|DECAP)")),
    ("clock", ["clkbuf_*", "clkinv_*", "clkload*", "clone_*", "*_clock_buffer"], re.compile(r"^ICG")),
    ("scan_enable", ["scan_en_tree_*"], None),
    ("flops", [], FLOP),
    ("buffers", ["hold*", "eco_hold*", "rebuffer*", "split*", "wire*", "max_length*", "load_slew*", "max_cap*",
                 "input[0-9]*", "output[0-9]*", "eco_*"], None),
)
LABELS = {
    "flops": "flops and latches",
    "clock": "clock tree and clock gates",
    "scan_enable": "scan enable tree",
    "logic": "logic",
    "buffers": "hold, repair and port buffers",
    "spares": "spare cells",
    "taps": "taps and end caps",
}
ORDER = ("flops", "clock", "scan_enable", "logic", "buffers", "spares", "taps")


def fail(message):
    print(f"leakage-split: cannot run: {message}")
    sys.exit(2)


def class_of(name, master):
    for label, patterns, masters in CLASSES:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return label
        if masters and masters.match(master):
            return label
    return "logic"


def read_report(path):
    try:
        check = json.load(open(path))["checks"]["power"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no power check ({error})")
    if check.get("status") != "pass":
        fail(f"{path}: the power check ended '{check.get('status')}'")
    figures = {key: entry.get("value") for key, entry in check.get("figures", {}).items() if isinstance(entry, dict)}
    totals = [item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"]
    corner = re.search(r"corner (\w+)$", totals[0]) if len(totals) == 1 else None
    if not corner or not isinstance(figures.get("leakage_power_mw"), (int, float)):
        fail(f"{path}: no corner in the item 'total', or no figure leakage_power_mw")
    return corner.group(1), figures["leakage_power_mw"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a sign-off power run; power/instances.tsv is read beside it")
    parser.add_argument("--suffix", default="", help="added to each figure name")
    parser.add_argument("--max-mw", type=float, help="most standard-cell leakage allowed")
    args = parser.parse_args()

    corner, reported_mw = read_report(args.report)
    table = os.path.join(os.path.dirname(args.report), "power", "instances.tsv")
    print(f"leakage-split: reading {table} (corner {corner})")
    leakage = collections.defaultdict(float)
    counts = collections.Counter()
    macros = 0.0
    total = 0.0
    try:
        handle = open(table)
    except OSError as error:
        fail(str(error))
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
            fail(f"{table}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, master, watts = fields[0].lstrip("\\"), fields[1], float(fields[4])
            except (IndexError, ValueError):
                fail(f"{table}:{number}: cannot read '{line.strip()}'")
            total += watts
            match = MASTER.match(master)
            if not match:
                if master.startswith("fakeram"):
                    macros += watts
                    continue
                fail(f"{table}:{number}: {master} is neither a kit cell nor a memory")
            voltage = VOLTAGES[match.group(2)]
            group = class_of(name, match.group(1))
            leakage[group, voltage] += watts
            counts[group, voltage] += 1

    # The instances must add up to the run's own figure
    if abs(1000 * total - reported_mw) > 0.001 * max(reported_mw, 1e-9) + 1e-6:
        fail(f"instances add up to {1000 * total:.4f} mW, the run reports {reported_mw:.4f} mW")

    cells_mw = 1000 * sum(leakage.values())
    print(f"leakage at {corner}: {reported_mw:.4f} mW in all, memories {1000 * macros:.4f} mW, standard cells {cells_mw:.4f} mW")
    voltages = [v for v in ("SLVT", "LVT", "RVT") if any(key[1] == v for key in counts)]
    print(f"  {'class':32s}" + "".join(f"{v + ' cells':>12s}{v + ' uW':>10s}" for v in voltages) + f"{'uW':>10s}{'share':>8s}")
    for group in ORDER:
        row = sum(leakage[group, v] for v in voltages)
        print(f"  {LABELS[group]:32s}" + "".join(f"{counts[group, v]:12d}{1e6 * leakage[group, v]:10.2f}" for v in voltages)
              + f"{1e6 * row:10.2f}{100 * 1000 * row / cells_mw if cells_mw else 0:7.1f}%")
        print(f"FIGURE leakage_{group}_mw{args.suffix} {1000 * row:.5f}")
    for voltage in voltages:
        part = sum(leakage[g, voltage] for g in ORDER)
        cells = sum(counts[g, voltage] for g in ORDER)
        print(f"  {voltage}: {cells} cells, {1000 * part:.4f} mW ({100 * 1000 * part / cells_mw:.1f}%)")
        print(f"FIGURE leakage_{voltage.lower()}_mw{args.suffix} {1000 * part:.5f}")
    print(f"FIGURE leakage_cells_mw{args.suffix} {cells_mw:.5f}")
    print(f"FIGURE leakage_memories_mw{args.suffix} {1000 * macros:.5f}")
    if args.max_mw is not None:
        verdict = "PASS" if cells_mw <= args.max_mw else "FAIL"
        print(f"leakage-split: {verdict}, standard-cell leakage at {corner} {cells_mw:.4f} mW, limit at most {args.max_mw:g} mW")
        return 0 if verdict == "PASS" else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
