#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# the table gives each orientation as the database names it
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS", "MXR90": "FW", "MYR90": "FE"}


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def blocks(lefs):
    names = set()
    for path in lefs:
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\b", Path(path).read_text(), re.S | re.M):
            if re.search(r"^\s*CLASS BLOCK\b", body, re.M):
                names.add(name)
    return names


def read_def(path, masters):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise CheckError(f"{path}: no UNITS or COMPONENTS")
    dbu = int(units.group(1))
    statements = [part.strip() for part in re.split(r";\s*\n", section.group(2)) if part.strip()]
    if len(statements) != int(section.group(1)):
        raise CheckError(f"{path}: COMPONENTS says {section.group(1)} and holds {len(statements)}")
    macros = {}
    for statement in statements:
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: unreadable component '{statement[:60]}'")
        if words[2] not in masters:
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not placed:
            raise CheckError(f"{path}: macro {plain(words[1])} is not placed")
        macros[plain(words[1])] = (words[2], int(placed.group(1)) / dbu, int(placed.group(2)) / dbu, placed.group(3))
    return macros, 1.0 / dbu


def read_table(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["instance", "master", "x", "um", "y", "um", "orientation"]:
        raise CheckError(f"{path}: no heading line")
    rows = {}
    for line in lines[1:]:
        words = line.split()
        if len(words) != 5 or words[4] not in ORIENTATIONS:
            raise CheckError(f"{path}: unreadable row '{line}'")
        name = plain(words[0])
        if name in rows:
            raise CheckError(f"{path}: {name} is listed twice")
        rows[name] = (words[1], float(words[2]), float(words[3]), ORIENTATIONS[words[4]])
    return rows


def damage(table, output, kind):
    lines = Path(table).read_text().splitlines(keepends=True)
    if len(lines) < 2:
        raise CheckError(f"{table}: no row to damage")
    name = lines[1].split()[0]
    if kind == "remove":
        del lines[1]
        print(f"damaged copy: the row of {plain(name)} removed")
    else:
        words = lines[1].split()
        lines[1] = lines[1].replace(words[2], f"{float(words[2]) + 1.08:.3f}".rjust(len(words[2])), 1)
        print(f"damaged copy: {plain(name)} moved 1.08 um east")
    Path(output).write_text("".join(lines))


def main():
    parser = argparse.ArgumentParser(description="compare the macro table with the macros of the final DEF")
    parser.add_argument("--table", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs whose CLASS BLOCK macros count as macros")
    parser.add_argument("--damage", choices=("move", "remove"), help="write a damaged copy of the table and stop")
    parser.add_argument("--output", help="the damaged copy")
    args = parser.parse_args()

    try:
        if args.damage:
            damage(args.table, args.output, args.damage)
            return 0
        masters = blocks(args.lef)
        if not masters:
            raise CheckError("no CLASS BLOCK macro in the LEFs")
        layout, step = read_def(args.def_path, masters)
        table = read_table(args.table)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL macros: {error}")
        return 1

    faults = [f"{name} of the layout is not in the table" for name in sorted(set(layout) - set(table))]
    faults += [f"{name} is not a macro of the layout" for name in sorted(set(table) - set(layout))]
    for name in sorted(set(layout) & set(table)):
        (master, x, y, orientation), (table_master, table_x, table_y, table_orientation) = layout[name], table[name]
        if master != table_master:
            faults.append(f"{name}: master {table_master}, layout {master}")
        if abs(x - table_x) > step / 2 or abs(y - table_y) > step / 2:
            faults.append(f"{name}: at ({table_x:g}, {table_y:g}) um, layout at ({x:g}, {y:g}) um")
        if orientation != table_orientation:
            faults.append(f"{name}: orientation {table_orientation}, layout {orientation}")
    counts = {}
    for master, *_ in layout.values():
        counts[master] = counts.get(master, 0) + 1
    print(f"macros {args.table}: {len(table)} rows, the layout holds "
          + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))
    for fault in faults:
        print(f"FAIL macros: {fault}")
    if faults:
        return 1
    print("PASS macros: every macro of the layout is listed once with its master, location and orientation, "
          "and nothing else is")
    return 0


if __name__ == "__main__":
    sys.exit(main())
