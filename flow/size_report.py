#!/usr/bin/env python3
# ============================================================================
# size_report.py  Instances placed over the whole die, by kind
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLICES = 8
SLICE_MACROS = 18

# Planned instances of the Specification, section 2, which count scan, clock
# tree, hold and repair cells but no taps, fill or macros
PLANNED = {"slice": 36000, "top": 25000}

KINDS = ("registers", "hold buffers", "clock tree", "other logic", "spares", "taps", "fill and decap", "macros")
LOGIC = KINDS[:4]


# Buffers are told by the names that the router gives them, which stand
# after the path of the unit that holds them. Spares go first, since the
# islands hold flops too.
def kind_of(name: str, master: str) -> str:
    leaf = re.split(r"[/.]", name.replace("\\", ""))[-1]
    if name.replace("\\", "").startswith("spare_"):
        return "spares"
    if master.startswith(("fakeram", "fakeregfile")) or master == "tfm_slice":
        return "macros"
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith(("FILLER", "DECAP")):
        return "fill and decap"
    if master.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "registers"
    if leaf.startswith("hold"):
        return "hold buffers"
    if leaf.startswith("clkbuf") or master.startswith("ICG"):
        return "clock tree"
    return "other logic"


def count(def_file: Path):
    text = def_file.read_text()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{def_file} has no COMPONENTS section")
    kinds = Counter()
    macros = Counter()
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M):
        kind = kind_of(name, master)
        kinds[kind] += 1
        if kind == "macros":
            macros[master] += 1
    if sum(kinds.values()) != int(section.group(1)):
        raise ValueError(f"{def_file}: read {sum(kinds.values())} of {section.group(1)} components")
    return kinds, macros


def row(label, copies, kinds):
    logic = sum(kinds[kind] for kind in LOGIC)
    cells = [f"{kinds[kind]:,}" for kind in KINDS]
    return f"{label:<16}{copies:>7}{logic:>10,}" + "".join(f"{cell:>16}" for cell in cells) + \
           f"{sum(kinds.values()):>12,}"


def main() -> int:
    parser = argparse.ArgumentParser(description="Count the instances placed over the die, by kind.")
    parser.add_argument("--slice-def", type=Path, required=True)
    parser.add_argument("--top-def", type=Path, required=True)
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    try:
        slice_kinds, slice_macros = count(args.slice_def)
        top_kinds, top_blocks = count(args.top_def)
    except (OSError, ValueError) as error:
        print(f"size_report: {error}", file=sys.stderr)
        return 1
    faults = []
    if sum(slice_macros.values()) != SLICE_MACROS:
        faults.append(f"the slice holds {sum(slice_macros.values())} macros, not {SLICE_MACROS}")
    if top_blocks != Counter({"tfm_slice": SLICES}):
        faults.append(f"the top holds {dict(top_blocks)}, not {SLICES} tfm_slice")
    if faults:
        for fault in faults:
            print(f"size_report: {fault}", file=sys.stderr)
        return 1

    # The slices stand in the top's list as blocks; over the die they count by their own instances.
    all_slices = Counter({kind: SLICES * number for kind, number in slice_kinds.items()})
    top_own = top_kinds.copy()
    top_own["macros"] -= SLICES
    die = all_slices + top_own

    lines = [
        "Instances as placed over the die",
        f"  slice  {args.slice_def}",
        f"  top    {args.top_def}",
        "",
        "Logic is every instance but spares, taps, fill, decap and macros: registers, hold buffers,",
        "clock-tree buffers and gates, and the other logic with its repair buffers. Spares are the",
        "cells of the spare islands and the revision spares (spare_*), inputs tied low, outputs open.",
        "",
        f"{'Part':<16}{'Copies':>7}{'Logic':>10}" + "".join(f"{kind.capitalize():>16}" for kind in KINDS) +
        f"{'Placed':>12}",
        row("tfm_slice, one", 1, slice_kinds),
        row("tfm_slice, all", SLICES, all_slices),
        row("tfm_top, own", 1, top_own),
        row("Die", 1, die),
        "",
        "Macros: " + ", ".join(f"{number * SLICES} {master}" for master, number in sorted(slice_macros.items())) +
        f", {sum(slice_macros.values()) * SLICES} in all",
        "",
        "Logic against the planned instances (estimates of the specification)",
        f"{'Part':<16}{'Planned':>10}{'Logic':>10}{'Ratio':>8}",
    ]
    slice_logic = sum(slice_kinds[kind] for kind in LOGIC)
    top_logic = sum(top_own[kind] for kind in LOGIC)
    for label, planned, logic in (("tfm_slice, one", PLANNED["slice"], slice_logic),
                                  ("tfm_top, own", PLANNED["top"], top_logic),
                                  ("Die", SLICES * PLANNED["slice"] + PLANNED["top"], SLICES * slice_logic + top_logic)):
        lines.append(f"{label:<16}{planned:>10,}{logic:>10,}{logic / planned:>8.2f}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
