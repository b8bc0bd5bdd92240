#!/usr/bin/env python3
"""Share of flip-flops behind a clock gate"""

import argparse
import collections
import re
import sys

import design_files

FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
TREE_CELL = re.compile(r"^(BUF|HB\d|INV|CKINV)")


def clock_root(net, drivers, instances):
    """Follow a clock net up through buffers and inverters to a clock gate, a port or other logic."""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            return "undriven" if not net.startswith("const:") else "constant"
        if driver[0] == "port":
            return "port " + driver[1]
        if driver[0] == "assign":
            net = driver[1]
            continue
        _, name, pin = driver
        master, pins = instances[name]
        if CLOCK_GATE.match(master) and pin == "GCLK":
            return "gate"
        if not TREE_CELL.match(master):
            return "cell " + master
        net = pins["A"][0]
    return "loop"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--min-pct", type=float, default=85.0)
    args = parser.parse_args()

    # Read the views
    print(f"gated-share: reading {args.netlist}")
    try:
        cells, _ = design_files.read_lefs(args.lef)
        netlist = design_files.Netlist(args.netlist)
        drivers = netlist.drivers(cells)
    except (OSError, design_files.ReadError) as error:
        design_files.fail("gated-share", error)
    print(f"gated-share: {len(netlist.instances)} instances in {netlist.module}")

    # Trace every flop's clock pin
    roots = collections.Counter()
    masters = collections.Counter()
    ungated = collections.defaultdict(list)
    for name, (master, pins) in sorted(netlist.instances.items()):
        if not FLOP.match(master):
            continue
        masters[master] += 1
        if len(pins.get("CLK", [])) != 1:
            design_files.fail("gated-share", f"flop {name} ({master}) has no clock connection")
        root = clock_root(pins["CLK"][0], drivers, netlist.instances)
        roots[root] += 1
        if root != "gate":
            ungated[root].append(name)
    flops = sum(masters.values())
    if flops == 0:
        design_files.fail("gated-share", "no flip-flops in the netlist")

    # Report
    for master, count in sorted(masters.items()):
        print(f"  {master:<26} {count:6d}")
    for root, count in roots.most_common():
        print(f"  clocked from {root:<24} {count:6d}")
    for root, names in sorted(ungated.items()):
        shown = ", ".join(names[:6]) + (", ..." if len(names) > 6 else "")
        print(f"  ungated ({root}): {shown}")
    share = 100.0 * roots["gate"] / flops
    print(f"FIGURE gated_share_pct {share:.2f}")
    print(f"FIGURE gated_flops {roots['gate']}")
    print(f"FIGURE flops {flops}")
    if share >= args.min_pct:
        print(f"gated-share: PASS, {share:.2f}% of {flops} flops behind a clock gate, limit at least {args.min_pct:g}%")
        return 0
    print(f"gated-share: FAIL, {share:.2f}% of {flops} flops behind a clock gate, limit at least {args.min_pct:g}%")
    return 1


if __name__ == "__main__":
    sys.exit(main())
