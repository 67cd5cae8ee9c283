#!/usr/bin/env python3
"""Copy a gate netlist with output ports of the top turned into plain wires."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="an output port of the top, as a whole bus")
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    header = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"netlist_without_port: no module {arguments.top} in {arguments.netlist}")
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        sys.exit(f"netlist_without_port: module {arguments.top} has no end")

    ports = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():body_end]
    for port in arguments.port:
        if port not in ports:
            sys.exit(f"netlist_without_port: {port} is not a port of {arguments.top}")
        ports.remove(port)
        body, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"netlist_without_port: no output declaration of {port}")

    new_header = f"module {arguments.top}({', '.join(ports)});"
    arguments.output.write_text(text[:header.start()] + new_header + body + text[body_end:])


if __name__ == "__main__":
    main()
