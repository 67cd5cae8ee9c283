#!/usr/bin/env python3
"""Check a placed layout against the floorplan and scan targets of the block."""

import argparse
import bisect
import pathlib
import re
import sys

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.5
ASPECT_TOLERANCE = 0.05
KEEPOUT = 20.0
TAP_DISTANCE = 30.0
COLUMN_CHANNEL = 10.0
PAIR_CHANNEL = 8.0
CHANNEL_SLACK = 0.2
CHAINS = 16
CHAIN_BALANCE = 1.10
CLOCKS = ("core_clk", "sample_clk", "hclk")
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_LAYERS = ("M8", "M9")

# edges by interface
EDGES = {
    "west": ("smp_*", "sample_clk", "sample_rst_n"),
    "north": ("h*",),
    "east": ("rpt_*",),
    "south": ("core_clk", "core_rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*"),
}

# orientations whose pin edge faces east, for pins that face west at R0
FACING_EAST = {"FN", "S"}


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def glob_match(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def read_lef(paths):
    masters = {}
    vias = {}
    for path in paths:
        master = None
        pin = None
        via = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                master = {"size": None, "class": None, "pins": {}}
                masters[words[1]] = master
            elif words[0] == "VIA" and len(words) > 1:
                via = words[1]
                vias[via] = []
            elif master is not None and words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif master is not None and words[0] == "CLASS" and master["class"] is None:
                master["class"] = words[1]
                master["welltap"] = "WELLTAP" in words
            elif master is not None and words[0] == "PIN":
                pin = words[1]
            elif master is not None and pin is not None and words[0] == "DIRECTION":
                master["pins"][pin] = words[1]
            elif via is not None and words[0] == "LAYER":
                vias[via].append(words[1])
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == via:
                    via = None
                elif master is not None and words[1] in masters and masters[words[1]] is master:
                    master = None
    return masters, vias


def sections(text):
    found = {}
    for match in re.finditer(r"^(\w+) (\d+) ;\n(.*?)^END \1\b", text, re.S | re.M):
        found[match.group(1)] = match.group(3)
    return found


def statements(body):
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


class Layout:
    def __init__(self, path, masters, vias):
        text = pathlib.Path(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not units or not die:
            raise CheckError(f"{path}: no UNITS or DIEAREA")
        self.dbu = int(units.group(1))
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.masters = masters
        self.vias = dict(vias)
        found = sections(text)
        for needed in ("COMPONENTS", "PINS", "NETS"):
            if needed not in found:
                raise CheckError(f"{path}: no {needed} section")

        rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
        if not rows:
            raise CheckError(f"{path}: no rows")
        self.rows = []
        self.site_steps = set()
        for x, y, count_x, count_y, step_x, step_y in rows:
            x, y = int(x) / self.dbu, int(y) / self.dbu
            width = int(count_x) * int(step_x) / self.dbu
            self.rows.append((x, y, x + width, y))
            self.site_steps.add(int(step_x))

        for statement in statements(found.get("VIAS", "")):
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
            name = statement.split()[1]
            if layers:
                self.vias[name] = list(layers.groups())
            else:
                self.vias[name] = re.findall(r"\+ RECT (\S+)", statement)

        self.components = {}
        for statement in statements(found["COMPONENTS"]):
            words = statement.split()
            name, master = words[1], words[2]
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if master not in masters:
                raise CheckError(f"component {plain(name)} has master {master}, which no LEF defines")
            if not placed:
                self.components[name] = {"master": master, "status": "UNPLACED", "box": None, "orient": None}
                continue
            status, x, y, orient = placed.groups()
            width, height = masters[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(x) / self.dbu, int(y) / self.dbu
            self.components[name] = {
                "master": master, "status": status, "orient": orient,
                "box": (x, y, x + width, y + height),
            }

        self.pins = {}
        for statement in statements(found["PINS"]):
            words = statement.split()
            name = words[1]
            use = re.search(r"\+ USE (\w+)", statement)
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            shapes = []
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                shapes.append((layer, int(x1), int(y1), int(x2), int(y2)))
            pin = {"use": use.group(1) if use else "SIGNAL", "layers": sorted({shape[0] for shape in shapes}),
                   "rects": [], "location": None}
            if placed:
                origin_x, origin_y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
                pin["location"] = (origin_x / self.dbu, origin_y / self.dbu)
                for layer, x1, y1, x2, y2 in shapes:
                    corners = [transform(x, y, orient) for x, y in ((x1, y1), (x2, y2))]
                    xs = [origin_x + corner[0] for corner in corners]
                    ys = [origin_y + corner[1] for corner in corners]
                    pin["rects"].append((layer, min(xs) / self.dbu, min(ys) / self.dbu,
                                         max(xs) / self.dbu, max(ys) / self.dbu))
            self.pins[name] = pin

        self.blockages = []
        for statement in statements(found.get("BLOCKAGES", "")):
            kind = re.match(r"-\s+(LAYER (\S+)|PLACEMENT)", statement)
            for x1, y1, x2, y2 in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                layer = kind.group(2) if kind and kind.group(2) else "PLACEMENT"
                self.blockages.append((layer, int(x1) / self.dbu, int(y1) / self.dbu,
                                       int(x2) / self.dbu, int(y2) / self.dbu))

        self.special = []
        for statement in statements(found.get("SPECIALNETS", "")):
            net = statement.split()[1]
            use = re.search(r"\+ USE (\w+)", statement)
            for shape in self.wires(statement, extended=False):
                self.special.append((net, use.group(1) if use else "SIGNAL") + shape)

        self.nets = {}
        self.net_wires = []
        for statement in statements(found["NETS"]):
            net = statement.split()[1]
            self.nets[net] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            for shape in self.wires(statement):
                self.net_wires.append((net,) + shape)

        heights = sorted({row[1] for row in self.rows})
        steps = [b - a for a, b in zip(heights, heights[1:]) if b > a]
        if not steps:
            raise CheckError(f"{path}: cannot tell the row height")
        self.core = (min(row[0] for row in self.rows), heights[0],
                     max(row[2] for row in self.rows), heights[-1] + min(steps))

    def wires(self, statement, extended=True):
        """Each wire or via of a routed net as (layer, x1, y1, x2, y2).

        A wire of a regular net reaches half its width past each end point,
        and one of a special net ends flush with them, as DEF defines it and
        as the stream to GDS draws it.
        """
        shapes = []
        for segment in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(?=M\d|Pad)", statement)[1:]:
            words = segment.replace("(", " ( ").replace(")", " ) ").split()
            layer = words[0]
            half = int(words[1]) / 2 if words[1].isdigit() else 0
            points = []
            via = None
            index = 2 if words[1].isdigit() else 1
            while index < len(words):
                word = words[index]
                if word == "(":
                    x, y = words[index + 1], words[index + 2]
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                    index += 4
                    continue
                if word == "+":
                    index += 3 if words[index + 1] in ("SHAPE", "MASK", "STYLE") else 2
                    continue
                if word == "RECT":
                    dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                    x, y = points[-1] if points else (0, 0)
                    shapes.append((layer, (x + dx1) / self.dbu, (y + dy1) / self.dbu,
                                   (x + dx2) / self.dbu, (y + dy2) / self.dbu))
                    index += 7
                    continue
                if word == "VIRTUAL":
                    index += 1
                    continue
                if word in self.vias:
                    via = word
                elif word in ("NEW", "ROUTED"):
                    break
                index += 1
            if via is not None and points:
                x, y = points[-1]
                for via_layer in self.vias[via]:
                    shapes.append((via_layer, x / self.dbu, y / self.dbu, x / self.dbu, y / self.dbu))
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                along_x = half if extended or x1 == x2 else 0
                along_y = half if extended or y1 == y2 else 0
                shapes.append((layer, (min(x1, x2) - along_x) / self.dbu, (min(y1, y2) - along_y) / self.dbu,
                               (max(x1, x2) + along_x) / self.dbu, (max(y1, y2) + along_y) / self.dbu))
            if len(points) == 1 and via is None:
                x, y = points[0]
                shapes.append((layer, x / self.dbu, y / self.dbu, x / self.dbu, y / self.dbu))
        return shapes

    def cell_area(self):
        total = 0.0
        for component in self.components.values():
            width, height = self.masters[component["master"]]["size"]
            total += width * height
        return total

    def macros(self):
        return {name: component for name, component in self.components.items()
                if self.masters[component["master"]]["class"] == "BLOCK"}


def transform(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }[orient]


def overlaps(box, region):
    return box[0] < region[2] and region[0] < box[2] and box[1] < region[3] and region[1] < box[3]


def indexes(name):
    return [int(value) for value in re.findall(r"\\?\[(\d+)\\?\]", name)]


class Report:
    def __init__(self, open_items):
        self.open_items = dict(open_items)
        self.failures = 0
        self.passes = 0
        self.opens = 0

    def result(self, name, passed, detail):
        if name in self.open_items:
            if passed:
                print(f"FAIL {name}: passes, so its open item must be removed: {detail}")
                self.failures += 1
            else:
                print(f"OPEN {name}: {detail} ({self.open_items[name]})")
                self.opens += 1
            return
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if passed:
            self.passes += 1
        else:
            self.failures += 1


def percent(share):
    return f"{round(100 * share, 2):g}"


def check_utilization(report, floorplan, target):
    core = floorplan.core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    share = floorplan.cell_area() / core_area
    report.result("utilization", abs(share - target) <= UTILIZATION_TOLERANCE,
                  f"{100 * share:.2f}% of the {core_area:.0f} um2 core at the floorplan "
                  f"(cells, taps and macros; target {percent(target)} +- {percent(UTILIZATION_TOLERANCE)})")


def check_outline(report, layout, sites=None, rows=None):
    width, height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    report.result("aspect", abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
                  f"die {width:.2f} x {height:.2f} um, {width / height:.3f} (target {ASPECT} +- {ASPECT_TOLERANCE})")
    if sites is None and rows is None:
        return

    # Rows under the keep-out and beside the macros are cut short, so the
    # sites are counted over the core width and the rows by their heights.
    if len(layout.site_steps) != 1:
        raise CheckError(f"rows with site steps {sorted(layout.site_steps)}")
    site_width = next(iter(layout.site_steps)) / layout.dbu
    heights = sorted({row[1] for row in layout.rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]) if b > a)
    core = layout.core
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    counted_sites = round(core_width / site_width)
    counted_rows = len(heights)
    faults = []
    if abs(counted_sites * site_width - core_width) > 1 / layout.dbu:
        faults.append(f"core width {core_width:.3f} um is not a whole number of {site_width} um sites")
    if abs(counted_rows * row_height - core_height) > 1 / layout.dbu:
        faults.append(f"{counted_rows} rows do not fill the {core_height:.3f} um core height")
    if sites is not None and counted_sites != sites:
        faults.append(f"{counted_sites} sites, not {sites}")
    if rows is not None and counted_rows != rows:
        faults.append(f"{counted_rows} rows, not {rows}")
    if not (layout.die[0] <= core[0] and layout.die[1] <= core[1]
            and core[2] <= layout.die[2] and core[3] <= layout.die[3]):
        faults.append("core outside the die")
    target = " by ".join(part for part in (f"{sites} sites" if sites is not None else "",
                                           f"{rows} rows" if rows is not None else "") if part)
    report.result("outline", not faults,
                  f"core {counted_sites} sites by {counted_rows} rows ({core_width:.3f} x {core_height:.3f} um), "
                  f"die {width:.3f} x {height:.3f} um, margins {core[0] - layout.die[0]:.3f} west, "
                  f"{core[1] - layout.die[1]:.3f} south, {layout.die[2] - core[2]:.3f} east, "
                  f"{layout.die[3] - core[3]:.3f} north (target {target})"
                  + ("" if not faults else f": {'; '.join(faults)}"))


def check_keepout(report, layout):
    region = (layout.die[2] - KEEPOUT, layout.die[3] - KEEPOUT, layout.die[2], layout.die[3])
    faults = []
    for name, component in layout.components.items():
        if component["box"] is not None and overlaps(component["box"], region):
            faults.append(f"cell {plain(name)}")
    for name, pin in layout.pins.items():
        for rect in pin["rects"]:
            if rect[0] not in SUPPLY_LAYERS and overlaps(rect[1:], region):
                faults.append(f"pin {plain(name)} on {rect[0]}")
    for shape in layout.special:
        net, use, layer = shape[:3]
        if layer not in SUPPLY_LAYERS and layer not in ("V8",) and overlaps(shape[3:], region):
            faults.append(f"{net} wire on {layer}")
    for net, layer, *box in layout.net_wires:
        if layer not in SUPPLY_LAYERS and layer not in ("V8",) and overlaps(box, region):
            faults.append(f"net {plain(net)} wire on {layer}")
    blocked = {blockage[0] for blockage in layout.blockages
               if blockage[1] <= region[0] and blockage[2] <= region[1]
               and blockage[3] >= region[2] and blockage[4] >= region[3]}
    missing = [layer for layer in ("PLACEMENT",) + SIGNAL_LAYERS if layer not in blocked]
    if missing:
        faults.append(f"no blockage on {' '.join(missing)}")
    report.result("keep-out", not faults,
                  f"{KEEPOUT:.0f} x {KEEPOUT:.0f} um at the north-east corner: "
                  + ("clear below M8, blocked for placement and on M1 to M7" if not faults
                     else f"{len(faults)} faults, such as {'; '.join(faults[:8])}"))


def check_taps(report, layout):
    heights = sorted({row[1] for row in layout.rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]) if b > a)
    taps = {}
    cells = []
    for name, component in layout.components.items():
        master = layout.masters[component["master"]]
        if component["box"] is None or master["class"] != "CORE":
            continue
        x1, y1, x2, y2 = component["box"]
        row = round((y1 - heights[0]) / row_height)
        if master.get("welltap"):
            taps.setdefault(row, []).append((x1 + x2) / 2)
        else:
            cells.append((name, (x1 + x2) / 2, row))
    for centres in taps.values():
        centres.sort()

    def nearest(row, x):
        centres = taps.get(row, [])
        index = bisect.bisect_left(centres, x)
        return min((abs(centres[i] - x) for i in (index - 1, index) if 0 <= i < len(centres)), default=float("inf"))

    # each well of a row is shared with the row next to it, so a tap there
    # serves it too
    faults = []
    worst = 0.0
    for name, x, row in cells:
        lower = min(nearest(row, x), nearest(row - 1, x))
        upper = min(nearest(row, x), nearest(row + 1, x))
        distance = max(lower, upper)
        worst = max(worst, distance)
        if distance > TAP_DISTANCE:
            faults.append(f"{plain(name)} {distance:.1f} um")
    report.result("taps", bool(cells) and not faults,
                  f"{len(cells)} cells within {worst:.1f} um of a tap along both wells "
                  f"({sum(len(centres) for centres in taps.values())} taps, limit {TAP_DISTANCE:.0f})"
                  if cells and not faults else f"{len(faults)} cells beyond {TAP_DISTANCE:.0f} um of a tap, "
                  f"such as {'; '.join(faults[:8])}" if faults else "no placed cells")


def energy_rows(layout):
    banks = {}
    for name, component in layout.macros().items():
        if component["master"] == "fakeram7_256x34":
            parent = re.sub(r"\\?\[\d+\\?\][^\[]*$", "", name)
            banks.setdefault(parent, {})[indexes(name)[-1]] = name
    parents = sorted(banks)
    if len(parents) != 2 or any(sorted(banks[parent]) != list(range(8)) for parent in parents):
        raise CheckError(f"energy buffers not found as two sets of banks 0 to 7: {parents}")
    return banks[parents[0]], banks[parents[1]]


def check_pins(report, layout, buffer_a, buffer_b):
    macros = layout.macros()
    band_bottom = max(macros[name]["box"][3] for name in buffer_b.values())
    band_top = min(macros[name]["box"][1] for name in buffer_a.values())
    faults = []
    counted = 0
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        port = plain(name)
        edges = [edge for edge, patterns in EDGES.items()
                 if any(glob_match(port, pattern) for pattern in patterns)]
        if len(edges) != 1:
            faults.append(f"{port} belongs to {len(edges)} interfaces")
            continue
        if pin["location"] is None:
            faults.append(f"{port} is not placed")
            continue
        x, y = pin["location"]
        if not pin["rects"]:
            faults.append(f"{port} has no shape")
            continue
        rect = pin["rects"][0]
        gaps = {"west": rect[1] - layout.die[0], "east": layout.die[2] - rect[3],
                "south": rect[2] - layout.die[1], "north": layout.die[3] - rect[4]}
        actual = min(gaps, key=gaps.get)
        if actual != edges[0]:
            faults.append(f"{port} on the {actual} edge, not {edges[0]}")
        elif edges[0] == "east" and not band_bottom <= y <= band_top:
            faults.append(f"{port} at y {y:.2f}, outside the band {band_bottom:.2f} to {band_top:.2f}")
        counted += 1
    report.result("pins", not faults and counted > 0,
                  f"{counted} signal pins on their interface edges, report pins within "
                  f"{band_bottom:.2f} to {band_top:.2f} um" if not faults
                  else f"{len(faults)} faults, such as {'; '.join(faults[:8])}")


def check_macros(report, layout, buffer_a, buffer_b):
    macros = layout.macros()
    faults = []
    core = layout.core
    for name, macro in macros.items():
        if macro["box"] is None or macro["status"] != "FIXED":
            faults.append(f"{plain(name)} is {macro['status']}")
        elif not (core[0] <= macro["box"][0] and core[1] <= macro["box"][1]
                  and macro["box"][2] <= core[2] and macro["box"][3] <= core[3]):
            faults.append(f"{plain(name)} lies outside the core")
    if faults:
        report.result("macros", False, "; ".join(faults[:8]))
        return

    stores = {name: macro for name, macro in macros.items() if macro["master"] == "fakeram_256x64"}
    columns = {}
    for name, macro in stores.items():
        columns.setdefault(macro["box"][0], []).append(name)
    if len(stores) != 6 or len(columns) != 2 or any(len(names) != 3 for names in columns.values()):
        faults.append(f"{len(stores)} fakeram_256x64 in columns of {[len(names) for names in columns.values()]}")
    else:
        west, east = (columns[x] for x in sorted(columns))
        for column, names in ((0, west), (1, east)):
            for name in names:
                if stores[name]["orient"] not in FACING_EAST:
                    faults.append(f"{plain(name)} at {stores[name]['orient']} has its pins away from the east")
                number = indexes(name)[-1] if "replica" in name.lower() else indexes(name)[0]
                if number != column:
                    faults.append(f"{plain(name)} stands in the {'west' if column == 0 else 'east'} column")
        channel = stores[east[0]]["box"][0] - stores[west[0]]["box"][2]
        if not COLUMN_CHANNEL <= channel <= COLUMN_CHANNEL + CHANNEL_SLACK:
            faults.append(f"column channel {channel:.3f} um, not {COLUMN_CHANNEL}")

    pair_channels = []
    for label, banks, on_top in (("A", buffer_a, True), ("B", buffer_b, False)):
        boxes = [macros[banks[root]]["box"] for root in range(8)]
        if len({box[1] for box in boxes}) != 1:
            faults.append(f"energy buffer {label} is not one row")
            continue
        if [box[0] for box in boxes] != sorted(box[0] for box in boxes):
            faults.append(f"energy buffer {label} is not in root order from the west")
        for pair in range(4):
            left, right = banks[2 * pair], banks[2 * pair + 1]
            if macros[left]["orient"] not in FACING_EAST or macros[right]["orient"] in FACING_EAST:
                faults.append(f"energy buffer {label} pair {pair} does not face inwards "
                              f"({macros[left]['orient']}, {macros[right]['orient']})")
            channel = macros[right]["box"][0] - macros[left]["box"][2]
            pair_channels.append(channel)
            if not PAIR_CHANNEL <= channel <= PAIR_CHANNEL + CHANNEL_SLACK:
                faults.append(f"energy buffer {label} pair {pair} channel {channel:.3f} um, not {PAIR_CHANNEL}")
    if macros[buffer_a[0]]["box"][1] <= macros[buffer_b[0]]["box"][1]:
        faults.append("energy buffer A is not above buffer B")
    report.result("macros", not faults,
                  f"{len(macros)} macros fixed in the core, stores facing east with a "
                  f"{channel_text(layout, columns, stores)} column channel, buffer pairs facing inwards with "
                  f"{min(pair_channels, default=0):.3f} to {max(pair_channels, default=0):.3f} um channels"
                  if not faults else f"{len(faults)} faults, such as {'; '.join(faults[:8])}")


def channel_text(layout, columns, stores):
    if len(columns) != 2:
        return "missing"
    west, east = (columns[x] for x in sorted(columns))
    return f"{stores[east[0]]['box'][0] - stores[west[0]]['box'][2]:.3f} um"


class Netlist:
    def __init__(self, layout):
        self.layout = layout
        self.sinks = {}
        self.net_of = {}
        self.port_net = {}
        for net, terms in layout.nets.items():
            for inst, pin in terms:
                if inst == "PIN":
                    self.port_net[plain(pin)] = net
                else:
                    self.net_of[(inst, pin)] = net

    def direction(self, inst, pin):
        master = self.layout.masters[self.layout.components[inst]["master"]]
        return master["pins"].get(pin)

    def outputs(self, inst):
        master = self.layout.masters[self.layout.components[inst]["master"]]
        return [pin for pin, direction in master["pins"].items() if direction == "OUTPUT"]

    def driver(self, net):
        for inst, pin in self.layout.nets[net]:
            if inst != "PIN" and self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def is_repeater(self, inst):
        return re.match(r"(BUF|INV|HB)", self.layout.components[inst]["master"]) is not None

    def scan_next(self, net, seen=0):
        """The scan input or scan port that a net reaches, through repeaters."""
        found = []
        for inst, pin in self.layout.nets[net]:
            if inst == "PIN":
                if plain(pin).startswith("scan_out"):
                    found.append(("PORT", plain(pin)))
            elif pin == "SI":
                found.append((inst, pin))
            elif self.is_repeater(inst) and self.direction(inst, pin) == "INPUT" and seen < 8:
                for output in self.outputs(inst):
                    if (inst, output) in self.net_of:
                        found.extend(self.scan_next(self.net_of[(inst, output)], seen + 1))
        return found

    def clock_of(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [plain(pin) for term, pin in self.layout.nets[net] if term == "PIN"]
            if ports:
                return ports[0]
            driver = self.driver(net)
            if driver is None:
                return None
            source, pin = driver
            master = self.layout.components[source]["master"]
            if master.startswith("ICG"):
                net = self.net_of.get((source, "CLK"))
            elif self.is_repeater(source):
                net = self.net_of.get((source, "A"))
            else:
                return None
        return None


def check_scan(report, layout):
    netlist = Netlist(layout)
    scan_flops = [name for name, component in layout.components.items()
                  if "SI" in layout.masters[component["master"]]["pins"]]
    if not scan_flops:
        report.result("scan", False, "no scan flip-flop in the layout")
        return
    unstitched = [name for name in scan_flops if (name, "SI") not in netlist.net_of]
    if unstitched:
        report.result("scan", False, f"{len(unstitched)} of {len(scan_flops)} scan inputs are open, "
                                     f"such as {plain(unstitched[0])}: the chains are not stitched")
        return
    chains = []
    faults = []
    visited = set()
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        net = netlist.port_net.get(port)
        if net is None:
            faults.append(f"{port} drives nothing")
            continue
        members = []
        end = None
        while True:
            reached = netlist.scan_next(net)
            if len(reached) != 1:
                faults.append(f"chain {index} forks or stops after {len(members)} flops ({len(reached)} next)")
                break
            inst, pin = reached[0]
            if inst == "PORT":
                end = pin
                break
            if inst in visited:
                faults.append(f"chain {index} runs into {plain(inst)} twice")
                break
            visited.add(inst)
            members.append(inst)
            net = netlist.net_of.get((inst, "QN")) or netlist.net_of.get((inst, "Q"))
            if net is None:
                faults.append(f"chain {index} stops at {plain(inst)}, whose output is open")
                break
        if end is None:
            continue
        clocks = {netlist.clock_of(inst) for inst in members}
        if len(clocks) != 1 or not clocks <= set(CLOCKS):
            faults.append(f"chain {index} has clocks {sorted(str(clock) for clock in clocks)}")
        if members and re.search(r"(^|\.|\.logic_)stage1($|[^A-Za-z0-9_])", plain(members[-1])):
            faults.append(f"chain {index} ends on the synchronizer first stage {plain(members[-1])}")
        chains.append((index, end, sorted(str(clock) for clock in clocks), len(members)))
    missed = len(scan_flops) - len(visited)
    if missed:
        faults.append(f"{missed} scan flip-flops on no chain")
    latches = [name for name, component in layout.components.items()
               if re.match(r"D[HL]Lx", component["master"])]
    if latches:
        faults.append(f"{len(latches)} latches, such as {plain(latches[0])}")
    lengths = [chain[3] for chain in chains]
    if len(chains) != CHAINS:
        faults.append(f"{len(chains)} whole chains of {CHAINS}")
    else:
        # the longest chain sets the shift time, so it is held to the mean
        mean = len(scan_flops) / CHAINS
        longest = max(lengths)
        excess = 100 * (longest / mean - 1)
        report.result("scan-balance", longest <= CHAIN_BALANCE * mean,
                      f"longest chain {longest} flops, {excess:.1f}% over the mean of {mean:.1f} "
                      f"({len(scan_flops)} / {CHAINS}), limit {100 * (CHAIN_BALANCE - 1):.0f}%")
    domains = {}
    for chain in chains:
        domains[chain[2][0]] = domains.get(chain[2][0], 0) + 1
    report.result("scan", not faults,
                  f"{len(chains)} chains ({', '.join(f'{count} {clock}' for clock, count in sorted(domains.items()))}) "
                  f"of {min(lengths, default=0)} to {max(lengths, default=0)} flops, each in one clock domain, "
                  f"no lock-up latch"
                  if not faults else f"{len(faults)} faults, such as {'; '.join(faults[:8])}")


def layer_index(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise CheckError(f"unknown layer {layer}")
    return int(match.group(1))


def check_layers(report, layout, flow_dir):
    faults = []
    settings = 0
    for script in sorted(pathlib.Path(flow_dir).glob("*.tcl")):
        for line in script.read_text().splitlines():
            if not line.strip().startswith("set_routing_layers"):
                continue
            settings += 1
            for kind, low, high in re.findall(r"-(signal|clock)\s+(\w+)-(\w+)", line):
                if layer_index(low) < 1 or layer_index(high) > len(SIGNAL_LAYERS):
                    faults.append(f"{script.name}: {kind} nets on {low} to {high}")
    if settings == 0:
        faults.append(f"no set_routing_layers in {flow_dir}")
    for net, layer, *box in layout.net_wires:
        if layer in SUPPLY_LAYERS or layer in ("V7", "V8", "V9"):
            faults.append(f"signal net {plain(net)} on {layer}")
    for net, use, layer, *box in layout.special:
        if layer in SUPPLY_LAYERS and use not in ("POWER", "GROUND"):
            faults.append(f"{net} ({use}) on {layer}")
    supply_pins = 0
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layers"] != ["M9"]:
                faults.append(f"supply pin {name} on {pin['layers']}")
            supply_pins += 1
        elif any(layer not in SIGNAL_LAYERS for layer in pin["layers"]):
            faults.append(f"signal pin {plain(name)} on {pin['layers']}")
    if supply_pins == 0:
        faults.append("no supply pins")
    report.result("layers", not faults,
                  f"{settings} routing settings within M1 to M7, M8 and M9 carry supply only, "
                  f"{supply_pins} supply pins on M9" if not faults
                  else f"{len(faults)} faults, such as {'; '.join(faults[:8])}")


def plant_keepout(source, target, layout):
    """Write a copy of the layout with one standard cell moved into the keep-out."""
    region_x = layout.die[2] - KEEPOUT / 2
    region_y = layout.die[3] - KEEPOUT / 2
    text = pathlib.Path(source).read_text()
    pattern = re.compile(r"^(\s+- (\S+) (\S+) .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) \w+)", re.M)
    for match in pattern.finditer(text):
        if layout.masters[match.group(3)]["class"] == "CORE":
            moved = f"{match.group(1)}{int(region_x * layout.dbu)} {int(region_y * layout.dbu)}{match.group(6)}"
            pathlib.Path(target).write_text(text[:match.start()] + moved + text[match.end():])
            print(f"planted {plain(match.group(2))} at ({region_x:.2f}, {region_y:.2f}) in {target}")
            return
    raise CheckError("no placed standard cell to move")


def plant_taller_outline(source, target, layout):
    """Write a copy of the layout whose die and core are one row taller, with a full row added on top."""
    text = pathlib.Path(source).read_text()
    rows = list(re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;\n",
                            text, re.M))
    heights = sorted({int(row.group(4)) for row in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]) if b > a)
    top = [row for row in rows if int(row.group(4)) == heights[-1]]
    below = [row for row in rows if int(row.group(4)) == heights[-1] - row_height]
    left = min(int(row.group(3)) for row in rows)
    right = max(int(row.group(3)) + int(row.group(6)) * int(row.group(8)) for row in rows)
    step = int(rows[0].group(8))
    name = f"ROW_{len(heights)}"
    added = (f"ROW {name} {top[0].group(2)} {left} {heights[-1] + row_height} {below[0].group(5)} "
             f"DO {(right - left) // step} BY 1 STEP {step} 0 ;\n")
    last = rows[-1]
    text = text[:last.end()] + added + text[last.end():]
    die = re.search(r"^(DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ )(-?\d+)( \) ;)", text, re.M)
    if die is None:
        raise CheckError(f"{source}: no rectangular DIEAREA")
    text = text[:die.start()] + f"{die.group(1)}{int(die.group(2)) + row_height}{die.group(3)}" + text[die.end():]
    pathlib.Path(target).write_text(text)
    print(f"planted {name} of {(right - left) // step} sites at y {(heights[-1] + row_height) / layout.dbu:.3f} um "
          f"and a die {(int(die.group(2)) + row_height) / layout.dbu:.3f} um tall in {target}")


def plant_missing_bank(source, target):
    """Write a copy of a floorplan DEF with one energy bank left out."""
    text = pathlib.Path(source).read_text()
    match = re.search(r"^\s+- (\S+) fakeram7_256x34 .*?;\n", text, re.M | re.S)
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    if match is None or count is None:
        raise CheckError(f"{source}: no energy bank among the components")
    text = text[:match.start()] + text[match.end():]
    text = text.replace(count.group(0), f"COMPONENTS {int(count.group(1)) - 1} ;", 1)
    pathlib.Path(target).write_text(text)
    print(f"planted a floorplan without {plain(match.group(1))} in {target}")


def plant_long_chain(source, target, layout):
    """Write a copy of the layout in which one chain takes over half of another of its domain."""
    netlist = Netlist(layout)
    chains = {}
    for index in range(CHAINS):
        net = netlist.port_net.get(f"scan_in[{index}]")
        members = []
        while net is not None:
            reached = netlist.scan_next(net)
            if len(reached) != 1 or reached[0][0] == "PORT":
                break
            members.append(reached[0][0])
            net = netlist.net_of.get((reached[0][0], "QN")) or netlist.net_of.get((reached[0][0], "Q"))
        chains.setdefault(netlist.clock_of(members[0]) if members else None, []).append((index, members))
    pairs = [found for clock, found in chains.items() if clock and len(found) >= 2]
    if not pairs:
        raise CheckError("no two chains in one domain to join")
    (first, _), (second, members) = pairs[0][:2]
    cut = members[len(members) // 2]
    cut_net = netlist.net_of[(cut, "SI")]
    end_first = netlist.port_net[f"scan_out[{first}]"]
    end_second = netlist.port_net[f"scan_out[{second}]"]
    # the second chain's upper half follows the first chain, whose port moves
    # to the second chain's end, and the second chain ends at the cut
    edits = {
        cut_net: ([f"( {cut} SI )"], [f"( PIN scan_out[{second}] )"]),
        end_first: ([f"( PIN scan_out[{first}] )"], [f"( {cut} SI )"]),
        end_second: ([f"( PIN scan_out[{second}] )"], [f"( PIN scan_out[{first}] )"]),
    }
    text = pathlib.Path(source).read_text()
    start = text.index("\nNETS ")
    for net, (removed, added) in edits.items():
        match = re.compile(r"^\s*- " + re.escape(net) + r" .*?;\s*$", re.M | re.S).search(text, start)
        if match is None:
            raise CheckError(f"net {net} not found")
        statement = match.group(0)
        for term in removed:
            if term not in statement:
                raise CheckError(f"net {net} has no {term}")
            statement = statement.replace(term, "", 1)
        statement = statement.replace(f"- {net} ", f"- {net} {' '.join(added)} ", 1)
        text = text[:match.start()] + statement + text[match.end():]
    pathlib.Path(target).write_text(text)
    print(f"planted chain {first} lengthened by {len(members) - len(members) // 2} flops of chain {second} "
          f"from {plain(cut)} in {target}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF written by the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF written after global or detailed placement")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and memory LEFs")
    parser.add_argument("--flow", default="flow", help="folder of the layout scripts")
    parser.add_argument("--open", action="append", default=[], metavar="CHECK:REASON",
                        help="a known miss, printed as OPEN with its reason; it must still fail")
    parser.add_argument("--plant-keepout", metavar="DEF",
                        help="write a copy of --placed with a cell in the keep-out, and check nothing")
    parser.add_argument("--plant-long-chain", metavar="DEF",
                        help="write a copy of --placed with one chain far longer than the mean, and check nothing")
    parser.add_argument("--plant-taller-outline", metavar="DEF",
                        help="write a copy of --placed with a die and core one row taller, and check nothing")
    parser.add_argument("--plant-missing-bank", metavar="DEF",
                        help="write a copy of --floorplan without one energy bank, and check nothing")
    parser.add_argument("--utilization", type=float, default=UTILIZATION,
                        help=f"utilization target at the floorplan (default {UTILIZATION})")
    parser.add_argument("--sites", type=int, help="core width in sites; checked only when given")
    parser.add_argument("--rows", type=int, help="core height in rows; checked only when given")
    arguments = parser.parse_args()

    try:
        if arguments.plant_missing_bank:
            plant_missing_bank(arguments.floorplan, arguments.plant_missing_bank)
            return 0
        masters, vias = read_lef(arguments.lef)
        placed = Layout(arguments.placed, masters, vias)
        if arguments.plant_keepout:
            plant_keepout(arguments.placed, arguments.plant_keepout, placed)
            return 0
        if arguments.plant_long_chain:
            plant_long_chain(arguments.placed, arguments.plant_long_chain, placed)
            return 0
        if arguments.plant_taller_outline:
            plant_taller_outline(arguments.placed, arguments.plant_taller_outline, placed)
            return 0
        open_items = []
        for item in arguments.open:
            name, _, reason = item.partition(":")
            if not reason.strip():
                raise CheckError(f"open item {item} gives no reason")
            open_items.append((name, reason.strip()))
        floorplan = Layout(arguments.floorplan, masters, vias)
        report = Report(open_items)
        check_utilization(report, floorplan, arguments.utilization)
        check_outline(report, placed, arguments.sites, arguments.rows)
        check_keepout(report, placed)
        check_taps(report, placed)
        buffer_a, buffer_b = energy_rows(placed)
        check_pins(report, placed, buffer_a, buffer_b)
        check_macros(report, placed, buffer_a, buffer_b)
        check_scan(report, placed)
        check_layers(report, placed, arguments.flow)
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL check_floorplan: {type(error).__name__}: {error}")
        return 1
    print(f"{report.passes} passed, {report.failures} failed, {report.opens} open")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
