#!/usr/bin/env python3
"""Floorplan and scan check of the placed BILBY-M2L layout."""

import argparse
import fnmatch
import glob
import math
import os
import re
import sys

import scan_chains

EDGE_LAYERS = {"M4", "M6"}
TOP_LAYERS = {"M5", "M7"}
SUPPLY_LAYER = "M9"

# Die of the RTL freeze, from the origin
DIE = (264.222, 131.760)

# Orientation of each bank by buffer and bank, as DEF writes them (MY is FN, R180 is S, MX is FS)
BANK_ORIENTATION = {
    (0, 0): "FN", (0, 1): "N", (0, 2): "FN", (0, 3): "N",
    (1, 0): "S", (1, 1): "FS", (1, 2): "S", (1, 3): "FS",
}
CHARGE_ORIENTATION = "FN"
SCALE_ORIENTATION = "N"
SOUTH_GROUPS = ("res_", "ctl_", "core_clk", "core_rst_n", "cfg_clk", "cfg_rst_n", "scan_")


class Def:
    """The parts of a DEF file that the check needs."""

    def __init__(self, path):
        self.path = path
        self.components = {}
        self.pins = {}
        self.rows = []
        self.nets = {}
        self.special_layers = {}
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.dbu for value in box.groups())
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(value) for value in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
        components = self.section(text, "COMPONENTS")
        for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components, re.M | re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4)) if place else None
            self.components[unescape(name)] = (master, location)
        pins = self.section(text, "PINS")
        for block in re.split(r"\n\s*- ", "\n" + pins)[1:]:
            name = unescape(block.split()[0])
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", block)
            use = re.search(r"\+ USE (\S+)", block)
            self.pins[name] = {
                "layers": {layer[0] for layer in layers},
                "at": (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu) if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        nets = self.section(text, "NETS")
        for match in re.finditer(r"^\s*- (\S+)(.*?);", nets, re.M | re.S):
            self.nets[unescape(match.group(1))] = [
                (unescape(owner), pin) for owner, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
        special = self.section(text, "SPECIALNETS")
        for match in re.finditer(r"^\s*- (\S+)(.*?);", special, re.M | re.S):
            self.special_layers[match.group(1)] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", match.group(2)))

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""


def unescape(name):
    return name.replace("\\", "")


def read_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        master = None
        for line in open(path):
            if found := re.match(r"\s*MACRO (\S+)", line):
                master = found.group(1)
            elif master and (found := re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)):
                sizes[master] = (float(found.group(1)), float(found.group(2)))
                master = None
    return sizes


def read_settings(path):
    settings = {}
    for line in open(path):
        if found := re.match(r"set (\w+) (\{[^}]*\}|\S+)\s*$", line):
            settings[found.group(1)] = found.group(2).strip("{}")
    return settings


class Check:
    def __init__(self):
        self.misses = 0

    def item(self, passed, text):
        print(("pass  " if passed else "MISS  ") + text)
        if not passed:
            self.misses += 1


def macro_box(master, location, sizes):
    width, height = sizes[master]
    x, y, orientation = location
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", help="DEF of the floorplan, before the scan swap")
    parser.add_argument("--placed", help="DEF of the placed design")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef-dir", help="folder of the kit's LEF files")
    parser.add_argument("--move-pin", nargs=4, metavar=("PIN", "DY", "GOOD_DEF", "BAD_DEF"),
                        help="write a copy of a DEF with one pin moved by DY um, as a bad input")
    parser.add_argument("--widen-die", nargs=3, metavar=("DX", "GOOD_DEF", "BAD_DEF"),
                        help="write a copy of a DEF with the die DX um wider, as a bad input")
    args = parser.parse_args()

    if args.move_pin:
        move_pin(*args.move_pin)
        return
    if args.widen_die:
        widen_die(*args.widen_die)
        return
    if not (args.floorplan and args.placed and args.lef_dir):
        parser.error("--floorplan, --placed and --lef-dir are needed")

    check = Check()
    settings = read_settings(args.settings)
    sizes = read_sizes(args.lef_dir)
    print(f"check_floorplan: settings {args.settings}, floorplan {args.floorplan}, placed {args.placed}")
    floorplan = Def(args.floorplan)
    placed = Def(args.placed)

    # Flow settings
    die_setting = (float(settings["die_width"]), float(settings["die_height"]))
    check.item(die_setting == DIE, f"settings: die {die_setting[0]:.3f} x {die_setting[1]:.3f} um (frozen at {DIE[0]:.3f} x {DIE[1]:.3f})")
    check.item(set(settings["edge_pin_layers"].split()) == EDGE_LAYERS, f"settings: west and east pin layers {settings['edge_pin_layers']}")
    check.item(set(settings["top_pin_layers"].split()) == TOP_LAYERS, f"settings: north and south pin layers {settings['top_pin_layers']}")
    check.item(settings["signal_layers"].split() == ["M1", "M7"], f"settings: signal layers {settings['signal_layers']}")
    check.item(settings["supply_layers"].split() == ["M8", "M9"], f"settings: supply-only layers {settings['supply_layers']}")

    # Outline and utilization at the floorplan
    margin = float(settings["core_margin"])
    for stage, layout in (("floorplan", floorplan), ("placed", placed)):
        corners = layout.die
        held = all(abs(a - b) < 0.0005 for a, b in zip(corners, (0.0, 0.0) + DIE))
        check.item(held, f"outline: {stage} die ({corners[0]:.3f}, {corners[1]:.3f}) to ({corners[2]:.3f}, {corners[3]:.3f}) um, "
                   f"frozen at {DIE[0]:.3f} x {DIE[1]:.3f}")
    die = floorplan.die
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    rows = (min(row[0] for row in floorplan.rows), min(row[1] for row in floorplan.rows),
            max(row[2] for row in floorplan.rows), max(row[1] for row in floorplan.rows) + float(settings["row_height"]))
    check.item(all(abs(a - b) < 0.01 for a, b in zip(rows, core)), f"outline: rows span the core {core}")
    missing = sorted({master for master, _ in floorplan.components.values() if master not in sizes})
    check.item(not missing, f"outline: every master has a size in the LEF files {missing[:5] if missing else ''}")
    cells = sum(math.prod(sizes[master]) for master, _ in floorplan.components.values()
                if master in sizes and not master.startswith("TAPCELL") and not master.startswith("fakeram"))
    macros = sum(math.prod(sizes[master]) for master, _ in floorplan.components.values() if master.startswith("fakeram"))
    utilization = (cells + macros) / core_area
    print(f"note  utilization at floorplan: cells {cells:.1f} + macros {macros:.1f} over core {core_area:.1f} um2 = {100 * utilization:.2f}%")
    cells = sum(math.prod(sizes[master]) for master, _ in placed.components.values()
                if master in sizes and not master.startswith("fakeram"))
    print(f"note  utilization after placement: cells and taps {cells:.1f} + macros {macros:.1f} um2 = {100 * (cells + macros) / core_area:.2f}%")

    # Macros
    bank_x = {}
    centre = None
    macros = {name: (master, location) for name, (master, location) in placed.components.items() if master.startswith("fakeram")}
    check.item(len(macros) == 10, f"macros: {len(macros)} placed macros (10 expected)")
    boxes = {name: macro_box(master, location, sizes) for name, (master, location) in macros.items() if location}
    for name, (master, location) in sorted(macros.items()):
        if location is None:
            check.item(False, f"macros: {name} is not placed")
            continue
        box = boxes[name]
        orientation = location[2]
        if master == "fakeram7_64x256":
            found = re.search(r"bank_t(\d)_b(\d)", name)
            if not found:
                check.item(False, f"macros: cannot tell buffer and bank of {name}")
                continue
            buffer, bank = int(found.group(1)), int(found.group(2))
            bank_x[(buffer, bank)] = box[0]
            expected = BANK_ORIENTATION[(buffer, bank)]
            check.item(orientation == expected, f"macros: bank {bank} of buffer {buffer} ({name}) orientation {orientation}, expected {expected}")
            flush = abs(box[3] - core[3]) < 0.05 if buffer == 0 else abs(box[1] - core[1]) < 0.05
            check.item(flush, f"macros: bank {bank} of buffer {buffer} flush {'north' if buffer == 0 else 'south'} (y {box[1]:.3f} to {box[3]:.3f})")
        else:
            expected = CHARGE_ORIENTATION if master == "fakeram7_128x64" else SCALE_ORIENTATION
            check.item(orientation == expected, f"macros: {master} ({name}) orientation {orientation}, expected {expected}")
            check.item(abs(box[3] - core[3]) < 0.05, f"macros: {master} flush north (top at {box[3]:.3f})")
    for buffer in (0, 1):
        order = [bank_x.get((buffer, bank)) for bank in range(4)]
        check.item(None not in order and order == sorted(order), f"macros: banks of buffer {buffer} run 0 to 3 from west to east {order}")
    if all((0, bank) in bank_x for bank in (1, 2)):
        bank_width = sizes["fakeram7_64x256"][0]
        centre = (bank_x[(0, 1)] + bank_width, bank_x[(0, 2)])
        inner = [boxes[name] for name, (master, _) in macros.items() if master != "fakeram7_64x256" and name in boxes]
        check.item(len(inner) == 2 and all(centre[0] <= box[0] and box[2] <= centre[1] for box in inner),
                   f"macros: charge and scale macros in the centre column {centre[0]:.2f} to {centre[1]:.2f}")
        if len(inner) == 2:
            first, second = sorted(inner)
            check.item(first[2] <= second[0], "macros: charge and scale macros side by side")

    # Halos and short rows
    halo = float(settings["macro_halo"])
    tap_distance = float(settings["tap_distance"])
    row_height = float(settings["row_height"])
    crowded = [(name, row) for row in placed.rows for name, box in boxes.items()
               if row[0] < box[2] + halo - 0.001 and box[0] - halo + 0.001 < row[2]
               and row[1] < box[3] + halo - 0.001 and box[1] - halo + 0.001 < row[1] + row_height]
    check.item(not crowded, f"halos: no row within {halo} um of a macro {crowded[:2] if crowded else ''}")
    short = [row for row in placed.rows if row[2] - row[0] < tap_distance - 0.001]
    check.item(not short, f"halos: no row piece shorter than the tap distance of {tap_distance} um {short[:2] if short else ''}")

    # Pins
    die = placed.die
    width = die[2] - die[0]
    signal = {name: pin for name, pin in placed.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal.items() if pin["at"] is None]
    check.item(not unplaced, f"pins: every signal pin placed {unplaced[:5] if unplaced else ''}")

    def edge_of(pin):
        x, y = pin["at"]
        tolerance = 0.5
        if x <= die[0] + tolerance:
            return "west"
        if x >= die[2] - tolerance:
            return "east"
        if y <= die[1] + tolerance:
            return "south"
        if y >= die[3] - tolerance:
            return "north"
        return "inside"

    placed_signal = {name: pin for name, pin in signal.items() if pin["at"]}
    factor_in = sorted(name for name in placed_signal if name.startswith("fac_in_"))
    check.item(len(factor_in) == 267, f"pins: {len(factor_in)} fac_in pins (267 expected)")
    wrong = []
    for name in factor_in:
        pin = placed_signal[name]
        twin = placed_signal.get("fac_out_" + name[len("fac_in_"):])
        if edge_of(pin) != "west" or not pin["layers"] <= EDGE_LAYERS or len(pin["layers"]) != 1:
            wrong.append(f"{name} on {edge_of(pin)} {sorted(pin['layers'])}")
        elif twin is None or edge_of(twin) != "east" or twin["layers"] != pin["layers"] or abs(twin["at"][1] - pin["at"][1]) > 0.0005:
            wrong.append(f"{name[:3]}_out{name[6:]} not at the offset and layer of its twin"
                         if twin else f"{name} has no twin")
    check.item(not wrong, f"pins: fac_in west and fac_out east on M4 or M6, each pair at one offset and layer {wrong[:5] if wrong else ''}")
    factor_out = [name for name in placed_signal if name.startswith("fac_out_")]
    check.item(len(factor_out) == len(factor_in), f"pins: {len(factor_out)} fac_out pins")

    def held(names, edge, layers, span=None):
        bad = []
        for name in names:
            pin = placed_signal[name]
            x = pin["at"][0]
            if edge_of(pin) != edge or not pin["layers"] <= layers or (span and not span[0] <= x <= span[1]):
                bad.append(f"{name} {edge_of(pin)} {sorted(pin['layers'])} x {x:.2f}")
        return bad

    charge = [name for name in placed_signal if name.startswith("chg_")]
    bad = held(charge, "north", TOP_LAYERS, centre)
    check.item(charge and not bad, f"pins: {len(charge)} chg pins north on M5 or M7 over the centre column {bad[:5] if bad else ''}")
    for group in ("res_", "ctl_"):
        names = [name for name in placed_signal if name.startswith(group)]
        bad = held(names, "south", TOP_LAYERS, centre)
        check.item(names and not bad, f"pins: {len(names)} {group}* pins south on M5 or M7 over the centre column {bad[:5] if bad else ''}")
    others = [name for name in placed_signal if name.startswith(SOUTH_GROUPS[2:])]
    bad = held(others, "south", TOP_LAYERS)
    check.item(others and not bad, f"pins: {len(others)} clock, reset and scan pins south on M5 or M7 {bad[:5] if bad else ''}")
    clock = placed_signal.get("core_clk")
    if clock:
        offset = clock["at"][0] - (die[0] + die[2]) / 2
        check.item(edge_of(clock) == "south" and abs(offset) <= 1.0, f"pins: core_clk mid-south, {offset:+.3f} um from the middle")
    else:
        check.item(False, "pins: core_clk is placed")
    stray = [name for name in placed_signal if not name.startswith(("fac_", "chg_") + SOUTH_GROUPS)]
    check.item(not stray, f"pins: no pin outside the planned groups {stray[:5] if stray else ''}")

    # Layers
    high = [name for name, pin in signal.items() if pin["layers"] & {"M8", "M9"}]
    check.item(not high, f"layers: no signal pin on M8 or M9 {high[:5] if high else ''}")
    for net in ("VDD", "VSS"):
        pin = placed.pins.get(net)
        check.item(pin is not None and pin["layers"] == {SUPPLY_LAYER}, f"layers: {net} block pins on {sorted(pin['layers']) if pin else 'nothing'}")
        layers = placed.special_layers.get(net, set())
        check.item({"M1", "M2", "M5", "M6", "M8", "M9"} <= layers, f"layers: {net} grid on {sorted(layers)}")

    # Scan flops
    flops = {name: master for name, (master, _) in placed.components.items() if re.match(r"(DFF|SDF)", master)}
    scan = [name for name, master in flops.items() if master.startswith("SDF")]
    asynchronous = sorted(name for name, master in flops.items() if master.startswith("DFFASR"))
    first_stages = sorted(name for name, master in flops.items()
                          if not master.startswith(("SDF", "DFFASR")) and fnmatch.fnmatchcase(name, scan_chains.SYNCHRONIZER_FIRST_STAGE))
    spares = sorted(name for name in flops if fnmatch.fnmatchcase(name, scan_chains.SPARE))
    plain = sorted(name for name, master in flops.items()
                   if not master.startswith(("SDF", "DFFASR")) and name not in first_stages and name not in spares)
    check.item(scan and not plain, f"scan: {len(scan)} scan flops, {len(plain)} plain flops without asynchronous controls {plain[:5] if plain else ''}")
    print(f"note  scan: flops with asynchronous controls kept out: {', '.join(asynchronous)}")
    print(f"note  scan: synchronizer first stages kept out: {', '.join(first_stages)}")
    print(f"note  scan: {len(spares)} spare flops kept out")

    # Scan chains: each non-excluded flop on exactly one chain of its own domain
    chains, faults = scan_chains.trace({name: master for name, (master, _) in placed.components.items()}, placed.nets)
    lengths = [len(chain["flops"]) for chain in chains]
    check.item(not faults, f"scan: {len(chains)} chains traced from scan_in to scan_out, lengths {lengths} {faults[:3] if faults else ''}")
    core_lengths = lengths[:scan_chains.CFG_CHAIN]
    check.item(max(core_lengths) - min(core_lengths) <= 1, f"scan: core_clk chains balanced, {min(core_lengths)} to {max(core_lengths)} flops")
    working = len(flops) - len(spares)
    check.item(len(scan) / max(1, working) >= 0.99, f"scan: scan flop share {100 * len(scan) / max(1, working):.2f}% of the flops in use")

    # Scan enable: every SE pin hangs on scan_en through buffers and inverter pairs only
    driven = {}
    for net, terms in placed.nets.items():
        for owner, pin in terms:
            driven.setdefault(owner, {})[pin] = net
    polarity = {}
    frontier = [(net, 0) for net, terms in placed.nets.items() if ("PIN", "scan_en") in terms]
    while frontier:
        net, inverted = frontier.pop()
        if net is None or net in polarity:
            continue
        polarity[net] = inverted
        for owner, pin in placed.nets[net]:
            master = placed.components.get(owner, ("",))[0]
            inverter = re.match(r"(CK)?INV", master) is not None
            if pin == "A" and (inverter or re.match(r"(BUF|HB)", master)):
                frontier.append((driven[owner].get("Y"), inverted ^ inverter))
    unreached = [name for name in scan if polarity.get(driven.get(name, {}).get("SE")) != 0]
    check.item(scan and not unreached, f"scan: every SE pin on scan_en through buffers and inverter pairs {unreached[:3] if unreached else ''}")

    # Clock gates: every test enable on scan_en too, so that shift mode opens each gate
    gates = [name for name, (master, _) in placed.components.items() if master.startswith("ICG")]
    shut = [name for name in gates if polarity.get(driven.get(name, {}).get("SE")) != 0]
    check.item(gates and not shut, f"scan: {len(gates)} clock gates with their test enable on scan_en {shut[:3] if shut else ''}")

    print(f"check_floorplan: {check.misses} misses")
    sys.exit(1 if check.misses else 0)


def move_pin(pin, offset, source, target):
    """Copy a DEF with one pin shifted in y."""
    text = open(source).read()
    pattern = re.compile(r"(- %s \+ NET .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) )(-?\d+)( \))" % re.escape(pin), re.S)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    text, count = pattern.subn(lambda found: f"{found.group(1)}{int(found.group(3)) + round(float(offset) * units)}{found.group(4)}", text, count=1)
    if count != 1:
        sys.exit(f"check_floorplan: pin {pin} not found in {source}")
    open(target, "w").write(text)
    print(f"check_floorplan: wrote {target} with {pin} moved by {offset} um")


def widen_die(offset, source, target):
    """Copy a DEF with the upper x of the die moved out."""
    text = open(source).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = re.compile(r"(DIEAREA \( -?\d+ -?\d+ \) \( )(-?\d+)")
    text, count = pattern.subn(lambda found: f"{found.group(1)}{int(found.group(2)) + round(float(offset) * units)}", text, count=1)
    if count != 1:
        sys.exit(f"check_floorplan: no DIEAREA in {source}")
    open(target, "w").write(text)
    print(f"check_floorplan: wrote {target} with the die {offset} um wider")


if __name__ == "__main__":
    main()
