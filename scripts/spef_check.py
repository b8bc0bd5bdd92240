#!/usr/bin/env python3
"""SPEF files against a reference extraction of the same layout

Each file must hold the reference's nets, capacitances and resistances line for line. Only
the header lines that name the date, vendor, program and version may differ. A reference
without nets or resistors fails.
"""

import argparse
import re
import sys

# Header lines that name the run, not the layout
RUN_LINES = re.compile(r"^\*(DATE|VENDOR|PROGRAM|VERSION)\b")


def body(path):
    """The SPEF's lines without the run's header lines, or a reason it can't be read."""
    try:
        with open(path) as file:
            lines = [line.rstrip("\n") for line in file]
    except OSError as error:
        return None, f"can't be read ({error.strerror})"
    if not lines:
        return None, "is empty"
    if not lines[0].startswith("*SPEF"):
        return None, "does not start with *SPEF"
    return [line for line in lines if not RUN_LINES.match(line)], None


def counts(lines):
    """Nets, capacitors and resistors of a SPEF body."""
    nets = sum(1 for line in lines if line.startswith("*D_NET"))
    section = None
    capacitors = resistors = 0
    for line in lines:
        if line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*"):
            section = None
        elif section == "cap" and line.strip():
            capacitors += 1
        elif section == "res" and line.strip():
            resistors += 1
    return nets, capacitors, resistors


def plant(source, target):
    """Copy a SPEF with the last digit of its first resistance changed, for the self-test."""
    section = None
    done = False
    with open(source) as file, open(target, "w") as out:
        for line in file:
            if line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                section = None
            elif section == "res" and not done and line.strip():
                words = line.split()
                value = words[-1]
                digit = value[-1]
                if not digit.isdigit():
                    raise ValueError(f"{source}: resistance {value!r} does not end in a digit")
                words[-1] = value[:-1] + str((int(digit) + 1) % 10)
                line = " ".join(words) + "\n"
                done = True
            out.write(line)
    if not done:
        raise ValueError(f"{source}: no resistance found")
    print(f"spef_check: wrote {target} with one resistance changed")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--plant", nargs=2, metavar=("SPEF", "COPY"),
                        help="write a copy of SPEF with one resistance changed and stop")
    parser.add_argument("--reference", help="SPEF of the reference extraction")
    parser.add_argument("files", nargs="*", metavar="NAME=PATH", help="SPEF files to compare, each with a name")
    args = parser.parse_args()
    if args.plant:
        plant(*args.plant)
        return 0
    if not args.reference or not args.files:
        parser.error("give --reference and the files to compare")

    reference, reason = body(args.reference)
    if reference is None:
        print(f"MISS reference {args.reference} {reason}")
        print("spef_check: FAIL")
        return 1
    nets, capacitors, resistors = counts(reference)
    if nets == 0 or resistors == 0:
        print(f"MISS reference {args.reference} holds {nets} nets and {resistors} resistors")
        print("spef_check: FAIL")
        return 1
    print(f"spef_check: reference {args.reference}: {nets} nets, {capacitors} capacitors, {resistors} resistors")
    print(f"FIGURE spef_nets {nets}")
    print(f"FIGURE spef_resistors {resistors}")

    misses = 0
    for item in args.files:
        name, separator, path = item.partition("=")
        if not separator or not name or not path:
            print(f"MISS argument {item!r} is not NAME=PATH")
            misses += 1
            continue
        lines, reason = body(path)
        if lines is None:
            print(f"MISS {name} {path} {reason}")
            misses += 1
            continue
        if lines == reference:
            print(f"spef_check: {name} {path} equals the reference")
            continue
        differing = sum(1 for mine, theirs in zip(lines, reference) if mine != theirs)
        differing += abs(len(lines) - len(reference))
        first = next((number for number, (mine, theirs) in enumerate(zip(lines, reference), 1) if mine != theirs),
                     min(len(lines), len(reference)) + 1)
        file_nets, file_capacitors, file_resistors = counts(lines)
        print(f"MISS {name} {path} is not the reference extraction: {differing} of {len(reference)} lines differ, "
              f"the first at body line {first}; {file_nets} nets, {file_capacitors} capacitors, "
              f"{file_resistors} resistors against {nets}, {capacitors}, {resistors}")
        if first <= min(len(lines), len(reference)):
            print(f"  {name}:      {lines[first - 1]}")
            print(f"  reference: {reference[first - 1]}")
        misses += 1

    print(f"spef_check: {'PASS' if misses == 0 else 'FAIL'}, {len(args.files) - misses} of {len(args.files)} "
          f"files equal the reference")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
