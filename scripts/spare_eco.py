#!/usr/bin/env python3
"""Spare-cell change of release 1.2"""

import argparse
import json
import math
import re
import sys

import netlist_logic as logic
from netlist_logic import LogicError, progress

HELD = {"port scan_en": 0}
INSERTED = re.compile(r"output scan_out\[\d+\]$")
SPARE = re.compile(r"spare_(\w+)$")
LIMIT = 22


def read_places(path):
    places = {}
    for line in open(path):
        words = line.split()
        if len(words) == 4:
            name = words[0].replace("\\[", "[").replace("\\]", "]")
            places[name] = (words[1], float(words[2]), float(words[3]))
    return places


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


class Term:
    """A Boolean function of free sources, evaluated on the bit vectors of a logic.Values"""

    def __init__(self, name, keys, evaluate, literals=None, positive=True):
        self.name = name
        self.keys = frozenset(keys)
        self.evaluate = evaluate
        self.literals = literals
        self.positive = positive
        self.net = None

    def __invert__(self):
        return Term(f"!{self.name}", self.keys, lambda values: self.evaluate(values) ^ values.mask,
                    self.literals, not self.positive)


class Spares:
    """Spare cells by cluster, and which of them are still free"""

    def __init__(self, netlist, places):
        self.netlist = netlist
        self.places = places
        self.clusters = {}
        self.kinds = {}
        for name, instance in netlist.instances.items():
            if not SPARE.match(name) or name not in places:
                continue
            kind = instance.master.split("_")[0].lower()
            found = re.match(rf"spare_(\w+)_{kind}_\d+$", name)
            if found is None:
                continue
            self.kinds[name] = kind
            self.clusters.setdefault(found.group(1), []).append(name)
        if not self.clusters:
            raise LogicError("no spare cells in the netlist")
        self.centres = {}
        for cluster, names in self.clusters.items():
            self.centres[cluster] = (sum(places[name][1] for name in names) / len(names),
                                     sum(places[name][2] for name in names) / len(names))
        self.used = set()

    def tied(self, net):
        driver = self.netlist.drivers.get(net)
        return driver is not None and SPARE.match(driver[0]) is not None \
            and self.netlist.instances[driver[0]].master.startswith("TIE")

    def free(self, name):
        if name in self.used:
            return False
        instance = self.netlist.instances[name]
        cell = self.netlist.cell(name)
        for pin in cell.inputs:
            if pin == "CLK":
                continue
            if not self.tied(instance.pins.get(pin, "")):
                return False
        return all(not self.netlist.loads.get(instance.pins[pin]) for pin in cell.outputs if pin in instance.pins)

    def take(self, master, anchor):
        """Nearest free spare of MASTER, from the cluster nearest to ANCHOR that has one"""
        kind = master.split("_")[0].lower()
        for cluster in sorted(self.clusters, key=lambda cluster: distance(self.centres[cluster], anchor)):
            names = [name for name in self.clusters[cluster]
                     if self.kinds[name] == kind and self.netlist.instances[name].master == master and self.free(name)]
            if names:
                name = min(names, key=lambda name: distance(self.places[name][1:], anchor))
                self.used.add(name)
                return name
        raise LogicError(f"no free spare {master} is left")


class Mapper:
    """Builds functions on spare cells from the nets of the routed netlist"""

    def __init__(self, netlist, places):
        self.netlist = netlist
        self.places = places
        self.spares = Spares(netlist, places)
        self.spaces = {}
        self.edits = []
        self.functions = {}
        self.new_nets = []
        self.registers = {}
        self.net_count = 0
        self.used_rows = []
        self.used_inputs = {}

    # Queries
    def instance(self, name):
        """Instance named NAME, or the one register that synthesis named after it"""
        if name in self.netlist.instances:
            return name
        found = [other for other in self.netlist.instances if re.fullmatch(re.escape(name) + r"\$\S+", other)]
        if len(found) != 1:
            raise LogicError(f"{len(found)} instances match {name}")
        return found[0]

    def register(self, name):
        instance = self.instance(name)
        if self.netlist.cell(instance) is None or self.netlist.cell(instance).state is None:
            raise LogicError(f"{instance} is not a register")
        key = f"register {instance}"
        return Term(name, [key], lambda values: values.source_value(key))

    def net_term(self, net, name, fixed=False):
        """Function of NET; a FIXED term keeps to NET, any other may take a net of the same function"""
        keys = self.netlist.support(net, LIMIT, HELD)
        if keys is None:
            raise LogicError(f"{name} ({net}) has over {LIMIT} sources")
        term = Term(name, keys, lambda values: values.net(net))
        if fixed:
            term.net = net
        return term

    def pin(self, instance, pin, name):
        instance = self.instance(instance)
        net = self.netlist.instances[instance].pins.get(pin)
        if net is None:
            raise LogicError(f"{instance}/{pin} is on no net")
        return self.net_term(net, name)

    def port(self, name):
        if name not in self.netlist.inputs:
            raise LogicError(f"no input port {name}")
        return self.net_term(name, name)

    def product(self, name, literals):
        """The AND of LITERALS, pairs of a term and its polarity"""
        keys = frozenset().union(*(term.keys for term, _ in literals))

        def evaluate(values):
            result = values.mask
            for term, polarity in literals:
                value = term.evaluate(values)
                result &= value if polarity else value ^ values.mask
            return result
        return Term(name, keys, evaluate, literals=list(literals))

    def anchor(self, names):
        points = [self.places[self.instance(name)][1:] for name in names]
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def place(self, name):
        return self.places[name][1:]

    # Nets and their functions
    def space(self, keys):
        """Every net whose cone is within KEYS, with its value on every value of KEYS"""
        if keys in self.spaces:
            return self.spaces[keys]
        patterns, mask = logic.exhaustive(keys)
        for key, value in HELD.items():
            patterns[key] = mask if value else 0
        values = logic.Values(self.netlist, patterns, mask)
        known = set()
        ready = []
        for net, driver in self.netlist.drivers.items():
            key = self.netlist.source(net)
            if key in patterns or (key is None and not self.netlist.cell(driver[0]).inputs):
                ready.append(net)
        for port in self.netlist.inputs:
            if f"port {port}" in patterns:
                ready.append(port)
        while ready:
            net = ready.pop()
            if net in known:
                continue
            known.add(net)
            for name, _ in self.netlist.loads.get(net, []):
                cell = self.netlist.cell(name)
                if cell is None or cell.sequential:
                    continue
                instance = self.netlist.instances[name]
                if all(instance.pins.get(pin) in known or instance.pins.get(pin, "").startswith("1'b")
                       for pin in cell.inputs):
                    ready.extend(instance.pins[pin] for pin in cell.outputs if pin in instance.pins)
        index = {}
        for net in sorted(known):
            if self.netlist.drivers.get(net) and self.spares.kinds.get(self.netlist.drivers[net][0]) \
                    and self.netlist.drivers[net][0] not in self.spares.used:
                continue
            index.setdefault(values.net(net), []).append(net)
        self.spaces[keys] = (values, index)
        return self.spaces[keys]

    def net_place(self, net, near):
        """Distance from NEAR to the nearest pin of NET"""
        pins = list(self.netlist.loads.get(net, []))
        if net in self.netlist.drivers:
            pins.append(self.netlist.drivers[net])
        places = [self.places[name][1:] for name, _ in pins if name in self.places]
        return min((distance(place, near) for place in places), default=math.inf)

    def realize(self, term, near):
        """A net with the function of TERM: an existing one nearest to NEAR, or one built on spares"""
        if term.net is not None:
            return term.net
        if len(term.keys) > LIMIT:
            raise LogicError(f"{term.name} has {len(term.keys)} sources, over {LIMIT}")
        values, index = self.space(term.keys)
        value = term.evaluate(values)
        if value in index:
            net = min(index[value], key=lambda net: (self.net_place(net, near), net))
            self.functions.setdefault(net, term.name)
            return net
        if term.literals is not None:
            return self.build_product(term, near)
        if value ^ values.mask in index:
            source = min(index[value ^ values.mask], key=lambda net: (self.net_place(net, near), net))
            return self.gate("INVx1_ASAP7_75t_L", {"A": source}, term.name, near, f"{term.name}, from {source}").net
        raise LogicError(f"no net has the function of {term.name}, and it is no product of literals")

    def build_product(self, term, near):
        """Build an AND of literals, or its complement, from the products that nets already give

        Every net whose function is the AND of some of the literals, or the complement of one,
        is an item. Items combine by NOR2 (two complemented products give their union),
        NAND2 (two products give the complement of their union) and INV, at one cell each.
        """
        values, index = self.space(term.keys)
        mask = values.mask
        literal_values = []
        for atom, polarity in term.literals:
            value = atom.evaluate(values)
            literal_values.append(value if polarity else value ^ mask)
        everything = frozenset(range(len(literal_values)))

        def as_product(value):
            covered = frozenset(i for i, literal in enumerate(literal_values) if value & ~literal & mask == 0)
            if not covered:
                return None
            result = mask
            for i in covered:
                result &= literal_values[i]
            return covered if result == value else None

        best = {}
        for value, nets in index.items():
            for positive, function in ((True, value), (False, value ^ mask)):
                covered = as_product(function)
                if covered is None:
                    continue
                net = min(nets, key=lambda net: (self.net_place(net, near), net))
                state = (covered, positive)
                if state not in best or self.net_place(net, near) < self.net_place(best[state][1][1], near):
                    best[state] = (0, ("net", net))
        goal = (everything, term.positive)
        for cost in range(1, 9):
            if goal in best:
                break
            found = {}
            states = list(best.items())
            for state, (state_cost, recipe) in states:
                if state_cost == cost - 1:
                    flipped = (state[0], not state[1])
                    if flipped not in best:
                        found.setdefault(flipped, (cost, ("INVx1_ASAP7_75t_L", state)))
            for i, (first, (first_cost, _)) in enumerate(states):
                for second, (second_cost, _) in states[i + 1:]:
                    if first_cost + second_cost != cost - 1 or first[1] != second[1]:
                        continue
                    union = first[0] | second[0]
                    if union == first[0] or union == second[0]:
                        continue
                    made = (union, not first[1])
                    if made not in best and made not in found:
                        master = "NAND2x1_ASAP7_75t_L" if first[1] else "NOR2x1_ASAP7_75t_L"
                        found[made] = (cost, (master, first, second))
            best.update(found)
        if goal not in best:
            raise LogicError(f"{term.name} needs more than 8 cells")

        def make(state, name):
            cost, recipe = best[state]
            literal_names = self.literal_names([term.literals[i] for i in sorted(state[0])])
            meaning = f"{'' if state[1] else '!'}({literal_names})"
            if recipe[0] == "net":
                self.functions.setdefault(recipe[1], meaning)
                return recipe[1]
            inputs = [make(part, None) for part in recipe[1:]]
            pins = dict(zip(("A", "B"), inputs))
            label = name or self.product_name(term, state[1])
            gate = self.gate(recipe[0], pins, label, near, f"{term.name if name else 'part of ' + term.name}: {meaning}")
            best[state] = (0, ("net", gate.net))
            return gate.net
        return make(goal, term.name)

    def literal_names(self, literals):
        """Literals as text, with the bits of one bus written as a value"""
        buses = {}
        names = []
        for term, polarity in literals:
            found = re.fullmatch(r"(.*)\[(\d+)\]", term.name)
            if found:
                if found.group(1) not in buses:
                    buses[found.group(1)] = {}
                    names.append(found.group(1))
                buses[found.group(1)][int(found.group(2))] = polarity
            else:
                names.append(term.name if polarity else f"!{term.name}")
        text = []
        for name in names:
            if name not in buses:
                text.append(name)
                continue
            bits = buses[name]
            value = "".join(str(bits[bit]) if bit in bits else "-" for bit in range(max(bits), -1, -1))
            text.append(f"{name}[{max(bits)}:0] = {value}" if len(bits) > 1 else f"{name}[{min(bits)}]" if bits[min(bits)]
                        else f"!{name}[{min(bits)}]")
        return " & ".join(text)

    def product_name(self, term, positive):
        self.net_count += 1
        return f"{term.name.lstrip('!')}_part{self.net_count}{'' if positive else '_n'}"

    # Edits
    def net_name(self, name):
        base = "eco1_" + re.sub(r"\W+", "_", name.lstrip("!")).strip("_")
        if name.startswith("!"):
            base += "_n"
        candidate = base
        count = 1
        while candidate in self.netlist.drivers or candidate in self.netlist.loads or candidate in self.new_nets:
            count += 1
            candidate = f"{base}_{count}"
        return candidate

    def connect(self, instance, pin, net):
        old = self.netlist.instances[instance].pins.get(pin)
        self.netlist.connect(instance, pin, net)
        self.edits.append(("connect", instance, pin, net, old))
        self.spaces = {}

    def gate(self, master, pins, name, near, meaning, loads=()):
        """Use a spare MASTER near NEAR, driving a new net, with PINS on nets or terms"""
        spare = self.spares.take(master, near)
        place = self.place(spare)
        cell = self.netlist.cell(spare)
        output = [pin for pin in cell.outputs][0]
        nets = {}
        for pin, source in pins.items():
            nets[pin] = source if isinstance(source, str) else self.realize(source, place)
        if sorted(nets) != sorted(pin for pin in cell.inputs if pin != "CLK"):
            raise LogicError(f"{master} gets pins {sorted(nets)}")
        net = self.net_name(name)
        self.new_nets.append(net)
        self.edits.append(("free", spare))
        self.edits.append(("net", net))
        for pin, source in nets.items():
            self.connect(spare, pin, source)
        self.connect(spare, output, net)
        for instance, pin in loads:
            self.connect(self.instance(instance), pin, net)
        self.functions[net] = meaning
        self.used_report(spare, master, meaning, nets, output, net)
        return self.net_term(net, name, fixed=True)

    def new_register(self, name, master, near, meaning):
        """Use a spare flop for the RTL register NAME, and return it with its QN term; D is joined later"""
        spare = self.spares.take(master, near)
        output = [pin for pin in self.netlist.cell(spare).outputs][0]
        net = self.net_name(f"{name.split('.')[-1]}_n")
        self.new_nets.append(net)
        self.edits.append(("free", spare))
        self.edits.append(("net", net))
        self.connect(spare, output, net)
        self.registers[spare] = name
        self.used_report(spare, master, meaning, {}, output, net)
        return spare, self.net_term(net, f"!{name}", fixed=True)

    def join(self, instance, pin, source, near):
        net = source if isinstance(source, str) else self.realize(source, near)
        self.connect(instance, pin, net)
        self.used_inputs.setdefault(instance, {})[pin] = net

    def used_report(self, spare, master, meaning, nets, output, net):
        self.used_rows.append((spare, master, meaning, output, net))
        self.used_inputs[spare] = dict(nets)


def release_1_2(mapper):
    """CONTROL.FWD_OFF at 0x005, and the east stage of the factor forward path that it stops"""
    m = mapper
    address = [m.register(f"u_control_port.hold_address[{bit}]") for bit in range(12)]
    for bit, term in enumerate(address):
        term.name = f"hold_address[{bit}]"
    hold_write = m.register("u_control_port.hold_write")
    hold_wdata = m.register("u_control_port.hold_wdata[0]")
    centre_valid = m.register("u_factor_loader.centre_valid")
    hold_write.name = "hold_write"
    hold_wdata.name = "hold_wdata0"
    centre_valid.name = "centre_valid"
    access = m.pin("u_control_port.u_read_gate.u_cell", "ENA", "access")
    rst_n = m.pin("u_core_reset_sync.u_bypass", "Y", "rst_n")
    scan_mode = m.port("scan_mode")
    read_data = m.pin("u_control_port.hold_rdata[0]", "D", "read_value[0]")
    east_gates = [f"u_factor_loader.g_forward[{slice}].u_east_gate.u_cell" for slice in range(4)]
    east_valid = m.instance("u_factor_loader.east_valid")

    control = m.anchor(["u_control_port.hold_rdata[0]", "u_control_port.hold_wdata[0]",
                        "u_control_port.hold_write", "u_control_port.u_read_gate.u_cell"]
                       + [f"u_control_port.hold_address[{bit}]" for bit in range(12)])
    east = m.anchor(east_gates + ["u_factor_loader.east_valid"])

    # Address decode and write strobe
    selected = m.product("control_selected", [(address[bit], (0x005 >> bit) & 1) for bit in range(12)])
    write = m.product("control_write", [(access, 1), (hold_write, 1)] + selected.literals)

    # FWD_OFF register
    flop, fwd_off_n = m.new_register("u_control_port.fwd_off", "DFFHQNx1_ASAP7_75t_L", control,
                                     "CONTROL.FWD_OFF register")

    # Read value of bit 0 gains CONTROL
    # The decode of 0x005 is built here first, so that the write strobe below can share it.
    m.gate("OAI21x1_ASAP7_75t_L", {"A1": ~selected, "A2": fwd_off_n, "B": ~read_data}, "read_value_0", control,
           "hold_rdata[0] next state: old read value | (address 0x005 & fwd_off)",
           loads=[("u_control_port.hold_rdata[0]", "D")])

    # Next state of FWD_OFF with its synchronous reset
    # The write strobe implies rst_n, so next = write ? wdata : (fwd_off & rst_n).
    kept = m.gate("NOR2x1_ASAP7_75t_L", {"A": fwd_off_n, "B": ~rst_n}, "fwd_off_kept", control,
                  "fwd_off & rst_n")
    hold = m.gate("NOR2x1_ASAP7_75t_L", {"A": write, "B": kept}, "fwd_off_keep_n", control,
                  "!control_write & !(fwd_off & rst_n)")
    next_state = m.gate("AOI21x1_ASAP7_75t_L", {"A1": write, "A2": ~hold_wdata, "B": hold}, "fwd_off_next", control,
                        "fwd_off next state: control_write ? hold_wdata[0] : fwd_off & rst_n")
    m.join(flop, "D", next_state.net, m.place(flop))

    # East stage hold, high when the east stage must not take a beat or in reset
    east_hold = m.gate("OAI21x1_ASAP7_75t_L", {"A1": fwd_off_n, "A2": scan_mode, "B": rst_n}, "east_hold", control,
                       "!rst_n | (fwd_off & !scan_mode)")

    # East slice gates and valid bit
    m.gate("OAI21x1_ASAP7_75t_L", {"A1": ~centre_valid, "A2": east_hold, "B": rst_n}, "east_enable", east,
           "east gate enable: east_take | !rst_n", loads=[(gate, "ENA") for gate in east_gates])
    m.gate("NOR2x1_ASAP7_75t_L", {"A": ~centre_valid, "B": east_hold}, "east_take", east,
           "east_valid next state: east_take & rst_n", loads=[(east_valid, "D")])
    return {flop: "u_control_port.fwd_off"}


def changed_points(first, second, rename):
    differing, missing, proved, sampled = logic.compare(first, second, rename=rename, held=HELD, limit=LIMIT)
    differing = [point for point in differing if not INSERTED.match(point)]
    return differing, missing, proved, sampled


def synthesized_names(target, registers):
    """Each spare flop's register in the synthesized netlist, found by its RTL name"""
    rename = {}
    for spare, register in registers.items():
        found = [name for name in target.registers() if re.fullmatch(re.escape(register) + r"(\$\S+)?", name)]
        if len(found) != 1:
            raise LogicError(f"{register} is not one register of the synthesized netlist")
        rename[spare] = found[0]
    return rename


def check(netlist, target, record):
    """Compare a changed netlist with the synthesized one, the spare flops under their RTL names"""
    rename = synthesized_names(target, record["registers"])
    differing, missing, proved, sampled = changed_points(netlist, target, rename)
    for point in differing + missing:
        progress(f"spare_eco: DIFFERS {point}")
    progress(f"spare_eco: {proved} points proved on every value of their cone, {sampled} compared on random values")
    if differing or missing:
        raise LogicError(f"{len(differing)} points differ from the synthesized netlist and {len(missing)} are missing")
    progress("spare_eco: the changed netlist matches the synthesized one")


def write_patch(path, edits):
    """Write the edits as Tcl, and return each touched net's gained and lost pins"""
    touched = {}
    with open(path, "w") as handle:
        for edit in edits:
            if edit[0] == "free":
                handle.write(f"eco_free {{{edit[1]}}}\n")
            elif edit[0] == "net":
                handle.write(f"eco_net {{{edit[1]}}}\n")
            else:
                _, instance, pin, net, old = edit
                handle.write(f"eco_connect {{{instance}}} {pin} {{{net}}}\n")
                if old is not None:
                    touched.setdefault(old, {"gained": [], "lost": []})["lost"].append(f"{instance}/{pin}")
                touched.setdefault(net, {"gained": [], "lost": []})["gained"].append(f"{instance}/{pin}")
    return touched


def write_report(path, mapper, before, after, touched):
    differing, missing, proved, sampled = before
    lines = ["Release 1.2 on the spares of release 1.1", ""]
    lines.append("Points that the change moves (routed netlist against the synthesized RTL)")
    lines += [f"  {point}" for point in differing + missing]
    lines.append(f"  {proved} other points proved equal on every value of their cone, {sampled} equal on random values")
    lines.append("")
    lines.append("Spares used (place of the cell origin)")
    lines.append(f"  {'spare':34} {'type':22} {'x um':>7} {'y um':>7}  function and pins")
    for spare, master, meaning, output, net in mapper.used_rows:
        _, x, y = mapper.places[spare]
        pins = " ".join(f"{pin}={value}" for pin, value in sorted(mapper.used_inputs.get(spare, {}).items()))
        lines.append(f"  {spare:34} {master:22} {x:7.2f} {y:7.2f}  {meaning}")
        lines.append(f"  {'':34} {'':22} {'':7} {'':7}  {pins} {output}={net}".rstrip())
    lines.append("")
    lines.append("Existing nets used as inputs")
    for net, function in sorted(mapper.functions.items()):
        if net not in mapper.new_nets:
            lines.append(f"  {net}: {function}")
    lines.append("")
    lines.append("Nets changed")
    for net in sorted(touched):
        change = touched[net]
        if net in mapper.new_nets:
            kind = "new"
        elif change["gained"] and change["lost"]:
            kind = "rewired"
        else:
            kind = "gains pins" if change["gained"] else "loses pins"
        parts = []
        if change["gained"]:
            parts.append("gains " + " ".join(sorted(change["gained"])))
        if change["lost"]:
            parts.append("loses " + " ".join(sorted(change["lost"])))
        lines.append(f"  {net:44} {kind:11} {'; '.join(parts)}")
    lines.append("")
    _, _, proved, sampled = after
    lines.append(f"After the change every point equals the synthesized netlist: {proved} proved on every value "
                 f"of their cone, {sampled} on random values")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Map the release 1.2 change onto the spare cells of a routed netlist")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--synth", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--netlist", required=True, help="routed netlist, before the change or, with --check, after it")
    parser.add_argument("--record", required=True, help="JSON record of the change, written by the mapping")
    parser.add_argument("--places", help="instance, master and origin in um, one a line")
    parser.add_argument("--patch", help="Tcl edits to write")
    parser.add_argument("--report", help="report to write")
    parser.add_argument("--check", action="store_true", help="check the changed netlist against the record")
    args = parser.parse_args()
    if not args.check and not (args.places and args.patch and args.report):
        parser.error("mapping needs --places, --patch and --report")

    library = logic.Library(args.libs)
    target = logic.Netlist(args.synth, library)
    netlist = logic.Netlist(args.netlist, library)
    progress(f"spare_eco: {len(netlist.instances)} instances in {args.netlist}, {len(target.instances)} synthesized")
    if args.check:
        check(netlist, target, json.load(open(args.record)))
        return

    # Find the points that the change moves
    before = changed_points(netlist, target, {})
    progress(f"spare_eco: {len(before[0])} points differ, {len(before[1])} are new")
    for point in before[0] + before[1]:
        progress(f"spare_eco:   {point}")

    # Map the change, then compare every point again
    mapper = Mapper(netlist, read_places(args.places))
    registers = release_1_2(mapper)
    rename = synthesized_names(target, registers)
    after = changed_points(netlist, target, rename)
    if after[0] or after[1]:
        raise LogicError(f"after the mapping these points still differ: {', '.join(after[0] + after[1])}")
    progress(f"spare_eco: after mapping, {after[2]} points proved and {after[3]} sampled, none differs")

    # Write the patch, the record and the report
    touched = write_patch(args.patch, mapper.edits)
    for change in touched.values():
        for pin in list(change["gained"]):
            if pin in change["lost"]:
                change["gained"].remove(pin)
                change["lost"].remove(pin)
    touched = {net: change for net, change in touched.items() if change["gained"] or change["lost"]}
    record = {"registers": registers, "new_nets": mapper.new_nets, "touched": touched,
              "spares": [row[0] for row in mapper.used_rows]}
    with open(args.record, "w") as handle:
        json.dump(record, handle, indent=1)
    write_report(args.report, mapper, before, after, touched)
    progress(f"spare_eco: {len(mapper.used_rows)} spares used, {len(touched)} nets changed")


if __name__ == "__main__":
    try:
        main()
    except LogicError as error:
        print(f"spare_eco: {error}")
        sys.exit(1)
