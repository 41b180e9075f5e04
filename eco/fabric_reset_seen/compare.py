#!/usr/bin/env python3
# ============================================================================
# compare.py  Sign-off figures of the changed top against release 1.3
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

MODES   = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
FLAT    = re.compile(r"^(SS|FF)\s+(setup|hold)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*$")


def figures(path: Path) -> dict:
    if not path.is_file():
        raise SystemExit(f"compare: no sign-off report {path}")
    report = json.loads(path.read_text())
    if "figures" not in report:
        raise SystemExit(f"compare: {path} holds no figures")
    return report["figures"]


def flat_timing(folder: Path) -> dict:
    slacks = {}
    for mode in MODES:
        path = folder / f"flat_timing.{mode}.rpt"
        if not path.is_file():
            raise SystemExit(f"compare: no flat timing report {path}")
        for line in path.read_text().splitlines():
            match = FLAT.match(line)
            if match:
                corner, check, worst, _ = match.groups()
                slacks[(mode, corner, check)] = float(worst)
        for corner, check in (("SS", "setup"), ("FF", "hold")):
            if (mode, corner, check) not in slacks:
                raise SystemExit(f"compare: {path} has no {corner} {check} line")
    return slacks


def need(table: dict, key: str, path: str) -> float:
    if key not in table:
        raise SystemExit(f"compare: {path} has no figure {key}")
    return float(table[key])


def main():
    parser = argparse.ArgumentParser(description="Compare the changed top with release 1.3's top.")
    parser.add_argument("--before", required=True, type=Path, help="report.json of release 1.3's top")
    parser.add_argument("--after", required=True, type=Path, help="report.json of the changed top")
    parser.add_argument("--flat-before", required=True, type=Path)
    parser.add_argument("--flat-after", required=True, type=Path)
    args = parser.parse_args()

    before, after = figures(args.before), figures(args.after)
    flat_before, flat_after = flat_timing(args.flat_before), flat_timing(args.flat_after)

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{corner}_ns"
                rows.append((f"{check} slack, {mode}, {corner} (ps)",
                             1000 * need(before, key, str(args.before)), 1000 * need(after, key, str(args.after))))
    for mode in MODES:
        for corner, check in (("SS", "setup"), ("FF", "hold")):
            rows.append((f"flat timing {check}, {mode}, {corner} (ps)",
                         flat_before[(mode, corner, check)], flat_after[(mode, corner, check)]))
    for key, label, scale in (("power_mw", "power with the slices (mW)", 1.0),
                              ("leakage_power_mw", "leakage (mW)", 1.0),
                              ("clock_skew_ns", "clock skew (ps)", 1000.0),
                              ("wire_length_um", "signal wire (um)", 1.0),
                              ("vias", "vias", 1.0),
                              ("ir_drop_pct", "sign-off drop (%)", 1.0)):
        rows.append((label, scale * need(before, key, str(args.before)), scale * need(after, key, str(args.after))))
    for layer in range(1, 8):
        key = f"wire_length_M{layer}_um"
        rows.append((f"wire on M{layer} (um)", need(before, key, str(args.before)), need(after, key, str(args.after))))

    width = max(len(label) for label, _, _ in rows)
    rule = f"{'=' * width}  {'=' * 14}  {'=' * 14}  {'=' * 10}"
    print(rule)
    print(f"{'Figure':<{width}}  {'Release 1.3':>14}  {'Release 1.4':>14}  {'Change':>10}")
    print(rule)
    for label, old, new in rows:
        print(f"{label:<{width}}  {old:>14,.3f}  {new:>14,.3f}  {new - old:>+10.3f}")
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
