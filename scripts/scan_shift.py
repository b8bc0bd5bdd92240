#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist"""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

CHAINS = 16
SUMMARY = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(yes|no)\s*$")
KIT_MODELS = ("AO", "INVBUF", "OA", "SIMPLE")
FLAVOURS = ("L", "SL", "R")


def read_description(path):
    """Length and output inversion of each chain, from the summary lines of the scan description."""
    chains = {}
    for number, line in enumerate(open(path), 1):
        if not line.startswith("chain"):
            continue
        match = SUMMARY.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
        index = int(match.group(1))
        if index in chains:
            raise ValueError(f"{path}:{number}: chain {index} twice")
        chains[index] = (int(match.group(5)), match.group(7) == "yes")
    if sorted(chains) != list(range(CHAINS)):
        raise ValueError(f"{path}: chains {sorted(chains)} described, 0 to {CHAINS - 1} expected")
    return chains


def cell_models(model_dir, out_dir):
    """Combinational kit models for every threshold voltage, renamed from the RVT files."""
    os.makedirs(out_dir, exist_ok=True)
    sources = [glob.glob(f"{model_dir}/asap7sc7p5t_{group}_RVT_*.v") for group in KIT_MODELS]
    sources = [found[0] for found in sources if len(found) == 1] + [f"{model_dir}/empty.v"]
    if len(sources) != len(KIT_MODELS) + 1 or not os.path.exists(sources[-1]):
        raise ValueError(f"the kit's cell models are not all in {model_dir}")
    copies = []
    for source in sources:
        text = open(source).read()
        for flavour in FLAVOURS:
            copy = os.path.join(out_dir, f"{flavour}_{os.path.basename(source)}")
            open(copy, "w").write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            copies.append(copy)
    return copies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scan", required=True, help="scan description")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--macros", nargs="+", required=True, help="macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="command that takes a file list as its last word")
    args = parser.parse_args()

    # Read the chains
    print(f"scan-shift: reading {args.scan}")
    try:
        chains = read_description(args.scan)
        for path in [args.netlist] + args.macros:
            if not os.path.exists(path):
                raise ValueError(f"{path} is missing")
        models = cell_models(args.models, os.path.join(args.out, "cells"))
    except (OSError, ValueError) as error:
        print(f"scan-shift: cannot run: {error}")
        return 2
    for index, (length, inverted) in sorted(chains.items()):
        print(f"  chain {index:2d}: {length:4d} flops, scan_out {'inverted' if inverted else 'true'}")

    # Write the chain table and the file list
    table = os.path.join(args.out, "chains.txt")
    with open(table, "w") as out:
        for index, (length, inverted) in sorted(chains.items()):
            out.write(f"{index} {length} {int(inverted)}\n")
    here = os.path.dirname(os.path.abspath(__file__))
    files = models + [os.path.join(os.path.dirname(here), "tests/cells/asap7_sequential.v")]
    files += args.macros + [args.netlist, os.path.join(here, "scan_shift_tb.sv")]
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(os.path.abspath(path) for path in files) + "\n")
        out.write(f"+chains={os.path.abspath(table)}\n")

    # Simulate, echoing the bench's progress
    command = shlex.split(args.simulator) + [file_list]
    log_path = os.path.join(args.out, "simulation.log")
    print(f"scan-shift: simulating {args.netlist}, log in {log_path}")
    results = {}
    passed = False
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith(("scan shift:", "SCAN")):
                print("  " + line.rstrip())
            match = re.match(r"SCAN chain\s+(\d+) .*: (.*)", line)
            if match:
                results[int(match.group(1))] = match.group(2).strip()
            passed = passed or line.strip() == "SCAN PASS"
        status = process.wait()

    # Judge the run
    good = sum(1 for text in results.values() if text == "pattern came through")
    shifted = sum(length for length, _ in chains.values())
    if status != 0 or len(results) != CHAINS:
        print(f"scan-shift: cannot run: the simulator exited {status} with {len(results)} of {CHAINS} chains reported")
        return 2
    print(f"FIGURE scan_chains_passed {good}")
    print(f"FIGURE scan_flops {shifted}")
    if passed and good == CHAINS:
        print(f"scan-shift: PASS, the pattern came through all {CHAINS} chains ({shifted} flops)")
        return 0
    print(f"scan-shift: FAIL, {CHAINS - good} of {CHAINS} chains did not shift the pattern")
    return 1


if __name__ == "__main__":
    sys.exit(main())
