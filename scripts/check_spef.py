#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from sta_session import SessionError, run, section, warnings


def check(netlist, spef, corner, log):
    nets = len(re.findall(r"^\*D_NET ", Path(spef).read_text(), re.M))
    output = run("check_spef.tcl", {"CHECK_NETLIST": netlist, "CHECK_SPEF": spef, "CHECK_CORNER": corner}, log)
    faults = [f"read_spef: {line}" for line in warnings(section(output, "read_spef"))]
    no_net = {line.strip() for line in section(output, "no_net")}
    counts = {}
    listed = set()
    for line in section(output, "annotation"):
        found = re.match(r"Found (\d+) (unannotated|partially unannotated) drivers\.", line)
        if found:
            counts[found.group(2)] = int(found.group(1))
        elif line.startswith(" ") and line.strip():
            listed.add(line.strip())
        elif line.strip():
            raise SessionError(f"unparsed line in the annotation report: {line}")
    if set(counts) != {"unannotated", "partially unannotated"}:
        raise SessionError("the annotation report gave no driver counts")
    if len(listed) != counts["unannotated"] + counts["partially unannotated"] or not no_net <= listed:
        raise SessionError(f"the annotation report counts {sum(counts.values())} drivers and names {len(listed)}")
    faults += [f"not annotated: {pin}" for pin in sorted(listed - no_net)]
    return nets, len(no_net), faults


def damage(spef, output):
    text = Path(spef).read_text()
    net = re.search(r"^\*D_NET (\S+) .*?^\*END\n", text, re.S | re.M)
    if not net:
        raise SessionError(f"{spef}: no *D_NET")
    Path(output).write_text(text[:net.start()] + text[net.end():])
    mapped = re.search(rf"^{re.escape(net.group(1))} (\S+)$", text, re.M)
    print(f"damaged copy: net {mapped.group(1) if mapped else net.group(1)} removed")


def main():
    parser = argparse.ArgumentParser(description="read each corner's SPEF on the final netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", nargs="+", required=True, help="CORNER=FILE")
    parser.add_argument("--work", required=True)
    parser.add_argument("--damage", help="write a copy of the first SPEF without its first net, and stop")
    args = parser.parse_args()

    status = 0
    for item in args.spef:
        corner, _, spef = item.partition("=")
        try:
            if args.damage:
                damage(spef, args.damage)
                return 0
            nets, no_net, faults = check(args.netlist, spef, corner, f"{args.work}/spef_{corner}.log")
        except (SessionError, OSError) as error:
            print(f"FAIL spef {corner}: {error}")
            status = 1
            continue
        for fault in faults[:20]:
            print(f"FAIL spef {corner}: {fault}")
        if len(faults) > 20:
            print(f"FAIL spef {corner}: and {len(faults) - 20} more")
        if faults:
            status = 1
        else:
            print(f"PASS spef {corner}: {spef}, {nets} nets, every driven net annotated "
                  f"({no_net} output pins without a net)")
    return status


if __name__ == "__main__":
    sys.exit(main())
