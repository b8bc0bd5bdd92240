#!/usr/bin/env python3
"""Cell census of the final layout"""

import argparse
import collections
import fnmatch
import re
import sys

import design_files

LEFT_OUT = ("FILLER*", "TAPCELL*", "fakeram*")
SPARE = "spare_*"
TIE = "TIE*"
ECO_LINES = ("cells inserted", "cells resized", "cells removed", "cells moved")
LIMITS = (
    ("routed_cells", "max_cells"),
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
    """Components as {name: master} and nets as {name: [(owner, pin)]}, read line by line."""
    components = {}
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
                    else:
                        nets[name] = connections(statement[2:], path, at, name)
    for section, found in (("COMPONENTS", components), ("NETS", nets)):
        if section not in declared:
            raise design_files.ReadError(f"{path}: no {section} section")
        if len(found) != declared[section]:
            raise design_files.ReadError(f"{path}: {section} says {declared[section]}, read {len(found)}")
    return components, nets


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--eco-report", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--hold-pattern", action="append", help="name pattern of hold repair cells, repeatable")
    parser.add_argument("--max-cells", type=int, default=44000)
    parser.add_argument("--max-hold", type=int, default=2500)
    parser.add_argument("--max-hold-scan-in", type=int, default=400)
    parser.add_argument("--max-eco", type=int, default=50)
    parser.add_argument("--max-spares-used", type=int, default=40)
    parser.add_argument("--baseline", help="census log whose figures replace the limits, so that any growth fails")
    args = parser.parse_args()
    hold_patterns = args.hold_pattern or ["hold*", "eco_hold*"]

    # Read the views
    print(f"cell-census: reading {args.def_file} and {args.eco_report}")
    try:
        cells, _ = design_files.read_lefs(args.lef)
        components, nets = read_def(args.def_file)
        eco = read_eco(args.eco_report)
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
    figures = {
        "routed_cells": len(routed),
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
            earlier = dict(re.findall(r"(?m)^FIGURE (\w+) (\d+)$", open(args.baseline).read()))
        except OSError as error:
            design_files.fail("cell-census", error)
        missing = [figure for figure in limits if figure not in earlier]
        if missing:
            design_files.fail("cell-census", f"{args.baseline} has no figure {missing[0]}")
        limits = {figure: int(earlier[figure]) for figure in limits}
        print(f"cell-census: limits are the figures of {args.baseline}")
    misses = [f"{figure} {figures[figure]} over {limit}" for figure, limit in limits.items() if figures[figure] > limit]
    summary = ", ".join(f"{figure} {figures[figure]} (limit {limit})" for figure, limit in limits.items())
    if misses:
        print(f"cell-census: FAIL, {'; '.join(misses)}")
        return 1
    print(f"cell-census: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
