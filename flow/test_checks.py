#!/usr/bin/env python3
# ============================================================================
# test_checks.py  Bad inputs that the flow checks must refuse
# ============================================================================

import argparse
import subprocess
import sys
import tempfile
from pathlib import Path

FLOW = Path(__file__).resolve().parent
HERE = FLOW.parent / "tests" / "cases" / "checks"

sys.path.insert(0, str(FLOW))
import check_spares  # noqa: E402


def expect_failure(name, command, expected):
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    missing = [text for text in expected if text not in output]
    passed = result.returncode == 1 and not missing
    print(f"{'PASS' if passed else 'FAIL'} {name} (exit {result.returncode})")
    if not passed:
        print(output)
        for text in missing:
            print(f"  expected: {text}")
    return passed


def expect_success(name, command):
    result = subprocess.run(command, capture_output=True, text=True)
    passed = result.returncode == 0
    print(f"{'PASS' if passed else 'FAIL'} {name} (exit {result.returncode})")
    if not passed:
        print(result.stdout + result.stderr)
    return passed


# A hand-off of small stand-in files, one of each view at both levels
def write_handoff(folder: Path, liberty_cell="fakeram_256x64", views=(".v", ".lef", ".def", ".gds", ".lib")):
    for level in ("tfm_slice", "tfm_top"):
        (folder / level).mkdir(parents=True)
        for suffix in views:
            cell = liberty_cell if suffix == ".lib" and level == "tfm_slice" else level
            (folder / level / f"{level}{suffix}").write_text(f"cell ({cell}) {{ }}\n")
    return folder


# A slice of 40,000 inverters on a 180 x 144 um lattice, with a grid island
# at the middle of each 36 um box and two more at its centre, so every cell
# lies within 21 um of an island and the spares are 1.2 % of the logic.
def write_spare_layout(path: Path, platform: Path, grid=20, placed=(), outputs=(), open_inputs=()):
    cells = check_spares.read_cells(platform / "lef")
    components = []
    for index in range(40000):
        x, y = 900 * (index % 200), 720 * (index // 200)
        components.append(f"- u_logic_{index} INVx1_ASAP7_75t_L + PLACED ( {x} {y} ) N ;")
    sites = [(f"g{index:02d}", 18000 + 36000 * (index % 5), 18000 + 36000 * (index // 5)) for index in range(grid)]
    sites += [("c1", 88000, 70000), ("c2", 94000, 76000)]
    nets = []
    for island, x, y in sites:
        members = []
        for position, (role, master) in enumerate(check_spares.ROLES.items()):
            name = f"spare_{island}_{role}"
            master += check_spares.FLAVOUR
            status = "PLACED" if name in placed else "FIXED"
            at = f"( {x + 1500 * (position % 11) - 7500} {y + 270 * (position // 11)} )"
            components.append(f"- {name} {master} + {status} {at} N ;")
            pins = ["L"] if role == "tielo" else cells[master]["inputs"]
            members += [f"( {name} {pin} )" for pin in pins if f"{name}/{pin}" not in open_inputs]
        nets.append(f"- spare_{island}_lo {' '.join(members)} + USE SIGNAL ;")
    for number, output in enumerate(outputs):
        nets.append(f"- logic_{number} ( {' '.join(output.split('/'))} ) ( u_logic_{number} A ) + USE SIGNAL ;")
    lines = ["VERSION 5.8 ;", "DESIGN tfm_slice ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 180000 144000 ) ;", f"COMPONENTS {len(components)} ;"]
    lines += components + ["END COMPONENTS", f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")
    return path


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", type=Path, required=True)
    args = parser.parse_args()
    with tempfile.TemporaryDirectory(prefix="test_checks.") as folder:
        results = run_cases(args, Path(folder))
    print(f"{sum(results)} of {len(results)} flow check cases passed")
    return 0 if all(results) else 1


def run_cases(args, scratch: Path):
    check_withdrawn = [sys.executable, str(FLOW / "check_withdrawn.py"), "--root", str(scratch / "empty")]
    (scratch / "empty").mkdir()

    check_spares_slice = [sys.executable, str(FLOW / "check_spares.py"), "--level", "slice",
                          "--platform", str(args.platform), "--def"]

    return [
        expect_success(
            "spare islands as planned",
            check_spares_slice + [str(write_spare_layout(scratch / "spares.def", args.platform))]),
        expect_failure(
            "spare input off its tie, spare output on a net, spare flop not fixed",
            check_spares_slice + [str(write_spare_layout(
                scratch / "spares_wired.def", args.platform, placed=["spare_g02_sdf1"],
                outputs=["spare_g01_inv0/Y"], open_inputs=["spare_g03_nand2b/B"]))],
            ["input spare_g03_nand2b/B is open",
             "output spare_g01_inv0/Y is on logic_0",
             "spare_g02_sdf1 is PLACED, not FIXED"]),
        expect_failure(
            "too few grid islands",
            check_spares_slice + [str(write_spare_layout(scratch / "spares_few.def", args.platform, grid=15))],
            ["15 grid islands, outside 20 to 32",
             "logic cells lie over 30 um from an island"]),
        expect_success(
            "withdrawn macro in no hand-off view",
            check_withdrawn + ["--handoff", str(write_handoff(scratch / "clean"))]),
        expect_failure(
            "withdrawn macro in a hand-off Liberty view",
            check_withdrawn + ["--handoff", str(write_handoff(scratch / "named", liberty_cell="fakeram_256x128"))],
            ["tfm_slice.lib names fakeram_256x128"]),
        expect_failure(
            "hand-off without a LEF view",
            check_withdrawn + ["--handoff", str(write_handoff(scratch / "short", views=(".v", ".def", ".gds", ".lib")))],
            ["hand-off tfm_slice has no LEF", "hand-off tfm_top has no LEF"]),
        expect_failure(
            "withdrawn macro in a netlist",
            [sys.executable, str(FLOW / "check_withdrawn.py"), str(HERE / "withdrawn_netlist.v")],
            ["withdrawn_netlist.v names fakeram_256x128"]),
        expect_failure(
            "floorplan against its targets",
            [sys.executable, str(FLOW / "check_floorplan.py"), "--platform", str(args.platform),
             "--def", str(HERE / "floorplan_case.def"), "--netlist", str(HERE / "floorplan_case.v"),
             "--scripts"],
            ["starting utilisation",
             "u_bank: pins face the die edge",
             "pin row_valid lies on the N edge",
             "wires on M6",
             "1 flops have no scan input",
             "1 macros placed"]),
    ]


if __name__ == "__main__":
    sys.exit(main())
