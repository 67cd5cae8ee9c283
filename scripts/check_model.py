#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shutil
import sys
from concurrent.futures import ThreadPoolExecutor
from fnmatch import fnmatchcase
from pathlib import Path

from sta_session import SessionError, run, section, warnings

# A model figure may stand this far from the flat one, either way. It is
# below the 8 ps that the constraints add to every hold check and half a
# percent of the core period, so an error inside it stays within the margin
# that the level above already carries.
BOUND_PS = 5.0

GROUPS = {
    "smp": ("smp_*",),
    "ahb": ("hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp"),
    "rpt": ("rpt_*",),
    "scan": ("scan_in*", "scan_out*"),
}
CLOCKS = ("core_clk", "sample_clk", "hclk")

# Each mode's constraints, its models' names and the groups that must carry
# figures in it. func leaves the scan ports to shift.
MODES = {
    "func": {"sdc": "constraints/prach_func.sdc", "model": "prach_{corner}.lib", "timed": ("smp", "ahb", "rpt")},
    "shift": {"sdc": "constraints/prach_shift.sdc", "model": "prach_shift_{corner}.lib",
              "timed": ("smp", "ahb", "rpt", "scan")},
}


class CheckError(Exception):
    pass


def group_of(port):
    for name, patterns in GROUPS.items():
        if any(fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return None


def write_wrapper(netlist, output):
    text = Path(netlist).read_text()
    body = re.search(r"^module prach\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not body:
        raise CheckError(f"{netlist}: no module prach")
    declarations = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", body.group(2), re.M)
    names = [name.strip() for name in body.group(1).split(",")]
    if sorted(names) != sorted(name for _, _, name in declarations):
        raise CheckError(f"{netlist}: the port list and the declarations of prach differ")
    lines = [f"module prach_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in declarations]
    lines.append("  prach block (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    Path(output).write_text("\n".join(lines) + "\n")


def slack(text):
    if text in ("INF", "-INF", "inf", "-inf"):
        return None
    return float(text)


def model_file(folder, mode, corner):
    return f"{folder}/{MODES[mode]['model'].format(corner=corner)}"


def flat_key(env, args):
    # everything that the flat session reads, apart from the kit
    files = [env["CHECK_NETLIST"], env["CHECK_SPEF"], Path(__file__).parent / "check_model.tcl",
             Path(__file__).parent / "corner_libraries.tcl"] + sorted(Path(args.sdc).parent.glob("*.sdc"))
    files += [os.environ["MEMORIES"]] if "MEMORIES" in os.environ else []
    digest = hashlib.md5(repr(sorted(env.items())).encode())
    for name in files:
        digest.update(Path(name).read_bytes())
    return digest.hexdigest()


def session(side, corner, args, chains=None):
    env = {"CHECK_SIDE": side, "CHECK_CORNER": corner, "CHECK_SDC": args.sdc}
    if chains:
        env["CHECK_CHAINS"] = " ".join(f"{{{port}}} {clock}" for port, clock in sorted(chains.items()))
    if side == "model":
        env.update(CHECK_MODEL=model_file(args.models, args.mode, corner), CHECK_TOP="prach_wrapper",
                   CHECK_NETLIST=f"{args.work}/prach_wrapper.v")
    else:
        env.update(CHECK_SPEF=f"{args.views}/prach_{corner}.spef", CHECK_TOP="prach",
                   CHECK_NETLIST=f"{args.views}/prach.v")
    log = Path(f"{args.work}/model_{args.mode}_{corner}_{side}.log")
    key = flat_key(env, args) if side == "flat" and args.keep_flat else None
    if key and log.exists() and Path(f"{log}.key").exists() and Path(f"{log}.key").read_text() == key:
        output = log.read_text()
        print(f"flat timing at {corner} in {args.mode} taken from {log}, its inputs unchanged")
    else:
        output = run("check_model.tcl", env, log)
        if key:
            Path(f"{log}.key").write_text(key)
    faults = warnings(section(output, "read_sdc"))
    if side == "flat":
        faults += warnings(section(output, "read_spef"))
    gates = None
    for line in section(output, "clock_gates"):
        found = re.match(r"clock gates released: (\d+)$", line)
        if found:
            gates = int(found.group(1))
        elif not re.match(r"(wns (?:max |min )?\S+|Warning 1521: propagated logic value 1 differs from constraint value of 0 "
                          r"on pin \S+/SE\.)$", line):
            raise SessionError(f"unparsed line after the clock gates: {line}")
    if gates is None or (side == "flat") != (gates > 0):
        raise SessionError(f"{gates} clock gates released on the {side} side")
    chains = {}
    for line in section(output, "chains"):
        words = line.split()
        if len(words) != 2:
            raise SessionError(f"test port without a chain clock: {line}")
        chains[words[0]] = words[1]
    ports = {}
    for line in section(output, "ports"):
        words = line.split()
        if len(words) != 4 or words[1] not in ("input", "output"):
            raise SessionError(f"unparsed port line: {line}")
        ports[words[0]] = (words[1], slack(words[2]), slack(words[3]))
    insertion = {}
    clock = transition = None
    for line in section(output, "insertion"):
        words = line.split()
        if words[:1] == ["clock"]:
            clock = words[1]
            transition = None
        elif len(words) == 3 and words[1] == "->":
            transition = f"{words[0]}->{words[2]}"
        elif transition == "rise->rise" and len(words) == 3 and words[2] == "latency":
            insertion[clock] = (float(words[0]), float(words[1]))
    if set(insertion) != set(CLOCKS):
        raise SessionError(f"no clock latency for {' '.join(sorted(set(CLOCKS) - set(insertion)))}")
    return faults, ports, insertion, chains


def compare(corner, flat, model, timed):
    faults = []
    flat_warnings, flat_ports, flat_insertion, flat_chains = flat
    model_warnings, model_ports, model_insertion, model_chains = model
    if flat_chains != model_chains:
        faults.append("the test ports' clocks differ: " + " ".join(
            f"{port} {flat_chains.get(port)}/{model_chains.get(port)}"
            for port in sorted(set(flat_chains) | set(model_chains)) if flat_chains.get(port) != model_chains.get(port)))
    faults += [f"flat: {line}" for line in flat_warnings] + [f"model: {line}" for line in model_warnings]
    if set(flat_ports) != set(model_ports):
        faults.append(f"ports differ: {' '.join(sorted(set(flat_ports) ^ set(model_ports)))}")
    rows = []
    differences = []
    for group in GROUPS:
        for direction in ("input", "output"):
            ports = sorted(port for port in set(flat_ports) & set(model_ports)
                           if group_of(port) == group and flat_ports[port][0] == direction)
            if not ports:
                continue
            row = [corner, group, direction, len(ports)]
            for index, check in ((1, "setup"), (2, "hold")):
                worst_flat = worst_model = worst_difference = None
                for port in ports:
                    a, b = flat_ports[port][index], model_ports[port][index]
                    if (a is None) != (b is None):
                        faults.append(f"{port} {check}: flat {a}, model {b}")
                        continue
                    if a is None:
                        continue
                    differences.append((b - a, port, check))
                    worst_flat = a if worst_flat is None else min(worst_flat, a)
                    worst_model = b if worst_model is None else min(worst_model, b)
                    if worst_difference is None or abs(b - a) > abs(worst_difference[0]):
                        worst_difference = (b - a, port)
                    if abs(b - a) > BOUND_PS:
                        faults.append(f"{port} {check}: flat {a:.2f} ps, model {b:.2f} ps")
                row += [worst_flat, worst_model, worst_difference]
            if group in timed and row[4] is None and row[7] is None:
                faults.append(f"no {group} {direction} has a figure")
            rows.append(row)
    clocks = []
    for clock in CLOCKS:
        (flat_min, flat_max), (model_min, model_max) = flat_insertion[clock], model_insertion[clock]
        clocks.append((corner, clock, flat_min, model_min, flat_max, model_max))
        for name, a, b in (("min", flat_min, model_min), ("max", flat_max, model_max)):
            if abs(b - a) > BOUND_PS:
                faults.append(f"{clock} insertion {name}: flat {a:.2f} ps, model {b:.2f} ps")
    return rows, clocks, differences, faults


def text(value):
    if value is None:
        return "-"
    if isinstance(value, tuple):
        return f"{value[0]:+.2f} ({value[1]})"
    return f"{value:.2f}"


def damage(model, output, pin, offset, mode, others):
    text_in = Path(model).read_text()
    start = text_in.find(f'pin("{pin}")')
    arc = re.compile(r"timing_type : setup_rising;(.*?)(?=timing\(\)|\bpin\(|$)", re.S).search(text_in, start)
    if start < 0 or not arc or re.search(r'\bpin\("', text_in[start + 1:arc.start()]):
        raise CheckError(f"{model}: no setup arc of {pin} to damage")

    def changed(number):
        value = float(number.group())
        return f"{value + offset if offset else value * 1.1:.2f}"
    body = re.sub(r"values\(.*?\);", lambda values: re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", changed, values.group()),
                  arc.group(1), flags=re.S)
    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text(text_in[:arc.start(1)] + body + text_in[arc.end(1):])
    for corner in others:
        shutil.copyfile(model_file(Path(model).parent, mode, corner), model_file(Path(output).parent, mode, corner))
    print(f"damaged copy: the setup arc of {pin} " + (f"raised by {offset:g} ps" if offset else "scaled by 1.1"))


def main():
    parser = argparse.ArgumentParser(description="time the block's Liberty model against its flat timing")
    parser.add_argument("--views", required=True, help="folder of prach.v and each corner's SPEF")
    parser.add_argument("--models", help="folder of each corner's model; default --views")
    parser.add_argument("--mode", choices=sorted(MODES), default="func")
    parser.add_argument("--sdc", help="the mode's constraints; default those of the mode in constraints/")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--keep-flat", action="store_true",
                        help="keep each flat session's output in --work, and take it from there while its inputs are unchanged")
    parser.add_argument("--damage", help="write a copy of the first corner's model with one setup arc changed, "
                        "and the other corners' models beside it as they are, and stop")
    parser.add_argument("--pin", default="hready", help="the input whose setup arc --damage changes")
    parser.add_argument("--offset", type=float, help="ps that --damage adds to the arc, instead of scaling it by 1.1")
    args = parser.parse_args()
    args.models = args.models or args.views
    args.sdc = args.sdc or MODES[args.mode]["sdc"]

    try:
        if args.damage:
            damage(model_file(args.models, args.mode, args.corners[0]), args.damage, args.pin, args.offset, args.mode,
                   args.corners[1:])
            return 0
        Path(args.work).mkdir(parents=True, exist_ok=True)
        write_wrapper(f"{args.views}/prach.v", f"{args.work}/prach_wrapper.v")
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            flat = {corner: pool.submit(session, "flat", corner, args) for corner in args.corners}
            model = {corner: pool.submit(lambda corner: session("model", corner, args, flat[corner].result()[3]), corner)
                     for corner in args.corners}
            results = {}
            for corner in args.corners:
                results[("flat", corner)] = flat[corner].result()
                results[("model", corner)] = model[corner].result()
    except (CheckError, SessionError, OSError) as error:
        print(f"FAIL model: {error}")
        return 1

    print(f"{'corner':6} {'group':5} {'ports':12} {'setup flat':>10} {'model':>9} {'worst difference':<34} "
          f"{'hold flat':>9} {'model':>9} {'worst difference':<34}")
    faults = []
    clock_rows = []
    differences = []
    for corner in args.corners:
        rows, clocks, corner_differences, corner_faults = compare(corner, results[("flat", corner)],
                                                                  results[("model", corner)], MODES[args.mode]["timed"])
        faults += [f"{corner}: {fault}" for fault in corner_faults]
        clock_rows += clocks
        differences += [(difference, f"{port} {check} at {corner}") for difference, port, check in corner_differences]
        for row in rows:
            print(f"{row[0]:6} {row[1]:5} {row[3]:>4} {row[2]:7} {text(row[4]):>10} {text(row[5]):>9} {text(row[6]):<34} "
                  f"{text(row[7]):>9} {text(row[8]):>9} {text(row[9]):<34}")
    print(f"\n{'corner':6} {'clock':10} {'min flat':>9} {'model':>9} {'max flat':>9} {'model':>9}")
    for corner, clock, flat_min, model_min, flat_max, model_max in clock_rows:
        print(f"{corner:6} {clock:10} {flat_min:9.2f} {model_min:9.2f} {flat_max:9.2f} {model_max:9.2f}")
    if differences:
        low, high = min(differences), max(differences)
        print(f"\nmodel less flat, over {len(differences)} port figures: from {low[0]:+.2f} ps ({low[1]}) "
              f"to {high[0]:+.2f} ps ({high[1]})")
    for fault in faults[:40]:
        print(f"FAIL model: {fault}")
    if len(faults) > 40:
        print(f"FAIL model: and {len(faults) - 40} more")
    if faults:
        counts = ", ".join(f"{corner} {sum(fault.startswith(corner + ':') for fault in faults)}" for corner in args.corners)
        print(f"FAIL model: {len(faults)} faults ({counts})")
        return 1
    print(f"PASS model: {args.mode}, every port's setup and hold slack and each clock's insertion within {BOUND_PS:g} ps "
          f"of the flat timing at {', '.join(args.corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
