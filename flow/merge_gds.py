"""Stream the final DEF to GDS, with the kit's layouts in place of the cells' LEF views."""

import argparse
import re
import sys

import klayout.db as db


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed and filled DEF")
    parser.add_argument("--top", required=True, help="the design's top cell")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout, such as the kit's memories")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def main():
    options = arguments()

    # DEF with the platform's layer map
    # The technology's own LEF list counts from the DEF's folder, so the LEFs
    # are given here by full path instead.
    technology = db.Technology()
    technology.load(options.tech)
    load = technology.load_layout_options
    load.lefdef_config.lef_files = options.lef
    load.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(options.def_file, load)
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"merge_gds: {options.def_file} has no cell {options.top}")

    # cells from their layouts
    # Each cell that a GDS file holds loses the abstract that LEF gave it and
    # takes the drawn layout in its place.
    drawn = set()
    for path in options.gds:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in drawn:
            cell.clear()
    for path in options.gds:
        layout.read(path)

    # the top and what it places
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(options.top).copy_tree(top)
    merged_top = merged.cell(options.top)

    # cells left without a layout
    allowed = re.compile(options.allow_empty) if options.allow_empty else None
    faults = []
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index():
            continue
        if cell.parent_cells() == 0:
            faults.append(f"{cell.name} is placed by nothing")
        elif cell.name not in drawn and not cell.name.startswith("VIA"):
            if allowed is not None and allowed.fullmatch(cell.name):
                cell.clear()
                print(f"merge_gds: {cell.name} has no layout in the kit and stays empty")
            else:
                faults.append(f"{cell.name} has no layout")
    if faults:
        sys.exit("merge_gds: " + "; ".join(sorted(set(faults))))

    # port pins on the drawing layer too
    # The DEF's port pins come in on the pin datatype alone, so the metal of
    # each is copied to the drawing datatype, where the wires that reach it
    # lie and where a rule deck looks for metal.
    copied = 0
    for index in list(merged.layer_indexes()):
        info = merged.get_info(index)
        if info.datatype != 251:
            continue
        drawing = merged.layer(info.layer, 0)
        shapes = merged_top.shapes(index)
        merged_top.shapes(drawing).insert(shapes)
        copied += shapes.size()

    merged.write(options.output)
    print(f"merge_gds: {options.output} with {merged.cells()} cells, {copied} pin shapes copied to drawing")


if __name__ == "__main__":
    main()
