import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_graph import load  # noqa: E402

CHAINS = 16
ROOT = Path(__file__).resolve().parent.parent
MACRO_MODELS = ["model/fakeram_256x64.sv", "model/fakeram7_256x34.sv"]
BUFFER = re.compile(r"(BUF|HB\d|INV|CKINV)\w*_ASAP7_75t_\w+$|assign$")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"SDF\w*_ASAP7_75t_\w+$")


def inverts(cell):
    return "INV" in cell


def follow(netlist, net):
    targets = []
    pending = [(net, 0)]
    while pending:
        net, inversions = pending.pop()
        if net.startswith("scan_out["):
            targets.append(("port", net, inversions))
        for instance, pin in netlist.sinks.get(net, []):
            cell = netlist.cells[instance]
            if SCAN_FLOP.match(cell) and pin == "SI":
                targets.append(("flop", instance, inversions))
            elif BUFFER.match(cell) and pin == "A":
                pending.append((netlist.pins[instance]["Y"], inversions + inverts(cell)))
    return targets


def clock_source(netlist, net, known):
    seen = []
    while net not in known:
        seen.append(net)
        if net in netlist.ports:
            known[net] = net
            break
        driver = netlist.driver.get(net)
        if driver is None:
            known[net] = f"undriven {net}"
            break
        instance, _ = driver
        cell = netlist.cells[instance]
        if BUFFER.match(cell):
            net = netlist.pins[instance]["A"]
        elif CLOCK_GATE.match(cell):
            net = netlist.pins[instance]["CLK"]
        else:
            known[net] = f"{cell} {instance}"
            break
    for name in seen:
        known[name] = known[net]
    return known[net]


def trace_chains(netlist):
    chains = []
    problems = []
    clocks = {}
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        flops = []
        inversions = 0
        end = None
        while True:
            targets = follow(netlist, net)
            if len(targets) != 1:
                where = flops[-1] if flops else net
                problems.append(f"chain {chain}: {len(targets)} scan successors after {where}")
                break
            kind, name, count = targets[0]
            inversions += count
            if kind == "port":
                end = name
                break
            if name in flops:
                problems.append(f"chain {chain}: loop at {name}")
                break
            flops.append(name)
            inversions += 1
            net = netlist.pins[name]["QN"]
        if end is not None and end != f"scan_out[{chain}]":
            problems.append(f"chain {chain}: ends at {end}")
        domains = sorted({clock_source(netlist, netlist.pins[flop]["CLK"], clocks) for flop in flops})
        if len(domains) > 1:
            problems.append(f"chain {chain}: flops in {len(domains)} clock domains, {', '.join(domains)}")
        chains.append({"length": len(flops), "inverted": inversions % 2 == 1,
                       "domain": domains[0] if len(domains) == 1 else "mixed", "flops": flops})

    stitched = {flop for chain in chains for flop in chain["flops"]}
    loose = [name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell) and name not in stitched]
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, first {loose[0]}")
    return chains, problems


def measure(lines, chain):
    outputs = "".join(line[0][CHAINS - 1 - chain] for line in lines)
    inputs = "".join(line[1][CHAINS - 1 - chain] for line in lines)
    if re.search(r"[^01]", inputs):
        return None, None, "unknown on scan_in"
    complement = inputs.translate(str.maketrans("01", "10"))
    cycles = len(lines)
    matches = []
    for length in range(1, cycles // 2 + 1):
        tail = outputs[length:]
        if tail == inputs[:cycles - length]:
            matches.append((length, False))
        elif tail == complement[:cycles - length]:
            matches.append((length, True))
    if len(matches) != 1:
        unknown = len(re.findall(r"[^01]", outputs[cycles // 2:]))
        return None, None, f"{len(matches)} matching lengths, {unknown} unknown bits in the second half"
    return matches[0][0], matches[0][1], None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    args = parser.parse_args()

    simulator = os.environ.get("SIM")
    if not simulator:
        sys.exit("scan_flush: FAIL, SIM names no simulator")
    if not args.platform:
        sys.exit("scan_flush: FAIL, no platform folder, set PLATFORM_DIR or --platform")
    start = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    netlist, models = load(args.netlist, work, args.platform)
    if netlist.unknown:
        sys.exit(f"scan_flush: FAIL, cells without a model: {' '.join(sorted(netlist.unknown))}")
    chains, problems = trace_chains(netlist)
    traced = time.time() - start

    # two lengths of the longest chain, so every chain is flushed once and
    # then compared over more than its own length
    longest = max([chain["length"] for chain in chains] + [1])
    cycles = 2 * longest + 64
    files = work / "files.f"
    sources = [models] + [ROOT / name for name in MACRO_MODELS] + [Path(args.netlist).resolve(),
                                                                    ROOT / "tests/scan_flush_tb.sv"]
    files.write_text("".join(f"{Path(source).resolve()}\n" for source in sources))
    trace = work / "trace.txt"
    trace.unlink(missing_ok=True)
    command = shlex.split(simulator) + ["-f", str(files), "--top", "scan_flush_tb", "--seed", "1",
                                        f"+cycles={cycles}", f"+trace={trace}"]
    with open(work / "sim.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    simulated = time.time() - start - traced
    if status != 0 or not trace.is_file():
        print((work / "sim.log").read_text()[-3000:])
        sys.exit(f"scan_flush: FAIL, the simulation ended with {status}, log in {work / 'sim.log'}")

    lines = [line.split() for line in trace.read_text().splitlines()]
    if len(lines) != cycles or any(len(line) != 2 or len(line[0]) != CHAINS for line in lines):
        sys.exit(f"scan_flush: FAIL, {trace} holds {len(lines)} lines for {cycles} cycles")

    failures = list(problems)
    print(f"{'chain':>5}  {'domain':<10}  {'traced':>6}  {'measured':>8}  {'polarity':<9}  result")
    for index, chain in enumerate(chains):
        length, inverted, error = measure(lines, index)
        if error is None and (length != chain["length"] or inverted != chain["inverted"]):
            error = f"traced {chain['length']} {'inverting' if chain['inverted'] else 'true'}"
        if error:
            failures.append(f"chain {index}: {error}")
        polarity = "-" if inverted is None else ("inverting" if inverted else "true")
        print(f"{index:>5}  {chain['domain']:<10}  {chain['length']:>6}  {length or '-':>8}  {polarity:<9}  "
              f"{'pass' if not error else 'FAIL'}")

    total = sum(chain["length"] for chain in chains)
    print(f"scan_flush: {total} flops on {CHAINS} chains, {cycles} shift cycles, "
          f"trace {traced:.0f} s, simulation {simulated:.0f} s")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"scan_flush: FAIL, {len(failures)} problems in {args.netlist}")
    print(f"scan_flush: PASS {args.netlist}")


if __name__ == "__main__":
    main()
