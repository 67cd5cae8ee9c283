#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

EDGE_ORDER = ("west", "north", "east", "south", "inside")


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lef(path, macro):
    text = pathlib.Path(path).read_text()
    body = re.search(rf"^MACRO {re.escape(macro)}\s*\n(.*?)^END {re.escape(macro)}\b", text, re.S | re.M)
    if not body:
        raise CheckError(f"{path}: no MACRO {macro}")
    body = body.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise CheckError(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        name = plain(match.group(1))
        direction = re.search(r"DIRECTION (\w+)", match.group(2))
        use = re.search(r"USE (\w+)", match.group(2))
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) < 5:
                    raise CheckError(f"{path}: pin {name}: unreadable line '{line.strip()}'")
                shapes.append((layer,) + tuple(float(value) for value in words[-4:]))
            elif words[0] not in ("DIRECTION", "USE", "SHAPE", "PORT", "END", "CLASS", "ANTENNAGATEAREA",
                                  "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL"):
                raise CheckError(f"{path}: pin {name}: unreadable line '{line.strip()}'")
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    if not pins:
        raise CheckError(f"{path}: no PIN in {macro}")
    return (float(size.group(1)), float(size.group(2))), pins


def read_obstructions(path, macro):
    text = pathlib.Path(path).read_text()
    body = re.search(rf"^MACRO {re.escape(macro)}\s*\n(.*?)^END {re.escape(macro)}\b", text, re.S | re.M).group(1)
    obstructions = {}
    for section in re.findall(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.S | re.M):
        layer = None
        for line in section.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif words[0] == "RECT" and layer is not None and len(words) == 5:
                obstructions[layer].append(tuple(float(value) for value in words[1:]))
            else:
                raise CheckError(f"{path}: OBS: unreadable line '{line.strip()}'")
    return obstructions


def layer_order(tech_lef):
    return re.findall(r"^LAYER (\S+)\s*\n\s*TYPE (\w+)", pathlib.Path(tech_lef).read_text(), re.M)


# the keep-out, which is the layout's one placement blockage, and the
# lowest routing layer that its layer blockages leave open
def read_keepout(def_path, tech_lef):
    text = pathlib.Path(def_path).read_text()
    section = re.search(r"^BLOCKAGES (\d+) ;\n(.*?)^END BLOCKAGES", text, re.S | re.M)
    if not section:
        raise CheckError(f"{def_path}: no BLOCKAGES, so no keep-out")
    placement, layers = [], {}
    for statement in (part.strip() for part in re.split(r";\s*\n", section.group(2)) if part.strip()):
        rects = [tuple(int(value) for value in rect)
                 for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
        target = re.match(r"- (PLACEMENT|LAYER (\S+))", statement)
        if not target or not rects or "POLYGON" in statement:
            raise CheckError(f"{def_path}: unreadable blockage '{statement[:60]}'")
        if target.group(2):
            layers.setdefault(target.group(2), []).extend(rects)
        else:
            placement.extend(rects)
    if len(placement) != 1:
        raise CheckError(f"{def_path}: {len(placement)} placement blockages, the keep-out should be the only one")
    x1, y1, x2, y2 = placement[0]
    blocked = sorted(layer for layer, rects in layers.items()
                     if any(a <= x1 and b <= y1 and c >= x2 and d >= y2 for a, b, c, d in rects))
    order = layer_order(tech_lef)
    names = [name for name, _ in order]
    if not blocked or any(layer not in names for layer in blocked):
        raise CheckError(f"{def_path}: the keep-out is blocked on '{' '.join(blocked)}', not on layers of the technology")
    top = max(names.index(layer) for layer in blocked)
    above = [name for name, kind in order[top + 1:] if kind == "ROUTING"]
    if not above:
        raise CheckError(f"{def_path}: no routing layer above {names[top]} over the keep-out")
    return placement[0], above[0]


def read_shapes(def_path, lefs):
    import klayout.db as db

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    for kind in ("cell_outlines", "labels", "lef_labels", "blockages", "placement_blockages", "regions"):
        setattr(config, f"produce_{kind}", False)
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def orient(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise CheckError(f"{path}: no UNITS, DIEAREA or PINS")
    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    statements = [part.strip() for part in re.split(r";\s*\n", section.group(2)) if part.strip()]
    if len(statements) != int(section.group(1)):
        raise CheckError(f"{path}: PINS says {section.group(1)} and holds {len(statements)}")
    pins = {}
    for statement in statements:
        words = statement.split()
        if words[0] != "-":
            raise CheckError(f"{path}: unreadable pin '{statement[:60]}'")
        name = plain(words[1])
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        shapes = []
        ports = re.split(r"\+ PORT\b", statement)
        for port in ports[1:] if len(ports) > 1 else ports:
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            rects = re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not placed or not rects:
                raise CheckError(f"{path}: pin {name} has a port without a placed shape")
            origin_x, origin_y, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            for layer, *corners in rects:
                ax, ay = orient(int(corners[0]), int(corners[1]), orientation)
                bx, by = orient(int(corners[2]), int(corners[3]), orientation)
                shapes.append((layer,
                               (origin_x + min(ax, bx) - x0) / dbu, (origin_y + min(ay, by) - y0) / dbu,
                               (origin_x + max(ax, bx) - x0) / dbu, (origin_y + max(ay, by) - y0) / dbu))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return ((x1 - x0) / dbu, (y1 - y0) / dbu), pins, 1.0 / dbu


def edge(shapes, size, tolerance):
    width, height = size
    found = set()
    for _, x1, y1, x2, y2 in shapes:
        if abs(x1) <= tolerance:
            found.add("west")
        if abs(x2 - width) <= tolerance:
            found.add("east")
        if abs(y1) <= tolerance:
            found.add("south")
        if abs(y2 - height) <= tolerance:
            found.add("north")
    return "/".join(sorted(found)) if found else "inside"


def key(shapes, step):
    return sorted((shape[0],) + tuple(round(value / step) for value in shape[1:]) for shape in shapes)


def compare(lef_path, def_path, macro):
    lef_size, lef_pins = read_lef(lef_path, macro)
    def_size, def_pins, step = read_def(def_path)
    tolerance = step / 2
    faults = []
    if any(abs(a - b) > tolerance for a, b in zip(lef_size, def_size)):
        faults.append(f"size {lef_size[0]} x {lef_size[1]} um, the layout's die is {def_size[0]} x {def_size[1]} um")
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"pin {name} of the layout is missing")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {name} is not in the layout")
    edges = {}
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if lef_pin["direction"] != def_pin["direction"]:
            faults.append(f"pin {name}: direction {lef_pin['direction']}, layout {def_pin['direction']}")
        lef_layers = sorted({shape[0] for shape in lef_pin["shapes"]})
        def_layers = sorted({shape[0] for shape in def_pin["shapes"]})
        if lef_layers != def_layers:
            faults.append(f"pin {name}: layers {' '.join(lef_layers)}, layout {' '.join(def_layers)}")
        lef_edge = edge(lef_pin["shapes"], lef_size, tolerance)
        def_edge = edge(def_pin["shapes"], def_size, tolerance)
        if lef_edge != def_edge:
            faults.append(f"pin {name}: on edge {lef_edge}, layout {def_edge}")
        elif key(lef_pin["shapes"], step) != key(def_pin["shapes"], step):
            lef_first, def_first = min(lef_pin["shapes"]), min(def_pin["shapes"])
            faults.append(f"pin {name}: at ({lef_first[1]:g}, {lef_first[2]:g}) um on {lef_first[0]}, "
                          f"layout at ({def_first[1]:g}, {def_first[2]:g}) um on {def_first[0]}")
        if def_pin["use"] == "SIGNAL":
            edges[def_edge] = edges.get(def_edge, 0) + 1
    return lef_size, lef_pins, edges, faults


def compare_obstructions(lef_path, def_path, lefs, overlap_lef, macro):
    import klayout.db as db

    obstructions = read_obstructions(lef_path, macro)
    keepout, open_layer = read_keepout(def_path, lefs[0])
    footprint_layers = [name for name, kind in layer_order(overlap_lef) if kind == "OVERLAP"]
    if len(footprint_layers) != 1:
        raise CheckError(f"{overlap_lef}: {len(footprint_layers)} layers of TYPE OVERLAP, one expected")
    footprint_layer = footprint_layers[0]
    layout = read_shapes(def_path, lefs)
    top = layout.top_cell()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;",
                    open(def_path).read(100000), re.M)
    if top is None or not die:
        raise CheckError(f"{def_path}: no top cell or no DIEAREA")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    dbu = layout.dbu
    indexes = {}
    for index in layout.layer_indexes():
        indexes.setdefault(layout.get_info(index).name.split(".")[0], []).append(index)

    blocked = {}
    for layer, rects in obstructions.items():
        blocked[layer] = db.Region([db.Box(x0 + round(a / dbu), y0 + round(b / dbu), x0 + round(c / dbu), y0 + round(d / dbu))
                                    for a, b, c, d in rects])
    order = layer_order(lefs[0])
    names = [name for name, _ in order]
    kinds = dict(order)
    corner = db.Region(db.Box(*keepout))
    rest = db.Region(db.Box(x0, y0, x1, y1)) - corner
    faults, rows, used = [], [], set()

    def first(region):
        x, y = min((box.left, box.bottom) for box in (polygon.bbox() for polygon in region.each()))
        return f"first at ({(x - x0) * dbu:g}, {(y - y0) * dbu:g}) um"

    # keep-out for the process monitor
    # No OBS below the open layer may reach into it, and the footprint on
    # the OVERLAP layer must be the die without it.
    for layer in sorted(set(blocked) - {footprint_layer}, key=lambda name: names.index(name) if name in names else len(names)):
        if layer in names and names.index(layer) < names.index(open_layer):
            inside = blocked[layer] & corner
            if not inside.is_empty():
                faults.append(f"layer {layer}: OBS over the keep-out, {inside.area() * dbu * dbu:.3f} um2, {first(inside)}")
    footprint = blocked.get(footprint_layer)
    if footprint is None:
        faults.append(f"no footprint: no OBS on {footprint_layer}")
    else:
        inside = footprint & corner
        missing = rest - footprint
        if not inside.is_empty():
            faults.append(f"footprint on {footprint_layer} covers {inside.area() * dbu * dbu:.3f} um2 of the keep-out, {first(inside)}")
        if not missing.is_empty():
            faults.append(f"footprint on {footprint_layer} leaves out {missing.area() * dbu * dbu:.3f} um2 of the die, {first(missing)}")

    # A cut layer without OBS of its own is blocked where the metal on both
    # sides of it is, since no via fits there.
    for layer in sorted(indexes, key=lambda name: names.index(name) if name in names else len(names)):
        extent = db.Box()
        for index in indexes[layer]:
            extent += top.bbox(index)
        if extent.empty():
            continue
        used.add(layer)
        cover = blocked.get(layer)
        how = "OBS"
        if cover is None and kinds.get(layer) == "CUT" and layer in names:
            below, above = names[names.index(layer) - 1], names[names.index(layer) + 1]
            if below in blocked and above in blocked:
                cover = blocked[below] & blocked[above]
                how = f"{below} and {above}"
        rows.append((layer, how))
        if cover is None:
            faults.append(f"layer {layer} carries shapes of the layout and has no OBS")
            continue
        open_area = rest - cover
        if not open_area.is_empty():
            faults.append(f"layer {layer}: {open_area.area() * dbu * dbu:.3f} um2 of the die outside the keep-out "
                          f"without OBS, {first(open_area)}")
        hole = db.Region(extent + db.Box(x0, y0, x1, y1)) - cover
        if hole.is_empty():
            continue
        shapes = db.Region()
        for index in indexes[layer]:
            shapes.insert(db.Region(top.begin_shapes_rec_overlapping(index, hole.bbox())))
        open_area = shapes & hole
        if not open_area.is_empty():
            faults.append(f"layer {layer}: {open_area.area() * dbu * dbu:.3f} um2 of the layout's shapes outside its OBS, "
                          f"{first(open_area)}")
    width, height = (keepout[2] - keepout[0]) * dbu, (keepout[3] - keepout[1]) * dbu
    place = f"{width:g} x {height:g} um at ({(keepout[0] - x0) * dbu:g}, {(keepout[1] - y0) * dbu:g}) um, open from {open_layer}"
    return rows, sorted(set(blocked) - used - {footprint_layer}), place, faults


def damage(lef_path, output, kind, macro, def_path, lefs, overlap_lef):
    text = pathlib.Path(lef_path).read_text()
    if kind == "corner":
        keepout, open_layer = read_keepout(def_path, lefs[0])
        header = pathlib.Path(def_path).read_text()[:100000]
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", header, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \)", header, re.M)
        if not units or not die:
            raise CheckError(f"{def_path}: no UNITS or DIEAREA")
        step, x0, y0 = int(units.group(1)), int(die.group(1)), int(die.group(2))
        rect = "RECT " + " ".join(f"{(value - origin) / step:.10g}" for value, origin in zip(keepout, (x0, y0, x0, y0)))
        names = [name for name, _ in layer_order(lefs[0])]
        closed = set(names[:names.index(open_layer)])
        closed.update(name for name, layer_type in layer_order(overlap_lef) if layer_type == "OVERLAP")
        obs = re.search(r"^(\s*OBS\s*\n)(.*?)(^\s*END\s*$)", text, re.S | re.M)
        if not obs:
            raise CheckError(f"{lef_path}: no OBS")

        def blocked(match):
            if match.group(2) not in closed:
                return match.group(0)
            return f"{match.group(0)}     {rect} ;\n"
        section = re.sub(r"^(\s*LAYER (\S+) ;\s*\n)", blocked, obs.group(2), flags=re.M)
        if section == obs.group(2):
            raise CheckError(f"{lef_path}: no OBS below {open_layer} to block")
        pathlib.Path(output).write_text(text[:obs.start(2)] + section + text[obs.end(2):])
        print(f"damaged copy: the keep-out ({rect}) blocked on every OBS layer below {open_layer} and in the footprint")
        return
    if kind == "obs":
        obs = re.search(r"^(\s*OBS\s*\n)(.*?)(^\s*END\s*$)", text, re.S | re.M)
        layer = re.search(r"^(\s*LAYER M2 ;\s*\n)((?:\s*RECT [^;]*;\s*\n)+)", obs.group(2), re.M) if obs else None
        if not layer:
            raise CheckError(f"{lef_path}: no OBS on M2 to shrink")

        def shrunk(match):
            x1, y1, x2, y2 = (float(value) for value in match.groups())
            return f"RECT {x1:g} {y1:g} {x2:g} {y2 - 10:g}"
        rects = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", shrunk, layer.group(2))
        start = obs.start(2) + layer.start(2)
        pathlib.Path(output).write_text(text[:start] + rects + text[obs.start(2) + layer.end(2):])
        print("damaged copy: the OBS of M2 shrunk by 10 um at its north edge")
        return
    size, pins = read_lef(lef_path, macro)
    name = sorted(pin for pin, value in pins.items() if value["use"] == "SIGNAL")[0]
    pattern = re.compile(rf"^(\s*PIN {re.escape(name)}\s*\n)(.*?)(^\s*END {re.escape(name)}\s*$)", re.S | re.M)
    block = pattern.search(text)
    if kind == "rename":
        renamed = block.group(1).replace(name, name + "_renamed") + block.group(2) \
            + block.group(3).replace(name, name + "_renamed")
        text = text[:block.start()] + renamed + text[block.end():]
        print(f"damaged copy: pin {name} renamed {name}_renamed")
    else:
        side = edge(pins[name]["shapes"], size, 0.0005)
        shift_x, shift_y = (1.08, 0.0) if side in ("north", "south") else (0.0, 1.08)

        def moved(match):
            x1, y1, x2, y2 = (float(value) for value in match.groups())
            return f"RECT {x1 + shift_x:.4f} {y1 + shift_y:.4f} {x2 + shift_x:.4f} {y2 + shift_y:.4f}"
        body = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", moved, block.group(2))
        text = text[:block.start()] + block.group(1) + body + block.group(3) + text[block.end():]
        print(f"damaged copy: pin {name} moved {shift_x + shift_y} um along the {side} edge")
    pathlib.Path(output).write_text(text)


def main():
    parser = argparse.ArgumentParser(description="compare the LEF abstract with the final DEF")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True,
                        help="the technology LEF first, then the LEFs of every cell and macro of the DEF")
    parser.add_argument("--overlap-lef", required=True, help="the LEF that defines the layer of the footprint")
    parser.add_argument("--macro", default="prach")
    parser.add_argument("--damage", choices=("move", "rename", "obs", "corner"),
                        help="write a damaged copy of the LEF and stop")
    parser.add_argument("--output", help="the damaged copy")
    args = parser.parse_args()

    try:
        if args.damage:
            damage(args.lef, args.output, args.damage, args.macro, args.def_path, args.cell_lef, args.overlap_lef)
            return 0
        size, pins, edges, faults = compare(args.lef, args.def_path, args.macro)
        layers, unused, keepout, obstruction_faults = compare_obstructions(
            args.lef, args.def_path, args.cell_lef, args.overlap_lef, args.macro)
    except (CheckError, OSError, ValueError, RuntimeError) as error:
        print(f"FAIL abstract: {error}")
        return 1

    signal = sum(1 for pin in pins.values() if pin["use"] == "SIGNAL")
    print(f"abstract {args.lef}: {size[0]} x {size[1]} um, {signal} signal pins, "
          f"{len(pins) - signal} supply pins")
    print("signal pins by edge: " + ", ".join(f"{side} {edges[side]}" for side in EDGE_ORDER if side in edges))
    print("layers of the layout, blocked by their OBS unless named: "
          + ", ".join(f"{layer} by {how}" if how != "OBS" else layer for layer, how in layers))
    print(f"OBS on layers that the layout does not use: {' '.join(unused) if unused else 'none'}")
    print(f"keep-out for the process monitor: {keepout}")
    faults += obstruction_faults
    for fault in faults:
        print(f"FAIL abstract: {fault}")
    if faults:
        return 1
    print("PASS abstract: size, pin names, directions, layers, edges and shapes match the layout, "
          "every layer that the layout uses is blocked over the die but the keep-out, "
          "and the keep-out is outside the footprint and free of OBS below the open layer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
