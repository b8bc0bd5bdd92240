#!/usr/bin/env python3
"""Bad inputs for the measurement scripts, each made from a good one"""

import argparse
import json
import os
import re
import sys

import design_files

TREE_CELL = re.compile(r"^(BUF|HB\d)")


def ungate(source, target, prefix):
    """Clock every flop under a prefix straight from core_clk, past its clock gate."""
    statements = open(source).read().split(";")
    moved = 0
    for index, statement in enumerate(statements):
        words = statement.split(None, 2)
        if len(words) == 3 and re.match(r"(DFF|SDF)", words[0]) and words[1].lstrip("\\").startswith(prefix):
            statements[index], count = re.subn(r"\.CLK\([^)]*\)", ".CLK(core_clk)", statement)
            moved += count
    if moved == 0:
        sys.exit(f"metrics_faults: no flop under {prefix} in {source}")
    open(target, "w").write(";".join(statements))
    print(f"metrics_faults: {moved} flops under {prefix} clocked past their gates in {target}")


def slvt(source, target):
    """Turn every second LVT or RVT logic cell into its SLVT twin."""
    turned = 0

    def swap(match):
        nonlocal turned
        turned += 1
        return match.group(1) + "_ASAP7_75t_SL " if turned % 2 else match.group(0)

    text = re.sub(r"(?m)^(\s*- \S+ (?!TAPCELL|FILLER|DECAP)\w+)_ASAP7_75t_[LR] ", swap, open(source).read())
    open(target, "w").write(text)
    print(f"metrics_faults: {(turned + 1) // 2} of {turned} LVT and RVT cells turned SLVT in {target}")


def double_cells(source, target):
    """Place a second copy of every standard cell other than a tap, as a netlist twice the size would."""
    text = open(source).read()
    section = re.search(r"(?ms)^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text)
    if not section:
        sys.exit(f"metrics_faults: no COMPONENTS section in {source}")
    copies = [re.sub(r"^(\s*- )(\S+)", r"\1\2_copy", entry) for entry in
              re.findall(r"(?m)^\s*- \S+ (?!TAPCELL)\w+_ASAP7_75t_\w+ [^;]*;\n", section.group(2))]
    if not copies:
        sys.exit(f"metrics_faults: no standard cells in {source}")
    count = int(section.group(1)) + len(copies)
    text = text[:section.start()] + f"COMPONENTS {count} ;\n" + section.group(2) + "".join(copies) + text[section.end(2):]
    open(target, "w").write(text)
    print(f"metrics_faults: {len(copies)} standard cells placed twice in {target}")


def slow_tree(source, target, lefs, clock):
    """Put the weakest delay buffer in place of every buffer of a clock tree."""
    cells, _ = design_files.read_lefs(lefs)
    text = open(source).read()
    masters = dict(re.findall(r"(?m)^\s*- (\S+) (\S+)", text.split("END COMPONENTS")[0]))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    loads = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
        for owner, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+ ROUTED")[0]):
            loads.setdefault(match.group(1), []).append((owner, pin))
    outputs = {}
    for net, terms in loads.items():
        for owner, pin in terms:
            if owner != "PIN" and cells[masters[owner]]["pins"].get(pin) == "OUTPUT":
                outputs[(owner, pin)] = net

    # Walk the tree from the clock port down to the clock gates and registers
    tree = set()
    frontier = [net for net, terms in loads.items() if ("PIN", clock) in terms]
    while frontier:
        for owner, pin in loads.get(frontier.pop(), []):
            if owner != "PIN" and pin == "A" and TREE_CELL.match(masters[owner]) and owner not in tree:
                tree.add(owner)
                frontier.append(outputs.get((owner, "Y")))
    if not tree:
        sys.exit(f"metrics_faults: no buffer on the {clock} tree in {source}")

    def swap(match):
        if match.group(2) not in tree:
            return match.group(0)
        return f"{match.group(1)}{match.group(2)} HB1xp67_ASAP7_75t_{match.group(3)} "

    text = re.sub(r"(?m)^(\s*- )(\S+) \w+_ASAP7_75t_(\w+) ", swap, text)
    open(target, "w").write(text)
    print(f"metrics_faults: {len(tree)} buffers of the {clock} tree turned into delay cells in {target}")


def busy_idle(workload, idle, target):
    """An idle report that carries the workload's power."""
    report = json.load(open(idle))
    busy = json.load(open(workload))["checks"]["power"]["figures"]
    for name in ("power_mw", "macro_power_mw"):
        report["checks"]["power"]["figures"][name]["value"] = busy[name]["value"]
    json.dump(report, open(target, "w"), indent=1)
    print(f"metrics_faults: {target} carries the workload's power")


def hot_workload(workload, target, extra_mw):
    """A power report whose standard cells draw more power."""
    report = json.load(open(workload))
    report["checks"]["power"]["figures"]["power_mw"]["value"] += extra_mw
    json.dump(report, open(target, "w"), indent=1)
    print(f"metrics_faults: {target} draws {extra_mw} mW more in its standard cells")


def leaky_cells(workload, target, factor):
    """A power run whose standard cells leak FACTOR times as much, with its instance table."""
    report = json.load(open(workload))
    figures = report["checks"]["power"]["figures"]
    source = os.path.join(os.path.dirname(workload), "power", "instances.tsv")
    os.makedirs(os.path.join(target, "power"), exist_ok=True)
    added = 0.0
    with open(source) as lines, open(os.path.join(target, "power", "instances.tsv"), "w") as out:
        out.write(lines.readline())
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if "_ASAP7_75t_" in fields[1]:
                extra = (factor - 1) * float(fields[4])
                fields[4] = repr(float(fields[4]) + extra)
                fields[5] = repr(float(fields[5]) + extra)
                added += extra
            out.write("\t".join(fields) + "\n")
    for name in ("leakage_power_mw", "power_mw"):
        figures[name]["value"] += 1000 * added
    json.dump(report, open(os.path.join(target, "report.json"), "w"), indent=1)
    print(f"metrics_faults: {target} leaks {1000 * added:.4f} mW more in its standard cells")


def scan_description(source, target):
    """Lengthen chain 3 by one flop and flip the output inversion of chain 15."""
    lines = open(source).read().splitlines(keepends=True)
    changed = 0
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 8 and words[0] == "chain" and words[1] in ("3", "15"):
            if words[1] == "3":
                words[5] = str(int(words[5]) + 1)
            else:
                words[7] = "no" if words[7] == "yes" else "yes"
            lines[index] = " ".join(words) + "\n"
            changed += 1
    if changed != 2:
        sys.exit(f"metrics_faults: chains 3 and 15 not found in {source}")
    open(target, "w").writelines(lines)
    print(f"metrics_faults: chain 3 lengthened and chain 15 inverted in {target}")


def hold_chain(source, target, count):
    """Put a chain of hold buffers in front of the scan input of the first scan flop."""
    text = open(source).read()
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    flop = re.search(r"^\s*- (\S+) SDF\S+ .*?\( (-?\d+) (-?\d+) \) (\S+) ;", components.group(2), re.M)
    if not flop:
        sys.exit(f"metrics_faults: no placed scan flop in {source}")
    name, x, y, orient = flop.groups()
    nets = re.search(r"^NETS (\d+) ;\n", text, re.M)
    pin = text.find(f" ( {name} SI )", nets.end())
    if pin < 0:
        sys.exit(f"metrics_faults: scan input of {name} is on no net in {source}")

    # Cut the scan input off its net and feed it through the chain
    buffers = [f"hold_planted_{index}" for index in range(count)]
    added_nets = []
    for index, buffer in enumerate(buffers):
        load = f"( {buffers[index + 1]} A )" if index + 1 < count else f"( {name} SI )"
        added_nets.append(f"    - hold_planted_net_{index} ( {buffer} Y ) {load} + USE SIGNAL ;\n")
    text = text[:pin] + f" ( {buffers[0]} A )" + text[pin + len(f" ( {name} SI )"):]
    added_cells = "".join(f"    - {buffer} BUFx2_ASAP7_75t_L + PLACED ( {x} {y} ) {orient} ;\n" for buffer in buffers)
    text = text.replace("END COMPONENTS", added_cells + "END COMPONENTS", 1)
    text = text.replace("END NETS", "".join(added_nets) + "END NETS", 1)
    text = re.sub(r"(?m)^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) + count} ;", text, 1)
    text = re.sub(r"(?m)^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) + count} ;", text, 1)
    open(target, "w").write(text)
    print(f"metrics_faults: {count} hold buffers chained in front of {name}/SI in {target}")


def upsize_flops(source, target):
    """Swap every scan flop of drive 1 to 3 for the drive 4 cell of the same threshold voltage."""
    text, count = re.subn(r"(?m)^(\s*- \S+ SDF[HL])x[123](_ASAP7_75t_\w+ )", r"\1x4\2", open(source).read())
    if count == 0:
        sys.exit(f"metrics_faults: no scan flop below drive 4 in {source}")
    open(target, "w").write(text)
    print(f"metrics_faults: {count} scan flops swapped for drive 4 in {target}")


def drop_spare(source, target):
    """Delete the first NAND2 spare from the components and its pins from the nets."""
    text = open(source).read()
    entry = re.search(r"(?m)^\s*- (spare_\S+) NAND2\S* [^;]*;\n", text)
    if not entry:
        sys.exit(f"metrics_faults: no NAND2 spare in {source}")
    name = entry.group(1)
    text = text[:entry.start()] + text[entry.end():]
    text = re.sub(r"(?m)^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - 1} ;", text, 1)
    text, pins = re.subn(rf" \( {re.escape(name)} \S+ \)", "", text)
    open(target, "w").write(text)
    print(f"metrics_faults: spare {name} and {pins} of its pins deleted in {target}")


def use_spares(source, target, count):
    """Join the outputs of spare gates in pairs, so that COUNT spares look used."""
    text = open(source).read()
    gates = re.findall(r"(?m)^\s*- (spare_\S+) (?:INV|BUF|NAND2|NOR2)\S* ", text)
    if len(gates) < count:
        sys.exit(f"metrics_faults: only {len(gates)} spare gates in {source}")
    pairs = [gates[index:index + 2] for index in range(0, count, 2)]
    added = "".join(f"    - spare_planted_net_{index} ( {first} Y ) ( {second} Y ) + USE SIGNAL ;\n"
                    for index, (first, second) in enumerate(pairs))
    text = text.replace("END NETS", added + "END NETS", 1)
    text = re.sub(r"(?m)^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) + len(pairs)} ;", text, 1)
    open(target, "w").write(text)
    print(f"metrics_faults: {2 * len(pairs)} spare outputs joined in pairs in {target}")


def drop_eco_line(source, target, label):
    """Leave one count line out of an ECO report."""
    lines = open(source).readlines()
    kept = [line for line in lines if not line.startswith(label + " ")]
    if len(kept) != len(lines) - 1:
        sys.exit(f"metrics_faults: no single line '{label}' in {source}")
    open(target, "w").writelines(kept)
    print(f"metrics_faults: '{label}' left out of {target}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["ungate", "slvt", "double-cells", "slow-tree", "busy-idle", "hot-workload", "leaky-cells", "scan", "hold-chain",
                                          "eco-line", "use-spares", "upsize-flops", "drop-spare"])
    parser.add_argument("inputs", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--value", type=float, help="mW added by hot-workload, or the factor of leaky-cells")
    args = parser.parse_args()

    if args.fault == "ungate":
        ungate(args.inputs[0], args.out, "u_mac_array.")
    elif args.fault == "slvt":
        slvt(args.inputs[0], args.out)
    elif args.fault == "double-cells":
        double_cells(args.inputs[0], args.out)
    elif args.fault == "slow-tree":
        slow_tree(args.inputs[0], args.out, args.lef, "core_clk")
    elif args.fault == "busy-idle":
        busy_idle(args.inputs[0], args.inputs[1], args.out)
    elif args.fault == "hot-workload":
        hot_workload(args.inputs[0], args.out, 1.0 if args.value is None else args.value)
    elif args.fault == "leaky-cells":
        leaky_cells(args.inputs[0], args.out, 2.0 if args.value is None else args.value)
    elif args.fault == "hold-chain":
        hold_chain(args.inputs[0], args.out, 3)
    elif args.fault == "use-spares":
        use_spares(args.inputs[0], args.out, 42)
    elif args.fault == "upsize-flops":
        upsize_flops(args.inputs[0], args.out)
    elif args.fault == "drop-spare":
        drop_spare(args.inputs[0], args.out)
    elif args.fault == "eco-line":
        drop_eco_line(args.inputs[0], args.out, "cells moved")
    else:
        scan_description(args.inputs[0], args.out)


if __name__ == "__main__":
    main()
