#!/usr/bin/env python3
"""Cell count of each unit, from the hierarchical cell usage report of synthesis."""

import re
import sys


def main():
    report = sys.argv[1]
    own, children, module, total = {}, {}, None, None
    for line in open(report):
        if header := re.match(r"=== (.+) ===", line):
            module = header.group(1)
            children.setdefault(module, [])
        elif figures := re.match(r"\s*(\d+)\s+([\d.]+)\s+cells\s*$", line):
            if module == "design hierarchy":
                total = int(figures.group(1))
            else:
                own[module] = (int(figures.group(1)), float(figures.group(2)))
        elif child := re.match(r"\s*(\d+)\s+-\s{3,}(\S+)\s*$", line):
            children[module].append((int(child.group(1)), child.group(2)))
    if not own or total is None:
        sys.exit(f"unit_cells.py: no module figures in {report}")

    # Add up each module with everything below it
    def whole(name):
        cells, area = own[name]
        for count, child in children.get(name, []):
            below = whole(child)
            cells, area = cells + count * below[0], area + count * below[1]
        return cells, area

    top = next(name for name in own if not any(name == child for entries in children.values() for _, child in entries))
    units = {}
    for count, child in children[top]:
        name = re.sub(r"\$\d+$", "", child)
        cells, area = whole(child)
        entry = units.setdefault(name, [0, 0, 0.0])
        entry[0] += count
        entry[1] += count * cells
        entry[2] += count * area
    print(f"{'unit':28s} {'instances':>9s} {'cells':>8s} {'area um2':>10s}")
    print(f"{top + ' (own logic)':28s} {1:9d} {own[top][0]:8d} {own[top][1]:10.1f}")
    for name, (count, cells, area) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{name:28s} {count:9d} {cells:8d} {area:10.1f}")
    cells, area = whole(top)
    print(f"{'total':28s} {'':9s} {cells:8d} {area:10.1f}")
    if cells != total:
        sys.exit(f"unit_cells.py: units add up to {cells} cells, the design holds {total}")


if __name__ == "__main__":
    main()
