#!/usr/bin/env python3
# ============================================================================
# compare_cells.py  Cells of two DEFs: added, removed, resized, moved
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)\b(.*)$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def read_components(path: Path) -> dict:
    cells = {}
    inside = False
    statement = ""
    with path.open() as handle:
        for line in handle:
            if not inside:
                if re.match(r"^\s*COMPONENTS \d+ ;", line):
                    inside = True
                continue
            if re.match(r"^\s*END COMPONENTS", line):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(statement.strip())
            if not match:
                raise SystemExit(f"compare_cells: cannot read '{statement.strip()[:100]}' in {path}")
            name, master, rest = match.groups()
            place = PLACEMENT.search(rest)
            if not place:
                raise SystemExit(f"compare_cells: {name} in {path} is not placed")
            cells[name] = (master, place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
            statement = ""
    if not inside:
        raise SystemExit(f"compare_cells: {path} has no COMPONENTS section")
    if not cells:
        raise SystemExit(f"compare_cells: {path} holds no component")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Compare the cells of a changed DEF with its start.")
    parser.add_argument("--start", required=True, type=Path)
    parser.add_argument("--final", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()

    start = read_components(args.start)
    final = read_components(args.final)

    added = sorted(final.keys() - start.keys())
    removed = sorted(start.keys() - final.keys())
    common = start.keys() & final.keys()
    resized = sorted(name for name in common if start[name][0] != final[name][0])
    moved = sorted(name for name in common if start[name][1:] != final[name][1:])

    lines = [f"start  {args.start}  {len(start)} cells", f"final  {args.final}  {len(final)} cells"]
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        lines.append(f"{label:<8} {len(names)}")
        lines += [f"  {name}  {start.get(name)} -> {final.get(name)}" for name in names[:50]]
    failed = any((added, removed, resized, moved))
    lines.append("cells FAIL" if failed else "cells PASS")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
