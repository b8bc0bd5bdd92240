#!/usr/bin/env python3
"""Delivered SDC of BILBY-M2L in a timer session without the sign-off installation"""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

SESSION = "scripts/time_handoff_sdc.tcl"

# Commands that a flat SDC may hold, and the queries that may stand in their arguments
COMMANDS = {
    "create_clock", "create_generated_clock", "group_path", "set_clock_groups", "set_clock_latency",
    "set_clock_sense", "set_clock_transition", "set_clock_uncertainty", "set_propagated_clock",
    "set_case_analysis", "set_disable_timing", "set_timing_derate", "set_driving_cell", "set_drive",
    "set_input_transition", "set_load", "set_fanout_load", "set_port_fanout_number", "set_input_delay",
    "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_ideal_network", "set_ideal_latency",
    "set_ideal_transition", "set_data_check", "set_clock_gating_check", "set_min_pulse_width",
    "set_max_time_borrow", "set_logic_zero", "set_logic_one", "set_logic_dc", "set_sense",
    "set_operating_conditions", "set_wire_load_model", "set_wire_load_mode", "set_resistance",
    "set_max_area", "set_units", "current_design",
}
QUERIES = {
    "get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins",
    "all_inputs", "all_outputs", "all_clocks", "all_registers", "list",
}

# Warnings of the kit's Liberty files and of the netlist's physical cells, which have no
# timing view; every other warning fails the check
KIT_WARNINGS = [
    re.compile(r"^Warning 1212: \S+\.lib(\.gz)? line \d+, timing group from output port\.$"),
    re.compile(r"^Warning 1111: cell \S+ \S+ -> \S+ timing group \w+ not found in cell \S+\.$"),
    re.compile(r"^Warning 198: \S+ line \d+, module (FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_[LRS]+ not found\. "
               r"Creating black box for \S+\.$"),
]
MISSES_SHOWN = 12


def commands(text):
    """Commands of an SDC, each on one line, without comments."""
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in joined.split("\n") if line.strip() and not line.strip().startswith("#")]


def scan(path):
    """Commands of the SDC that are no plain constraint, or that reach outside the file."""
    misses = []
    for number, command in enumerate(commands(path.read_text()), 1):
        outer = command
        while True:
            inner = re.sub(r"\{[^{}]*\}", "{}", outer)
            if inner == outer:
                break
            outer = inner
        reasons = []
        if outer.split()[0] not in COMMANDS:
            reasons.append("no constraint command")
        queries = sorted(set(re.findall(r"\[\s*([^\s\]]+)", outer)) - QUERIES)
        if queries:
            reasons.append(f"runs {', '.join(queries)}")
        if "$" in outer:
            reasons.append("substitutes a variable")
        if ";" in outer:
            reasons.append("holds a second command")
        if re.search(r"(^|\s)/|\.(tcl|sdc|lib|v|spef)\b", outer):
            reasons.append("names a file")
        if reasons:
            misses.append(f"{path.name} command {number} '{command[:70]}': {', '.join(reasons)}")
    return misses


def session(args, sdc, work):
    """Time one SDC with the sign-off installation hidden under an empty folder."""
    name = sdc.stem
    log = work / f"{name}.log"
    environment = dict(os.environ, CHECK_SDC=str(sdc), CHECK_NETLIST=args.netlist, CHECK_SPEF=args.spef,
                       CHECK_HIDDEN=args.hidden, CHECK_CORNERS=" ".join(args.corners),
                       CHECK_REPORT=str(work / f"{name}.rpt"))
    # Mount an empty file system over the installation in a mount namespace of this
    # session alone, so that the timer sees nothing of it and the machine is left as it is
    hide = 'mount -t tmpfs -o size=1m,mode=0555 tmpfs "$0" && exec "$@"'
    command = ["unshare", "--user", "--map-root-user", "--mount", "sh", "-c", hide, args.hidden,
               *shlex.split(args.timer), SESSION]
    print(f"check_handoff_sdc: timing {sdc} in {args.timer.split()[0]}, {args.hidden} hidden, log {log}",
          flush=True)
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout)
    except FileNotFoundError as error:
        return [f"can't run the session: {error}"], [], []
    except subprocess.TimeoutExpired:
        return [f"the session ran out of its {args.timeout} s"], [], log.read_text().splitlines()
    lines = log.read_text(errors="replace").splitlines()
    misses = []
    if result.returncode:
        misses.append(f"the session ended with exit status {result.returncode}")
    allowed = 0
    for line in lines:
        if line.startswith("MISS "):
            misses.append(line[5:])
        elif re.match(r"^(Error|ERROR|\[ERROR)", line):
            misses.append(f"session: {line}")
        elif re.match(r"^(Warning|WARNING|\[WARNING)", line):
            if any(pattern.match(line) for pattern in KIT_WARNINGS):
                allowed += 1
            else:
                misses.append(f"session: {line}")
    if not any(line == f"time_handoff_sdc: {name} PASS" for line in lines) and not misses:
        misses.append("the session gave no result")
    slacks = [line for line in lines if line.startswith("time_handoff_sdc: ") and " slack " in line]
    print(f"check_handoff_sdc: {allowed} warnings of the kit's libraries and physical cells passed over")
    return misses, slacks, lines


def worst(slacks, check):
    values = []
    for line in slacks:
        found = re.match(rf"time_handoff_sdc: (\w+) {check} slack (-?[0-9.]+) ps", line)
        if found:
            values.append((float(found.group(2)), found.group(1)))
    return min(values) if values else None


def drop_delays(source, target, port):
    """Copy of an SDC with one port taken out of every port delay."""
    text = re.sub(r"\\\n\s*", " ", Path(source).read_text())
    lines = []
    dropped = 0
    for line in text.split("\n"):
        if re.match(r"set_(input|output)_delay ", line):
            found = re.search(r"\[get_ports \{([^}]*)\}\]", line)
            if found and port in found.group(1).split():
                dropped += 1
                ports = [name for name in found.group(1).split() if name != port]
                if not ports:
                    continue
                line = line[:found.start()] + "[get_ports {" + " ".join(ports) + "}]" + line[found.end():]
        lines.append(line)
    if not dropped:
        sys.exit(f"check_handoff_sdc: no port delay of {source} names {port}")
    Path(target).write_text("\n".join(lines))
    print(f"check_handoff_sdc: took {port} out of {dropped} port delays of {source}, wrote {target}")


def rename_reference(source, target, clock, pin):
    """Copy of an SDC with the reference pin of one clock's port delays renamed."""
    text = Path(source).read_text()
    # The writer may break the line, with a backslash, between get_pins and the pin
    pattern = re.compile(rf"(-clock {re.escape(clock)} -reference_pin \[get_pins(?:\s|\\\n)*\{{)[^}}]*(\}}\])")
    text, count = pattern.subn(lambda found: found.group(1) + pin + found.group(2), text)
    if not count:
        sys.exit(f"check_handoff_sdc: no port delay of {source} counts from {clock} with a reference pin")
    Path(target).write_text(text)
    print(f"check_handoff_sdc: gave {count} port delays of {clock} the reference pin {pin}, wrote {target}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", nargs="*", help="delivered SDC files")
    parser.add_argument("--netlist", help="delivered netlist")
    parser.add_argument("--spef", help="delivered parasitics")
    parser.add_argument("--hidden", default="/opt/signoff", help="folder that the session must not see")
    parser.add_argument("--timer", default="sta -no_splash -exit -threads 4", help="timer command line")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--work", help="folder for the logs and reports")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each session")
    parser.add_argument("--drop-delays", nargs=3, metavar=("PORT", "SOURCE", "TARGET"),
                        help="write a copy of SOURCE without the port delays of PORT, and stop")
    parser.add_argument("--rename-reference", nargs=4, metavar=("CLOCK", "PIN", "SOURCE", "TARGET"),
                        help="write a copy of SOURCE with the reference pin of CLOCK renamed, and stop")
    args = parser.parse_args()

    if args.drop_delays:
        port, source, target = args.drop_delays
        drop_delays(source, target, port)
        return 0
    if args.rename_reference:
        clock, pin, source, target = args.rename_reference
        rename_reference(source, target, clock, pin)
        return 0

    if not args.sdc or not args.netlist or not args.spef or not args.work:
        parser.error("give SDC files, --netlist, --spef and --work")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failed = 0
    for sdc in map(Path, args.sdc):
        misses = [f"missing or empty file {path}" for path in (sdc, Path(args.netlist), Path(args.spef))
                  if not path.is_file() or not path.stat().st_size]
        slacks = []
        if not misses:
            misses = scan(sdc)
            print(f"check_handoff_sdc: {sdc.name} holds {len(commands(sdc.read_text()))} commands, "
                  f"{len(misses)} of them not plain constraints")
            session_misses, slacks, _ = session(args, sdc, work)
            misses += session_misses
        for line in slacks:
            print(line)
        for check in ("setup", "hold"):
            found = worst(slacks, check)
            if found:
                print(f"FIGURE handoff_sdc_{sdc.stem}_{check}_slack_ps {found[0]:.1f}")
        for miss in misses[:MISSES_SHOWN]:
            print(f"MISS {miss}")
        if len(misses) > MISSES_SHOWN:
            print(f"MISS and {len(misses) - MISSES_SHOWN} more")
        print(f"check_handoff_sdc: {sdc.name} {'FAIL' if misses else 'PASS'}")
        failed += bool(misses)
    passed = len(args.sdc) - failed
    print(f"check_handoff_sdc: {passed} of {len(args.sdc)} SDC files pass, "
          f"{'PASS' if not failed else 'FAIL'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
