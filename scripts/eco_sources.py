#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

FOLDERS = ("rtl", "model", "tb", "tests")


def prefixed(value, prefix):
    if isinstance(value, list):
        return [prefixed(item, prefix) for item in value]
    return f"{prefix}/{value}"


def main():
    parser = argparse.ArgumentParser(description="copy the sources and apply the ECO's patches to the copy")
    parser.add_argument("--output", required=True, help="folder of the patched copy; its copied folders are replaced")
    parser.add_argument("--grade", nargs=3, action="append", default=[], metavar=("FILE", "PERIOD_NS", "SDC"),
                        help="also write the design description FILE of a speed grade, with core_clk at PERIOD_NS "
                             "and SDC as its flow's constraints")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    for folder in FOLDERS:
        if (output / folder).exists():
            shutil.rmtree(output / folder)
        shutil.copytree(folder, output / folder)
    shutil.copy("design.json", output / "design.json")

    # every hunk must apply exactly, with no offset or fuzz
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(output),
                                 "-i", str(Path(patch).resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "offset" in result.stdout:
            print(result.stderr, end="")
            sys.exit(f"eco_sources: FAIL, {patch} does not apply exactly")

    # the design's files are named from the project's root
    design = json.loads((output / "design.json").read_text())
    prefix = output.as_posix()
    design["files"] = prefixed(design["files"], prefix)
    for key in ("files", "inc", "data"):
        design["bench"][key] = prefixed(design["bench"].get(key, []), prefix)
    design["inc"] = prefixed(design.get("inc", []), prefix)
    design["model"] = prefixed(design["model"], prefix)
    (output / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_sources: {len(args.patches)} patches applied in {output}")

    # speed grades of the patched design
    for name, period, sdc in args.grade:
        clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
        if len(clocks) != 1 or not Path(sdc).is_file():
            sys.exit(f"eco_sources: FAIL, no single core_clk in design.json or no file {sdc}")
        clocks[0]["period_ns"] = float(period)
        clocks[0]["target_ns"] = float(period)
        design["flow"]["sdc"] = [sdc]
        (output / name).write_text(json.dumps(design, indent=2) + "\n")
        print(f"eco_sources: {output / name} with core_clk at {period} ns")


if __name__ == "__main__":
    main()
