#!/usr/bin/env python3

import argparse
import os
import re
import statistics
import sys
import textwrap

CYCLES = re.compile(r"^restart run: (\d+) cycles, (\d+) allowed$")
PORT = re.compile(r"^restart port (\d+): .*worst clock-valid to preamble (\d+(?:\.\d+)?) ns over (\d+) restarts$")
PORTS = 4
# the bench's ACCEPT_RESTART_NS, which it checks itself on every port
RESTART_BOUND_NS = 2000.0


def read_seed(folder, seed):
    result = {"seed": seed, "cycles": None, "allowed": None, "worst": {}, "reasons": [], "failures": []}
    log_name = os.path.join(folder, f"seed{seed}.log")
    status_name = os.path.join(folder, f"seed{seed}.status")
    if not os.path.isfile(log_name):
        result["reasons"].append("no log")
        return result
    with open(log_name, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]
    try:
        with open(status_name) as status:
            code = int(status.read().strip())
    except (OSError, ValueError):
        code = None
    if code is None:
        result["reasons"].append("no exit status")
    elif code == 124:
        result["reasons"].append("time-out")
    elif code != 0:
        result["reasons"].append(f"exit status {code}")
    for line in lines:
        match = CYCLES.match(line)
        if match:
            result["cycles"] = int(match.group(1))
            result["allowed"] = int(match.group(2))
        match = PORT.match(line)
        if match:
            result["worst"][int(match.group(1))] = float(match.group(2))
        if line.startswith("BENCH FAIL"):
            result["failures"].append(line)
    if "BENCH PASS" not in [line.strip() for line in lines[-20:]]:
        result["reasons"].append("no BENCH PASS line")
    if result["cycles"] is None:
        result["reasons"].append("no cycle count")
    if sorted(result["worst"]) != list(range(PORTS)):
        result["reasons"].append("no worst time for every port")
    return result


def number(value):
    return f"{value:,}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--rtl", default="")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    results = [read_seed(args.folder, seed) for seed in args.seeds]
    passed = [result for result in results if not result["reasons"]]
    failed = [result for result in results if result["reasons"]]

    for result in results:
        worst = " ".join(f"{result['worst'][port]:.1f}" for port in sorted(result["worst"])) or "none"
        cycles = f"{result['cycles']} cycles" if result["cycles"] is not None else "no cycle count"
        verdict = "FAIL (" + ", ".join(result["reasons"]) + ")" if result["reasons"] else "PASS"
        print(f"seed {result['seed']} {verdict}: {cycles}; worst ns by port: {worst}")
        for line in result["failures"][:3]:
            print(f"  {line}")

    rtl = args.rtl or "unknown"
    summary = [f"{len(passed)} of {len(results)} seeds pass on the RTL of commit {rtl}."]
    counted = [result for result in results if result["cycles"] is not None]
    timed = [(time, result["seed"], port) for result in results for port, time in result["worst"].items()]
    if counted:
        low = min(counted, key=lambda result: result["cycles"])
        high = max(counted, key=lambda result: result["cycles"])
        allowed = high["allowed"]
        summary.append(
            f"Cycles run from {number(low['cycles'])} (seed {low['seed']}) to {number(high['cycles'])} "
            f"(seed {high['seed']}), median {number(int(statistics.median(r['cycles'] for r in counted)))}, "
            f"against {number(allowed)} allowed, {number(allowed - high['cycles'])} inside the bound at the highest."
        )
    if timed:
        worst = max(time for time, _, _ in timed)
        reached = sorted({seed for time, seed, _ in timed if time == worst})
        first = min((seed, port) for time, seed, port in timed if time == worst)
        summary.append(
            f"The worst clock-valid to preamble time is {worst:.1f} ns, at {len(reached)} "
            f"seed{'s' if len(reached) > 1 else ''} (first seed {first[0]}, port {first[1]}), "
            f"against {number(int(RESTART_BOUND_NS))} ns allowed."
        )
    if failed:
        summary.append("Failed seeds: " + ", ".join(str(result["seed"]) for result in failed) + ".")
    for line in summary:
        print(line)

    rows = []
    for result in results:
        verdict = "fail, " + ", ".join(result["reasons"]) if result["reasons"] else "pass"
        cycles = number(result["cycles"]) if result["cycles"] is not None else "none"
        worst = ", ".join(f"{result['worst'][port]:.1f}" for port in sorted(result["worst"])) or "none"
        rows.append(f"   * - {result['seed']}\n     - {verdict}\n     - {cycles}\n     - {worst}\n")
    misses = ""
    for result in failed:
        misses += f"\nSeed {result['seed']} ({', '.join(result['reasons'])}) printed::\n\n"
        for line in result["failures"][:5] or ["(no BENCH FAIL line)"]:
            misses += f"   {line}\n"
    with open(args.table, "w") as table:
        table.write(
            "The restart run ``+test=restart +period_ns=8 +seed=N`` at each seed, written by\n"
            "``make restart-seeds`` (scripts/restart_seeds.py) from the bench's logs.\n"
            + textwrap.fill(" ".join(summary), 78) + "\n\n"
            f".. list-table:: Restart run by seed (RTL of commit {rtl})\n"
            "   :header-rows: 1\n\n"
            "   * - Seed\n     - Result\n     - Cycles\n"
            "     - Worst clock-valid to preamble, ports 0 to 3 (ns)\n"
            + "".join(rows) + misses
        )
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
