#!/usr/bin/env python3
"""Wires that a change moved, from the DEFs before and after"""

import argparse
import collections
import json
import re
import sys


def read_nets(path):
    """Each net's routed segments, as {name: Counter of (layer, text)}"""
    nets = {}
    inside = False
    name = None
    segments = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                inside = bool(words) and words[0] == "NETS"
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if words and words[0] == "-":
                name = words[1].replace("\\[", "[").replace("\\]", "]")
                segments = collections.Counter()
                nets[name] = segments
            text = line.strip()
            found = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*?)\s*;?$", text)
            if found and segments is not None:
                segments[(found.group(1), found.group(2))] += 1
    if not inside:
        sys.exit(f"wire_changes: {path} has no NETS section")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", help="JSON record of the change, whose touched nets are counted apart")
    parser.add_argument("--limit", type=int, help="most rerouted nets allowed")
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    before = read_nets(args.before)
    after = read_nets(args.after)
    touched = set()
    if args.record:
        touched = set(json.load(open(args.record))["touched"])

    # Compare the segments of every net
    rerouted = []
    added = collections.Counter()
    removed = collections.Counter()
    for name in sorted(set(before) | set(after)):
        old = before.get(name, collections.Counter())
        new = after.get(name, collections.Counter())
        if old == new:
            continue
        rerouted.append(name)
        for (layer, _), count in (new - old).items():
            added[layer] += count
        for (layer, _), count in (old - new).items():
            removed[layer] += count
    others = [name for name in rerouted if name not in touched]
    layers = sorted(set(added) | set(removed), key=lambda layer: (len(layer), layer))

    print("")
    print(f"Wires against {args.before}")
    print(f"  nets rerouted {len(rerouted)}: {len(rerouted) - len(others)} of the change, {len(others)} others")
    print(f"  nets removed {len(set(before) - set(after))}, nets added {len(set(after) - set(before))}")
    print("  segments and vias by layer   removed  added")
    for layer in layers:
        print(f"    {layer:24} {removed[layer]:9d} {added[layer]:6d}")
    for name in others:
        print(f"  other net rerouted: {name}")
    if args.limit is not None and len(rerouted) > args.limit:
        print(f"wire_changes: {len(rerouted)} nets rerouted, over the limit of {args.limit}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
