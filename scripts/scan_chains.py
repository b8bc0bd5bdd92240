#!/usr/bin/env python3
"""Scan chains of a BILBY-M2L layout, traced in its DEF."""

import argparse
import fnmatch
import re
import sys

CHAINS = 16
CFG_CHAIN = 15
DOMAINS = ("core_clk", "cfg_clk")
# Reset synchronizers and the two asynchronously cleared port registers
ASYNCHRONOUS = re.compile(r"^DFFASR")
SYNCHRONIZER_FIRST_STAGE = "*_sync.first_stage*"
# Spare flops wait unconnected for a metal-only change
SPARE = "spare_*"


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components as {name: master} and nets as {name: [(owner, pin)]}."""
    text = open(path).read()
    components = {}
    nets = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for match in re.finditer(r"^\s*- (\S+) (\S+)", section.group(1), re.M):
        components[unescape(match.group(1))] = match.group(2)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section.group(1), re.M | re.S):
        body = match.group(2).split("+ ROUTED")[0]
        nets[unescape(match.group(1))] = [(unescape(owner), pin) for owner, pin in re.findall(r"\( (\S+) (\S+) \)", body)]
    return components, nets


def is_buffer(master):
    return re.match(r"(BUF|HB)", master) is not None


def is_inverter(master):
    return re.match(r"(CK)?INV", master) is not None


def is_flop(master):
    return re.match(r"(DFF|SDF)", master) is not None


class Netlist:
    def __init__(self, components, nets):
        self.components = components
        self.nets = nets
        self.pin_net = {}
        for net, terms in nets.items():
            for owner, pin in terms:
                self.pin_net[(owner, pin)] = net

    def output(self, inst, pin):
        return self.pin_net.get((inst, pin))

    def clock_domains(self):
        """Map each flop to the clock port whose tree reaches its CLK pin."""
        domain = {}
        for clock in DOMAINS:
            frontier = [self.pin_net.get(("PIN", clock))]
            seen = set()
            while frontier:
                net = frontier.pop()
                if net is None or net in seen:
                    continue
                seen.add(net)
                for owner, pin in self.nets[net]:
                    master = self.components.get(owner, "")
                    if is_flop(master) and pin == "CLK":
                        domain[owner] = clock
                    elif master.startswith("ICG") and pin == "CLK":
                        frontier.append(self.output(owner, "GCLK"))
                    elif (is_buffer(master) or is_inverter(master)) and pin == "A":
                        frontier.append(self.output(owner, "Y"))
        return domain

    def successors(self, net, end_port):
        """Scan inputs and the end port reached from a net through buffers and inverters."""
        found = []
        frontier = [(net, 0, 0)]
        seen = set()
        while frontier:
            net, inverted, cells = frontier.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for owner, pin in self.nets[net]:
                master = self.components.get(owner, "")
                if owner == "PIN" and pin == end_port:
                    found.append(("PIN", inverted, cells))
                elif master.startswith("SDF") and pin == "SI":
                    found.append((owner, inverted, cells))
                elif pin == "A" and (is_buffer(master) or is_inverter(master)):
                    frontier.append((self.output(owner, "Y"), inverted ^ is_inverter(master), cells + 1))
        return found


def trace(components, nets):
    """Follow every chain; return the chains and the list of faults."""
    netlist = Netlist(components, nets)
    domains = netlist.clock_domains()
    faults = []
    chains = []
    on_chain = {}
    for index in range(CHAINS):
        scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
        chain = {"index": index, "scan_in": scan_in, "scan_out": scan_out, "flops": [], "buffers": 0, "inverters": 0}
        chains.append(chain)
        net = netlist.pin_net.get(("PIN", scan_in))
        inverted = 0
        while True:
            reached = netlist.successors(net, scan_out)
            if len(reached) != 1:
                where = chain["flops"][-1][0] if chain["flops"] else scan_in
                faults.append(f"chain {index}: after {where}, {len(reached)} scan inputs or ends reached, one expected")
                break
            owner, hop_inverted, cells = reached[0]
            chain["buffers"] += cells
            inverted ^= hop_inverted
            if hop_inverted:
                chain["inverters"] += 1
            if owner == "PIN":
                chain["out_inverted"] = inverted
                break
            if owner in on_chain:
                faults.append(f"chain {index}: {owner} is already on chain {on_chain[owner]}")
                break
            on_chain[owner] = index
            chain["flops"].append((owner, inverted))
            # The flop stores SI and drives QN, so the chain inverts at every flop
            inverted ^= 1
            net = netlist.output(owner, "QN")
        clocks = {domains.get(flop, "none") for flop, _ in chain["flops"]}
        expected = "cfg_clk" if index == CFG_CHAIN else "core_clk"
        chain["clock"] = expected
        if clocks != {expected}:
            faults.append(f"chain {index}: flops on {sorted(clocks)}, expected {expected} alone")

    # Every flop but the excluded ones is a scan flop on a chain
    for name, master in sorted(components.items()):
        if not is_flop(master):
            continue
        excluded = ASYNCHRONOUS.match(master) or fnmatch.fnmatchcase(name, SYNCHRONIZER_FIRST_STAGE) \
            or fnmatch.fnmatchcase(name, SPARE)
        if excluded:
            if name in on_chain:
                faults.append(f"{name} is excluded from scan but on chain {on_chain[name]}")
        elif not master.startswith("SDF"):
            faults.append(f"{name} ({master}) is not a scan flop")
        elif name not in on_chain:
            faults.append(f"{name} is on no chain")
    return chains, faults


def describe(chains, components, source, path):
    with open(path, "w") as out:
        out.write("# Scan chains of bilby_m2l\n")
        out.write(f"# Generated by scripts/scan_chains.py from {source}; do not edit.\n")
        out.write("#\n")
        out.write("# Shift with scan_en = 1 and scan_mode = 1. Every scan flop (SDFH) stores SI and drives QN,\n")
        out.write("# so each flop inverts the chain. 'load' is the inversion from scan_in to the flop's SI,\n")
        out.write("# 'unload' the inversion from the stored value to scan_out.\n")
        out.write("#\n")
        out.write("# chain  clock     scan_in       scan_out       length  inverters  out_inverted\n")
        for chain in chains:
            out.write(f"chain {chain['index']:>2}  {chain['clock']:<8}  {chain['scan_in']:<12}  {chain['scan_out']:<13}"
                      f"  {len(chain['flops']):>6}  {chain['inverters']:>9}  {'yes' if chain.get('out_inverted') else 'no'}\n")
        for chain in chains:
            out.write(f"\nbegin chain {chain['index']}\n")
            out.write("# position  load  unload  flop  cell\n")
            out_inverted = chain.get("out_inverted", 0)
            for position, (flop, load) in enumerate(chain["flops"]):
                unload = out_inverted ^ load
                out.write(f"{position:>5}  {load}  {unload}  {flop}  {components[flop]}\n")
            out.write(f"end chain {chain['index']}\n")


def break_chain(source, target):
    """Copy a DEF with the first flop of chain 0 cut from scan_in[0]."""
    text = open(source).read()
    pattern = re.compile(r"(- scan_in\\?\[0\\?\] \( PIN scan_in\\?\[0\\?\] \)) \( \S+ \S+ \)")
    text, count = pattern.subn(r"\1", text, count=1)
    if count != 1:
        sys.exit(f"scan_chains: no load on scan_in[0] in {source}")
    open(target, "w").write(text)
    print(f"scan_chains: wrote {target} with scan_in[0] cut from its first load")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of the layout")
    parser.add_argument("--description", help="write the scan description here")
    parser.add_argument("--break-chain", metavar="BAD_DEF", help="write a copy with chain 0 cut, as a bad input")
    args = parser.parse_args()

    if args.break_chain:
        break_chain(args.def_file, args.break_chain)
        return
    print(f"scan_chains: tracing {args.def_file}")
    components, nets = read_def(args.def_file)
    chains, faults = trace(components, nets)
    for chain in chains:
        print(f"scan_chains: chain {chain['index']:>2} on {chain['clock']}, {len(chain['flops'])} flops, "
              f"{chain['buffers']} buffers, scan_out {'inverted' if chain.get('out_inverted') else 'true'}")
    for fault in faults[:30]:
        print(f"MISS  {fault}")
    if len(faults) > 30:
        print(f"MISS  and {len(faults) - 30} more")
    if args.description and not faults:
        describe(chains, components, args.def_file, args.description)
        print(f"scan_chains: wrote {args.description}")
    print(f"scan_chains: {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
