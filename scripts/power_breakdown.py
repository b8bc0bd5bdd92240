#!/usr/bin/env python3
# Power by unit, group and register from a sign-off power run
import argparse
import collections
import gzip
import re
import sys

GROUPS = ("clock", "sequential", "hold", "other", "macro")
CLOCK_NAME = re.compile(r"^(clkbuf|clkinv|clkload|clone)_")
FLOP_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF|SDFH|SDFL)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    print(f"power-breakdown: ERROR: {message}", file=sys.stderr)
    sys.exit(2)


def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(v) for v in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: not a number in {fields[2:]}")
            rows[fields[0]] = (fields[1], values[0] + values[1], values[2])
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_netlist(path):
    """Instance name -> list of net names on its pins, from a flat structural netlist."""
    pins = {}
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = re.match(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                    current = match.group(2).lstrip("\\")
                    text = [line[match.end():]]
                    if line.rstrip().endswith(");"):
                        pins[current] = parse_pins(text)
                        current = None
            else:
                text.append(line)
                if line.rstrip().endswith(");"):
                    pins[current] = parse_pins(text)
                    current = None
    if not pins:
        fail(f"{path}: no instances")
    return pins


def parse_pins(text):
    joined = " ".join(t.strip() for t in text)
    return [(pin, net.strip().lstrip("\\").strip()) for pin, net in PIN.findall(joined) if net.strip()]


def unit_of_name(name):
    if "." in name:
        return re.sub(r"\[\d+\]$", "", name.split(".")[0])
    return None


def assign_units(rows, pins):
    """Unit of every instance; top-level cells take the commonest unit among their nets' cells."""
    unit = {}
    for name in rows:
        found = unit_of_name(name)
        if found:
            unit[name] = found
        elif name.startswith(("FILLER", "TAP", "PHY")):
            unit[name] = "(fill and taps)"
        elif name.startswith("spare_"):
            unit[name] = "(spares)"
    units = sorted({u for u in unit.values() if not u.startswith("(")}, key=len, reverse=True)
    for name in rows:
        if name in unit:
            continue
        if CLOCK_NAME.match(name):
            if name.endswith("_core_clk") or name.endswith("_cfg_clk"):
                unit[name] = "(clock root)"
                continue
            for candidate in units:
                if candidate in name:
                    unit[name] = candidate
                    break
    nets = collections.defaultdict(list)
    for name, connections in pins.items():
        for _pin, net in connections:
            nets[net].append(name)
    for _round in range(8):
        changed = False
        for name in rows:
            if name in unit:
                continue
            votes = collections.Counter()
            for _pin, net in pins.get(name, []):
                if len(nets[net]) > 64:
                    continue
                for other in nets[net]:
                    if other != name and other in unit and not unit[other].startswith("("):
                        votes[unit[other]] += 1
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed = True
        if not changed:
            break
    for name in rows:
        unit.setdefault(name, "(top)")
    return unit


def group_of(name, cell):
    if cell.startswith("fakeram"):
        return "macro"
    if CLOCK_NAME.match(name) or cell.startswith("ICG"):
        return "clock"
    if FLOP_CELL.match(cell):
        return "sequential"
    if name.startswith("hold"):
        return "hold"
    return "other"


def register_of(name):
    base = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    base = re.sub(r"\[\d+\]$", "", base)
    return base


def block_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    fail("unbalanced braces in a Liberty file")


def clock_pin_energy(paths, slew_ps):
    """Energy in fJ that each flop's clock pin takes per clock cycle, from its VDD internal power."""
    energy = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = text[cell.end() - 1:block_end(text, cell.end() - 1) + 1]
            pin = re.search(r"\bpin\s*\(\s*\"?CLK\"?\s*\)\s*\{", body)
            if not pin or "ff (" not in body and "ff(" not in body:
                continue
            pin_body = body[pin.end() - 1:block_end(body, pin.end() - 1) + 1]
            edges = []
            for group in re.finditer(r"internal_power\s*\(\s*\)\s*\{", pin_body):
                group_body = pin_body[group.end() - 1:block_end(pin_body, group.end() - 1) + 1]
                if "related_pg_pin : VDD" not in group_body:
                    continue
                total = 0.0
                for kind in ("rise_power", "fall_power"):
                    table = re.search(kind + r"\s*\([^)]*\)\s*\{(.*?)\}", group_body, re.S)
                    if not table:
                        continue
                    values = [float(v) for v in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", re.search(r"values\s*\((.*?)\)", table.group(1), re.S).group(1))]
                    index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", table.group(1))
                    if index and len(values) > 1:
                        points = [float(v) for v in index.group(1).split(",")]
                        values = [values[min(range(len(points)), key=lambda i: abs(points[i] - slew_ps))]]
                    total += values[0]
                edges.append(total)
            if not edges:
                fail(f"{path}: {cell.group(1)} has no VDD internal power on CLK")
            energy[cell.group(1)] = sum(edges) / len(edges)
    return energy


def read_clock_activity(path):
    """Toggle rate of every flop clock pin named in the power run's activity file."""
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\.CLK\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates:
        fail(f"{path}: no clock pin activity")
    return rates


def summarize(folder, energy=None):
    rows = read_table(f"{folder}/power/instances.tsv")
    pins = read_netlist(f"{folder}/layout/final.v")
    units = assign_units(rows, pins)
    rates = read_clock_activity(f"{folder}/activity/activity.tcl") if energy else {}
    table = collections.defaultdict(float)
    registers = collections.defaultdict(float)
    for name, (cell, dynamic, leakage) in rows.items():
        unit = units[name]
        group = group_of(name, cell)
        if group == "sequential" and energy:
            if cell not in energy:
                fail(f"no clock pin energy for {cell}")
            # Move the clock pin's own power into the clock network
            pin_power = energy[cell] * 1e-15 * rates.get(name, 0.0) / 2
            table[(unit, "clock")] += pin_power
            dynamic -= pin_power
        table[(unit, group)] += dynamic
        table[(unit, "leakage")] += leakage
        if group == "sequential":
            registers[register_of(name)] += dynamic
    return table, registers


def main():
    parser = argparse.ArgumentParser(description='power of a routed netlist by unit, group and register, from the per-instance table of a sign-off power run')
    parser.add_argument("report", help="folder of a sign-off power run (holds power/ and layout/)")
    parser.add_argument("--base", help="folder of the run to compare against")
    parser.add_argument("--label", default="this")
    parser.add_argument("--base-label", default="base")
    parser.add_argument("--registers", type=int, default=0)
    parser.add_argument("--liberty", nargs="*", default=[],
                        help="flop libraries at the power run's corner, to move the flops' clock pin power into the clock group")
    parser.add_argument("--slew-ps", type=float, default=20.0, help="clock slew at which the clock pin energy is read")
    args = parser.parse_args()
    energy = clock_pin_energy(args.liberty, args.slew_ps) if args.liberty else None
    table, registers = summarize(args.report, energy)
    base, base_registers = summarize(args.base, energy) if args.base else ({}, {})
    columns = GROUPS + ("leakage",)
    unit_names = sorted({u for u, _g in table} | {u for u, _g in base},
                        key=lambda u: -sum(table.get((u, g), 0) for g in columns))

    def line(label, values):
        return f"{label:<24}" + "".join(f"{v * 1e3:>11.3f}" for v in values)

    print("Power in mW at TT, dynamic (internal + switching) by group, and leakage")
    if energy:
        print(f"The clock group holds the flops' clock pins, estimated from Liberty at {args.slew_ps:g} ps")
    print(f"{'unit':<24}" + "".join(f"{c:>11}" for c in columns) + f"{'total':>11}")
    for name in unit_names:
        values = [table.get((name, g), 0.0) for g in columns]
        print(line(f"{name} [{args.label}]", values + [sum(values)]))
        if args.base:
            old = [base.get((name, g), 0.0) for g in columns]
            print(line(f"{name} [{args.base_label}]", old + [sum(old)]))
            print(line(f"{name} [diff]", [a - b for a, b in zip(values, old)] + [sum(values) - sum(old)]))
    totals = [sum(table.get((u, g), 0.0) for u in unit_names) for g in columns]
    print(line(f"TOTAL [{args.label}]", totals + [sum(totals)]))
    if args.base:
        old = [sum(base.get((u, g), 0.0) for u in unit_names) for g in columns]
        print(line(f"TOTAL [{args.base_label}]", old + [sum(old)]))
        print(line("TOTAL [diff]", [a - b for a, b in zip(totals, old)] + [sum(totals) - sum(old)]))
    if args.registers:
        names = set(registers) | set(base_registers)
        ranked = sorted(names, key=lambda r: -abs(registers.get(r, 0.0) - base_registers.get(r, 0.0)))
        print(f"\nRegisters (flops by name) with the largest difference, dynamic mW: {args.label}, {args.base_label}, diff")
        for name in ranked[:args.registers]:
            new, old = registers.get(name, 0.0), base_registers.get(name, 0.0)
            print(f"{name:<60}{new * 1e3:>10.4f}{old * 1e3:>10.4f}{(new - old) * 1e3:>10.4f}")


if __name__ == "__main__":
    main()
