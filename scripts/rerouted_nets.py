#!/usr/bin/env python3
"""List the nets whose routed wiring differs between two DEF files, less the nets an ECO touched."""

import argparse
import collections
import hashlib
import math
import pathlib
import re
import sys

FILLER = re.compile(r"^(FILLER|TAPCELL|DECAP)")
HIERARCHY_DEPTH = 3
SEARCH_DEPTH = 6
SEARCH_FANOUT = 32


class InputError(Exception):
    pass


# lef: routing layers in order, sizes and pin directions of the masters
def read_lef(paths):
    masters = {}
    layers = []
    directions = {}
    for path in paths:
        if not path.is_file():
            raise InputError(f"{path}: no such LEF file")
        master = pin = layer = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and master is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1] == "ROUTING" and layer not in layers:
                layers.append(layer)
            elif words[0] == "DIRECTION" and master is None and layer in layers:
                directions[layer] = words[1]
            elif words[0] == "MACRO":
                layer = None
                master = masters.setdefault(words[1], {"size": None, "outputs": set(), "clocks": set()})
            elif master is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                master["outputs"].add(pin)
            elif words[0] == "USE" and pin and words[1].rstrip(";") == "CLOCK":
                master["clocks"].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif masters.get(words[1]) is master:
                    master = None
    if not masters:
        raise InputError("no MACRO in the LEF files given")
    if not layers:
        raise InputError("no routing layer in the LEF files given, the technology LEF is missing")
    return masters, layers, directions


# def: sections read line by line
def def_sections(path):
    if not path.is_file():
        raise InputError(f"{path}: no such DEF file")
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and words[-1] == ";":
                    section = words[0]
                    yield section, "start", number, words
                else:
                    yield None, "header", number, words
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                yield section, "end", number, words
                section = None
            else:
                yield section, "body", number, words


def statements(lines, path):
    # one DEF statement from "-" to ";" at a time
    words = []
    start = None
    for number, line_words in lines:
        if line_words[0] == "-" and words:
            raise InputError(f"{path}:{start}: statement not closed before line {number}")
        if start is None:
            start = number
        words.extend(line_words)
        if words[-1] == ";":
            yield start, words
            words = []
            start = None
    if words:
        raise InputError(f"{path}:{start}: statement not closed at the end of its section")


def wiring_elements(words, where):
    # normalized shapes of one net's wiring: wires as sorted end points, vias and rectangles
    elements = []
    index = 0
    end = len(words)
    while index < end:
        word = words[index]
        if word in ("+", ";"):
            index += 1
            continue
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            index += 1
            continue
        layer = word
        index += 1
        rule = ""
        points = []
        shapes = len(elements)
        while index < end:
            word = words[index]
            if word == "TAPER":
                rule = word
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                rule = f"{word} {words[index + 1]}"
                index += 2
            elif word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) not in (2, 3):
                    raise InputError(f"{where}: cannot read point {' '.join(words[index:close + 1])}")
                x = points[-1][0] if values[0] == "*" and points else values[0]
                y = points[-1][1] if values[1] == "*" and points else values[1]
                if "*" in (x, y):
                    raise InputError(f"{where}: a first point with '*'")
                extension = values[2] if len(values) == 3 else ""
                points.append((int(x), int(y), extension))
                index = close + 1
            elif word == "RECT":
                if not points or words[index + 1] != "(":
                    raise InputError(f"{where}: RECT without a point")
                close = words.index(")", index + 1)
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:close])
                x, y = points[-1][0], points[-1][1]
                elements.append(("rect", layer, rule, x + dx1, y + dy1, x + dx2, y + dy2))
                points = []
                index = close + 1
            elif word in ("NEW", "+", ";"):
                break
            elif word == "VIRTUAL":
                raise InputError(f"{where}: VIRTUAL points are not read")
            elif points:
                elements.append(("via", layer, rule, points[-1][0], points[-1][1], word))
                index += 1
            else:
                raise InputError(f"{where}: cannot read '{word}' after layer {layer}")
        for first, second in zip(points, points[1:]):
            low, high = sorted((first, second))
            elements.append(("wire", layer, rule) + low + high)
        if len(points) == 1 and len(elements) == shapes:
            raise InputError(f"{where}: a lone point on {layer}")
    return elements


def net_fields(words, where):
    # name, connections, USE and the wiring words of one NETS statement
    name = words[1]
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        if close - index != 3:
            raise InputError(f"{where}: cannot read connection {' '.join(words[index:close + 1])}")
        pins.append((words[index + 1], words[index + 2]))
        index = close + 1
    use = "SIGNAL"
    wiring = []
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words):
            keyword = words[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                stop = index + 2
                while stop < len(words) and not (words[stop] == "+" and stop + 1 < len(words)
                                                 and words[stop + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD")):
                    stop += 1
                wiring = words[index + 1:stop]
                index = stop
                continue
            if keyword == "USE":
                use = words[index + 2]
            index += 2
            continue
        index += 1
    return name, pins, use, wiring


def signature(elements):
    text = "\n".join(" ".join(str(value) for value in element) for element in sorted(elements))
    return hashlib.sha1(text.encode()).hexdigest()


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.gcell = {}
        self.tracks = collections.defaultdict(list)
        self.cells = {}
        self.nets = {}
        self.sections = set()
        current = []
        section = None
        for section_name, kind, number, words in def_sections(path):
            if kind == "header":
                if words[0] == "UNITS" and len(words) > 3:
                    self.units = int(words[3])
                elif words[0] == "TRACKS" and len(words) > 8:
                    self.tracks[(words[8], words[1])].append((int(words[2]), int(words[4]), int(words[6])))
                elif words[0] == "GCELLGRID":
                    self.gcell.setdefault(words[1], []).append((int(words[2]), int(words[4]), int(words[6])))
                continue
            if kind == "start":
                section = section_name
                self.sections.add(section)
                current = []
                continue
            if kind == "body":
                if section in ("COMPONENTS", "NETS"):
                    current.append((number, words))
                continue
            if section == "COMPONENTS":
                self.read_components(current)
            elif section == "NETS":
                self.read_nets(current)
            current = []
            section = None
        if section is not None:
            raise InputError(f"{path}: section {section} has no END")
        if "NETS" not in self.sections:
            raise InputError(f"{path}: no NETS section")
        if "COMPONENTS" not in self.sections:
            raise InputError(f"{path}: no COMPONENTS section")
        if not self.units:
            raise InputError(f"{path}: no UNITS DISTANCE MICRONS line")

    def read_components(self, lines):
        for start, words in statements(lines, self.path):
            name, master = words[1], words[2]
            if FILLER.match(master):
                continue
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            self.cells[name] = (master, place)

    def read_nets(self, lines):
        for start, words in statements(lines, self.path):
            where = f"{self.path}:{start}"
            name, pins, use, wiring = net_fields(words, where)
            if name in self.nets:
                raise InputError(f"{where}: net {name} given twice")
            elements = wiring_elements(wiring, where)
            self.nets[name] = {"pins": pins, "use": use, "wiring": wiring, "signature": signature(elements)}

    def pitch(self, layer, direction):
        # closest pair of tracks across the layer's track sets
        axis = "Y" if direction == "HORIZONTAL" else "X"
        places = sorted({start + step * index for start, count, step in self.tracks.get((layer, axis), [])
                         for index in range(min(count, 64))})
        gaps = [second - first for first, second in zip(places, places[1:]) if second > first]
        return min(gaps) if gaps else None

    def elements(self, name):
        net = self.nets.get(name)
        return wiring_elements(net["wiring"], f"{self.path}: net {name}") if net else []


# the ECO's change report: cells added, then the touched nets
def read_change_report(path):
    if not path.is_file():
        raise InputError(f"{path}: no such change report")
    lines = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    counts = {}
    for line in lines[:2]:
        match = re.match(r"^(cells added|nets touched) (\d+)$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if "nets touched" not in counts or "cells added" not in counts:
        raise InputError(f"{path}: no 'cells added N' and 'nets touched N' lines at the top")
    cells = [line.split() for line in lines[2:2 + counts["cells added"]]]
    nets = lines[2 + counts["cells added"]:]
    if any(len(cell) != 2 for cell in cells):
        raise InputError(f"{path}: fewer than {counts['cells added']} 'cell master' lines")
    if len(nets) != counts["nets touched"] or any(len(net.split()) != 1 for net in nets):
        raise InputError(f"{path}: {len(nets)} lines after the cells, against nets touched {counts['nets touched']}")
    return {name: master for name, master in cells}, nets


# geometry in database units
def element_box(element):
    kind = element[0]
    if kind == "wire":
        x1, y1, x2, y2 = element[3], element[4], element[6], element[7]
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    if kind == "via":
        return (element[3], element[4], element[3], element[4])
    return (min(element[3], element[5]), min(element[4], element[6]),
            max(element[3], element[5]), max(element[4], element[6]))


def box_distance(first, second):
    dx = max(0, first[0] - second[2], second[0] - first[2])
    dy = max(0, first[1] - second[3], second[1] - first[3])
    return math.hypot(dx, dy)


def element_metals(element, layers):
    # a via joins the layer that it is given on and the routing layer above
    if element[1] not in layers:
        raise InputError(f"layer {element[1]} is no routing layer of the technology LEF")
    if element[0] != "via":
        return (element[1],)
    index = layers.index(element[1])
    return tuple(layers[index:index + 2])


def element_name(element):
    return element[5] if element[0] == "via" else element[1]


def cell_box(layout, masters, name):
    master, place = layout.cells[name]
    if place is None:
        return None
    size = masters.get(master, {}).get("size")
    if size is None:
        raise InputError(f"{master} of {name} is in no LEF file given")
    width, height = (round(value * layout.units) for value in size)
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (place[0], place[1], place[0] + width, place[1] + height)


def gcells(layout, box):
    grid_x, grid_y = layout.gcell.get("X"), layout.gcell.get("Y")
    if not grid_x or not grid_y:
        return set()
    start_x, _, step_x = grid_x[0]
    start_y, _, step_y = grid_y[0]
    return {(column, row)
            for column in range((box[0] - start_x) // step_x, (box[2] - start_x) // step_x + 1)
            for row in range((box[1] - start_y) // step_y, (box[3] - start_y) // step_y + 1)}


# what a net is and where it belongs
def unit_of(name):
    name = name.replace("\\", "").split("$")[0]
    parts = name.split(".")[:-1]
    return ".".join(parts[:HIERARCHY_DEPTH]) if parts else None


def lane_name(unit):
    lane = re.match(r"^core\.correlator\.g_lane\[(\d+)\]$", unit)
    return f"lane {lane.group(1)}" if lane else unit


class Connectivity:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.cell_nets = collections.defaultdict(list)
        for name, net in layout.nets.items():
            for instance, pin in net["pins"]:
                if instance != "PIN":
                    self.cell_nets[instance].append((pin, name))

    def master(self, instance):
        cell = self.layout.cells.get(instance)
        if cell is None:
            raise InputError(f"{self.layout.path}: {instance} is on a net but not in COMPONENTS")
        master = self.masters.get(cell[0])
        if master is None:
            raise InputError(f"{cell[0]} of {instance} is in no LEF file given")
        return master

    def driver_and_loads(self, net):
        driver = None
        loads = []
        for instance, pin in self.layout.nets[net]["pins"]:
            if instance == "PIN":
                loads.append(("PIN", pin))
            elif pin in self.master(instance)["outputs"]:
                driver = (instance, pin)
            else:
                loads.append((instance, pin))
        if driver is None:
            ports = [load for load in loads if load[0] == "PIN"]
            if ports:
                driver = ports[0]
                loads.remove(driver)
        return driver, loads

    def kind(self, net):
        if self.layout.nets[net]["use"] == "CLOCK":
            return "clock"
        _, loads = self.driver_and_loads(net)
        for instance, pin in loads:
            if instance != "PIN" and pin in self.master(instance)["clocks"]:
                return "clock"
        if loads and all(pin == "SE" for _, pin in loads):
            return "signal (scan enable)"
        return "signal"

    def units(self, net):
        # named cells on the net, else the nearest named cells through the made-up ones
        seen_nets = {net}
        seen_cells = set()
        frontier = [net]
        for depth in range(SEARCH_DEPTH):
            found = collections.Counter()
            next_frontier = []
            for name in frontier:
                pins = self.layout.nets[name]["pins"]
                if depth > 0 and len(pins) > SEARCH_FANOUT:
                    continue
                for instance, pin in pins:
                    if instance == "PIN":
                        found[f"port {pin.split('[')[0]}"] += 1
                        continue
                    if instance in seen_cells:
                        continue
                    seen_cells.add(instance)
                    unit = unit_of(instance)
                    if unit:
                        found[lane_name(unit)] += 1
                        continue
                    for _, other in self.cell_nets[instance]:
                        if other not in seen_nets and self.layout.nets[other]["use"] not in ("CLOCK", "RESET", "SCAN"):
                            seen_nets.add(other)
                            next_frontier.append(other)
            if found:
                return found, depth
            frontier = next_frontier
        return collections.Counter(), None


def describe_pins(pins, limit=3):
    text = ", ".join(f"{instance.replace(chr(92), '')}/{pin}" if instance != "PIN" else f"port {pin}"
                     for instance, pin in pins[:limit])
    if len(pins) > limit:
        text += f" and {len(pins) - limit} more"
    return text


class Shapes:
    # boxes of many nets by metal layer, for the nearest one to a shape
    def __init__(self, layers):
        self.layers = layers
        self.boxes = collections.defaultdict(list)

    def add(self, element, owner):
        box = element_box(element)
        for metal in element_metals(element, self.layers):
            self.boxes[metal].append((box, owner))

    def nearest(self, element):
        box = element_box(element)
        best = (math.inf, None, None)
        for metal in element_metals(element, self.layers):
            for other, owner in self.boxes.get(metal, ()):
                distance = box_distance(box, other)
                if distance < best[0]:
                    best = (distance, owner, metal)
        return best


def nearest_of(shapes, elements):
    best = (math.inf, None, None)
    for element in elements:
        found = shapes.nearest(element)
        if found[0] < best[0]:
            best = found
    return best


def micrometres(value, units):
    return f"{value / units:.3f}" if value < math.inf else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", type=pathlib.Path, help="DEF before the change")
    parser.add_argument("final", type=pathlib.Path, help="DEF after the change")
    parser.add_argument("report", type=pathlib.Path, help="the ECO's change report")
    parser.add_argument("--lef", type=pathlib.Path, nargs="+", required=True,
                        help="the technology LEF and the LEF of every master")
    parser.add_argument("--output", type=pathlib.Path, help="write the list here as well as to stdout")
    arguments = parser.parse_args()

    try:
        lines = run(arguments)
    except InputError as error:
        sys.exit(f"rerouted_nets: {error}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.output:
        arguments.output.write_text(text)


def run(arguments):
    added_cells, touched = read_change_report(arguments.report)
    masters, layers, directions = read_lef(arguments.lef)
    start = Layout(arguments.start)
    final = Layout(arguments.final)
    units = final.units
    lines = []

    # nets whose wiring differs
    new_nets = sorted(set(final.nets) - set(start.nets))
    removed_nets = sorted(set(start.nets) - set(final.nets))
    differing = sorted(name for name in set(start.nets) | set(final.nets)
                       if start.nets.get(name, {}).get("signature") != final.nets.get(name, {}).get("signature"))
    new_unrouted = [name for name in new_nets if not final.nets[name]["wiring"]]
    reordered = [name for name in set(start.nets) & set(final.nets)
                 if start.nets[name]["signature"] == final.nets[name]["signature"]
                 and start.nets[name]["wiring"] != final.nets[name]["wiring"]]
    touched_set = set(touched)
    touched_missing = sorted(touched_set - set(final.nets))
    touched_same = sorted(touched_set - set(differing) - set(touched_missing))
    extra = [name for name in differing if name not in touched_set]
    new_cells = sorted(set(final.cells) - set(start.cells))
    removed_cells = sorted(set(start.cells) - set(final.cells))

    lines.append(f"start {arguments.start}: {len(start.nets)} nets")
    lines.append(f"final {arguments.final}: {len(final.nets)} nets, {len(new_nets)} new, {len(removed_nets)} removed")
    lines.append(f"change report {arguments.report}: {len(added_cells)} cells added, {len(touched)} nets touched")
    lines.append(f"cells in the final DEF only {len(new_cells)}, of them in the report {len(set(new_cells) & set(added_cells))}; "
                 f"cells in the start DEF only {len(removed_cells)}")
    lines.append(f"nets whose wiring differs {len(differing)}: "
                 f"{len(differing) - len(new_nets) - len(removed_nets)} changed, {len(new_nets)} new, "
                 f"{len(removed_nets)} removed")
    lines.append(f"new nets without wiring {len(new_unrouted)}" + "".join(f" {name}" for name in new_unrouted))
    lines.append(f"nets with the same wiring written in another order {len(reordered)}")
    lines.append(f"touched nets {len(touched)}: {len(touched_set & set(new_nets))} new, "
                 f"{len(touched_set & set(start.nets))} in the start DEF")
    lines.append(f"touched nets {len(touched)}: wiring differs {len(touched) - len(touched_same) - len(touched_missing)}, "
                 f"same wiring {len(touched_same)}, not in the final DEF {len(touched_missing)}")
    for name in touched_same:
        lines.append(f"touched with the same wiring: {name}")
    for name in touched_missing:
        lines.append(f"touched but not in the final DEF: {name}")
    lines.append(f"extra nets {len(extra)}")
    lines.append("")

    # what changed around them: the touched nets' wires before and after, and the new cells
    touched_after = Shapes(layers)
    touched_before = Shapes(layers)
    touched_gcells = set()
    for name in touched:
        for element in final.elements(name):
            touched_after.add(element, name)
            touched_gcells |= gcells(final, element_box(element))
        for element in start.elements(name):
            touched_before.add(element, name)
    new_cell_boxes = []
    new_cell_gcells = set()
    for name in new_cells:
        box = cell_box(final, masters, name)
        if box is None:
            raise InputError(f"{arguments.final}: new cell {name} is not placed")
        new_cell_boxes.append((box, name.replace("\\", "")))
        new_cell_gcells |= gcells(final, box)

    pitches = {layer: final.pitch(layer, directions.get(layer)) for layer in layers}
    changes = {}
    other_old = Shapes(layers)
    for name in extra:
        before = collections.Counter(start.elements(name))
        after = collections.Counter(final.elements(name))
        changes[name] = (list((before - after).elements()), list((after - before).elements()))
        for element in changes[name][0]:
            other_old.add(element, name)

    connectivity = Connectivity(final, masters)
    columns = ["net", "kind", "unit", "driver", "loads", "removed", "added", "layers",
               "old wire to touched wire um", "new wire to touched wire um", "new wire to destroyed wire um",
               "new wire to other extra old wire um", "changed wire to new cell um",
               "gcells", "with touched wires", "with new cells", "likely cause"]
    lines.append("\t".join(columns))
    for name in extra:
        removed, added = changes[name]
        changed = removed + added
        driver, loads = connectivity.driver_and_loads(name)
        found, depth = connectivity.units(name)
        unit = ", ".join(f"{unit} ({count})" for unit, count in found.most_common(3)) or "not found"
        if depth:
            unit += f", {depth} gate{'s' if depth > 1 else ''} away"

        old_near = nearest_of(touched_after, removed)
        new_near = nearest_of(touched_after, added)
        freed = nearest_of(touched_before, added)
        ripple = (math.inf, None, None)
        for element in added:
            box = element_box(element)
            for metal in element_metals(element, layers):
                for other, owner in other_old.boxes.get(metal, ()):
                    distance = box_distance(box, other)
                    if owner != name and distance < ripple[0]:
                        ripple = (distance, owner, metal)
        cell = (math.inf, None)
        changed_gcells = set()
        for element in changed:
            box = element_box(element)
            changed_gcells |= gcells(final, box)
            for other, cell_name in new_cell_boxes:
                distance = box_distance(box, other)
                if distance < cell[0]:
                    cell = (distance, cell_name)

        # the first of these that holds
        pitch = pitches.get(old_near[2])
        if old_near[0] == 0:
            cause = f"its old wire lies under the new wire of {old_near[1]} on {old_near[2]}"
        elif pitch and old_near[0] < pitch:
            cause = (f"its old wire was {micrometres(old_near[0], units)} um from the new wire of {old_near[1]} "
                     f"on {old_near[2]}, under the {micrometres(pitch, units)} um track pitch")
        elif freed[0] == 0:
            cause = f"its new wire lies on the destroyed wire of {freed[1]} on {freed[2]}"
        elif ripple[0] == 0:
            cause = f"its new wire lies on the old wire of {ripple[1]} on {ripple[2]}, which moved too"
        else:
            closest = min(old_near, new_near, key=lambda found: found[0])
            cause = (f"{micrometres(closest[0], units)} um from the new wire of {closest[1]} on {closest[2]}"
                     if closest[1] else "no touched wire on its layers")

        def measured(found):
            return f"{micrometres(found[0], units)} {found[1] or ''}".strip()

        layer_counts = collections.Counter(element_name(element) for element in changed)
        row = [
            name,
            connectivity.kind(name),
            unit,
            describe_pins([driver]) if driver else "none",
            f"{len(loads)}: {describe_pins(loads)}",
            str(len(removed)),
            str(len(added)),
            " ".join(f"{layer}:{count}" for layer, count in sorted(layer_counts.items())),
            measured(old_near),
            measured(new_near),
            measured(freed),
            measured(ripple),
            measured(cell),
            str(len(changed_gcells)),
            str(len(changed_gcells & touched_gcells)),
            str(len(changed_gcells & new_cell_gcells)),
            cause,
        ]
        lines.append("\t".join(row))
    return lines


if __name__ == "__main__":
    main()
