#!/usr/bin/env python3
"""Count the cells of a flat gate netlist by unit and threshold flavour."""

import argparse
import collections
import gzip
import pathlib
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)


def output_pins(libraries):
    outputs = collections.defaultdict(set)
    for library in libraries:
        opener = gzip.open if library.suffix == ".gz" else open
        with opener(library, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            end = text.find("\n  cell", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[pin.end(): pin.end() + 400]
                if re.search(r"direction\s*:\s*\"?output", head):
                    outputs[cell.group(1)].add(pin.group(1))
    return outputs


def nets_of(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    return [net.strip() for net in expression.split(",") if net.strip()]


def unit_of(name, depth):
    name = name.lstrip("\\")
    parts = re.sub(r"\[\d+\]", "[*]", name).split(".")[:-1]
    return ".".join(parts[:depth]) if parts else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--lib", type=pathlib.Path, action="append", required=True)
    parser.add_argument("--depth", type=int, default=2, help="levels of hierarchy that name a unit")
    parser.add_argument("--slvt-limit", type=float, help="fail if the SLVT share of standard cells is above this percentage")
    parser.add_argument("--instances", type=pathlib.Path, help="count only the instances named first on each line")
    arguments = parser.parse_args()

    outputs = output_pins(arguments.lib)
    text = arguments.netlist.read_text()
    cells = {}
    drivers = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if master not in outputs:
            sys.exit(f"cell_counts: {master} of {name} is in no library given")
        pins = {pin: nets_of(expression) for pin, expression in CONNECTION.findall(body)}
        cells[name] = (master, pins)
        for pin in outputs[master]:
            for net in pins.get(pin, []):
                drivers[net] = name
    if not cells:
        sys.exit(f"cell_counts: no instance read from {arguments.netlist}")

    # made-up names belong to the unit whose named cell their output cone reaches first
    units = {name: unit_of(name, arguments.depth) for name in cells if "." in name}
    for owner in sorted(units):
        master, pins = cells[owner]
        pending = [net for pin, nets in pins.items() if pin not in outputs[master] for net in nets]
        while pending:
            driver = drivers.get(pending.pop())
            if driver is None or driver in units:
                continue
            units[driver] = units[owner]
            driver_master, driver_pins = cells[driver]
            pending += [net for pin, nets in driver_pins.items() if pin not in outputs[driver_master] for net in nets]
    for name in cells:
        units.setdefault(name, "(top)")

    chosen = None
    if arguments.instances:
        chosen = {line.split()[0] for line in arguments.instances.read_text().splitlines() if line.strip()}
        missing = chosen - {name.lstrip("\\") for name in cells}
        if missing:
            sys.exit(f"cell_counts: {len(missing)} listed instances are not in the netlist, such as {sorted(missing)[0]}")

    table = collections.defaultdict(collections.Counter)
    for name, (master, _) in cells.items():
        if chosen is not None and name.lstrip("\\") not in chosen:
            continue
        row = table[units[name]]
        row["cells"] += 1
        flavour = re.search(r"_ASAP7_75t_(\w+)$", master)
        if flavour:
            row[FLAVOURS.get(flavour.group(1), flavour.group(1))] += 1
            if re.match(r"(DFF|SDF|DHL|DLL)", master):
                row["registers"] += 1
        else:
            row["macros"] += 1

    total = sum(table.values(), collections.Counter())
    columns = ["cells", "registers", "macros", "LVT", "RVT", "SLVT"]
    print(f"{'unit':<40}" + "".join(f"{column:>10}" for column in columns))
    for unit in sorted(table, key=lambda unit: -table[unit]["cells"]):
        print(f"{unit:<40}" + "".join(f"{table[unit][column]:>10}" for column in columns))
    print(f"{'total':<40}" + "".join(f"{total[column]:>10}" for column in columns))
    standard = total["cells"] - total["macros"]
    share = 100.0 * total["SLVT"] / standard if standard else 0.0
    print(f"SLVT share {share:.1f}% of {standard} standard cells")
    if arguments.slvt_limit is not None and share > arguments.slvt_limit:
        print(f"FAIL SLVT share {share:.1f}% is above {arguments.slvt_limit:g}%")
        sys.exit(f"cell_counts: SLVT share {share:.1f}% is above {arguments.slvt_limit:g}%")


if __name__ == "__main__":
    main()
