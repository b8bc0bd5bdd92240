#!/usr/bin/env python3
# Perturbed copy of a timing view

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def group_end(text, start):
    """Index just past the brace that closes the group whose '{' is at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def shift_values(group, tables, delta):
    """Add delta to every number of the named tables in one timing group."""
    count = 0

    def shift(match):
        nonlocal count
        numbers = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                         lambda number: f"{float(number.group()) + delta:g}", match.group(2))
        count += len(re.findall(r"-?\d+(?:\.\d*)?", match.group(2)))
        return match.group(1) + numbers + match.group(3)

    pattern = r"(\b(?:%s)\s*\([^)]*\)\s*\{\s*values\s*\()([^)]*)(\))" % "|".join(tables)
    return re.sub(pattern, shift, group), count


def main():
    parser = argparse.ArgumentParser(description="Copy a Liberty view with the arcs of one pin shifted.")
    parser.add_argument("view")
    parser.add_argument("copy")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--early", action="store_true", help="shift the early arc, the group with an sdf_cond")
    parser.add_argument("--tables", default=",".join(TABLES))
    parser.add_argument("--add", type=float, required=True, help="ps")
    args = parser.parse_args()

    with open(args.view) as file:
        text = file.read()
    start = text.find('pin("%s")' % args.pin)
    if start < 0:
        sys.exit(f"perturb_view: no pin {args.pin} in {args.view}")
    end = group_end(text, start)

    # Shift the matching timing groups of the pin
    pin = text[start:end]
    pieces = []
    position = 0
    shifted = 0
    for found in re.finditer(r"\btiming\s*\(\s*\)", pin):
        group_stop = group_end(pin, found.start())
        group = pin[found.start():group_stop]
        early = "sdf_cond" in group
        if re.search(r"timing_type\s*:\s*%s\s*;" % re.escape(args.timing_type), group) and early == args.early:
            group, count = shift_values(group, args.tables.split(","), args.add)
            shifted += count
        pieces.append(pin[position:found.start()])
        pieces.append(group)
        position = group_stop
    pieces.append(pin[position:])
    if not shifted:
        sys.exit(f"perturb_view: {args.pin} has no {args.timing_type} values in {args.tables}")

    with open(args.copy, "w") as file:
        file.write(text[:start] + "".join(pieces) + text[end:])
    group = "early " if args.early else ""
    print(f"perturb_view: {args.pin} {group}{args.timing_type} {args.tables}: "
          f"{shifted} values moved by {args.add:g} ps into {args.copy}")


if __name__ == "__main__":
    main()
