#!/usr/bin/env python3
"""DRC of two abutted BILBY-M2L engines along their seam"""

import argparse
import html
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db


def run_deck(deck, gds, report, log, top):
    command = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}", "-rd", f"topcell={top}"]
    with open(log, "w") as file:
        return subprocess.Popen(command, stdout=file, stderr=subprocess.STDOUT)


def markers(report):
    """Markers of a KLayout report database, as (rule, place) pairs."""
    tree = ElementTree.parse(report)
    found = Counter()
    for item in tree.getroot().iter("item"):
        category = item.findtext("category", "").strip("'")
        for value in item.iter("value"):
            found[(category, value.text.strip())] += 1
    return found


def run_copy(deck, path, threads):
    """Run-time copy of the flow's deck with the thread count pinned."""
    text = open(deck).read()
    found = re.search(r"<text>(.*)</text>", text, re.S)
    if found:
        text = html.unescape(found.group(1))
    text, count = re.subn(r"^\s*threads\(\d+\)", f"threads({threads})", text, flags=re.M)
    if count != 1:
        raise SystemExit(f"seam_drc: the deck sets its threads {count} times, expected once")
    with open(path, "w") as file:
        file.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--deck", required=True, help="the flow's KLayout DRC deck")
    parser.add_argument("--out", required=True)
    parser.add_argument("--half-width", type=float, default=3.0, help="um of each engine in the strip")
    parser.add_argument("--threads", type=int, default=4, help="threads of each of the three deck runs")
    parser.add_argument("--picture", help="PNG of a stretch of the seam in the pair")
    parser.add_argument("--picture-window", default="-1.2,65.7,1.2,67.3", help="x1,y1,x2,y2 in um around the seam")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)

    # Abut two engines west to east
    layout = db.Layout()
    layout.read(args.gds)
    engine = layout.top_cell()
    dbu = layout.dbu
    boundary = layout.find_layer(db.LayerInfo(235, 0))
    outline = db.Region(engine.shapes(boundary)).bbox() if boundary is not None else engine.bbox()
    width = outline.width()
    print(f"seam_drc: {engine.name} is {width * dbu:.3f} x {outline.height() * dbu:.3f} um; the seam lies at x = {width * dbu:.3f} um of the pair")
    half = int(round(args.half_width / dbu))
    strip = db.Box(width - half, outline.bottom, width + half, outline.top)
    tops = {}
    for name, offsets in (("pair", (0, width)), ("west", (0,)), ("east", (width,))):
        cell = layout.create_cell(f"{engine.name}_{name}")
        for offset in offsets:
            cell.insert(db.CellInstArray(engine.cell_index(), db.Trans(offset, 0)))
        tops[name] = cell

    # Clip each to the strip and write it flat
    files = {}
    for name, cell in tops.items():
        clipped = layout.clip(cell.cell_index(), strip)

        # Flatten the strip, so that every marker is placed in its coordinates
        layout.flatten(clipped, -1, False)
        layout.cell(clipped).name = f"seam_{name}"
        options = db.SaveLayoutOptions()
        options.select_cell(clipped)
        path = os.path.join(args.out, f"seam_{name}.gds")
        layout.write(path, options)
        files[name] = path
        print(f"seam_drc: wrote {path}, x {strip.left * dbu:.3f} to {strip.right * dbu:.3f} um")

    # Draw a stretch of the seam in the pair, one colour a layer
    if args.picture:
        import klayout.lay as lay
        view = lay.LayoutView()
        view.load_layout(files["pair"], False)
        view.clear_layers()
        for name, layer, colour in (("M3", 30, 0xa05ad0), ("V3", 35, 0xffffff), ("M4", 40, 0x3c8cff), ("V4", 45, 0xffffff),
                                    ("M5", 50, 0x40c040), ("V5", 55, 0xffffff), ("M6", 60, 0xff5050),
                                    ("V6", 65, 0xffffff), ("M7", 70, 0xffa020)):
            node = lay.LayerPropertiesNode()
            node.source = f"{layer}/0@1"
            node.name = name
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 5 if name.startswith("M") else 0
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        x1, y1, x2, y2 = (float(value) for value in args.picture_window.split(","))
        seam = width * dbu
        ruler = lay.Annotation()
        ruler.p1 = db.DPoint(seam, y1)
        ruler.p2 = db.DPoint(seam, y2)
        ruler.style = lay.Annotation.StyleLine
        ruler.fmt = "seam"
        view.insert_annotation(ruler)
        view.set_config("background-color", "#000000")
        view.zoom_box(db.DBox(seam + x1, y1, seam + x2, y2))
        view.save_image(args.picture, 1200, int(1200 * (y2 - y1) / (x2 - x1)))
        print(f"seam_drc: drew {args.picture}")

    # Run the deck on the pair and on each engine alone
    deck = os.path.join(args.out, "deck.drc")
    run_copy(args.deck, deck, args.threads)
    start = time.time()
    runs = {}
    for name, path in files.items():
        report = os.path.join(args.out, f"seam_{name}.lyrdb")
        if os.path.exists(report):
            os.remove(report)
        runs[name] = (run_deck(deck, path, report, os.path.join(args.out, f"seam_{name}.log"), f"seam_{name}"), report)
    found = {}
    failed = []
    for name, (process, report) in runs.items():
        code = process.wait()
        if code != 0 or not os.path.exists(report):
            failed.append(f"the deck on the {name} strip exited {code}, see {os.path.join(args.out, f'seam_{name}.log')}")
            continue
        try:
            found[name] = markers(report)
        except ElementTree.ParseError as error:
            failed.append(f"{report} can't be read: {error}")
            continue
        print(f"seam_drc: {name} strip, {sum(found[name].values())} markers in {len(set(rule for rule, _ in found[name]))} rules")
    print(f"seam_drc: the deck ran {time.time() - start:.0f} s")
    for failure in failed:
        print(f"MISS {failure}")
    if failed:
        print("seam_drc: FAIL")
        return 1

    # Keep the pair's markers that neither engine shows alone at the same place
    alone = found["west"] + found["east"]
    new = found["pair"] - alone
    gone = alone - found["pair"]
    print(f"FIGURE seam_drc_pair_markers {sum(found['pair'].values())}")
    print(f"FIGURE seam_drc_single_markers {sum(alone.values())}")
    print(f"FIGURE seam_drc_markers_gone_in_pair {sum(gone.values())}")
    print(f"FIGURE seam_drc_faults {sum(new.values())}")
    for (rule, place), count in sorted(new.items())[:40]:
        print(f"MISS {rule} at {place}, found in the pair and in neither engine alone")
    print(f"seam_drc: {'FAIL' if new else 'PASS'}")
    return 1 if new else 0


if __name__ == "__main__":
    sys.exit(main())
