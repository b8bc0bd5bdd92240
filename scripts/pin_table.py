#!/usr/bin/env python3
"""Pin plan of the BILBY-M2L abstract"""

import argparse
import csv
import hashlib
import re
import sys
from decimal import Decimal, InvalidOperation

FIELDS = ["record", "name", "direction", "use", "port", "layer", "x1", "y1", "x2", "y2"]
MISSES_PER_PIN = 5


class Unparsed(Exception):
    pass


def number(text, where):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise Unparsed(f"{where}: '{text}' is not a number") from None
    if not value.is_finite():
        raise Unparsed(f"{where}: '{text}' is not a number")
    return value


def um(value):
    return format(value.normalize(), "f") if value else "0"


class Tokens:
    """Statements of a LEF file as a stream of words, with the line of each."""

    def __init__(self, text):
        self.words = []
        for line_number, line in enumerate(text.splitlines(), 1):
            line = line.split("#", 1)[0]
            for word in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                self.words.append((word, line_number))
        self.position = 0

    def peek(self):
        return self.words[self.position][0] if self.position < len(self.words) else None

    def next(self):
        if self.position >= len(self.words):
            raise Unparsed("the file ends inside a statement")
        word, line = self.words[self.position]
        self.position += 1
        self.line = line
        return word

    def statement(self):
        """Words up to the next ';', which is consumed."""
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def expect(self, word):
        found = self.next()
        if found != word:
            raise Unparsed(f"line {self.line}: '{found}' where '{word}' belongs")


def read_lef(path):
    """Macro name, size and pins, each pin with direction, use and shapes (port, layer, rectangle)."""
    with open(path) as file:
        tokens = Tokens(file.read())
    macros = []
    while (word := tokens.peek()) is not None:
        tokens.next()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            tokens.statement()
        elif word == "UNITS":
            while tokens.next() != "END":
                tokens.statement()
            tokens.expect("UNITS")
        elif word == "MACRO":
            macros.append(read_macro(tokens))
        elif word == "END":
            tokens.expect("LIBRARY")
            if tokens.peek() is not None:
                raise Unparsed(f"line {tokens.line}: text after END LIBRARY")
        else:
            raise Unparsed(f"line {tokens.line}: unparsed statement {word}")
    if len(macros) != 1:
        raise Unparsed(f"{len(macros)} macros, the check handles exactly one")
    return macros[0]


def read_macro(tokens):
    macro = {"name": tokens.next(), "size": None, "pins": {}}
    while True:
        word = tokens.next()
        line = tokens.line
        if word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
            tokens.statement()
        elif word == "ORIGIN":
            origin = [number(value, f"line {line}") for value in tokens.statement()]
            if origin != [0, 0]:
                raise Unparsed(f"line {line}: ORIGIN {' '.join(map(um, origin))} is not handled")
        elif word == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                raise Unparsed(f"line {line}: unparsed SIZE")
            macro["size"] = (words[0], words[2])
            for value in macro["size"]:
                number(value, f"line {line}")
        elif word == "PIN":
            name = tokens.next()
            if name in macro["pins"]:
                raise Unparsed(f"line {line}: pin {name} given twice")
            macro["pins"][name] = read_pin(tokens, name)
        elif word == "OBS":
            while tokens.next() != "END":
                pass
        elif word == "END":
            tokens.expect(macro["name"])
            break
        else:
            raise Unparsed(f"line {line}: unparsed statement {word} in MACRO {macro['name']}")
    if macro["size"] is None:
        raise Unparsed(f"MACRO {macro['name']} gives no SIZE")
    if not macro["pins"]:
        raise Unparsed(f"MACRO {macro['name']} has no pins")
    return macro


def read_pin(tokens, name):
    pin = {"direction": None, "use": None, "shapes": []}
    ports = 0
    while True:
        word = tokens.next()
        line = tokens.line
        if word == "DIRECTION":
            pin["direction"] = " ".join(tokens.statement())
        elif word == "USE":
            pin["use"] = " ".join(tokens.statement())
        elif word == "PORT":
            ports += 1
            pin["shapes"] += read_port(tokens, name, ports)
        elif word == "END":
            tokens.expect(name)
            break
        else:
            raise Unparsed(f"line {line}: unparsed statement {word} in PIN {name}")
    if not pin["direction"] or not pin["use"]:
        raise Unparsed(f"PIN {name} gives no DIRECTION or no USE")
    if not pin["shapes"]:
        raise Unparsed(f"PIN {name} has no shapes")
    return pin


def read_port(tokens, name, port):
    shapes = []
    layer = None
    while True:
        word = tokens.next()
        line = tokens.line
        if word == "END":
            break
        words = tokens.statement()
        if word == "LAYER" and len(words) == 1:
            layer = words[0]
        elif word == "RECT" and len(words) == 4 and layer:
            for value in words:
                number(value, f"line {line}")
            shapes.append((str(port), layer, *words))
        else:
            raise Unparsed(f"line {line}: unparsed {word} {' '.join(words)} in a PORT of PIN {name}")
    if not shapes:
        raise Unparsed(f"PIN {name} has a PORT without shapes")
    return shapes


def read_table(path):
    """Macro name, size and pins of the plan, in the form that read_lef gives."""
    with open(path, newline="") as file:
        rows = [(line, next(csv.reader([text]))) for line, text in enumerate(file, 1) if not text.startswith("#")]
    if not rows or rows[0][1] != FIELDS:
        raise Unparsed(f"{path} does not begin with the header {','.join(FIELDS)}")
    macro = {"name": None, "size": None, "pins": {}}
    for line, row in rows[1:]:
        where = f"{path} line {line}"
        if len(row) != len(FIELDS):
            raise Unparsed(f"{where}: {len(row)} fields, not {len(FIELDS)}")
        record = dict(zip(FIELDS, row))
        for field in ("x1", "y1", "x2", "y2"):
            number(record[field], where)
        if record["record"] == "size":
            if macro["size"] or number(record["x1"], where) != 0 or number(record["y1"], where) != 0:
                raise Unparsed(f"{where}: a second size, or a size not from the origin")
            macro["name"] = record["name"]
            macro["size"] = (record["x2"], record["y2"])
        elif record["record"] == "shape":
            if not all(record[field] for field in ("name", "direction", "use", "port", "layer")):
                raise Unparsed(f"{where}: an empty field")
            pin = macro["pins"].setdefault(record["name"], {"direction": record["direction"], "use": record["use"], "shapes": []})
            if (pin["direction"], pin["use"]) != (record["direction"], record["use"]):
                raise Unparsed(f"{where}: pin {record['name']} has another direction or use than in an earlier row")
            pin["shapes"].append(tuple(record[field] for field in FIELDS[4:]))
        else:
            raise Unparsed(f"{where}: unknown record '{record['record']}'")
    if not macro["size"] or not macro["pins"]:
        raise Unparsed(f"{path} holds no size or no pins")
    return macro


def write_table(lef, table, origin):
    macro = read_lef(lef)
    with open(lef, "rb") as file:
        digest = hashlib.sha256(file.read()).hexdigest()
    with open(table, "w", newline="") as file:
        file.write(f"# Pin plan of {macro['name']}, written by scripts/pin_table.py from the abstract of {origin}\n")
        file.write(f"# Abstract sha256 {digest}, not to be edited by hand\n")
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(FIELDS)
        writer.writerow(["size", macro["name"], "", "", "", "", "0", "0", *macro["size"]])
        for name, pin in macro["pins"].items():
            for shape in pin["shapes"]:
                writer.writerow(["shape", name, pin["direction"], pin["use"], *shape])
    shapes = sum(len(pin["shapes"]) for pin in macro["pins"].values())
    print(f"pin_table: wrote {len(macro['pins'])} pins with {shapes} shapes and SIZE {' BY '.join(macro['size'])} into {table}")


def move_pin(name, dx, lef, copy):
    with open(lef) as file:
        text = file.read()
    block = re.search(r"^\s*PIN\s+%s\s*$.*?^\s*END\s+%s\s*$" % (re.escape(name), re.escape(name)), text, re.M | re.S)
    if not block:
        sys.exit(f"pin_table: no pin {name} in {lef}")
    shift = number(dx, "the shift")

    def moved(rect):
        x1, y1, x2, y2 = (number(value, "RECT") for value in rect.groups())
        return f"RECT  {um(x1 + shift)} {um(y1)} {um(x2 + shift)} {um(y2)} ;"

    pin, count = re.subn(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", moved, block.group(0))
    with open(copy, "w") as file:
        file.write(text[:block.start()] + pin + text[block.end():])
    print(f"pin_table: moved {count} shape{'s' if count != 1 else ''} of {name} by {dx} um into {copy}")


def box(shape):
    x1, y1, x2, y2 = (Decimal(value) for value in shape[2:])
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def key(shape):
    return (int(shape[0]), shape[1], box(shape))


def describe(shape):
    return f"{shape[1]} at {' '.join(um(value) for value in box(shape))}"


def shape_misses(name, plan, found):
    """Differences between the shapes of one pin in the plan and in the abstract."""
    planned = sorted(set(map(key, plan)) - set(map(key, found)))
    placed = sorted(set(map(key, found)) - set(map(key, plan)))
    plan_shapes = {key(shape): shape for shape in plan}
    found_shapes = {key(shape): shape for shape in found}
    misses = []
    if sorted(map(key, plan)) == sorted(map(key, found)):
        return misses
    if len(planned) != len(placed) or not planned:
        misses.append(f"{name} has {len(found)} shapes, the plan {len(plan)}")
        misses += [f"{name} lacks the shape on {describe(plan_shapes[item])}" for item in planned]
        misses += [f"{name} has an added shape on {describe(found_shapes[item])}" for item in placed]
        return misses
    for old, new in zip(planned, placed):
        (old_port, old_layer, old_box), (new_port, new_layer, new_box) = old, new
        if old_port != new_port:
            misses.append(f"{name} has the shape on {describe(plan_shapes[old])} in port {new_port}, the plan in port {old_port}")
        if old_layer != new_layer:
            misses.append(f"{name} is on {new_layer}, the plan on {old_layer}")
        old_size = (old_box[2] - old_box[0], old_box[3] - old_box[1])
        new_size = (new_box[2] - new_box[0], new_box[3] - new_box[1])
        if old_size != new_size:
            misses.append(f"{name} is resized to {um(new_size[0])} x {um(new_size[1])} um, the plan "
                          f"{um(old_size[0])} x {um(old_size[1])} um")
        if old_box[:2] != new_box[:2]:
            misses.append(f"{name} moved by {um(new_box[0] - old_box[0])} um in x and {um(new_box[1] - old_box[1])} um in y to "
                          f"{describe(found_shapes[new])}, the plan {describe(plan_shapes[old])}")
    return misses


def compare(table, lef):
    print(f"pin_table: {lef} against the pin plan {table}")
    plan = read_table(table)
    macro = read_lef(lef)
    print(f"pin_table: the plan holds {len(plan['pins'])} pins of {plan['name']}, the abstract {len(macro['pins'])} "
          f"pins of {macro['name']}")
    misses = []

    # Outline
    if macro["name"] != plan["name"]:
        misses.append(f"MACRO {macro['name']}, the plan {plan['name']}")
    size = tuple(map(Decimal, macro["size"]))
    if size != tuple(map(Decimal, plan["size"])):
        misses.append(f"SIZE {' BY '.join(macro['size'])}, the plan {' BY '.join(plan['size'])}")

    # Pins of the plan
    for name, pin in plan["pins"].items():
        found = macro["pins"].get(name)
        if found is None:
            misses.append(f"{name} is missing, the plan has it on {describe(pin['shapes'][0])}")
            continue
        if found["direction"] != pin["direction"]:
            misses.append(f"{name} is {found['direction']}, the plan {pin['direction']}")
        if found["use"] != pin["use"]:
            misses.append(f"{name} has USE {found['use']}, the plan {pin['use']}")
        pin_misses = shape_misses(name, pin["shapes"], found["shapes"])
        misses += pin_misses[:MISSES_PER_PIN]
        if len(pin_misses) > MISSES_PER_PIN:
            misses.append(f"{name} and {len(pin_misses) - MISSES_PER_PIN} more differences of its shapes")

    # Pins the plan lacks
    for name, pin in macro["pins"].items():
        if name not in plan["pins"]:
            misses.append(f"{name} is extra, on {describe(pin['shapes'][0])}")

    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"pin_table: FAIL, {len(misses)} misses")
        sys.exit(1)
    print(f"FIGURE pins_checked {len(plan['pins'])}")
    print(f"pin_table: PASS, {len(plan['pins'])} pins and SIZE {' BY '.join(plan['size'])} as planned")


def main():
    parser = argparse.ArgumentParser(description="Hold the pins and size of an abstract to a pin plan.")
    parser.add_argument("files", nargs="+", metavar="FILE",
                        help="TABLE LEF to compare, LEF TABLE with --write, LEF OUT with --move-pin")
    parser.add_argument("--write", action="store_true", help="write the plan of the abstract LEF into TABLE")
    parser.add_argument("--origin", help="release and commit of the abstract, for the title of the plan")
    parser.add_argument("--move-pin", nargs=2, metavar=("NAME", "DX"),
                        help="write a copy of the LEF with the pin's shapes moved by DX um, as a bad input")
    args = parser.parse_args()
    if len(args.files) != 2:
        parser.error("two files are needed")
    if args.write and not args.origin:
        parser.error("--write needs --origin")

    try:
        if args.write:
            write_table(*args.files, args.origin)
        elif args.move_pin:
            move_pin(*args.move_pin, *args.files)
        else:
            compare(*args.files)
    except (Unparsed, OSError) as error:
        print(f"pin_table: can't check, {error}")
        sys.exit(2)


if __name__ == "__main__":
    main()
