import argparse
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACRO_MODELS = ["model/fakeram_256x64.sv", "model/fakeram7_256x34.sv"]
PASS_LINE = "x_check_tb: no control output unknown after reset"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", help="a netlist of prach, or the RTL when left out")
    parser.add_argument("--work", default="build/checks/x")
    parser.add_argument("--rtl", help="folder of the RTL when no netlist is given, rtl/ by default")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    args = parser.parse_args()

    simulator = os.environ.get("SIM")
    if not simulator:
        sys.exit("x_check: FAIL, SIM names no simulator")
    if not args.platform:
        sys.exit("x_check: FAIL, no platform folder, set PLATFORM_DIR or --platform")
    start = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # the cell models serve the netlist, and the RTL's clock gate cell
    models = work / "cells.v"
    subprocess.run([sys.executable, str(ROOT / "scripts/cell_models.py"), "--platform", args.platform, str(models)],
                   check=True)
    design = [Path(args.netlist)] if args.netlist else sorted(Path(args.rtl or ROOT / "rtl").glob("*.sv"))
    if not design or not design[0].is_file():
        sys.exit(f"x_check: FAIL, {design[0] if design else (args.rtl or 'rtl') + '/*.sv'} is missing")
    sources = [models] + [ROOT / name for name in MACRO_MODELS] + design + [ROOT / "tests/x_check_tb.sv"]
    files = work / "files.f"
    files.write_text("".join(f"{Path(source).resolve()}\n" for source in sources))

    command = shlex.split(simulator) + ["-f", str(files), "--top", "x_check_tb", "--seed", "1"]
    log_path = work / "sim.log"
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    log = log_path.read_text()
    seconds = time.time() - start
    lines = [line for line in log.splitlines() if "x_check_tb" in line]
    print("\n".join(lines) if lines else log[-2000:])
    target = args.netlist or args.rtl or "rtl"
    if status != 0 or PASS_LINE not in log:
        sys.exit(f"x_check: FAIL {target}, simulation status {status} after {seconds:.0f} s, log in {log_path}")
    print(f"x_check: PASS {target} in {seconds:.0f} s")


if __name__ == "__main__":
    main()
