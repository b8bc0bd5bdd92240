"""Logic of flat gate netlists"""

import gzip
import random
import re
import sys


class LogicError(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.clocked_on = None
        self.clock_gate = False

    @property
    def sequential(self):
        return self.state is not None or self.clock_gate

    def inverted_state(self):
        """True where the stored variable is the complement of the value taken from D"""
        return self.state.endswith("N")


class Library:
    """Pins and functions of the cells in Liberty files; macros stay black boxes"""

    def __init__(self, paths):
        self.cells = {}
        self.macros = set()
        for path in paths:
            with open_text(path) as handle:
                self.read(handle.read())
        for name in self.macros:
            del self.cells[name]

    def read(self, text):
        cell = None
        pin = None
        depth = 0
        group_depth = {}
        for line in text.splitlines():
            line = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", line)
            if match:
                cell = Cell(match.group(1))
                if cell.name in self.cells:
                    cell = None
                else:
                    self.cells[cell.name] = cell
                group_depth["cell"] = depth
            if cell is not None:
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", line)
                if match:
                    pin = match.group(1)
                    group_depth["pin"] = depth
                match = re.match(r"ff\s*\(\s*\"?(\w+)\"?\s*,", line)
                if match:
                    cell.state = match.group(1)
                if re.match(r"bus\s*\(", line):
                    self.macros.add(cell.name)
                if "clock_gating_integrated_cell" in line:
                    cell.clock_gate = True
                match = re.match(r"direction\s*:\s*\"?(\w+)", line)
                if match and pin is not None:
                    if match.group(1) == "input":
                        cell.inputs.append(pin)
                    elif match.group(1) == "output":
                        cell.outputs.setdefault(pin, None)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match and pin is not None:
                    cell.outputs[pin] = match.group(1)
                match = re.match(r"next_state\s*:\s*\"([^\"]*)\"", line)
                if match:
                    cell.next_state = match.group(1)
                match = re.match(r"clocked_on\s*:\s*\"([^\"]*)\"", line)
                if match:
                    cell.clocked_on = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= group_depth["pin"]:
                pin = None
            if cell is not None and depth <= group_depth["cell"]:
                cell = None


_compiled = {}


def compile_function(text, names):
    """Turn a Liberty function into Python over the bit vectors v of NAMES and the mask M"""
    key = (text, tuple(names))
    if key in _compiled:
        return _compiled[key]
    tokens = re.findall(r"[A-Za-z_]\w*|[!'&*|+^()01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"(M ^ {primary()})"
        elif token == "(":
            value = expression()
            if take() != ")":
                raise LogicError(f"unbalanced function {text}")
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        elif token in names:
            value = f"v[{names.index(token)}]"
        else:
            raise LogicError(f"unknown name {token} in function {text}")
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def product():
        value = primary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = f"({value} ^ {product()})"
        return value

    def expression():
        value = exclusive()
        while peek() in ("|", "+"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    body = expression()
    if position != len(tokens):
        raise LogicError(f"cannot read function {text}")
    _compiled[key] = eval(f"lambda v, M: ({body}) & M")
    return _compiled[key]


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """A flat Verilog netlist of library cells and macros, which can be rewired in memory"""

    def __init__(self, path, library):
        self.library = library
        self.instances = {}
        self.inputs = []
        self.outputs = []
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(");") + 2:]
        for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
            for name in match.group(5).split(","):
                name = plain(name)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if match.group(1) == "input" else self.outputs).extend(bits)
        if re.search(r"^\s*assign\s", body, re.M):
            raise LogicError(f"{path}: assign statements are not read")
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
        connection = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
        for match in statement.finditer(body):
            master, name, connections = match.groups()
            if master in ("module", "input", "output", "inout", "wire"):
                continue
            pins = {}
            for pin, net in connection.findall(connections):
                if net.startswith("{"):
                    bits = [bit for bit in re.split(r",\s*", net.strip("{} \n")) if bit.strip()]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = plain(bit)
                elif net.strip():
                    pins[pin] = plain(net)
            name = plain(name)
            self.instances[name] = Instance(name, master, pins)
        self.drivers = {}
        self.loads = {}
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                self.attach(instance, pin, net)
        self.changed()

    def is_output(self, instance, pin):
        cell = self.library.cells.get(instance.master)
        if cell is not None:
            return pin in cell.outputs
        return re.match(r"(rd_out|Q|QN|Y|dout)\b", pin) is not None

    def attach(self, instance, pin, net):
        if self.is_output(instance, pin):
            self.drivers[net] = (instance.name, pin)
        else:
            self.loads.setdefault(net, []).append((instance.name, pin))

    def connect(self, name, pin, net):
        """Move one pin onto NET, or off every net where NET is None"""
        instance = self.instances[name]
        old = instance.pins.pop(pin, None)
        if old is not None:
            if self.drivers.get(old) == (name, pin):
                del self.drivers[old]
            elif (name, pin) in self.loads.get(old, []):
                self.loads[old].remove((name, pin))
        if net is not None:
            instance.pins[pin] = net
            self.attach(instance, pin, net)
        self.changed()
        return old

    def changed(self):
        self._supports = {}

    def cell(self, name):
        return self.library.cells.get(self.instances[name].master)

    def registers(self):
        return [name for name in self.instances if self.cell(name) is not None and self.cell(name).state is not None]

    def clock_gates(self):
        return [name for name in self.instances if self.cell(name) is not None and self.cell(name).clock_gate]

    def source(self, net):
        """Key of the free source that drives NET, or None for a gate output"""
        if re.fullmatch(r"1'b[01]", net):
            return None
        driver = self.drivers.get(net)
        if driver is None:
            return f"port {net}" if net in self.inputs else f"undriven {net}"
        cell = self.cell(driver[0])
        if cell is None:
            return f"macro {driver[0]}/{driver[1]}"
        if cell.state is not None:
            return f"register {driver[0]}"
        if cell.clock_gate:
            return f"clock {driver[0]}/{driver[1]}"
        return None

    def gate_inputs(self, net):
        """Input nets of the gate that drives NET"""
        name, pin = self.drivers[net]
        instance = self.instances[name]
        return [instance.pins.get(input_pin) for input_pin in self.cell(name).inputs]

    def support(self, net, limit=None, constants=()):
        """Free sources of NET's cone, or None past LIMIT of them"""
        memo = self._supports.setdefault((limit, frozenset(constants)), {})
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            key = self.source(top)
            if key is not None or re.fullmatch(r"1'b[01]", top):
                memo[top] = frozenset() if key is None or key in constants else frozenset([key])
                stack.pop()
                continue
            pending = [net for net in self.gate_inputs(top) if net is not None and net not in memo]
            if pending:
                stack.extend(pending)
                continue
            result = frozenset()
            for input_net in self.gate_inputs(top):
                if input_net is None:
                    continue
                part = memo[input_net]
                if part is None:
                    result = None
                    break
                result = result | part
                if limit is not None and len(result) > limit:
                    result = None
                    break
            memo[top] = result
            stack.pop()
        return memo[net]

    def register_value_pins(self, name, scan_off=True):
        """Data pins of a register, with the scan pins left out when scan is held off"""
        cell = self.cell(name)
        skip = set(re.findall(r"\w+", cell.clocked_on or ""))
        if scan_off and "SE" in cell.inputs and "SI" in cell.inputs:
            skip |= {"SE", "SI"}
        return [pin for pin in cell.inputs if pin not in skip]

    def points(self):
        """Every compared point: register next states, clock gate enables, outputs and macro inputs"""
        found = {}
        for name in self.registers():
            found[f"register {name}"] = ("register", name)
        for name in self.clock_gates():
            instance = self.instances[name]
            for pin in ("ENA",):
                if pin in instance.pins:
                    found[f"clock gate {name}/{pin}"] = ("net", instance.pins[pin])
        for port in self.outputs:
            found[f"output {port}"] = ("net", port)
        for name, instance in self.instances.items():
            if self.library.cells.get(instance.master) is None:
                for pin, net in instance.pins.items():
                    if not self.is_output(instance, pin):
                        found[f"macro input {name}/{pin}"] = ("net", net)
        return found


class Values:
    """Bit vectors of nets under given values of the free sources

    Sources are keyed by netlist.source(); a register's key names the value that it took from
    its D pin, whatever the polarity of its state. RENAME maps a register of this netlist to the
    key of another, so that two netlists see the same values.
    """

    def __init__(self, netlist, sources, mask, rename=None):
        self.netlist = netlist
        self.sources = sources
        self.mask = mask
        self.rename = rename or {}
        self.values = {}

    def key(self, key):
        if key.startswith("register "):
            name = key[len("register "):]
            if name in self.rename:
                return f"register {self.rename[name]}"
        return key

    def source_value(self, key):
        key = self.key(key)
        if key not in self.sources:
            raise LogicError(f"no value for {key}")
        return self.sources[key]

    def register_output(self, net):
        name, pin = self.netlist.drivers[net]
        cell = self.netlist.cell(name)
        value = self.source_value(f"register {name}")
        state = value ^ self.mask if cell.inverted_state() else value
        function = cell.outputs[pin].strip()
        if function == cell.state:
            return state
        if function in (f"!{cell.state}", f"{cell.state}N"):
            return state ^ self.mask
        raise LogicError(f"{name}: output {pin} is {function}")

    def net(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top == "1'b0":
                self.values[top] = 0
            elif top == "1'b1":
                self.values[top] = self.mask
            else:
                key = self.netlist.source(top)
                if key is not None and key.startswith("register "):
                    self.values[top] = self.register_output(top)
                elif key is not None:
                    self.values[top] = self.source_value(key)
                else:
                    inputs = self.netlist.gate_inputs(top)
                    pending = [net for net in inputs if net is not None and net not in self.values]
                    if pending:
                        stack.extend(pending)
                        continue
                    name, pin = self.netlist.drivers[top]
                    cell = self.netlist.cell(name)
                    function = compile_function(cell.outputs[pin], cell.inputs)
                    self.values[top] = function([0 if net is None else self.values[net] for net in inputs], self.mask)
            stack.pop()
        return self.values[net]

    def next_state(self, register, scan_off=True):
        """Value that REGISTER takes at the next edge"""
        instance = self.netlist.instances[register]
        cell = self.netlist.cell(register)
        pins = self.netlist.register_value_pins(register, scan_off)
        inputs = [self.net(instance.pins[pin]) if pin in pins and pin in instance.pins else 0 for pin in cell.inputs]
        state = compile_function(cell.next_state, cell.inputs)(inputs, self.mask)
        return state ^ self.mask if cell.inverted_state() else state

    def point(self, point):
        kind, name = point
        return self.next_state(name) if kind == "register" else self.net(name)


def point_support(netlist, point, limit, constants):
    kind, name = point
    if kind == "net":
        return netlist.support(name, limit, constants)
    instance = netlist.instances[name]
    result = frozenset()
    for pin in netlist.register_value_pins(name):
        if pin not in instance.pins:
            continue
        part = netlist.support(instance.pins[pin], limit, constants)
        if part is None:
            return None
        result |= part
    return result if limit is None or len(result) <= limit else None


def exhaustive(keys):
    """Bit vectors that enumerate every value of KEYS, and their mask"""
    keys = sorted(keys)
    width = 1 << len(keys)
    mask = (1 << width) - 1
    size = max(1, width // 8)
    patterns = {}
    for index, key in enumerate(keys):
        if index < 3:
            data = bytes([(0xAA, 0xCC, 0xF0)[index]]) * size
        else:
            half = 1 << (index - 3)
            data = (bytes(half) + b"\xff" * half) * (size // (2 * half))
        patterns[key] = int.from_bytes(data, "little") & mask
    return patterns, mask


def random_values(keys, width, seed):
    return {key: random.Random(f"{seed} {key}").getrandbits(width) for key in keys}


def compare(first, second, rename=None, held=None, limit=22, width=2048, seed=1, points=None):
    """Points of SECOND whose function differs from the same point of FIRST

    A point whose cone has LIMIT free sources or fewer is compared on every value of them,
    any other on WIDTH random values. HELD gives sources held at a constant (scan_en at 0).
    RENAME maps registers of FIRST to the names that SECOND gives them. Returns the differing
    points, those missing from FIRST, and the counts compared each way.
    """
    rename = rename or {}
    held = held or {}
    first_points = first.points()
    renamed = {}
    for key, point in first_points.items():
        if key.startswith("register ") and point[1] in rename:
            key = f"register {rename[point[1]]}"
        renamed[key] = point
    second_points = second.points()
    if points is not None:
        second_points = {key: second_points[key] for key in points}
    missing = sorted(key for key in second_points if key not in renamed)

    # Screen every point on random values
    mask = (1 << width) - 1
    keys = set()
    for netlist in (first, second):
        keys.update(f"port {port}" for port in netlist.inputs)
        keys.update(f"register {name}" for name in netlist.registers())
        keys.update(f"clock {name}/{pin}" for name in netlist.clock_gates() for pin in netlist.cell(name).outputs)
        for name, instance in netlist.instances.items():
            if netlist.library.cells.get(instance.master) is None:
                keys.update(f"macro {name}/{pin}" for pin in instance.pins if netlist.is_output(instance, pin))
    keys.update(f"undriven {net}" for netlist in (first, second) for net in netlist.loads
                if net not in netlist.drivers and net not in netlist.inputs and not net.startswith("1'b"))
    sources = random_values(keys, width, seed)
    for key, value in held.items():
        sources[key] = mask if value else 0
    first_values = Values(first, sources, mask, rename)
    second_values = Values(second, sources, mask)
    differing = []
    same = []
    for key, point in second_points.items():
        if key in missing:
            continue
        if first_values.point(renamed[key]) != second_values.point(point):
            differing.append(key)
        else:
            same.append(key)

    # Settle the others on every value of a small cone
    proved = 0
    sampled = 0
    constants = set(held)
    groups = {}
    for key in same:
        first_support = point_support(first, renamed[key], limit, constants)
        second_support = point_support(second, second_points[key], limit, constants)
        if first_support is None or second_support is None:
            sampled += 1
            continue
        first_support = frozenset(
            f"register {rename.get(k[len('register '):], k[len('register '):])}" if k.startswith("register ") else k
            for k in first_support)
        support = first_support | second_support
        if len(support) > limit:
            sampled += 1
            continue
        groups.setdefault(support, []).append(key)
    for support, group in groups.items():
        patterns, group_mask = exhaustive(support)
        for key, value in held.items():
            patterns[key] = group_mask if value else 0
        first_values = Values(first, patterns, group_mask, rename)
        second_values = Values(second, patterns, group_mask)
        for key in group:
            if first_values.point(renamed[key]) != second_values.point(second_points[key]):
                differing.append(key)
            else:
                proved += 1
    return sorted(differing), missing, proved, sampled


def progress(text):
    print(text, flush=True)
