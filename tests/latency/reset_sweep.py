#!/usr/bin/env python3
# ============================================================================
# reset_sweep.py  Shortest clean reset lengths at several core clocks
# ============================================================================

import argparse
import concurrent.futures
import re
import shlex
import subprocess
import sys

FABRIC_PS = 3333
FIGURES = re.compile(r"case=(\S+) runs=\d+ (.*)")
COUNTS = re.compile(r"(stale|reclosed|lost|spurious|copy)=(\d+)")


def stated(reset, core_ps):
    if reset == "core":
        length = 6 * core_ps + 4 * FABRIC_PS
    else:
        length = 4 * core_ps + 3 * FABRIC_PS
    return max(length, 8 * FABRIC_PS)


def run(command, core_ps, core_low, fabric_low, trials):
    args = shlex.split(command) + [
        f"+core_ps={core_ps}", f"+core_low_ps={core_low}",
        f"+fabric_low_ps={fabric_low}", f"+trials={trials}"]
    done = subprocess.run(args, capture_output=True, text=True)
    return done.stdout + done.stderr


# A length fails if any case of its own reset alone shows a fault, or if the
# bench stops before its result line (a host interface that never reopens).
def faults(text, reset):
    if "result=" not in text:
        stop = re.search(r"FATAL: (.*)", text)
        return stop.group(1).strip() if stop else "no result line"
    found = []
    for case, rest in FIGURES.findall(text):
        if not case.startswith(reset + "_") or case.startswith(reset + "_first"):
            continue
        total = sum(int(count) for _, count in COUNTS.findall(rest))
        if total:
            found.append(f"{case}={total}")
    return ",".join(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, help="whole bench command, without plusargs")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--trials", type=int, default=96)
    parser.add_argument("periods", nargs="+", type=int, help="core clock periods in ps")
    options = parser.parse_args()

    plan = []
    for core_ps in options.periods:
        held = 8 * FABRIC_PS + 40 * core_ps
        for reset in ("core", "fabric"):
            step = max(1000, core_ps // 4)
            for length in range(4000, stated(reset, core_ps) + 2 * step + 1, step):
                lows = (length, held) if reset == "core" else (held, length)
                plan.append((core_ps, reset, length, lows))

    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        futures = [pool.submit(run, options.bench, core_ps, *lows, options.trials)
                   for core_ps, _, _, lows in plan]
        results = [future.result() for future in futures]

    worst = {}
    for (core_ps, reset, length, _), text in zip(plan, results):
        found = faults(text, reset)
        print(f"LENGTH core_ps={core_ps} reset={reset} low_ps={length} {found or 'clean'}")
        key = (core_ps, reset)
        worst.setdefault(key, None)
        if found:
            worst[key] = length

    failed = False
    for (core_ps, reset), length in sorted(worst.items()):
        minimum = stated(reset, core_ps)
        print(f"SWEEP core_ps={core_ps} reset={reset} longest_failing_ps={length} stated_ps={minimum}")
        if length is not None and length >= minimum:
            failed = True
    if failed:
        print("SWEEP a stated minimum failed")
        sys.exit(1)


if __name__ == "__main__":
    main()
