"""Readers for the LEF, DEF and Verilog files of a layout."""

import re
import sys


class ReadError(Exception):
    pass


def fail(script, message):
    print(f"{script}: cannot run: {message}")
    sys.exit(2)


def read_lefs(paths):
    """Cells as {name: {"class", "width", "height", "pins": {pin: direction}}} and sites as {name: (w, h)}."""
    cells = {}
    sites = {}
    for path in paths:
        cell = site = pin = None
        properties = False
        for number, line in enumerate(open(path), 1):
            words = line.replace(";", " ").split()
            if not words or properties:
                properties = properties and words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                properties = True
            elif words[0] == "MACRO":
                macro = words[1]
                cell = {"class": None, "width": None, "height": None, "pins": {}}
                cells[macro] = cell
            elif words[0] == "SITE" and cell is None and len(words) == 2:
                site = words[1]
            elif words[0] == "END" and len(words) == 2:
                if cell is not None and words[1] == macro:
                    cell = pin = None
                elif cell is not None and words[1] == pin:
                    pin = None
                elif words[1] == site:
                    site = None
            elif cell is not None and words[0] == "CLASS" and cell["class"] is None:
                cell["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and (cell is not None or site is not None):
                if len(words) < 4 or words[2] != "BY":
                    raise ReadError(f"{path}:{number}: cannot read SIZE line")
                size = (float(words[1]), float(words[3]))
                if cell is not None:
                    cell["width"], cell["height"] = size
                else:
                    sites[site] = size
            elif cell is not None and words[0] == "PIN":
                pin = words[1]
                cell["pins"][pin] = None
            elif pin is not None and words[0] == "DIRECTION":
                cell["pins"][pin] = words[1].upper()
    for name, cell in cells.items():
        if cell["class"] is None or cell["width"] is None:
            raise ReadError(f"LEF cell {name} has no CLASS or SIZE")
    if not cells:
        raise ReadError("no cells in the LEF files " + " ".join(paths))
    return cells, sites


def unescape(name):
    return name.replace("\\", "")


class Def:
    """Units, die, rows and components of a DEF file."""

    def __init__(self, path):
        self.path = path
        text = open(path).read()
        units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
        if not units:
            raise ReadError(f"{path}: no UNITS line")
        self.dbu = int(units.group(1))
        self.rows = []
        for line in re.findall(r"^\s*ROW .*", text, re.M):
            match = re.match(r"\s*ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
            if not match:
                raise ReadError(f"{path}: cannot read row line: {line.strip()}")
            name, site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
        section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise ReadError(f"{path}: no COMPONENTS section")
        self.components = {}
        for entry in section.group(2).split(";"):
            words = entry.split()
            if not words:
                continue
            if words[0] != "-" or len(words) < 3:
                raise ReadError(f"{path}: cannot read component: {entry.strip()[:80]}")
            status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
            self.components[unescape(words[1])] = (words[2], status)
        if len(self.components) != int(section.group(1)):
            raise ReadError(f"{path}: COMPONENTS says {section.group(1)}, read {len(self.components)}")

    def core_box(self, sites):
        """Bounding box of the rows in microns, as the core area."""
        if not self.rows:
            raise ReadError(f"{self.path}: no rows")
        boxes = []
        for site, x, y, count_x, count_y, step_x, step_y in self.rows:
            if site not in sites:
                raise ReadError(f"{self.path}: site {site} is in no LEF")
            width, height = sites[site]
            span_x = (count_x - 1) * step_x / self.dbu + width
            span_y = (count_y - 1) * step_y / self.dbu + height
            boxes.append((x / self.dbu, y / self.dbu, x / self.dbu + span_x, y / self.dbu + span_y))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))


TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|([()\[\]{},;:.=#])", re.S)


def tokens(text, path):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ReadError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        if match.lastindex:
            found.append(match.group(match.lastindex))
    return found


class Netlist:
    """A flat gate-level module: ports, instances and assigns."""

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.module = None
        self.words = tokens(open(path).read(), path)
        self.at = 0
        while self.at < len(self.words):
            self.statement()
        if self.module is None:
            raise ReadError(f"{path}: no module")

    def take(self, expected=None):
        if self.at >= len(self.words):
            raise ReadError(f"{self.path}: ends early")
        word = self.words[self.at]
        if expected is not None and word != expected:
            raise ReadError(f"{self.path}: '{expected}' expected, '{word}' found near word {self.at}")
        self.at += 1
        return word

    def peek(self):
        return self.words[self.at] if self.at < len(self.words) else None

    def skip_to_semicolon(self):
        while self.take() != ";":
            pass

    def statement(self):
        word = self.take()
        if word == "module":
            if self.module is not None:
                raise ReadError(f"{self.path}: more than one module; a flat netlist is expected")
            self.module = self.take()
            self.skip_to_semicolon()
        elif word == "endmodule":
            pass
        elif word in ("input", "output", "inout", "wire", "supply0", "supply1"):
            span = self.range_()
            names = [self.take()]
            while self.take() == ",":
                names.append(self.take())
            if word in ("input", "output", "inout"):
                for name in names:
                    for bit in self.bits(name, span):
                        self.ports[bit] = word
        elif word == "assign":
            target = self.expression()
            self.take("=")
            source = self.expression()
            self.take(";")
            if len(target) != len(source):
                raise ReadError(f"{self.path}: assign of {len(source)} bits to {len(target)}")
            self.assigns.extend(zip(target, source))
        else:
            self.instance(word)

    def range_(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    @staticmethod
    def bits(name, span):
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def net(self):
        word = self.take()
        if word.startswith("\\"):
            return word[1:]
        if word[0].isdigit() or word.startswith("'"):
            return "const:" + word
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            if self.peek() == ":":
                raise ReadError(f"{self.path}: part select {word}[{index}:...] is not read")
            self.take("]")
            return f"{word}[{index}]"
        return word

    def expression(self):
        """A connection as a list of bit nets, most significant first."""
        if self.peek() == "{":
            self.take("{")
            found = []
            while True:
                found.extend(self.expression())
                if self.take() == "}":
                    return found
        if self.peek() == ")":
            return []
        return [self.net()]

    def instance(self, master):
        if self.peek() == "#":
            raise ReadError(f"{self.path}: parameters on instance of {master} are not read")
        name = self.take()
        name = name[1:] if name.startswith("\\") else name
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise ReadError(f"{self.path}: instance {name} twice")
        self.instances[name] = (master, pins)

    def drivers(self, cells):
        """Map each net to its driver: ("port", name), ("cell", instance, pin) or ("assign", source net)."""
        found = {}
        for port, direction in self.ports.items():
            if direction == "input":
                found[port] = ("port", port)
        for target, source in self.assigns:
            found[target] = ("assign", source)
        for name, (master, pins) in self.instances.items():
            if master not in cells:
                raise ReadError(f"{self.path}: {name} is a {master}, which no LEF defines")
            directions = cells[master]["pins"]
            for pin, nets in pins.items():
                # Bus pins appear bit by bit in the LEF
                direction = directions.get(pin, directions.get(f"{pin}[0]"))
                if direction is None:
                    raise ReadError(f"{self.path}: {name} connects pin {pin}, which {master} lacks")
                if direction == "OUTPUT":
                    for net in nets:
                        found[net] = ("cell", name, pin)
        return found
