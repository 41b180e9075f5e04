#!/usr/bin/env python3
# ============================================================================
# vt_stages.py  Cells of each threshold, stage by stage
# ============================================================================
"""Usage: vt_stages.py --stage NAME DEF [--stage NAME DEF ...]

Counts the instances of each stage's DEF by threshold, as the SLVT share
check counts them: filler and decap cells left out, taps and memories in.
Exits 1 when a DEF is missing or has no components, or when a master has
no threshold in its name."""

import argparse
import re
import sys
from pathlib import Path

from slvt_share import PHYSICAL, read_masters

THRESHOLDS = (("SLVT", re.compile(r"_ASAP7_75t_SL$")),
              ("LVT", re.compile(r"_ASAP7_75t_L$")),
              ("RVT", re.compile(r"_ASAP7_75t_R$")),
              ("memory", re.compile(r"^(fakeram|fakeregfile)")))


def threshold_of(master):
    for name, pattern in THRESHOLDS:
        if pattern.search(master):
            return name
    raise SystemExit(f"vt_stages: no threshold in the name of {master}")


def count(path):
    try:
        masters = read_masters(path)
    except (OSError, ValueError) as error:
        raise SystemExit(f"vt_stages: {error}")
    counts = {name: 0 for name, _ in THRESHOLDS}
    for master, number in masters.items():
        if PHYSICAL.match(master):
            continue
        counts[threshold_of(master)] += number
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--stage", nargs=2, action="append", metavar=("NAME", "DEF"), required=True)
    args = parser.parse_args()

    rows = [(name, path, count(Path(path))) for name, path in args.stage]
    present = [name for name, _ in THRESHOLDS if any(row[2][name] for row in rows)]

    print("Instances by threshold, filler and decap left out")
    print()
    print(f"{'Stage':<8}{'Instances':>11}" + "".join(f"{name:>9}" for name in present) + f"{'SLVT %':>9}{'SLVT added':>12}")
    before = None
    for name, _, counts in rows:
        total = sum(counts.values())
        share = 100.0 * counts["SLVT"] / total
        added = "" if before is None else f"{counts['SLVT'] - before:+d}"
        print(f"{name:<8}{total:>11}" + "".join(f"{counts[key]:>9}" for key in present) + f"{share:>9.2f}{added:>12}")
        before = counts["SLVT"]
    print()
    for name, path, _ in rows:
        print(f"{name:<8}{path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
