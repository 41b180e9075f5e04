#!/usr/bin/env python3
# ============================================================================
# slvt_share.py  SLVT share of all instances over both levels
# ============================================================================
"""Usage: slvt_share.py --top-def DEF --slice-def DEF [--report FILE]
          slvt_share.py --self-test

Exits 1 when the share is above the cap, or when an input is missing or
cannot be read."""

import argparse
import re
import sys
import tempfile
import textwrap
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
CAP_PCT      = 35.0
SLICE_COPIES = 8
SLICE_MASTER = "tfm_slice"
SLVT         = re.compile(r"_ASAP7_75t_SL$")
PHYSICAL     = re.compile(r"^(FILLER|DECAP)")

RULE = ("Instances are the components of each level's DEF. Every tfm_slice component of the top counts as the "
        "slice's own instances, and filler and decap cells count at neither level. Taps, memories and every "
        "other cell count. SLVT instances are those whose master ends in _ASAP7_75t_SL.")

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
def read_masters(path: Path) -> dict:
    """Number of components of each master."""
    counts = {}
    inside = False
    seen = False
    with path.open() as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = seen = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                continue
            if inside:
                match = COMPONENT.match(line)
                if match:
                    counts[match.group(2)] = counts.get(match.group(2), 0) + 1
    if not seen or not counts:
        raise ValueError(f"{path} has no components")
    return counts


def tally(counts: dict) -> tuple:
    """(instances, SLVT instances, taps) of one level, blocks left out."""
    instances = slvt = taps = 0
    for master, number in counts.items():
        if master == SLICE_MASTER or PHYSICAL.match(master):
            continue
        instances += number
        if SLVT.search(master):
            slvt += number
        if master.startswith("TAPCELL"):
            taps += number
    return instances, slvt, taps


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def check(top_def: Path, slice_def: Path, report_path) -> int:
    lines = []
    faults = []
    try:
        top = read_masters(top_def)
        piece = read_masters(slice_def)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the layout: {error}")
        print("SLVT share: FAIL")
        return 1

    copies = top.get(SLICE_MASTER, 0)
    if copies != SLICE_COPIES:
        faults.append(f"{top_def} holds {copies} {SLICE_MASTER} components, not {SLICE_COPIES}")
    if SLICE_MASTER in piece:
        faults.append(f"{slice_def} holds {SLICE_MASTER} itself, so it is not the slice's layout")

    top_all, top_slvt, top_taps = tally(top)
    slice_all, slice_slvt, slice_taps = tally(piece)
    total = top_all + copies * slice_all
    slvt = top_slvt + copies * slice_slvt
    taps = top_taps + copies * slice_taps
    share = 100.0 * slvt / total if total else 0.0
    share_cells = 100.0 * slvt / (total - taps) if total > taps else 0.0
    if not total:
        faults.append("no instance was counted")
    elif share > CAP_PCT:
        faults.append(f"SLVT share {share:.2f}% is above the cap of {CAP_PCT:.0f}%")

    lines.append(f"Top layout    {top_def}")
    lines.append(f"Slice layout  {slice_def}")
    lines.append("")
    lines += textwrap.wrap(RULE, 100)
    lines.append("")
    lines.append(f"{'Level':<14}{'Copies':>7}{'Instances':>12}{'SLVT':>10}{'Share %':>10}")
    lines.append(f"{'tfm_top':<14}{1:>7}{top_all:>12}{top_slvt:>10}{100.0 * top_slvt / max(top_all, 1):>10.2f}")
    lines.append(f"{'tfm_slice':<14}{copies:>7}{slice_all:>12}{slice_slvt:>10}"
                 f"{100.0 * slice_slvt / max(slice_all, 1):>10.2f}")
    lines.append(f"{'both levels':<14}{'':>7}{total:>12}{slvt:>10}{share:>10.2f}")
    lines.append("")
    lines.append(f"Cap {CAP_PCT:.0f}% of all instances. Without the {taps} taps the share would be "
                 f"{share_cells:.2f}%.")
    lines.append("")
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append("SLVT share: " + ("FAIL" if faults else "PASS"))

    text = "\n".join(lines)
    print(text)
    if report_path:
        Path(report_path).parent.mkdir(parents=True, exist_ok=True)
        Path(report_path).write_text(text + "\n")
    return 1 if faults else 0


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# A slice of 10 instances and a top of 4 plus its copies. Each bad case
# breaks one rule and must fail.
def sample_def(design, masters):
    lines = ["VERSION 5.8 ;", f"DESIGN {design} ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"COMPONENTS {len(masters)} ;"]
    lines += [f"    - cell_{index} {master} + PLACED ( 0 0 ) N ;" for index, master in enumerate(masters)]
    lines += ["END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def self_test() -> int:
    slice_good = (["NAND2xp33_ASAP7_75t_L"] * 5 + ["NAND2xp33_ASAP7_75t_SL"] * 3 +
                  ["TAPCELL_ASAP7_75t_L", "fakeram_256x64"] + ["FILLER_ASAP7_75t_SL"] * 20)
    slice_heavy = ["NAND2xp33_ASAP7_75t_L"] * 4 + ["NAND2xp33_ASAP7_75t_SL"] * 6
    top_good = ["BUFx2_ASAP7_75t_L"] * 3 + ["BUFx2_ASAP7_75t_SL"] + [SLICE_MASTER] * 8
    top_short = ["BUFx2_ASAP7_75t_L"] * 3 + [SLICE_MASTER] * 7
    cases = [("good", top_good, slice_good, 0),
             ("slice above the cap", top_good, slice_heavy, 1),
             ("seven slices", top_short, slice_good, 1),
             ("missing slice layout", top_good, None, 1)]
    wrong = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, top, piece, expected in cases:
            case = Path(folder) / name.replace(" ", "_")
            case.mkdir()
            (case / "top.def").write_text(sample_def("tfm_top", top))
            if piece is not None:
                (case / "slice.def").write_text(sample_def("tfm_slice", piece))
            print(f"--- case {name}")
            result = check(case / "top.def", case / "slice.def", None)
            if result != expected:
                print(f"self-test: case {name} gave {result}, {expected} expected")
                wrong += 1
    print("self-test: " + ("FAIL" if wrong else "PASS"))
    return 1 if wrong else 0


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top-def", type=Path)
    parser.add_argument("--slice-def", type=Path)
    parser.add_argument("--report", type=Path)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.top_def or not args.slice_def:
        parser.error("--top-def and --slice-def are needed")
    return check(args.top_def, args.slice_def, args.report)


if __name__ == "__main__":
    sys.exit(main())
