#!/usr/bin/env python3
"""Cell census of the final layout"""

import argparse
import collections
import fnmatch
import re
import sys

import design_files

LEFT_OUT = ("FILLER*", "TAPCELL*", "fakeram*")
FILLER = "FILLER*"
PLACED = ("PLACED", "FIXED", "COVER")
SPARE = "spare_*"
TIE = "TIE*"
ECO_LINES = ("cells inserted", "cells resized", "cells removed", "cells moved")
LIMITS = (
    ("routed_cells", "max_cells"),
    ("standard_cell_area_um2", "max_area_um2"),
    ("hold_buffers", "max_hold"),
    ("hold_buffers_scan_in", "max_hold_scan_in"),
    ("eco_changed_cells", "max_eco"),
    ("spares_used", "max_spares_used"),
)


def statements(lines, path, end):
    """Yield the words of each statement up to its semicolon, until the END line of the section."""
    words = []
    start = None
    for number, line in lines:
        if not words and line.strip() == end:
            return
        for word in line.split():
            start = start or number
            if word.endswith(";"):
                if word != ";":
                    words.append(word[:-1])
                yield start, words
                words = []
                start = None
            else:
                words.append(word)
    raise design_files.ReadError(f"{path}: ends inside the section before '{end}'")


def read_def(path):
    """Components as {name: master}, the placed ones, and nets as {name: [(owner, pin)]}, read line by line."""
    components = {}
    placed = set()
    nets = {}
    declared = {}
    with open(path) as file:
        lines = enumerate(file, 1)
        for number, line in lines:
            words = line.split()
            if len(words) == 3 and words[0] in ("COMPONENTS", "NETS") and words[2] == ";":
                section = words[0]
                if section in declared:
                    raise design_files.ReadError(f"{path}:{number}: a second {section} section")
                declared[section] = int(words[1])
                for at, statement in statements(lines, path, "END " + section):
                    if len(statement) < 2 or statement[0] != "-":
                        raise design_files.ReadError(f"{path}:{at}: cannot read {section.lower()} entry: {' '.join(statement)[:80]}")
                    name = design_files.unescape(statement[1])
                    if section == "COMPONENTS":
                        if len(statement) < 3 or statement[2] == "+":
                            raise design_files.ReadError(f"{path}:{at}: component {name} has no master")
                        components[name] = statement[2]
                        if any(before == "+" and word in PLACED for before, word in zip(statement, statement[1:])):
                            placed.add(name)
                    else:
                        nets[name] = connections(statement[2:], path, at, name)
    for section, found in (("COMPONENTS", components), ("NETS", nets)):
        if section not in declared:
            raise design_files.ReadError(f"{path}: no {section} section")
        if len(found) != declared[section]:
            raise design_files.ReadError(f"{path}: {section} says {declared[section]}, read {len(found)}")
    return components, placed, nets


def connections(words, path, number, net):
    """The ( owner pin ) pairs that open a net entry, before its first option."""
    found = []
    at = 0
    while at < len(words) and words[at] != "+":
        if words[at] != "(":
            raise design_files.ReadError(f"{path}:{number}: cannot read the pins of net {net} at '{words[at]}'")
        close = words.index(")", at) if ")" in words[at:] else -1
        inside = words[at + 1:close]
        if close < 0 or len(inside) not in (2, 4) or (len(inside) == 4 and inside[2:] != ["+", "SYNTHESIZED"]):
            raise design_files.ReadError(f"{path}:{number}: cannot read a pin of net {net}: {' '.join(words[at:at + 6])}")
        found.append((design_files.unescape(inside[0]), inside[1]))
        at = close + 1
    return found


def read_eco(path):
    """The four change counts of the ECO report, each on exactly one line."""
    counts = {}
    listed = collections.Counter()
    for line in open(path):
        match = re.match(r"^(cells \w+)\s+(\d+)\s*$", line)
        if match and match.group(1) in ECO_LINES:
            if match.group(1) in counts:
                raise design_files.ReadError(f"{path}: '{match.group(1)}' twice")
            counts[match.group(1)] = int(match.group(2))
        words = line.split()
        if words and words[0] in ("inserted", "resized", "removed", "moved"):
            listed["cells " + words[0]] += 1
    missing = [label for label in ECO_LINES if label not in counts]
    if missing:
        raise design_files.ReadError(f"{path}: no line '{missing[0]}'")
    for label in ECO_LINES:
        if listed[label] != counts[label]:
            raise design_files.ReadError(f"{path}: '{label}' says {counts[label]}, but {listed[label]} cells are listed")
    return counts


def spare_plan(clusters, mix, tie, tie_inputs, cells):
    """Masters and counts that each cluster must hold, tie cells taken one per tie_inputs inputs as placed."""
    if len(clusters) % 3 or len(mix) % 2:
        raise design_files.ReadError("spare clusters come as name x y, and the mix as master count")
    plan = collections.Counter()
    load = tie_inputs
    for master, count in zip(mix[::2], mix[1::2]):
        if master not in cells or not count.isdigit():
            raise design_files.ReadError(f"cannot read the spare mix at '{master} {count}'")
        inputs = sum(1 for pin, direction in cells[master]["pins"].items() if direction == "INPUT" and pin != "CLK")
        for _ in range(int(count)):
            if load + inputs > tie_inputs:
                plan[tie] += 1
                load = 0
            plan[master] += 1
            load += inputs
    return clusters[::3], plan


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--eco-report", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--hold-pattern", action="append", help="name pattern of hold repair cells, repeatable")
    parser.add_argument("--max-cells", type=int, default=46000)
    parser.add_argument("--max-area-um2", type=float, default=7826.0)
    parser.add_argument("--max-hold", type=int, default=2500)
    parser.add_argument("--max-hold-scan-in", type=int, default=400)
    parser.add_argument("--max-eco", type=int, default=50)
    parser.add_argument("--max-spares-used", type=int, default=40)
    parser.add_argument("--spare-cells", type=int, required=True, help="spares that must be placed, tie cells included")
    parser.add_argument("--spare-clusters", nargs="+", required=True, help="name x y of each cluster")
    parser.add_argument("--spare-mix", nargs="+", required=True, help="master and count of each cluster's spares")
    parser.add_argument("--spare-tie", required=True)
    parser.add_argument("--spare-tie-inputs", type=int, required=True)
    parser.add_argument("--baseline", help="census log whose figures replace the limits, so that any growth fails")
    args = parser.parse_args()
    hold_patterns = args.hold_pattern or ["hold*", "eco_hold*"]

    # Read the views
    print(f"cell-census: reading {args.def_file} and {args.eco_report}")
    try:
        cells, _ = design_files.read_lefs(args.lef)
        components, placed, nets = read_def(args.def_file)
        eco = read_eco(args.eco_report)
        cluster_names, plan = spare_plan(args.spare_clusters, args.spare_mix, args.spare_tie, args.spare_tie_inputs, cells)
    except (OSError, design_files.ReadError) as error:
        design_files.fail("cell-census", error)
    print(f"cell-census: {len(components)} components and {len(nets)} nets")
    for name, master in components.items():
        if master not in cells:
            design_files.fail("cell-census", f"{name} is a {master}, which no LEF defines")

    # Count the cells that routing serves
    routed = [name for name, master in components.items() if not any(fnmatch.fnmatchcase(master, pattern) for pattern in LEFT_OUT)]
    hold = {name for name in routed if any(fnmatch.fnmatchcase(name, pattern) for pattern in hold_patterns)}
    spares = collections.Counter(components[name] for name in routed if fnmatch.fnmatchcase(name, SPARE))

    # Add up the standard-cell area as the place stage reports it, taps and spares in, fill and macros out
    area = sum(cells[master]["width"] * cells[master]["height"] for master in components.values()
               if cells[master]["class"] != "BLOCK" and not fnmatch.fnmatchcase(master, FILLER))

    # Sort the placed spares into their clusters, which spares.tcl names spare_<cluster>_<kind>_<index>
    clustered = {cluster: collections.Counter() for cluster in cluster_names}
    spare_misses = []
    for name in sorted(name for name in routed if fnmatch.fnmatchcase(name, SPARE)):
        owners = [cluster for cluster in cluster_names if name.startswith(f"spare_{cluster}_")]
        if not owners:
            spare_misses.append(f"{name} is in no cluster")
        elif name not in placed:
            spare_misses.append(f"{name} is not placed")
        else:
            clustered[max(owners, key=len)][components[name]] += 1
    for cluster, found in clustered.items():
        short = [f"{plan[master] - found[master]} {master}" for master in plan if found[master] < plan[master]]
        extra = [f"{found[master] - plan[master]} {master}" for master in found if found[master] > plan[master]]
        if short:
            spare_misses.append(f"cluster {cluster} lacks {', '.join(short)}")
        if extra:
            spare_misses.append(f"cluster {cluster} has {', '.join(extra)} over its mix")

    # Find what each hold cell drives
    loads = {}
    for terms in nets.values():
        for owner, pin in terms:
            if owner in hold and cells[components[owner]]["pins"].get(pin) == "OUTPUT":
                loads[owner] = [term for term in terms if term != (owner, pin)]
    undriving = sorted(hold - loads.keys())

    def is_scan_in(owner, pin):
        return owner != "PIN" and pin == "SI" and components[owner].startswith("SDF")

    def is_data(owner, pin):
        if owner == "PIN":
            return False
        master = components[owner]
        return (re.match(r"(DFF|SDF)", master) and pin == "D") or cells[master]["class"] == "BLOCK"

    # Sort the hold cells by their loads: scan inputs first, then data pins, then other hold cells
    split = collections.Counter()
    for name in hold:
        terms = loads.get(name, [])
        if any(is_scan_in(*term) for term in terms):
            split["scan inputs"] += 1
        elif any(is_data(*term) for term in terms):
            split["data pins"] += 1
        elif any(owner in hold for owner, _ in terms):
            split["other hold cells"] += 1
        else:
            split["other"] += 1

    # Follow chains of hold cells down to scan inputs, depth first
    reaches = {}
    for start in hold:
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            terms = loads.get(name, [])
            following = [owner for owner, _ in terms if owner in hold]
            if done:
                reaches[name] = any(is_scan_in(*term) for term in terms) or any(reaches[owner] for owner in following)
                continue
            if name in reaches:
                continue
            reaches[name] = None
            stack.append((name, True))
            for owner in following:
                if owner in reaches and reaches[owner] is None:
                    design_files.fail("cell-census", f"hold cells {name} and {owner} form a loop")
                if owner not in reaches:
                    stack.append((owner, False))
    scan_in = sum(1 for name in hold if reaches[name])

    # A spare is in use once a signal net other than a tie net or its own clock joins it to another pin
    spare_names = {name for name in routed if fnmatch.fnmatchcase(name, SPARE)}
    ties = {name for name in spare_names if fnmatch.fnmatchcase(components[name], TIE)}
    used = set()
    for terms in nets.values():
        if len(terms) < 2:
            continue
        if any(owner in ties for owner, _ in terms):
            if any(owner not in spare_names for owner, _ in terms):
                used |= {owner for owner, _ in terms if owner in ties}
            continue
        used |= {owner for owner, pin in terms if owner in spare_names and pin != "CLK"}
    eco_changed = sum(eco.values())

    # Report
    for label in ("scan inputs", "data pins", "other hold cells", "other"):
        print(f"  hold cells driving {label:<18} {split[label]:6d}")
    if undriving:
        print(f"  hold cells driving nothing: {len(undriving)}, such as {', '.join(undriving[:3])}")
    print(f"  spare cells by master")
    for master, count in sorted(spares.items()):
        print(f"    {master:<26} {count:6d}")
    for label in ECO_LINES:
        print(f"  ECO {label:<18} {eco[label]:6d}")
    for name in sorted(used):
        print(f"  spare in use: {name} ({components[name]})")
    print(f"  spare clusters {len(cluster_names)}, each of {sum(plan.values())} cells "
          f"({sum(count for master, count in plan.items() if master != args.spare_tie)} spares and {plan[args.spare_tie]} tie cells)")
    figures = {
        "routed_cells": len(routed),
        "standard_cell_area_um2": round(area, 1),
        "hold_buffers": len(hold),
        "hold_buffers_scan_in": scan_in,
        "spare_cells": sum(spares.values()),
        "eco_changed_cells": eco_changed,
        "spares_used": len(used),
    }
    for name, value in figures.items():
        print(f"FIGURE {name} {value}")

    # Judge against the limits, or against an earlier census
    limits = {figure: getattr(args, option) for figure, option in LIMITS}
    if args.baseline:
        try:
            earlier = dict(re.findall(r"(?m)^FIGURE (\w+) ([\d.]+)$", open(args.baseline).read()))
        except OSError as error:
            design_files.fail("cell-census", error)
        missing = [figure for figure in limits if figure not in earlier]
        if missing:
            design_files.fail("cell-census", f"{args.baseline} has no figure {missing[0]}")
        limits = {figure: float(earlier[figure]) for figure in limits}
        print(f"cell-census: limits are the figures of {args.baseline}")
    misses = [f"{figure} {figures[figure]} over {limit:g}" for figure, limit in limits.items() if figures[figure] > limit]
    if figures["spare_cells"] != args.spare_cells:
        misses.append(f"spare_cells {figures['spare_cells']}, exactly {args.spare_cells} wanted")
    misses += spare_misses
    summary = ", ".join(f"{figure} {figures[figure]} (limit {limit:g})" for figure, limit in limits.items())
    summary += f", spare_cells {figures['spare_cells']} (exactly {args.spare_cells}) with every cluster full"
    if misses:
        print(f"cell-census: FAIL, {'; '.join(misses)}")
        return 1
    print(f"cell-census: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
