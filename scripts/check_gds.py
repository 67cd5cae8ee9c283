#!/usr/bin/env python3
import argparse
import sys
import tomllib
from pathlib import Path

DIFFERENCES_SHOWN = 10


class CheckError(Exception):
    pass


def signed_off(toml, layout):
    files = tomllib.loads(Path(toml).read_text()).get("files", {})
    if "gds" not in files:
        raise CheckError(f"{toml}: no files.gds")
    return files["gds"].replace("$layout", layout)


def first_byte(a, b):
    with open(a, "rb") as first, open(b, "rb") as second:
        offset = 0
        while True:
            one, two = first.read(1 << 20), second.read(1 << 20)
            if one != two:
                for index, (x, y) in enumerate(zip(one, two)):
                    if x != y:
                        return offset + index
                return offset + min(len(one), len(two))
            if not one:
                return None
            offset += len(one)


def differences(view, reference):
    import klayout.db as db

    a, b = db.Layout(), db.Layout()
    a.read(view)
    b.read(reference)
    found = []
    state = {"cell": None, "layer": None}

    def note(text):
        if len(found) < DIFFERENCES_SHOWN:
            found.append(text)

    def shape(kind, side):
        def record(item, _property):
            note(f"cell {state['cell']} layer {state['layer']}: {kind} {item} only in the {side}")
        return record

    diff = db.LayoutDiff()
    diff.on_begin_cell(lambda cell_a, cell_b: state.update(cell=(cell_a or cell_b).name))
    diff.on_begin_layer(lambda info, index_a, index_b: state.update(layer=str(info)))
    diff.on_cell_in_a_only(lambda cell: note(f"cell {cell.name} only in the view"))
    diff.on_cell_in_b_only(lambda cell: note(f"cell {cell.name} only in the reference"))
    diff.on_layer_in_a_only(lambda info: note(f"layer {info} only in the view"))
    diff.on_layer_in_b_only(lambda info: note(f"layer {info} only in the reference"))
    diff.on_dbu_differs(lambda x, y: note(f"database unit {x} in the view, {y} in the reference"))
    for kind in ("polygon", "path", "box", "edge", "text"):
        getattr(diff, f"on_{kind}_in_a_only")(shape(kind, "view"))
        getattr(diff, f"on_{kind}_in_b_only")(shape(kind, "reference"))
    diff.on_instance_in_a_only(lambda item, _property: note(f"cell {state['cell']}: instance {item} only in the view"))
    diff.on_instance_in_b_only(lambda item, _property: note(f"cell {state['cell']}: instance {item} only in the reference"))
    equal = diff.compare(a, b, db.LayoutDiff.Verbose)
    return equal, found


def damage(gds, output):
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    for index in layout.layer_indexes():
        if top.shapes(index).is_empty():
            continue
        item = next(iter(top.shapes(index).each()))
        before = str(item)
        item.transform(db.Trans(db.Vector(round(0.1 / layout.dbu), 0)))
        layout.write(output)
        print(f"damaged copy: in cell {top.name} layer {layout.get_info(index)}, {before} moved 0.1 um east")
        return
    raise CheckError(f"{gds}: no shape in the top cell to move")


def main():
    parser = argparse.ArgumentParser(description="compare the views' GDS with the GDS that signed off")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--signoff", required=True, help="the sign-off's TOML, whose files.gds is the reference")
    parser.add_argument("--layout", required=True, help="the layout folder that stands for $layout in it")
    parser.add_argument("--damage", help="write a copy of the GDS with one shape moved, and stop")
    args = parser.parse_args()

    try:
        if args.damage:
            damage(args.gds, args.damage)
            return 0
        reference = signed_off(args.signoff, args.layout)
        size = Path(args.gds).stat().st_size
        print(f"gds {args.gds}: {size} bytes, reference {reference}: {Path(reference).stat().st_size} bytes")
        offset = first_byte(args.gds, reference)
        if offset is None:
            print("PASS gds: the views' GDS is the signed-off GDS byte for byte")
            return 0
        print(f"FAIL gds: the files differ from byte {offset} on")
        equal, found = differences(args.gds, reference)
    except (CheckError, OSError, RuntimeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL gds: {error}")
        return 1

    if equal:
        print("FAIL gds: the layouts hold the same cells and shapes, and differ in their bytes only")
    for text in found:
        print(f"FAIL gds: {text}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
