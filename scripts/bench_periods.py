#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path


def scratch(level, period, output):
    config = Path(f"signoff/{level}.toml").read_text()
    match = re.search(r'^design = "([^"]+)"$', config, re.MULTILINE)
    if not match:
        sys.exit(f"bench_periods: FAIL, signoff/{level}.toml names no design")
    design = json.loads(Path(match.group(1)).read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1 or design["clocks"][0]["port"] != "core_clk":
        sys.exit(f"bench_periods: FAIL, core_clk is not the first clock of {match.group(1)}")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period

    # the scratch configuration is the level's own with only its design changed
    folder = output / f"{level}-{period}"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    config = config.replace(match.group(0), f'design = "{(folder / "design.json").as_posix()}"')
    (folder / f"{level}.toml").write_text(config)
    return folder / f"{level}.toml"


def figures(report):
    checks = json.loads(report.read_text())["checks"]
    bench = checks.get("bench", {})
    items = [item for item in bench.get("items", []) if item["name"].startswith("run/")]
    passed = sum(item["status"] == "pass" for item in items)
    values = bench.get("figures", {})
    cycles = values.get("bench_group_cycles", {}).get("value")
    seconds = values.get("rtl_simulation_s", {}).get("value")
    failed = [item["name"][4:] for item in items if item["status"] != "pass"]
    return passed, len(items), cycles, seconds, failed


def main():
    parser = argparse.ArgumentParser(description="the testbench of each level at several core_clk periods")
    parser.add_argument("--levels", nargs="+", default=["prach", "prach_eco"])
    parser.add_argument("--periods", nargs="+", type=float, default=[0.9, 0.909, 0.95, 1.0])
    parser.add_argument("--output", default="build/periods")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--signoff", default="signoff")
    args = parser.parse_args()

    output = Path(args.output)
    rows = []
    for level in args.levels:
        for period in args.periods:
            config = scratch(level, period, output)
            out = Path("build/signoff/periods") / f"{level}-{period}"
            start = time.time()
            result = subprocess.run([args.signoff, "run", str(config), "--only", "design,bench", "-j", str(args.jobs),
                                     "--out", str(out)], capture_output=True, text=True)
            wall = time.time() - start
            (out.parent / f"{level}-{period}.log").write_text(result.stdout + result.stderr)
            report = out / "report.json"
            if not report.exists():
                print(result.stdout + result.stderr)
                sys.exit(f"bench_periods: FAIL, no report for {level} at {period} ns")
            passed, runs, cycles, seconds, failed = figures(report)
            verdict = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "no verdict"
            rows.append((period, level, passed, runs, cycles, seconds, wall, failed, verdict))
            print(f"{level} {period} ns: {passed} of {runs} runs passed, bench_group_cycles {cycles}, "
                  f"simulation {seconds} s, wall {wall:.0f} s; {verdict}", flush=True)

    print()
    print("period_ns level runs_passed bench_group_cycles rtl_simulation_s wall_s")
    bad = 0
    for period, level, passed, runs, cycles, seconds, wall, failed, verdict in rows:
        simulation = f"{seconds:.1f}" if isinstance(seconds, (int, float)) else seconds
        print(f"{period} {level} {passed}/{runs} {cycles} {simulation} {wall:.0f}"
              + (f" failed: {' '.join(failed)}" if failed else ""))
        if passed != runs or runs == 0 or "PARTIAL" not in verdict:
            bad += 1
    if bad:
        sys.exit(f"bench_periods: FAIL, {bad} of {len(rows)} benches did not pass every run")
    print(f"bench_periods: PASS, {len(rows)} benches passed every run")


if __name__ == "__main__":
    main()
