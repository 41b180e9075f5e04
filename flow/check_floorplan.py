#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Holds a placed slice to its floorplan and scan targets
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_counts  # noqa: E402
import check_spares  # noqa: E402

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
START_UTILISATION = 0.62
UTILISATION_SLACK = 0.01
HALO_X            = 1.08
HALO_Y            = 0.54
MIN_GAP           = 10.0
TOP_LAYER         = 5
MAX_CHAIN         = 1000
PIN_EDGE          = "S"
LAYER_NUMBER      = re.compile(r"^M(\d+)$")


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
def statements(text: str, section: str):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [" ".join(item.split()) for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path: Path) -> dict:
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                              text).groups()]
    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        components[words[1]] = {
            "master": words[2],
            "at": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", item)
        pins[name] = {
            "special": "+ SPECIAL" in item,
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
        }
    blockages = []
    for item in statements(text, "BLOCKAGES"):
        if "PLACEMENT" in item:
            for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
                blockages.append([int(v) / units for v in rect])
    nets = {}
    wire_layers = set()
    for item in statements(text, "NETS"):
        name = item.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        wire_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", item))
    special_layers = set()
    for item in statements(text, "SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", item))
    return {"die": die, "components": components, "pins": pins, "blockages": blockages,
            "nets": nets, "wire_layers": wire_layers, "special_layers": special_layers}


def read_macro_pins(lef_files):
    """Side of each block macro that holds its signal pins, in R0."""
    sides = {}
    for lef in lef_files:
        text = Path(lef).read_text()
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            if "CLASS BLOCK" not in body:
                continue
            width = float(re.search(r"SIZE ([\d.]+) BY", body).group(1))
            xs = []
            for pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                if "USE POWER" in pin_body[1] or "USE GROUND" in pin_body[1]:
                    continue
                for rect in re.findall(r"RECT ([\d.]+) [\d.]+ ([\d.]+) [\d.]+", pin_body[1]):
                    xs.append((float(rect[0]) + float(rect[1])) / 2)
            if xs and max(xs) < width / 2:
                sides[macro] = "W"
            elif xs and min(xs) > width / 2:
                sides[macro] = "E"
            else:
                sides[macro] = "-"
    return sides


def macro_size(lef_files):
    sizes = {}
    for lef in lef_files:
        for macro, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)",
                                               Path(lef).read_text(), re.S | re.M):
            sizes[macro] = (float(width), float(height))
    return sizes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def layer_number(layer: str) -> int:
    match = LAYER_NUMBER.match(layer)
    return int(match.group(1)) if match else 0


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_utilisation(layout, netlist, platform, faults, figures):
    counts = cell_counts.count_cells(netlist)
    sizes = cell_counts.read_sizes(cell_counts.platform_lefs(platform))
    area = sum(number * sizes.get(cell, 0.0) for cell, number in counts.items())
    x0, y0, x1, y1 = layout["die"]
    utilisation = area / ((x1 - x0) * (y1 - y0))
    figures["start_utilisation_pct"] = 100 * utilisation
    if not START_UTILISATION - UTILISATION_SLACK <= utilisation <= START_UTILISATION + 0.002:
        faults.append(f"starting utilisation {100 * utilisation:.1f}% is not "
                      f"{100 * START_UTILISATION:.0f}% of the core")


def macro_boxes(layout, sizes):
    boxes = {}
    for name, comp in layout["components"].items():
        if comp["master"].startswith("fake") and comp["at"]:
            width, height = sizes[comp["master"]]
            if comp["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = comp["at"]
            boxes[name] = (x, y, x + width, y + height)
    return boxes


def check_macros(layout, sides, sizes, faults, figures):
    boxes = macro_boxes(layout, sizes)
    figures["macros"] = len(boxes)
    if len(boxes) != 18:
        faults.append(f"{len(boxes)} macros placed, the plan has 18")
    x0, y0, x1, y1 = layout["die"]
    for name, box in boxes.items():
        comp = layout["components"][name]
        side = sides.get(comp["master"], "-")
        if comp["orient"] in ("FN", "S"):
            side = {"W": "E", "E": "W"}.get(side, side)
        elif comp["orient"] not in ("N", "FS"):
            faults.append(f"{name}: orientation {comp['orient']} turns its pins off a long edge")
            continue
        # The pin edge must face logic: not the die edge and not another macro
        edge_x = box[0] if side == "W" else box[2]
        if edge_x <= x0 + HALO_X or edge_x >= x1 - HALO_X:
            faults.append(f"{name}: pins face the die edge ({side})")
        probe = (edge_x - HALO_X - 1.0, box[1], edge_x, box[3]) if side == "W" else \
                (edge_x, box[1], edge_x + HALO_X + 1.0, box[3])
        for other, other_box in boxes.items():
            if other != name and overlaps(probe, other_box):
                faults.append(f"{name}: pins face {other}")

    # Keep-outs: no standard cell within the halo of a macro
    halos = [(b[0] - HALO_X, b[1] - HALO_Y, b[2] + HALO_X, b[3] + HALO_Y) for b in boxes.values()]
    intruders = 0
    for name, comp in layout["components"].items():
        if comp["master"].startswith("fake") or not comp["at"]:
            continue
        x, y = comp["at"]
        cell = (x + 0.001, y + 0.001, x + 0.05, y + 0.26)
        if any(overlaps(cell, halo) for halo in halos):
            intruders += 1
    figures["cells_in_halos"] = intruders
    if intruders:
        faults.append(f"{intruders} cells lie within a macro halo")
    return boxes


def check_gaps(layout, boxes, faults, figures):
    # Columns of four macros: the two above and the two below a gap
    columns = {}
    for box in boxes.values():
        if box[3] - box[1] > 40:
            columns.setdefault(round(box[0], 1), []).append(box)
    gaps = []
    for x, column in sorted(columns.items()):
        if len(column) != 4:
            continue
        column.sort(key=lambda b: b[1])
        gap = column[2][1] - column[1][3]
        gaps.append(gap)
        if gap < MIN_GAP:
            faults.append(f"macro column at x {x:.1f} um leaves a gap of {gap:.2f} um, under {MIN_GAP} um")
    figures["macro_gaps_um"] = sorted(set(round(g, 2) for g in gaps))
    if len(gaps) != 4:
        faults.append(f"{len(gaps)} full macro columns, the plan has 4")
    covered = [b for b in layout["blockages"] if b[3] - b[1] >= MIN_GAP]
    figures["gap_blockages"] = len(covered)
    if len(covered) < 2:
        faults.append(f"{len(covered)} placement blockages of {MIN_GAP} um or more hold routing gaps, the plan has 2")


def check_pins(layout, faults, figures):
    x0, y0, x1, y1 = layout["die"]
    sides = {"S": 0, "N": 0, "E": 0, "W": 0, "-": 0}
    for name, pin in layout["pins"].items():
        if pin["special"]:
            if layer_number(pin["layer"] or "") != TOP_LAYER:
                faults.append(f"supply pin {name} is on {pin['layer']}, not M{TOP_LAYER}")
            continue
        if not pin["at"]:
            faults.append(f"pin {name} is not placed")
            continue
        x, y = pin["at"]
        side = "S" if abs(y - y0) < 0.5 else "N" if abs(y - y1) < 0.5 else \
               "W" if abs(x - x0) < 0.5 else "E" if abs(x - x1) < 0.5 else "-"
        sides[side] += 1
        if side != PIN_EDGE:
            faults.append(f"pin {name} lies on the {side} edge")
        if layer_number(pin["layer"] or "") > TOP_LAYER:
            faults.append(f"pin {name} is on {pin['layer']}, above M{TOP_LAYER}")
    figures["pins_by_edge"] = {k: v for k, v in sides.items() if v}


def check_layers(layout, flow_scripts, faults, figures):
    used = layout["wire_layers"] | layout["special_layers"]
    figures["layers_used"] = sorted(used, key=layer_number)
    for layer in used:
        if layer_number(layer) > TOP_LAYER:
            faults.append(f"wires on {layer}, above M{TOP_LAYER}")
    for script in flow_scripts:
        for high in re.findall(r"set_routing_layers[^\n]*?-(?:signal|clock)\s+M\d+-M(\d+)", script.read_text()):
            if int(high) > TOP_LAYER:
                faults.append(f"{script}: routing allowed up to M{high}")


def check_scan(layout, faults, figures):
    comps = layout["components"]
    # Spare flops stand on no chain, so they are passed over by name
    spares = {n for n in comps if check_spares.is_spare(n)}
    flops = {n for n, c in comps.items() if n not in spares and re.match(r"(DFF|SDF|DHL|DLL)", c["master"])}
    scan = {n for n in flops if comps[n]["master"].startswith("SDF")}
    figures["spare_flops"] = sum(1 for n in spares if re.match(r"(DFF|SDF|DHL|DLL)", comps[n]["master"]))
    figures["flops"] = len(flops)
    figures["scan_flops"] = len(scan)
    if flops - scan:
        faults.append(f"{len(flops - scan)} flops have no scan input, such as {sorted(flops - scan)[0]}")
    chains = sorted(p for p in layout["pins"] if re.match(r"scan_in\[\d+\]$", p))
    if not chains:
        faults.append("no scan_in ports")
        return

    # Stitched once a scan input reaches an SI pin, through buffers or not
    pin_net = {}
    readers = {}
    for net, members in layout["nets"].items():
        for inst, pin in members:
            pin_net[(inst, pin)] = net
            readers.setdefault(net, []).append((inst, pin))

    def next_flop(net, depth=0):
        for inst, pin in readers.get(net, []):
            if pin == "SI" and inst in scan:
                return inst
        for inst, pin in readers.get(net, []):
            master = comps.get(inst, {}).get("master", "")
            if depth < 8 and pin == "A" and re.match(r"(BUF|INV|HB\d)", master):
                found = next_flop(pin_net.get((inst, "Y")), depth + 1)
                if found:
                    return found
        return None

    starts = [next_flop(pin_net.get(("PIN", port))) for port in chains]
    if not any(starts):
        planned = math.ceil(len(scan) / len(chains))
        figures["chain_length_planned"] = planned
        if planned > MAX_CHAIN:
            faults.append(f"{len(scan)} scan flops on {len(chains)} chains gives {planned}, over {MAX_CHAIN}")
        return

    lengths = []
    seen = set()
    for port, flop in zip(chains, starts):
        length = 0
        while flop:
            if flop in seen:
                faults.append(f"chain from {port} meets {flop} a second time")
                break
            seen.add(flop)
            length += 1
            flop = next_flop(pin_net.get((flop, "QN")))
        lengths.append(length)
    figures["chain_lengths"] = lengths
    if max(lengths) > MAX_CHAIN:
        faults.append(f"longest chain holds {max(lengths)} flops, over {MAX_CHAIN}")
    if sum(lengths) != len(scan):
        faults.append(f"chains hold {sum(lengths)} of {len(scan)} scan flops")


def check_spare_cells(def_file, platform, faults, figures):
    spare_faults = []
    check_spares.check_level(def_file, "slice", platform, spare_faults, figures)
    faults.extend(f"spares: {fault}" for fault in spare_faults)


def main() -> int:
    parser = argparse.ArgumentParser(description="Hold a placed slice to its floorplan and scan targets.")
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, help="placed DEF (default RESULTS/place.def)")
    parser.add_argument("--netlist", type=Path, help="synthesized netlist (default RESULTS/synth.v)")
    parser.add_argument("--results", type=Path, default=Path("build/tfm_slice"))
    parser.add_argument("--scripts", type=Path, nargs="*", default=sorted(Path("flow/slice").glob("*.tcl")))
    args = parser.parse_args()

    def_file = args.def_file or args.results / "place.def"
    netlist = args.netlist or args.results / "synth.v"
    for path in (def_file, netlist):
        if not path.is_file():
            print(f"check_floorplan: {path} does not exist", file=sys.stderr)
            return 1

    lefs = sorted((args.platform / "lef").glob("fake*.lef"))
    layout = read_def(def_file)
    faults, figures = [], {}
    check_utilisation(layout, netlist, args.platform, faults, figures)
    boxes = check_macros(layout, read_macro_pins(lefs), macro_size(lefs), faults, figures)
    check_gaps(layout, boxes, faults, figures)
    check_pins(layout, faults, figures)
    check_layers(layout, args.scripts, faults, figures)
    check_scan(layout, faults, figures)
    check_spare_cells(def_file, args.platform, faults, figures)

    for name, value in figures.items():
        print(f"check_floorplan: {name:<24} {value if not isinstance(value, float) else f'{value:.2f}'}")
    for fault in faults:
        print(f"check_floorplan: FAIL {fault}")
    print(f"check_floorplan: {def_file}: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
