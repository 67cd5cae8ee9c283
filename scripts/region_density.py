#!/usr/bin/env python3
"""Measure the cell density of each floorplan region of a placed layout."""

import argparse
import collections
import pathlib
import sys


def overlap(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return width * height if width > 0 and height > 0 else 0.0


def read_units(path):
    cells = []
    blocked = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "cell":
            cells.append((fields[1], tuple(float(value) for value in fields[2:6])))
        elif fields[0] == "macro":
            blocked.append(tuple(float(value) for value in fields[2:6]))
        elif fields[0] == "keepout":
            blocked.append(tuple(float(value) for value in fields[1:5]))
        elif fields[0] not in ("die", "unit", "pin", "new"):
            raise ValueError(f"{path}:{number}: unknown line {fields[0]}")
    if not cells or not blocked:
        raise ValueError(f"{path} holds {len(cells)} cells and {len(blocked)} macros or keep-outs")
    return cells, blocked


def read_regions(path):
    regions = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5:
            raise ValueError(f"{path}:{number}: a region is a name and four coordinates")
        box = tuple(float(value) for value in fields[1:])
        if box[2] <= box[0] or box[3] <= box[1]:
            raise ValueError(f"{path}:{number}: region {fields[0]} is empty")
        regions.append((fields[0], box))
    if not regions:
        raise ValueError(f"{path} holds no region")
    return regions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--units", type=pathlib.Path, required=True, help="cells by unit, as flow/picture.tcl writes them")
    parser.add_argument("--regions", type=pathlib.Path, required=True, help="regions as the floorplan stage writes them")
    arguments = parser.parse_args()
    try:
        cells, blocked = read_units(arguments.units)
        regions = read_regions(arguments.regions)
    except (OSError, ValueError) as error:
        print(f"FAIL region_density: {error}")
        return 1

    totals = collections.Counter()
    for unit, box in cells:
        totals[unit] += (box[2] - box[0]) * (box[3] - box[1])
    print(f"{'region':18s} {'free um2':>9s} {'cells um2':>9s} {'density':>8s}  largest units")
    inside = 0.0
    for name, region in regions:
        area = (region[2] - region[0]) * (region[3] - region[1])
        free = area - sum(overlap(region, box) for box in blocked)
        units = collections.Counter()
        for unit, box in cells:
            share = overlap(region, box)
            if share:
                units[unit] += share
        used = sum(units.values())
        inside += used
        largest = ", ".join(f"{unit} {value:.0f}" for unit, value in units.most_common(3))
        print(f"{name:18s} {free:9.0f} {used:9.0f} {100 * used / free:7.1f}%  {largest}")
    total = sum(totals.values())
    print(f"{'elsewhere':18s} {'':9s} {total - inside:9.0f}")
    print("cells by unit: " + ", ".join(f"{unit} {value:.0f}" for unit, value in totals.most_common()) + f", total {total:.0f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
