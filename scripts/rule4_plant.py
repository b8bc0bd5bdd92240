#!/usr/bin/env python3
"""Credit fault for the pass rule 4 self-test"""

import argparse
import sys
from pathlib import Path

CREDIT = "assign credit_ok = 6'(fifo_count) + 6'(reserved) + 6'(BEATS) <= 6'(FIFO_DEPTH);"
WEAK_CREDIT = "assign credit_ok = 6'(fifo_count) + 6'(reserved) + 6'(BEATS) <= 6'(FIFO_DEPTH + 16);"
RULE4_CHECK = "assert (!(promote && 6'(fifo_count) + 6'(reserved) >= 6'(BEATS * U_PASSES)));"


def line_of(lines, text, what):
    found = [number for number, line in enumerate(lines, 1) if text in line]
    if len(found) != 1:
        sys.exit(f"rule4-selftest: {what} found {len(found)} times in the sequencer, expected once: {text}")
    return found[0]


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("sequencer", type=Path, help="m2l_sequencer.sv of the copy, changed in place")
parser.add_argument("location", type=Path, help="file to take FILE:LINE of the rule 4 check")
args = parser.parse_args()

# Find the credit and the check, each exactly once
lines = args.sequencer.read_text().splitlines(keepends=True)
credit_line = line_of(lines, CREDIT, "the credit")
check_line = line_of(lines, RULE4_CHECK, "the pass rule 4 check")

# Let the credit admit 16 beats beyond the FIFO depth
lines[credit_line - 1] = lines[credit_line - 1].replace(CREDIT, WEAK_CREDIT)
args.sequencer.write_text("".join(lines))
print(f"rule4-selftest: planted at {args.sequencer.name}:{credit_line}: {WEAK_CREDIT}")

# Record where the check sits
location = f"{args.sequencer.name}:{check_line}"
args.location.write_text(location + "\n")
print(f"rule4-selftest: the pass rule 4 check is at {location}")
