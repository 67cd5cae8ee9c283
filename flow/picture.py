"""Draw the placement by unit, with the macros, the keep-out, the pin edges, the cells new against a start layout and a legend."""

import argparse
import collections
import statistics
import sys

import klayout.db as db
import klayout.lay as lay

UNIT_COLOURS = {
    "front ends": 0x4DAF4A,
    "FIFOs": 0x984EA3,
    "combiner": 0xE41A1C,
    "correlator lanes": 0x377EB8,
    "energy": 0xFF7F00,
    "peak": 0x17BECF,
    "report": 0xF781BF,
    "registers": 0xA65628,
    "other": 0xB4B4B4,
}
MACRO_FILL = 0xE6E6E6
OUTLINE = 0x505050
KEEPOUT = 0xC00000
TEXT = 0x202020
NEW_FILL = 0xFFD400
NEW_FRAME = 0x000000

DBU = 0.001
TEXT_SIZE = 7.5
TEXT_WEIGHT = 0.2
HALO = 0.9
MARGIN = 40.0
LEGEND_COLUMNS = 3
RING_RADIUS = 4.5
RING_WIDTH = 1.5


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--units", required=True, help="cells by unit, macros, keep-out and pins from flow/picture.tcl")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--new-label", default="new cells", help="legend entry of the cells new against the start DEF")
    return parser.parse_args()


def read_units(path):
    record = {"units": [], "cells": collections.defaultdict(list), "macros": collections.defaultdict(list),
              "keepouts": [], "pins": collections.defaultdict(list), "new": [], "die": None}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "die":
                    record["die"] = db.DBox(*map(float, fields[1:5]))
                elif kind == "unit":
                    record["units"].append(fields[1])
                elif kind == "cell":
                    record["cells"][fields[1]].append(db.DBox(*map(float, fields[2:6])))
                elif kind == "macro":
                    record["macros"][fields[1]].append(db.DBox(*map(float, fields[2:6])))
                elif kind == "keepout":
                    record["keepouts"].append(db.DBox(*map(float, fields[1:5])))
                elif kind == "pin":
                    record["pins"][fields[1]].append((fields[2], float(fields[3]), float(fields[4])))
                elif kind == "new":
                    record["new"].append(db.DBox(*map(float, fields[2:6])))
                else:
                    raise ValueError(f"unknown record {kind}")
            except (ValueError, TypeError, IndexError) as error:
                sys.exit(f"picture: {path}:{number}: {error}")
    if record["die"] is None or not record["cells"] or not record["macros"] or not record["keepouts"] or not record["pins"]:
        sys.exit(f"picture: {path} lacks the die, cells, macros, keep-out or pins")
    missing = [unit for unit in record["units"] if unit not in UNIT_COLOURS]
    if missing:
        sys.exit(f"picture: no colour for unit {', '.join(missing)}")
    unlisted = set(record["cells"]) - set(record["units"])
    if unlisted:
        sys.exit(f"picture: cells of unit {', '.join(sorted(unlisted))}, which is not listed")
    return record


class Drawing:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = DBU
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.font = db.TextGenerator.default_generator()
        self.halo = None

    def layer(self, fill, frame=None, pattern=0):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame if frame is not None else fill, pattern))
        return index

    def boxes(self, layer, boxes):
        region = db.Region()
        for box in boxes:
            region.insert(box.to_itype(DBU))
        self.top.shapes(layer).insert(region.merged())

    def text(self, layer, string, x, y, anchor="left", size=TEXT_SIZE, weight=TEXT_WEIGHT):
        region = self.font.text(string, DBU, size).sized(round(weight / DBU))
        box = region.bbox().to_dtype(DBU)
        dx = {"left": -box.left, "right": -box.right, "center": -box.center().x}[anchor]
        dy = -box.center().y
        region.move(round((x + dx) / DBU), round((y + dy) / DBU))
        self.top.shapes(layer).insert(region)
        if self.halo is not None:
            self.top.shapes(self.halo).insert(region.sized(round(HALO / DBU)).merged())

    def save(self, path, area, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        for index, fill, frame, pattern in self.styles:
            node = lay.LayerPropertiesNode()
            info = self.layout.get_info(index)
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = pattern
            view.insert_layer(view.end_layers(), node)
        height = round(width * area.height() / area.width())
        view.save_image_with_options(path, width, height, 0, 2, 0, area, False)


def discs(centres, radius):
    region = db.Region()
    for centre in centres:
        box = db.DBox(centre.x - radius, centre.y - radius, centre.x + radius, centre.y + radius)
        region.insert(db.Polygon.ellipse(box.to_itype(DBU), 48))
    return region.merged()


def ring(centre, radius, width):
    return discs([centre], radius) - discs([centre], radius - width)


def draw_new(drawing, boxes):
    # Each new cell gets a ring, so that a lone cell stays visible at the
    # scale of the die. Rings that overlap merge into one outline.
    layer = drawing.layer(NEW_FILL, NEW_FRAME)
    centres = [box.center() for box in boxes]
    rings = discs(centres, RING_RADIUS) - discs(centres, RING_RADIUS - RING_WIDTH)
    drawing.top.shapes(layer).insert(rings)
    drawing.boxes(layer, boxes)


def main():
    options = arguments()
    record = read_units(options.units)
    die = record["die"]
    drawing = Drawing()

    # cells by unit
    for unit in record["units"]:
        layer = drawing.layer(UNIT_COLOURS[unit])
        drawing.boxes(layer, record["cells"][unit])

    # macros and keep-out
    macro_layer = drawing.layer(MACRO_FILL, OUTLINE)
    keepout_layer = drawing.layer(KEEPOUT, KEEPOUT, pattern=5)
    outline_layer = drawing.layer(0xFFFFFF, OUTLINE, pattern=1)
    if record["new"]:
        draw_new(drawing, record["new"])
    drawing.halo = drawing.layer(0xFFFFFF)
    text_layer = drawing.layer(TEXT)
    for group, boxes in record["macros"].items():
        drawing.boxes(macro_layer, boxes)
        x = sum(box.center().x for box in boxes) / len(boxes)
        y = sum(box.center().y for box in boxes) / len(boxes)
        drawing.text(text_layer, group, x, y, "center")
    drawing.boxes(keepout_layer, record["keepouts"])
    for box in record["keepouts"]:
        drawing.text(text_layer, "keep-out", box.center().x, die.top + 4.0 + TEXT_SIZE / 2, "center")
    drawing.top.shapes(outline_layer).insert(db.Path([db.Point(round(x / DBU), round(y / DBU)) for x, y in [
        (die.left, die.bottom), (die.right, die.bottom), (die.right, die.top), (die.left, die.top), (die.left, die.bottom)]],
        round(0.3 / DBU)))

    # pins
    # Each pin is a tick outside its edge, and the interface is named at the
    # median of its pins on the edge that holds most of them.
    pin_layer = drawing.layer(TEXT)
    ticks = []
    for interface, pins in record["pins"].items():
        for edge, x, y in pins:
            if edge == "west":
                ticks.append(db.DBox(die.left - 2.0, y - 0.15, die.left, y + 0.15))
            elif edge == "east":
                ticks.append(db.DBox(die.right, y - 0.15, die.right + 2.0, y + 0.15))
            elif edge == "north":
                ticks.append(db.DBox(x - 0.15, die.top, x + 0.15, die.top + 2.0))
            else:
                ticks.append(db.DBox(x - 0.15, die.bottom - 2.0, x + 0.15, die.bottom))
        edge = collections.Counter(pin[0] for pin in pins).most_common(1)[0][0]
        along = statistics.median(pin[2] if edge in ("west", "east") else pin[1] for pin in pins if pin[0] == edge)
        if edge == "west":
            drawing.text(text_layer, interface, die.left - 3.5, along, "right")
        elif edge == "east":
            drawing.text(text_layer, interface, die.right + 3.5, along, "left")
        elif edge == "north":
            drawing.text(text_layer, interface, along, die.top + 3.5 + TEXT_SIZE / 2, "center")
        else:
            drawing.text(text_layer, interface, along, die.bottom - 3.5 - TEXT_SIZE / 2, "center")
    drawing.boxes(pin_layer, ticks)

    # legend
    # Units go in rows under the die, in data-flow order, and new cells last.
    column_width = (die.width() + 2 * MARGIN) / LEGEND_COLUMNS
    row_height = TEXT_SIZE * 1.5
    top = die.bottom - 6.0 - row_height / 2
    for number, unit in enumerate(record["units"]):
        x = die.left - MARGIN + column_width * (number % LEGEND_COLUMNS) + 10.0
        y = top - row_height * (number // LEGEND_COLUMNS)
        swatch = drawing.layer(UNIT_COLOURS[unit])
        drawing.boxes(swatch, [db.DBox(x, y - TEXT_SIZE * 0.4, x + TEXT_SIZE * 0.8, y + TEXT_SIZE * 0.4)])
        drawing.text(text_layer, unit, x + TEXT_SIZE * 1.3, y)
    entries = len(record["units"])
    if record["new"]:
        x = die.left - MARGIN + column_width * (entries % LEGEND_COLUMNS) + 10.0
        y = top - row_height * (entries // LEGEND_COLUMNS)
        swatch = drawing.layer(NEW_FILL, NEW_FRAME)
        drawing.top.shapes(swatch).insert(ring(db.DPoint(x + TEXT_SIZE * 0.4, y), TEXT_SIZE * 0.5, TEXT_SIZE * 0.2))
        # The font's zero has a dot inside, which the full weight closes up
        # into an eight, so this entry is written at half weight.
        drawing.text(text_layer, f"{options.new_label} ({len(record['new'])})", x + TEXT_SIZE * 1.3, y,
                     weight=TEXT_WEIGHT / 2)
        entries += 1
    rows = -(-entries // LEGEND_COLUMNS)

    area = db.DBox(die.left - MARGIN, top - row_height * (rows - 0.5) - 2.0, die.right + MARGIN, die.top + 6.0 + TEXT_SIZE)
    drawing.save(options.output, area, options.width)


if __name__ == "__main__":
    main()
