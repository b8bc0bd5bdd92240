#!/usr/bin/env python3
"""Abutment seam of the BILBY-M2L layout"""

import argparse
import csv
import math
import re
import sys

import klayout.db as db

METALS = [f"M{index}" for index in range(1, 10)]
CUTS = [f"V{index}" for index in range(1, 10)]


class Unparsed(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unparsed(f"{where}: '{text}' is not a number") from None


class Rules:
    """Spacing rules of one layer from the technology LEF, in um."""

    def __init__(self, name, body):
        self.name = name
        words = re.findall(r"[^\s\";]+|;", body)
        numeric = re.compile(r"^[0-9.]+$")
        self.spacing = None
        self.end_of_line = None
        self.corner = 0.0
        self.lengths = [0.0]
        self.table = []
        for index, word in enumerate(words[:-1]):
            following = words[index + 1]
            if word in ("SPACING", "DEFAULT") and numeric.match(following) and self.spacing is None:
                self.spacing = number(following, f"{name} {word}")
            if word == "ENDOFLINE":
                space = number(words[index - 1], f"{name} end-of-line spacing")
                width = number(following, f"{name} end-of-line width")
                end_to_end = space
                if "ENDTOEND" in words[index:index + 8]:
                    end_to_end = number(words[words.index("ENDTOEND", index) + 1], f"{name} end-to-end spacing")
                self.end_of_line = (space, width, end_to_end)
            if word == "CORNERSPACING":
                position = index
                while position < len(words) and words[position] != "SPACING":
                    position += 1
                if position + 1 < len(words):
                    self.corner = max(self.corner, number(words[position + 1], f"{name} corner spacing"))

        # Read the parallel run length table, one row per width
        if "PARALLELRUNLENGTH" in words:
            position = words.index("PARALLELRUNLENGTH") + 1
            self.lengths = []
            while numeric.match(words[position]):
                self.lengths.append(number(words[position], f"{name} run length"))
                position += 1
            while words[position] == "WIDTH":
                width = number(words[position + 1], f"{name} table width")
                row = [number(value, f"{name} table") for value in words[position + 2:position + 2 + len(self.lengths)]]
                self.table.append((width, row))
                position += 2 + len(self.lengths)
        if self.spacing is None and self.table:
            self.spacing = self.table[0][1][0]
        if self.spacing is None:
            raise Unparsed(f"the technology LEF gives {name} no spacing")

    def parallel(self, width, length):
        """Spacing to a shape beside it, by the wider width and the run length."""
        value = self.spacing
        for row_width, row in self.table:
            if width < row_width - 1e-9:
                break
            for run, spacing in zip(self.lengths, row):
                if length >= run - 1e-9:
                    value = spacing
        return max(value, self.spacing)

    def line_end(self, edge):
        return self.end_of_line is not None and edge < self.end_of_line[1] - 1e-9

    def band(self, width, edge):
        """Largest spacing that a shape of this width and facing edge can need from the edge."""
        value = max(self.spacing, self.corner, self.parallel(width, 1e9))
        if self.line_end(edge):
            value = max(value, self.end_of_line[0], self.end_of_line[2])
        return value

    def across(self, first, second, run):
        """Spacing that two shapes need across the seam, each given as (width, facing edge)."""
        if run <= 0:
            return max(self.spacing, self.corner)
        value = self.parallel(max(first[0], second[0]), run)
        ends = self.line_end(first[1]) + self.line_end(second[1])
        if ends:
            value = max(value, self.end_of_line[0])
        if ends == 2:
            value = max(value, self.end_of_line[2])
        return value


def layer_rules(path, names):
    """Spacing rules of each named layer in a technology LEF."""
    text = open(path).read()
    rules = {}
    for name in names:
        found = re.search(rf"^\s*LAYER {name}\s*$(.*?)^\s*END {name}\s*$", text, re.M | re.S)
        if not found:
            continue
        body = "\n".join(line.split("#", 1)[0] for line in found.group(1).splitlines())
        rules[name] = Rules(name, body)
    return rules


def layer_indexes(layout, tech_map):
    """Drawing and pin layer indexes of each metal and cut layer, from the stream's layer map."""
    indexes = {}
    for name, (layer, datatype) in tech_map.items():
        index = layout.find_layer(db.LayerInfo(layer, datatype))
        if index is not None:
            indexes[name] = index
    return indexes


def stream_map(tech_path):
    """GDS layer and datatype of each drawing and pin layer, from the KLayout technology."""
    text = open(tech_path).read()
    mapping = {}
    for name, layer, datatype in re.findall(r"'(\w+(?:\.PIN)?) : (\d+)/(\d+)'", text):
        mapping[name] = (int(layer), int(datatype))
    for name in METALS:
        if name not in mapping or f"{name}.PIN" not in mapping:
            raise Unparsed(f"the layer map of {tech_path} has no {name} or {name}.PIN")
    return mapping


def twin(net):
    """Net that a factor pin's net meets in the neighbouring engine."""
    if net.startswith("fac_in_"):
        return "fac_out_" + net[len("fac_in_"):]
    if net.startswith("fac_out_"):
        return "fac_in_" + net[len("fac_out_"):]
    return None


def factor_side(net):
    if net.startswith("fac_in_"):
        return "west"
    if net.startswith("fac_out_"):
        return "east"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that gives the nets")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--shapes", required=True, help="CSV of every shape within spacing of an edge")
    args = parser.parse_args()

    try:
        tech_map = stream_map(args.tech)
        rules = layer_rules(args.lef[0], METALS + CUTS)
    except (Unparsed, OSError, IndexError) as error:
        print(f"seam_check: {error}")
        return 1
    for name, rule in rules.items():
        text = f"spacing {rule.spacing}"
        if rule.table:
            text += f", up to {max(max(row) for _, row in rule.table)} by width and run length"
        if rule.end_of_line:
            text += f", end of line {rule.end_of_line[0]} under {rule.end_of_line[1]} wide, end to end {rule.end_of_line[2]}"
        if rule.corner:
            text += f", corner {rule.corner}"
        print(f"seam_check: {name} {text}")

    # Read the GDS, and the DEF with a net on each routed shape
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    die = top.bbox()
    boundary = layout.find_layer(db.LayerInfo(*tech_map.get("DIEAREA", (235, 0))))
    if boundary is not None and not top.shapes(boundary).is_empty():
        die = db.Region(top.shapes(boundary)).bbox()
    width = die.right
    print(f"seam_check: read {args.gds}, {top.name} {die.width() * dbu:.3f} x {die.height() * dbu:.3f} um")

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_net_names = True
    config.net_property_name = "net"
    config.produce_pin_names = True
    config.pin_property_name = "pin"
    nets = db.Layout()
    nets.dbu = dbu
    nets.read(args.def_file, options)
    net_top = nets.top_cell()
    if net_top.bbox().width() != die.width():
        print(f"seam_check: the DEF is {net_top.bbox().width() * dbu:.3f} um wide and the GDS {die.width() * dbu:.3f} um")
        return 1
    print(f"seam_check: read the nets of {args.def_file}")

    gds_layers = layer_indexes(layout, tech_map)
    def_layers = layer_indexes(nets, tech_map)

    def def_nets(name, box):
        """Nets of the DEF's top-level shapes on a metal layer that overlap a box."""
        found = set()
        for suffix in ("", ".PIN"):
            index = def_layers.get(name + suffix)
            if index is None:
                continue
            for shape in net_top.shapes(index).each_overlapping(box):
                net = shape.property("net")
                if net is not None:
                    found.add(str(net))
        return found

    def metal_of(layer_name):
        if layer_name in METALS:
            return [layer_name]
        index = int(layer_name[1:])
        return [f"M{index}", f"M{index + 1}"]

    # Gather every shape within its layer's band of the west or east edge
    records = []
    for name in METALS + CUTS:
        if name not in rules or name not in gds_layers:
            continue
        rule = rules[name]
        band = int(math.ceil(max(rule.band(1e9, 0), rule.band(0, 0)) / dbu))
        index = gds_layers[name]
        pin_index = gds_layers.get(f"{name}.PIN")
        for side, box in (("west", db.Box(die.left, die.bottom, die.left + band - 1, die.top)),
                          ("east", db.Box(width - band + 1, die.bottom, width, die.top))):
            for layer_index, kind in ((index, "metal" if name in METALS else "cut"), (pin_index, "pin")):
                if layer_index is None:
                    continue
                shapes = top.begin_shapes_rec_touching(layer_index, box)
                while not shapes.at_end():
                    shape_box = shapes.shape().bbox().transformed(shapes.trans())
                    cell = shapes.cell().name
                    if kind == "pin" and shape_box.width() == 0:
                        shapes.next()
                        continue
                    distance = shape_box.left - die.left if side == "west" else width - shape_box.right
                    shape_width = min(shape_box.width(), shape_box.height()) * dbu
                    if distance * dbu < rule.band(shape_width, shape_box.height() * dbu) - 1e-9:
                        if cell == top.name or kind == "pin":
                            owner = "wire" if kind != "pin" else "pin"
                            found = def_nets(name, shape_box) if kind != "cut" else set()
                        elif cell.startswith("VIA"):
                            owner = "via"
                            inst_box = shapes.trans().trans(shapes.cell().bbox())
                            found = set()
                            for metal in metal_of(name) if kind == "cut" else [name]:
                                found |= def_nets(metal, shape_box if kind != "cut" else inst_box)
                        else:
                            owner = f"cell {cell}"
                            found = set()
                        records.append({
                            "side": side, "layer": name, "kind": kind, "owner": owner,
                            "box": shape_box, "distance": distance, "nets": found,
                            "shape": (shape_width, shape_box.height() * dbu),
                        })
                    shapes.next()

    # A cut takes the net of its via's metal
    for record in records:
        if record["kind"] == "cut" and not record["nets"] and record["owner"] == "via":
            for metal in metal_of(record["layer"]):
                record["nets"] |= def_nets(metal, record["box"].enlarged(1, 1))

    # Index the pins by layer and net
    pins = {}
    for record in records:
        if record["kind"] == "pin" and len(record["nets"]) == 1:
            pins.setdefault((record["side"], record["layer"], next(iter(record["nets"]))), []).append(record)

    # Judge each shape
    faults = []
    by_side = {"west": [], "east": []}
    for record in records:
        by_side[record["side"]].append(record)
    for record in records:
        layer = record["layer"]
        rule = rules[layer]
        if len(record["nets"]) != 1:
            record["verdict"] = "no net" if not record["nets"] else "several nets"
            faults.append(record)
            continue
        net = next(iter(record["nets"]))
        partner = twin(net)
        if partner is None or factor_side(net) != record["side"]:
            record["verdict"] = "not a factor net of this edge"
            faults.append(record)
            continue

        # Check that a pin meets its twin with the same extent
        if record["kind"] == "pin":
            other = "east" if record["side"] == "west" else "west"
            box = record["box"]
            match = [pin for pin in pins.get((other, layer, partner), [])
                     if pin["box"].bottom == box.bottom and pin["box"].top == box.top and pin["box"].width() == box.width()
                     and pin["distance"] == record["distance"] == 0]
            if not match:
                record["verdict"] = f"pin without its twin {partner} on {layer}"
                faults.append(record)
            else:
                record["verdict"] = "pin meets its twin"
            continue

        # Check that the shapes it faces across the seam are all on its twin's net
        other = "east" if record["side"] == "west" else "west"
        box = record["box"]
        foreign = set()
        facing = 0
        for candidate in by_side[other]:
            if candidate["layer"] != layer:
                continue
            gap_x = (record["distance"] + candidate["distance"]) * dbu
            gap_y = max(0, candidate["box"].bottom - box.top, box.bottom - candidate["box"].top) * dbu
            run = (min(candidate["box"].top, box.top) - max(candidate["box"].bottom, box.bottom)) * dbu
            if math.hypot(gap_x, gap_y) >= rule.across(record["shape"], candidate["shape"], run) - 1e-9:
                continue
            facing += 1
            if candidate["nets"] != {partner}:
                foreign |= candidate["nets"] or {"(no net)"}
        if foreign:
            record["verdict"] = f"faces {', '.join(sorted(foreign))} across the seam"
            faults.append(record)
        else:
            record["verdict"] = f"factor net, faces {facing} shapes of {partner}" if facing else "factor net, faces nothing"

    # Write every shape with its net and verdict
    with open(args.shapes, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["side", "layer", "kind", "owner", "x1", "y1", "x2", "y2", "distance_um", "net", "verdict"])
        for record in sorted(records, key=lambda item: (item["side"], item["layer"], item["box"].bottom, item["box"].left)):
            box = record["box"]
            writer.writerow([record["side"], record["layer"], record["kind"], record["owner"],
                             f"{box.left * dbu:.4f}", f"{box.bottom * dbu:.4f}", f"{box.right * dbu:.4f}", f"{box.top * dbu:.4f}",
                             f"{record['distance'] * dbu:.4f}", " ".join(sorted(record["nets"])), record["verdict"]])
    print(f"seam_check: wrote {args.shapes}")

    # Report the counts by layer and side
    for name in METALS + CUTS:
        for side in ("west", "east"):
            layer_records = [record for record in records if record["layer"] == name and record["side"] == side]
            if layer_records:
                kinds = {}
                for record in layer_records:
                    kinds[record["kind"]] = kinds.get(record["kind"], 0) + 1
                text = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
                print(f"seam_check: {name} {side}: {text}, nearest {min(r['distance'] for r in layer_records) * dbu:.4f} um")
    pins_met = sum(1 for record in records if record.get("verdict") == "pin meets its twin")
    print(f"FIGURE seam_shapes {len(records)}")
    print(f"FIGURE seam_pins_meeting_twins {pins_met}")
    print(f"FIGURE seam_faults {len(faults)}")
    for record in faults[:40]:
        box = record["box"]
        print(f"MISS {record['side']} {record['layer']} {record['owner']} ({box.left * dbu:.4f}, {box.bottom * dbu:.4f}; "
              f"{box.right * dbu:.4f}, {box.top * dbu:.4f}) {' '.join(sorted(record['nets'])) or '(no net)'}: {record['verdict']}")
    if len(faults) > 40:
        print(f"seam_check: {len(faults) - 40} more faults in {args.shapes}")
    if not records:
        print("seam_check: no shape lies near an edge, which a layout with edge pins can't give")
        return 1
    print(f"seam_check: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
