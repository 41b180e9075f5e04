#!/usr/bin/env python3
# ============================================================================
# power_split.py  Power by cell kind from sign-off's instance table
# ============================================================================
"""Split the power of sign-off's instance table into the clock tree, hold
buffers, macros and the rest, with leakage apart.

The table (power/instances.tsv of a sign-off run) holds one row per leaf
instance at the power corner, with internal, switching, leakage and total
power in watts. Clock tree cells are the tree builder's buffers (clkbuf,
clkload), the slice's memory clock branches and the top's pass_clk trunk;
hold buffers are those that hold repair names hold.
"""

import argparse
import csv
import re
import sys

CLOCK = re.compile(r"(^|/)(clkbuf|clkload|memory_clock|pass_clk_)")
HOLD = re.compile(r"(^|/)hold\d")
MACRO = re.compile(r"^(fakeram|fakeregfile|tfm_slice)")


def kind(instance, cell):
    if MACRO.match(cell):
        return "macros"
    if CLOCK.search(instance):
        return "clock tree"
    if HOLD.search(instance):
        return "hold buffers"
    return "other cells"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    args = parser.parse_args()

    sums = {}
    rows = 0
    with open(args.table, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        expected = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if set(reader.fieldnames or []) != expected:
            raise SystemExit(f"power_split: unexpected columns {reader.fieldnames}")
        for row in reader:
            try:
                values = [float(row[key]) for key in ("total_w", "leakage_w")]
            except (TypeError, ValueError):
                raise SystemExit(f"power_split: unparsed row {row}")
            group = kind(row["instance"], row["cell"])
            entry = sums.setdefault(group, [0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += values[0]
            entry[2] += values[1]
            rows += 1
    if rows == 0:
        raise SystemExit("power_split: the table is empty")

    total = sum(entry[1] for entry in sums.values())
    leakage = sum(entry[2] for entry in sums.values())
    print(f"{'Kind':<14} {'Cells':>8} {'Power mW':>10} {'Leakage uW':>11}")
    for group in ("clock tree", "hold buffers", "other cells", "macros"):
        count, power, leak = sums.get(group, [0, 0.0, 0.0])
        print(f"{group:<14} {count:>8} {power * 1e3:>10.3f} {leak * 1e6:>11.1f}")
    print(f"{'total':<14} {rows:>8} {total * 1e3:>10.3f} {leakage * 1e6:>11.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
