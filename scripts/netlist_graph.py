import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

MODELS_SCRIPT = Path(__file__).resolve().parent / "cell_models.py"

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*$", re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text
    return re.sub(r"\s+", "", text)


def cell_outputs(models):
    outputs = {}
    for module in re.split(r"(?=^module\s)", Path(models).read_text(), flags=re.M):
        name = re.match(r"module\s+(\w+)", module)
        if not name:
            continue
        pins = set()
        for group in re.findall(r"^\s*output\s+([^;]*);", module, flags=re.M):
            pins.update(pin.strip() for pin in group.split(","))
        outputs[name.group(1)] = pins
    return outputs


class Netlist:
    def __init__(self, path, models, top="prach"):
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        body = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, re.S)
        if not body:
            raise ValueError(f"{path}: module {top} not found")
        outputs = cell_outputs(models)
        outputs.setdefault("fakeram_256x64", {"rd_out"})
        outputs.setdefault("fakeram7_256x34", {"rd_out"})

        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.sinks = defaultdict(list)
        self.ports = {}
        self.unknown = set()

        for statement in body.group(1).split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output"):
                for port in self.expand_port(statement):
                    self.ports[port] = words[0]
                continue
            if words[0] in ("wire", "reg", "supply0", "supply1", "tri"):
                continue
            assign = ASSIGN.match(statement)
            if assign:
                name = f"assign {len(self.cells)}"
                self.add(name, "assign", {"Y": net_name(assign.group(1)), "A": net_name(assign.group(2))}, {"Y"})
                continue
            if statement.strip().startswith("("):
                continue
            match = STATEMENT.match(statement)
            if not match:
                raise ValueError(f"{path}: cannot parse '{statement.strip()[:80]}'")
            cell, name, pins = match.groups()
            if cell not in outputs:
                self.unknown.add(cell)
            connections = {pin: net_name(net) for pin, net in PIN.findall(pins.strip())}
            self.add(name, cell, connections, outputs.get(cell, set()))

    def expand_port(self, statement):
        words = statement.replace(",", " ").split()
        width = re.match(r"\[(\d+):(\d+)\]", words[1]) if len(words) > 1 else None
        names = words[2:] if width else words[1:]
        if not width:
            return names
        high, low = int(width.group(1)), int(width.group(2))
        return [f"{name}[{bit}]" for name in names for bit in range(min(high, low), max(high, low) + 1)]

    def add(self, name, cell, connections, outputs):
        self.cells[name] = cell
        self.pins[name] = connections
        for pin, net in connections.items():
            if pin in outputs:
                self.driver[net] = (name, pin)
            else:
                self.sinks[net].append((name, pin))


def load(path, work, platform):
    # cell models from the kit, then the netlist read against them
    models = Path(work) / "cells.v"
    subprocess.run([sys.executable, str(MODELS_SCRIPT), "--platform", platform, str(models)], check=True)
    return Netlist(path, models), models
