#!/usr/bin/env python3
"""Draw the route guide density of a global route per gcell, and sum it by floorplan region."""

import argparse
import bisect
import pathlib
import struct
import sys
import zlib

import numpy

BLOCKED_OVER_MACROS = ("M2", "M3", "M4")
SCALE = 3


def read_guides(path):
    grid = {}
    layers = {}
    macros = []
    obstructions = []
    guides = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind in ("gcell_x", "gcell_y"):
            grid[kind] = [int(value) for value in fields[1].split(",")]
        elif kind == "die":
            grid["die"] = [int(value) for value in fields[1:5]]
        elif kind == "layer":
            layers[fields[1]] = (fields[2], int(fields[3]))
        elif kind == "macro":
            macros.append([int(value) for value in fields[1:5]])
        elif kind == "obstruction":
            obstructions.append((fields[1], [int(value) for value in fields[2:6]]))
        elif kind == "guide":
            if fields[1] in layers:
                guides.setdefault(fields[1], []).append([int(value) for value in fields[2:6]])
        else:
            raise ValueError(f"{path}:{number}: unknown line {kind}")
    missing = [key for key in ("gcell_x", "gcell_y", "die") if key not in grid]
    if missing or not layers or not guides:
        raise ValueError(f"{path} lacks {missing or 'layers or guides'}")
    return grid, layers, macros, obstructions, guides


def cell_range(lines, low, high):
    """Indexes of the gcells that a box from low to high covers."""
    first = max(bisect.bisect_right(lines, low) - 1, 0)
    last = max(bisect.bisect_left(lines, high) - 1, first)
    return first, min(last, len(lines) - 1)


def covered(shape, lines_x, lines_y, box):
    mask = numpy.zeros(shape, dtype=bool)
    x0, x1 = cell_range(lines_x, box[0], box[2])
    y0, y1 = cell_range(lines_y, box[1], box[3])
    mask[y0:y1 + 1, x0:x1 + 1] = True
    return mask


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
    path.write_bytes(png)


def colour(usage):
    """White at 0, yellow at 0.5, red at 1 and above."""
    usage = numpy.clip(usage, 0.0, 1.0)
    red = numpy.full(usage.shape, 255.0)
    green = numpy.where(usage < 0.5, 255.0, 255.0 * (1.0 - usage) * 2.0)
    blue = numpy.where(usage < 0.5, 255.0 * (1.0 - usage * 2.0), 0.0)
    return numpy.stack([red, green, blue], axis=-1).astype(numpy.uint8)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", type=pathlib.Path, required=True, help="as flow/congestion_map.tcl writes them")
    parser.add_argument("--regions", type=pathlib.Path, required=True, help="regions as the floorplan stage writes them")
    parser.add_argument("--output", type=pathlib.Path, required=True, help="PNG of the map")
    arguments = parser.parse_args()
    try:
        grid, layers, macros, obstructions, guides = read_guides(arguments.guides)
        regions = []
        for line in arguments.regions.read_text().splitlines():
            name, *box = line.split("\t")
            regions.append((name, [round(float(value) * 1000) for value in box]))
        if not regions:
            raise ValueError(f"{arguments.regions} holds no region")
    except (OSError, ValueError) as error:
        print(f"FAIL congestion_map: {error}")
        return 1

    lines_x, lines_y = grid["gcell_x"], grid["gcell_y"]
    widths = numpy.diff(lines_x + [grid["die"][2]]).astype(float)
    heights = numpy.diff(lines_y + [grid["die"][3]]).astype(float)
    shape = (len(lines_y), len(lines_x))
    demand = numpy.zeros(shape)
    capacity = numpy.zeros(shape)
    under_macros = numpy.zeros(shape, dtype=bool)
    for box in macros:
        under_macros |= covered(shape, lines_x, lines_y, box)
    for layer, (direction, pitch) in layers.items():
        tracks = (numpy.outer(heights, numpy.ones(len(lines_x))) if direction == "HORIZONTAL"
                  else numpy.outer(numpy.ones(len(lines_y)), widths)) / pitch
        if layer in BLOCKED_OVER_MACROS:
            tracks[under_macros] = 0.0
        for obstruction_layer, box in obstructions:
            if obstruction_layer == layer:
                tracks[covered(shape, lines_x, lines_y, box)] = 0.0
        capacity += tracks
        counts = numpy.zeros((shape[0] + 1, shape[1] + 1))
        for box in guides.get(layer, []):
            x0, x1 = cell_range(lines_x, box[0], box[2])
            y0, y1 = cell_range(lines_y, box[1], box[3])
            counts[y0, x0] += 1
            counts[y0, x1 + 1] -= 1
            counts[y1 + 1, x0] -= 1
            counts[y1 + 1, x1 + 1] += 1
        demand += counts.cumsum(axis=0).cumsum(axis=1)[:-1, :-1]
    usage = numpy.where(capacity > 0, demand / numpy.maximum(capacity, 1e-9), 0.0)

    print(f"{'region':18s} {'gcells':>7s} {'mean':>6s} {'p90':>6s} {'max':>6s} {'over 0.8':>9s}")
    pixels = colour(numpy.kron(usage, numpy.ones((SCALE, SCALE))))
    for name, box in regions + [("whole die", grid["die"])]:
        mask = covered(shape, lines_x, lines_y, box) & (capacity > 0)
        values = usage[mask]
        if values.size == 0:
            print(f"{name:18s} no routable gcell")
            continue
        print(f"{name:18s} {values.size:7d} {values.mean():6.2f} {numpy.percentile(values, 90):6.2f} "
              f"{values.max():6.2f} {100 * (values > 0.8).mean():8.1f}%")
        if name != "whole die":
            x0, x1 = cell_range(lines_x, box[0], box[2])
            y0, y1 = cell_range(lines_y, box[1], box[3])
            blue = numpy.array([40, 40, 200], dtype=numpy.uint8)
            pixels[y0 * SCALE:(y1 + 1) * SCALE, [x0 * SCALE, (x1 + 1) * SCALE - 1]] = blue
            pixels[[y0 * SCALE, (y1 + 1) * SCALE - 1], x0 * SCALE:(x1 + 1) * SCALE] = blue
    for box in macros:
        x0, x1 = cell_range(lines_x, box[0], box[2])
        y0, y1 = cell_range(lines_y, box[1], box[3])
        grey = numpy.array([120, 120, 120], dtype=numpy.uint8)
        pixels[y0 * SCALE:(y1 + 1) * SCALE, [x0 * SCALE, (x1 + 1) * SCALE - 1]] = grey
        pixels[[y0 * SCALE, (y1 + 1) * SCALE - 1], x0 * SCALE:(x1 + 1) * SCALE] = grey
    write_png(arguments.output, pixels)
    print(f"usage is the route guides over the tracks of {', '.join(layers)} in each gcell; map in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
