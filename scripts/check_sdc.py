#!/usr/bin/env python3
import argparse
import re
import sys
from fnmatch import fnmatchcase
from pathlib import Path

from sta_session import SessionError, run, section, warnings

# func leaves the scan paths to shift
TEST_ENDPOINTS = ("scan_out*", "*/SI")


def read_back(netlist, sdc, log):
    output = run("check_sdc.tcl", {"CHECK_NETLIST": netlist, "CHECK_SDC": sdc, "CHECK_CORNER": "ss"}, log)
    faults = warnings(section(output, "read_sdc"))
    endpoints = []
    lines = section(output, "endpoints")
    count = 0
    for line in lines:
        found = re.match(r"Warning: There (?:are|is) (\d+) unconstrained endpoints?\.", line)
        if found:
            count = int(found.group(1))
        elif re.match(r"Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin \S+/SE\.$", line):
            continue
        elif line.startswith("  ") and count:
            endpoints.append(line.strip())
        elif line.strip():
            raise SessionError(f"unparsed line from check_setup: {line}")
    if len(endpoints) != count:
        raise SessionError(f"check_setup named {len(endpoints)} of {count} unconstrained endpoints")
    return faults, endpoints


def damage(sdc, output):
    text = Path(sdc).read_text()
    port = re.search(r"^set_input_delay .*get_ports \{?([A-Za-z_]\w*)(\[\d+\])?", text, re.M)
    if not port:
        raise SessionError(f"{sdc}: no input delay to damage")
    name, bit = port.group(1), port.group(2) or ""
    text = text[:port.start(1)] + name + "_renamed" + text[port.end(1):]
    Path(output).write_text(text)
    print(f"damaged copy: port {name}{bit} renamed {name}_renamed{bit} in its first input delay")


def main():
    parser = argparse.ArgumentParser(description="read the written constraints back on the final netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--func", required=True)
    parser.add_argument("--shift", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--damage", help="write a copy of the func constraints with the port of its first input delay renamed, and stop")
    args = parser.parse_args()

    try:
        if args.damage:
            damage(args.func, args.damage)
            return 0
        func_faults, func_open = read_back(args.netlist, args.func, f"{args.work}/sdc_func.log")
        shift_faults, shift_open = read_back(args.netlist, args.shift, f"{args.work}/sdc_shift.log")
    except (SessionError, OSError) as error:
        print(f"FAIL sdc: {error}")
        return 1

    faults = [f"{args.func}: {line}" for line in func_faults] + [f"{args.shift}: {line}" for line in shift_faults]
    for endpoint in func_open:
        if not any(fnmatchcase(endpoint, pattern) for pattern in TEST_ENDPOINTS):
            faults.append(f"unconstrained in func: {endpoint}")
        elif endpoint in shift_open:
            faults.append(f"unconstrained in func and shift: {endpoint}")
    print(f"sdc: unconstrained endpoints {len(func_open)} in func (scan inputs and outputs), "
          f"{len(shift_open)} in shift")
    for fault in faults[:30]:
        print(f"FAIL sdc: {fault}")
    if faults:
        return 1
    print("PASS sdc: both modes read back on the final netlist with every object found "
          "and every endpoint timed in some mode")
    return 0


if __name__ == "__main__":
    sys.exit(main())
