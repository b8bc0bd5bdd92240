#!/usr/bin/env python3
# Supply pins of the BILBY-M2L abstract

import argparse
import re
import subprocess
import sys

NETS = ("VSS", "VDD")
SETTINGS = ("supply_layers", "mesh_width", "mesh_spacing", "mesh_pitch", "core_margin", "rail_width", "tech_lef")


def read_settings(path):
    """Evaluate the flow settings in Tcl and return the values that place the straps."""
    script = f"source {path}\n" + "".join(f"puts [list {name} ${name}]\n" for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"check_supply_pins: can't read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, value = line.split(" ", 1)
        settings[name] = value.strip("{}")
    return settings


def dbu(value):
    return round(float(value) * 1000)


def um(value):
    return f"{value / 1000:g}"


def read_abstract(text):
    """Size, pin shapes by net and layer, and blockages by layer, in nanometres."""
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit("check_supply_pins: the abstract gives no SIZE")
    pins = {}
    for found in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        pins[found.group(1)] = shapes(found.group(2))
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    blockages = shapes(obstruction.group(1)) if obstruction else {}
    return (dbu(size.group(1)), dbu(size.group(2))), pins, blockages


def shapes(text):
    layers = {}
    layer = None
    for line in text.splitlines():
        if found := re.match(r"\s*LAYER\s+(\S+)", line):
            layer = found.group(1)
        elif found := re.match(r"\s*RECT\s+(.*?)\s*;", line):
            values = found.group(1).split()
            if len(values) != 4 or layer is None:
                sys.exit(f"check_supply_pins: unparsed line: {line.strip()}")
            layers.setdefault(layer, []).append(tuple(dbu(value) for value in values))
        elif re.match(r"\s*(POLYGON|VIA)\b", line):
            sys.exit(f"check_supply_pins: unparsed line: {line.strip()}")
    return layers


def read_spacing(tech_lef, layer, width, length):
    """Spacing of the layer's table for a wire of that width and parallel run length."""
    text = open(tech_lef).read()
    block = re.search(r"^LAYER\s+%s\s*$(.*?)^END\s+%s\s*$" % (layer, layer), text, re.M | re.S)
    if not block:
        sys.exit(f"check_supply_pins: {tech_lef} has no layer {layer}")
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.\s]+?)\s+(WIDTH.*?);", block.group(1), re.S)
    if not table:
        sys.exit(f"check_supply_pins: layer {layer} has no parallel run length spacing table")
    lengths = [dbu(value) for value in table.group(1).split()]
    spacing = None
    for row in re.findall(r"WIDTH\s+([\d.\s]+)", table.group(2)):
        values = [dbu(value) for value in row.split()]
        if values[0] > width:
            break
        spacing = [value for run, value in zip(lengths, values[1:]) if run < length][-1]
    if spacing is None:
        sys.exit(f"check_supply_pins: no spacing of layer {layer} for a width of {um(width)} um")
    return spacing


def expected_straps(settings, size):
    """Straps of each net as the power grid script places them: the first VSS strap is
    centred a quarter pitch into the core, VDD follows at the strap spacing, both repeat
    at the pitch within the core, and they reach the outer edges of the outermost rails."""
    margin = dbu(settings["core_margin"])
    width = dbu(settings["mesh_width"])
    pitch = dbu(settings["mesh_pitch"])
    bottom = margin - dbu(settings["rail_width"]) // 2
    top = size[1] - bottom
    first = {"VSS": margin + pitch // 4 - width // 2}
    first["VDD"] = first["VSS"] + width + dbu(settings["mesh_spacing"])
    straps = {}
    for net in NETS:
        straps[net] = []
        x = first[net]
        while x + width <= size[0] - margin:
            straps[net].append((x, bottom, x + width, top))
            x += pitch
    return straps


def move_pin(net, index, dx, good, bad):
    text = open(good).read()
    block = re.search(r"^\s*PIN\s+%s\s*$.*?^\s*END\s+%s\s*$" % (net, net), text, re.M | re.S)
    if not block:
        sys.exit(f"check_supply_pins: no pin {net} in {good}")
    rects = list(re.finditer(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block.group(0)))
    rects.sort(key=lambda rect: float(rect.group(1)))
    if index >= len(rects):
        sys.exit(f"check_supply_pins: {net} has {len(rects)} shapes, no shape {index}")
    rect = rects[index]
    x0, y0, x1, y1 = rect.groups()
    moved = f"RECT  {float(x0) + dx:g} {y0} {float(x1) + dx:g} {y1} ;"
    start = block.start() + rect.start()
    end = block.start() + rect.end()
    open(bad, "w").write(text[:start] + moved + text[end:])
    print(f"check_supply_pins: moved {net} shape {index} by {dx:g} um into {bad}")


def cover_pins(layer, good, bad):
    text = open(good).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    obstruction = re.search(r"^\s*OBS\s*$.*?^\s*END\s*$", text, re.M | re.S)
    if not size or not obstruction:
        sys.exit(f"check_supply_pins: {good} has no SIZE or no OBS")
    block = obstruction.group(0)
    layer_block = re.search(r"(\n\s*LAYER\s+%s\s*;\n)(?:\s*RECT[^;]*;\n)+" % layer, block)
    if not layer_block:
        sys.exit(f"check_supply_pins: {good} has no {layer} blockage")
    outline = f"{layer_block.group(1)}     RECT  0 0 {size.group(1)} {size.group(2)} ;\n"
    block = block[:layer_block.start()] + outline + block[layer_block.end():]
    open(bad, "w").write(text[:obstruction.start()] + block + text[obstruction.end():])
    print(f"check_supply_pins: blocked all of {layer} into {bad}")


def main():
    parser = argparse.ArgumentParser(description="Check the supply pins of the abstract against the power grid settings.")
    parser.add_argument("lef", help="abstract of the block")
    parser.add_argument("copy", nargs="?", help="bad copy of the abstract, with --move-pin or --cover-pins")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--move-pin", nargs=3, metavar=("NET", "INDEX", "DX"),
                        help="write a copy with one supply shape moved by DX um, as a bad input")
    parser.add_argument("--cover-pins", action="store_true",
                        help="write a copy whose supply layer is blocked over the whole outline, as a bad input")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    layer = settings["supply_layers"].split()[-1]
    if args.move_pin or args.cover_pins:
        if not args.copy:
            parser.error("a bad input needs the name of its copy")
        if args.move_pin:
            move_pin(args.move_pin[0], int(args.move_pin[1]), float(args.move_pin[2]), args.lef, args.copy)
        else:
            cover_pins(layer, args.lef, args.copy)
        return

    print(f"supply_pins: {args.lef} against {args.settings}")
    size, pins, blockages = read_abstract(open(args.lef).read())
    expected = expected_straps(settings, size)
    width = dbu(settings["mesh_width"])
    length = expected["VSS"][0][3] - expected["VSS"][0][1] if expected["VSS"] else 0
    spacing = read_spacing(settings["tech_lef"], layer, width, length)
    misses = []

    # Pin shapes, strap by strap
    for net in NETS:
        found = pins.get(net)
        if not found:
            misses.append(f"{net} has no pin")
            continue
        others = sorted(name for name in found if name != layer)
        if others:
            misses.append(f"{net} has shapes on {', '.join(others)}")
        straps = sorted(found.get(layer, []))
        if len(straps) != len(expected[net]):
            misses.append(f"{net} has {len(straps)} straps on {layer}, the grid {len(expected[net])}")
        for index, (strap, target) in enumerate(zip(straps, expected[net])):
            if strap != target:
                misses.append(f"{net} strap {index} at x {um(strap[0])} to {um(strap[2])}, y {um(strap[1])} to {um(strap[3])} um, "
                              f"the grid at x {um(target[0])} to {um(target[2])}, y {um(target[1])} to {um(target[3])} um")
        if straps:
            first = straps[0]
            pitches = sorted({later[0] - earlier[0] for earlier, later in zip(straps, straps[1:])})
            print(f"supply_pins: {net} has {len(straps)} straps on {layer}, the first from x {um(first[0])} to {um(first[2])} um "
                  f"and y {um(first[1])} to {um(first[3])} um, pitches {', '.join(um(pitch) for pitch in pitches)} um")
    print(f"supply_pins: the grid's straps are {um(width)} um wide at a pitch of {settings['mesh_pitch']} um, "
          f"{um(expected['VSS'][0][1]) if expected['VSS'] else '-'} um inside the south and north edges of {um(size[0])} x {um(size[1])} um")

    # Blockage beside the pins, over the whole height
    covered = 0
    for net in NETS:
        for strap in pins.get(net, {}).get(layer, []):
            for block in blockages.get(layer, []):
                if block[0] < strap[2] + spacing and block[2] > strap[0] - spacing:
                    covered += 1
                    if covered <= 5:
                        misses.append(f"{net} strap at x {um(strap[0])} to {um(strap[2])} um: the {layer} blockage from x "
                                      f"{um(block[0])} to {um(block[2])} um lies within {um(spacing)} um of it")
    if covered > 5:
        misses.append(f"and {covered - 5} more pins with {layer} blockage near them")
    if not blockages.get(layer):
        misses.append(f"the abstract has no {layer} blockage between the straps")
    print(f"supply_pins: {layer} blockage in {len(blockages.get(layer, []))} strips, to keep {um(spacing)} um "
          f"from each strap over the full height")

    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"supply_pins: FAIL, {len(misses)} misses")
        sys.exit(1)
    print("supply_pins: PASS")


if __name__ == "__main__":
    main()
