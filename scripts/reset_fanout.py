import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_graph import load  # noqa: E402

SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL|ICG|fakeram)\w*")
CLEARED = re.compile(r"DFFASRHQN\w*")


def synchronizer(instance):
    name = instance.lstrip("\\")
    match = re.match(r"(.*)\.stage[12]\b", name)
    return match.group(1) if match else None


def endpoints(netlist, instance):
    # combinational fanout of one flip-flop, up to the next sequential pins or ports
    found = []
    seen = set()
    pending = [net for pin, net in netlist.pins[instance].items() if netlist.driver.get(net) == (instance, pin)]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if netlist.ports.get(net) == "output":
            found.append(("port", net, ""))
        for sink, pin in netlist.sinks.get(net, []):
            cell = netlist.cells[sink]
            if SEQUENTIAL.match(cell):
                found.append((cell, sink, pin))
                continue
            for out_pin, out_net in netlist.pins[sink].items():
                if netlist.driver.get(out_net) == (sink, out_pin):
                    pending.append(out_net)
    return found


def allowed(source, endpoint):
    cell, sink, pin = endpoint
    if cell == "port":
        return True
    prefix = synchronizer(source)
    name = sink.lstrip("\\")
    if not prefix or pin != "D" or not name.startswith(prefix + "."):
        return False
    # stage1 feeds stage2, and stage2 the first logic-reset flop and settled
    return bool(re.match(rf"{re.escape(prefix)}\.(stage2|logic_stage1|settled)\b", name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/checks/reset")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    args = parser.parse_args()

    if not args.platform:
        sys.exit("reset-fanout: FAIL, no platform folder, set PLATFORM_DIR or --platform")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist, _ = load(args.netlist, work, args.platform)
    if netlist.unknown - {"fakeram_256x64", "fakeram7_256x34"}:
        sys.exit(f"reset-fanout: FAIL, cells without a model: {sorted(netlist.unknown)[:5]}")

    cleared = sorted(name for name, cell in netlist.cells.items() if CLEARED.match(cell))
    if not cleared:
        sys.exit("reset-fanout: FAIL, no flip-flop with an asynchronous reset found")

    wrong = []
    for source in cleared:
        if not synchronizer(source):
            wrong.append((source, ("", "not a reset synchronizer stage", "")))
            continue
        for endpoint in endpoints(netlist, source):
            if not allowed(source, endpoint):
                wrong.append((source, endpoint))

    print(f"reset-fanout: {len(cleared)} asynchronously reset flip-flops")
    if wrong:
        for source, (cell, sink, pin) in wrong[:20]:
            print(f"  {source.lstrip(chr(92))} reaches {cell} {sink.lstrip(chr(92))} {pin}")
        sys.exit(f"reset-fanout: FAIL, {len(wrong)} register inputs reached by an asynchronous reset assertion")
    print("reset-fanout: PASS, asynchronous assertions reach only the next synchronizer stage and output ports")


if __name__ == "__main__":
    main()
