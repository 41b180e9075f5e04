#!/usr/bin/env python3
# ============================================================================
# hold_groups.py  Hold buffers by endpoint group, stage by stage
# ============================================================================
"""Usage: hold_groups.py --stage NAME REPORT [--stage NAME REPORT ...]

Each REPORT is a buffer table of hold_budget.tcl (MODE=buffers) on one
stage's database, given in the order of the flow. The table gives each
group's buffers at every stage and what each stage added to the one before.
Exits 1 on a line that it cannot read, or when a table has no rows or its
rows do not add up to its total."""

import argparse
import re
import sys

HEADING = "Hold buffers by endpoint group"
ROW = re.compile(r"^(?P<group>\S.*?)\s+(?P<buffers>\d+)\s+(?P<ends>\d+)\s+(?P<port>\d+)\s+(?P<slice>\d+)\s+(?P<reg>\d+)$")
TOTAL = re.compile(r"^total\s+(\d+)$")


def read(path):
    """Buffers, endpoints and sources of each group, and the table's total."""
    try:
        with open(path) as stream:
            lines = [line.rstrip("\n") for line in stream]
    except OSError as error:
        raise SystemExit(f"hold_groups: cannot read {path}: {error}")
    if not lines or not lines[0].startswith(HEADING):
        raise SystemExit(f"hold_groups: {path} is not a hold buffer table")

    groups = {}
    total = None
    for line in lines[1:]:
        if not line.strip() or line.startswith("Group "):
            continue
        match = TOTAL.match(line)
        if match:
            total = int(match.group(1))
            continue
        match = ROW.match(line)
        if not match:
            raise SystemExit(f"hold_groups: unparsed line in {path}: {line}")
        groups[match.group("group")] = {key: int(match.group(key)) for key in ("buffers", "ends", "port", "reg")}
    if not groups or total is None:
        raise SystemExit(f"hold_groups: {path} has no rows or no total")
    if sum(entry["buffers"] for entry in groups.values()) != total:
        raise SystemExit(f"hold_groups: the rows of {path} do not add up to its total of {total}")
    return groups, total


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--stage", nargs=2, action="append", metavar=("NAME", "REPORT"), required=True)
    args = parser.parse_args()
    if len(args.stage) < 2:
        raise SystemExit("hold_groups: give at least two stages")

    names = [name for name, _ in args.stage]
    tables = [read(path) for _, path in args.stage]
    last_groups = tables[-1][0]
    groups = sorted(set().union(*(table[0] for table in tables)),
                    key=lambda group: -last_groups.get(group, {"buffers": 0})["buffers"])

    for (name, path), (_, total) in zip(args.stage, tables):
        print(f"{name:<8} {total:>6} hold buffers  {path}")
    print()

    added = [f"+{later}" for later in names[1:]]
    heading = f"{'Group':<26}" + "".join(f"{name:>9}" for name in names) + "".join(f"{name:>9}" for name in added)
    heading += f"{'Ends':>7}{'From port':>11}{'From reg':>10}"
    print(heading)
    for group in groups:
        counts = [table[0].get(group, {"buffers": 0})["buffers"] for table in tables]
        final = last_groups.get(group, {"ends": 0, "port": 0, "reg": 0})
        row = f"{group:<26}" + "".join(f"{count:>9}" for count in counts)
        row += "".join(f"{after - before:>+9}" for before, after in zip(counts, counts[1:]))
        row += f"{final['ends']:>7}{final['port']:>11}{final['reg']:>10}"
        print(row)
    totals = [total for _, total in tables]
    row = f"{'total':<26}" + "".join(f"{total:>9}" for total in totals)
    row += "".join(f"{after - before:>+9}" for before, after in zip(totals, totals[1:]))
    print(row)
    print()
    print(f"Ends and sources are those of the {names[-1]} table.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
