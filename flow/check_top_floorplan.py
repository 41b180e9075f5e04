#!/usr/bin/env python3
# ============================================================================
# check_top_floorplan.py  Holds the placed top to its floorplan targets
# ============================================================================
"""Usage: check_top_floorplan.py --results DIR --slice-lef LEF [--platform DIR] [--scripts TCL..]
          check_top_floorplan.py --self-test

Reads DIR/placed.def, and DIR/synth.v for the bits of the revision ties, and
exits 1 on any fault, or when a file is missing."""

import argparse
import re
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_spares  # noqa: E402

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
ASPECT           = 2.0
GRID             = 0.001
MAX_GAP          = 12.0
NARROW_ROW       = 14.0
TAP_REACH        = 30.0
MAX_SIGNAL_LAYER = 7
SUPPLY_LAYERS    = (8, 9)
SIGNAL_ONLY      = (6, 7)
MIN_IN_PLACE     = 0.9
TAP_MASTER       = re.compile(r"^TAPCELL_")
NORTH_ORIENT     = "N"
SOUTH_ORIENT     = "FS"

# Edge of each port, and whether it must lie within the middle gap
PIN_SIDES = [
    (re.compile(r"^(ascan_|pass_in_|pass_clk$)"), "W", False),
    (re.compile(r"^(image_|pass_out_)"), "E", False),
    (re.compile(r"^(ahb_|fabric_clk$|fabric_rst_n$)"), "N", True),
    (re.compile(r"^(core_clk$|core_rst_n$|pass_rst_n$|scan_en$)"), "S", True),
    (re.compile(r"^scan_(in|out)\["), "S", False),
]

# Planned place of each unit, by instance path. Repeaters that repair adds
# on a unit's outgoing wires carry its path too, so a tenth may lie outside.
UNIT_PLACES = [
    (re.compile(r"^u_ascan_rx[./]"), "west"),
    (re.compile(r"^u_pass_through[./]u_(forward|credit)_west[./]"), "west"),
    (re.compile(r"^u_image_tx[./]"), "east"),
    (re.compile(r"^u_pass_through[./]u_(forward|credit)_east[./]"), "east"),
    (re.compile(r"^u_host_if[./]"), "centre"),
    # The reset, stall and status pipelines of shot_ctrl run out to the
    # slices and the margin units, so only its own logic is held to the centre.
    (re.compile(r"^u_shot_ctrl[./](?!.*_pipe)"), "centre"),
    (re.compile(r"^u_corner_turn_xbar[./]"), "channel"),
    (re.compile(r"^u_row_reduce[./]"), "channel"),
]

# Buffers that timing and slew repair add on a unit's outgoing wires stand
# along those wires, so they are not held to the unit's place.
REPAIR_CELL = re.compile(r"^(rebuffer|load_slew|split|wire|max_length|input|output)\d+$")

LAYER = re.compile(r"^M(\d+)$")
POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"


# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------
def layer_number(name: str) -> int:
    match = LAYER.match(name or "")
    return int(match.group(1)) if match else 0


def read_slice_lef(path: Path) -> dict:
    text = path.read_text()
    match = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path} holds no macro")
    name, body = match.groups()
    width, height = (float(v) for v in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
    pin_tops = []
    for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
        if re.search(r"USE (POWER|GROUND)", pin_body):
            continue
        for rect in re.findall(r"RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", pin_body):
            pin_tops.append(float(rect[3]))
    return {"name": name, "width": width, "height": height, "pin_tops": pin_tops}


def section(text: str, name: str) -> list:
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        return []
    return [" ".join(item.split()) for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path: Path) -> dict:
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(rf"DIEAREA\s*{POINT}\s*{POINT}", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M):
        x, y, count, step = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))

    components = {}
    for item in section(text, "COMPONENTS"):
        words = item.split()
        place = re.search(rf"\+ (?:PLACED|FIXED|FIRM|COVER) {POINT} (\w+)", item)
        components[words[1]] = {
            "master": words[2],
            "at": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
            "orient": place.group(3) if place else None,
        }

    pins = {}
    for item in section(text, "PINS"):
        if "+ SPECIAL" in item:
            continue
        place = re.search(rf"\+ (?:PLACED|FIXED|FIRM|COVER) {POINT}", item)
        pins[item.split()[1]] = {
            "layers": re.findall(r"\+ LAYER (\S+)", item),
            "at": (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
        }

    straps = {}
    for item in section(text, "SPECIALNETS"):
        for layer, width in re.findall(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE STRIPE", item):
            if int(width) > 0:
                straps[layer] = straps.get(layer, 0) + 1

    wire_layers = set()
    for item in section(text, "NETS"):
        wire_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", item))

    regions = {}
    for item in section(text, "REGIONS"):
        boxes = [[int(v) / units for v in box] for box in re.findall(rf"{POINT}\s*{POINT}", item)]
        regions[item.split()[1]] = [(b[0], b[1], b[2], b[3]) for b in boxes]

    groups = {}
    for item in section(text, "GROUPS"):
        words = item.split()
        region = re.search(r"\+ REGION (\S+)", item)
        members = []
        for word in words[2:]:
            if word.startswith("+"):
                break
            members.append(word)
        groups[words[1]] = {"members": members, "region": region.group(1) if region else words[1]}

    return {"die": die, "rows": rows, "components": components, "pins": pins, "straps": straps,
            "wire_layers": wire_layers, "regions": regions, "groups": groups}


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def slice_boxes(layout, macro):
    boxes = {}
    for name, comp in layout["components"].items():
        if comp["master"] == macro["name"] and comp["at"]:
            x, y = comp["at"]
            boxes[name] = (x, y, x + macro["width"], y + macro["height"], comp["orient"])
    return boxes


def check_outline(layout, macro, faults, figures):
    x0, y0, x1, y1 = layout["die"]
    width, height = x1 - x0, y1 - y0
    figures["die_um"] = f"{width:.3f} x {height:.3f}"
    if abs(width - ASPECT * height) > GRID:
        faults.append(f"die {width:.3f} x {height:.3f} um is not {ASPECT:.0f}:1")

    boxes = slice_boxes(layout, macro)
    if len(boxes) != 8:
        faults.append(f"{len(boxes)} slices placed, 8 expected")
        return None
    middle = (y0 + y1) / 2
    north = sorted((b for b in boxes.items() if b[1][1] > middle), key=lambda b: b[1][0])
    south = sorted((b for b in boxes.items() if b[1][1] <= middle), key=lambda b: b[1][0])
    if len(north) != 4 or len(south) != 4:
        faults.append(f"rows of {len(north)} and {len(south)} slices, 4 and 4 expected")
        return None

    # Orientation and pin edge: every slice faces the channel with its pins
    if macro["pin_tops"] and max(macro["pin_tops"]) > 0.25 * macro["height"]:
        faults.append(f"{macro['name']} signal pins reach {max(macro['pin_tops']):.3f} um, not on its south edge")
    for row, orient in ((north, NORTH_ORIENT), (south, SOUTH_ORIENT)):
        for name, box in row:
            if box[4] != orient:
                faults.append(f"{name} is placed {box[4]}, {orient} expected, so its pins miss the channel")

    gaps = []
    for row in (north, south):
        for (_, west), (_, east) in zip(row, row[1:]):
            gaps.append(east[0] - west[2])
    figures["gaps_um"] = " ".join(f"{gap:.3f}" for gap in gaps)
    for gap in gaps:
        if gap > MAX_GAP + GRID or gap < 0:
            faults.append(f"gap of {gap:.3f} um between slices, limit {MAX_GAP} um")

    channel = min(box[1] for _, box in north) - max(box[3] for _, box in south)
    margin_west = min(box[0] for _, box in north + south) - x0
    margin_east = x1 - max(box[2] for _, box in north + south)
    figures["channel_um"] = f"{channel:.3f}"
    figures["margins_um"] = f"{margin_west:.3f} {margin_east:.3f}"
    gap = sum(gaps) / len(gaps)
    formula = channel + 2 * macro["height"] - 2 * macro["width"] - 1.5 * gap
    if abs(margin_west - margin_east) > GRID or abs(margin_west - formula) > 2 * GRID:
        faults.append(f"margins {margin_west:.3f} and {margin_east:.3f} um, "
                      f"m = c + 2H - 2W - 1.5g gives {formula:.3f} um")
    return {"north": north, "south": south, "channel": (max(box[3] for _, box in south),
                                                          min(box[1] for _, box in north)),
            "middle_gap": (north[1][1][2], north[2][1][0]),
            "west": min(box[0] for _, box in north + south),
            "east": max(box[2] for _, box in north + south)}


def pin_side(at, die):
    x0, y0, x1, y1 = die
    distances = {"W": at[0] - x0, "E": x1 - at[0], "S": at[1] - y0, "N": y1 - at[1]}
    return min(distances, key=distances.get)


def check_pins(layout, plan, faults, figures):
    unplaced = [name for name, pin in layout["pins"].items() if not pin["at"]]
    if unplaced:
        faults.append(f"{len(unplaced)} pins unplaced, such as {unplaced[0]}")
    counted = 0
    for name, pin in layout["pins"].items():
        if not pin["at"]:
            continue
        for pattern, side, in_gap in PIN_SIDES:
            if pattern.match(name):
                break
        else:
            faults.append(f"pin {name} has no edge in the plan")
            continue
        counted += 1
        found = pin_side(pin["at"], layout["die"])
        if found != side:
            faults.append(f"pin {name} is on the {found} edge, {side} expected")
        elif in_gap and plan and not plan["middle_gap"][0] <= pin["at"][0] <= plan["middle_gap"][1]:
            faults.append(f"pin {name} at x {pin['at'][0]:.3f} is not over the middle gap")
        for layer in pin["layers"]:
            if layer_number(layer) > MAX_SIGNAL_LAYER:
                faults.append(f"pin {name} is on {layer}, above M{MAX_SIGNAL_LAYER}")
    figures["pins_checked"] = counted


def check_layers(layout, scripts, faults, figures):
    for layer in sorted(layout["wire_layers"]):
        if layer_number(layer) > MAX_SIGNAL_LAYER:
            faults.append(f"signal wiring on {layer}, above M{MAX_SIGNAL_LAYER}")
    for number in SUPPLY_LAYERS:
        if not layout["straps"].get(f"M{number}"):
            faults.append(f"no supply straps on M{number}")
    for number in SIGNAL_ONLY:
        if layout["straps"].get(f"M{number}"):
            faults.append(f"{layout['straps'][f'M{number}']} supply straps on M{number}, kept for signals")
    figures["supply_strap_layers"] = " ".join(sorted(layout["straps"], key=layer_number))

    settings = 0
    for script in scripts:
        for match in re.finditer(r"set_routing_layers(.*)", Path(script).read_text()):
            for low, high in re.findall(r"-(?:signal|clock)\s+(M\d+)-(M\d+)", match.group(1)):
                settings += 1
                if layer_number(high) > MAX_SIGNAL_LAYER:
                    faults.append(f"{script} routes up to {high}, above M{MAX_SIGNAL_LAYER}")
    if scripts and not settings:
        faults.append("no script sets the routing layers")


def check_taps(layout, faults, figures):
    taps = {}
    for comp in layout["components"].values():
        if TAP_MASTER.match(comp["master"]) and comp["at"]:
            taps.setdefault(comp["at"][1], []).append(comp["at"][0])
    narrow = 0
    for x0, y, x1 in layout["rows"]:
        inside = sorted(x for x in taps.get(y, []) if x0 <= x < x1)
        if x1 - x0 < NARROW_ROW:
            narrow += 1
        if not inside:
            faults.append(f"row piece at ({x0:.3f}, {y:.3f}), {x1 - x0:.3f} um wide, has no tap")
            continue
        reach = max([inside[0] - x0, x1 - inside[-1]] + [(b - a) / 2 for a, b in zip(inside, inside[1:])])
        if reach > TAP_REACH:
            faults.append(f"row piece at ({x0:.3f}, {y:.3f}) has a site {reach:.1f} um from its taps")
    figures["row_pieces"] = len(layout["rows"])
    figures["narrow_row_pieces"] = narrow


def check_units(layout, plan, faults, figures):
    if not plan:
        return
    x0, y0, x1, y1 = layout["die"]
    channel_low, channel_high = plan["channel"]
    centre_half = (plan["north"][2][1][0] - plan["north"][1][1][2]) / 2 + macro_half_width(plan)
    areas = {
        "west": (x0, y0, plan["west"], y1),
        "east": (plan["east"], y0, x1, y1),
        "centre": ((x0 + x1) / 2 - centre_half, channel_low, (x0 + x1) / 2 + centre_half, channel_high),
        "channel": (plan["west"], channel_low, plan["east"], channel_high),
    }
    counts = {pattern.pattern: [0, 0] for pattern, _ in UNIT_PLACES}
    spares = 0
    for name, comp in layout["components"].items():
        if check_spares.is_spare(name):
            spares += 1
            continue
        if not comp["at"]:
            continue
        plain = name.replace("\\", "")
        if REPAIR_CELL.match(plain.rsplit("/", 1)[-1]):
            continue
        for pattern, place in UNIT_PLACES:
            if pattern.match(plain):
                ax0, ay0, ax1, ay1 = areas[place]
                inside = ax0 <= comp["at"][0] <= ax1 and ay0 <= comp["at"][1] <= ay1
                counts[pattern.pattern][0 if inside else 1] += 1
                break
    for (pattern, place), (inside, outside) in zip(UNIT_PLACES, counts.values()):
        if not inside + outside:
            faults.append(f"no cell matches {pattern.pattern}")
        elif inside < MIN_IN_PLACE * (inside + outside):
            faults.append(f"{outside} of {inside + outside} cells of {pattern.pattern} lie outside the {place}")
    figures["unit_cells_in_place"] = sum(inside for inside, _ in counts.values())
    figures["unit_cells_elsewhere"] = sum(outside for _, outside in counts.values())
    figures["spares_passed_over"] = spares

    # Fences still in the layout hold their members
    for group, entry in layout["groups"].items():
        boxes = layout["regions"].get(entry["region"], [])
        for member in entry["members"]:
            comp = layout["components"].get(member)
            if comp and comp["at"] and not any(bx0 <= comp["at"][0] <= bx1 and by0 <= comp["at"][1] <= by1
                                               for bx0, by0, bx1, by1 in boxes):
                faults.append(f"{member} lies outside its fence {entry['region']}")


def macro_half_width(plan):
    box = plan["north"][1][1]
    return (box[2] - box[0]) / 2


def check(results: Path, slice_lef: Path, scripts, platform=None) -> int:
    faults, figures = [], {}
    try:
        macro = read_slice_lef(slice_lef)
        layout = read_def(results / "placed.def")
    except (OSError, ValueError, AttributeError) as error:
        print(f"check_top_floorplan: cannot read the layout: {error}", file=sys.stderr)
        return 1

    plan = check_outline(layout, macro, faults, figures)
    check_pins(layout, plan, faults, figures)
    check_layers(layout, scripts, faults, figures)
    check_taps(layout, faults, figures)
    check_units(layout, plan, faults, figures)

    # The miniature layouts of the self-test hold no islands, so it leaves
    # the spare cells out and says so.
    if platform:
        spare_faults = []
        check_spares.check_level(results / "placed.def", "top", platform, spare_faults, figures,
                                 results / "synth.v")
        faults.extend(f"spares: {fault}" for fault in spare_faults)
    else:
        figures["spare_cells"] = "not checked"

    for key, value in figures.items():
        print(f"{key:22s} {value}")
    for fault in faults[:50]:
        print(f"FAIL {fault}")
    if len(faults) > 50:
        print(f"FAIL and {len(faults) - 50} more")
    print("top floorplan: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# A miniature layout in the plan's shape: slices of 60 x 80 um, gaps of
# 10 um and a channel of 20 um, so the margins are 45 um. Each bad copy
# breaks one target and must fail.
def sample_layout(south_orient="FS", gap=10.0, ahb_edge="N", strap_layer="M8"):
    width, height, channel = 60.0, 80.0, 20.0
    margin = channel + 2 * height - 2 * width - 1.5 * gap
    die_height = 2 * height + channel
    die_width = 2 * margin + 4 * width + 3 * gap
    u = 1000
    lines = ["VERSION 5.8 ;", "DESIGN tfm_top ;", f"UNITS DISTANCE MICRONS {u} ;",
             f"DIEAREA ( 0 0 ) ( {int(die_width * u)} {int(die_height * u)} ) ;"]
    lines.append(f"ROW ROW_0 site 0 {int(height * u)} N DO 100 BY 1 STEP 54 0 ;")
    components = []
    for index in range(8):
        column, north = index % 4, index < 4
        x = margin + column * (width + gap)
        y = height + channel if north else 0
        orient = "N" if north else south_orient
        components.append(f"- u_slice_{index} tfm_slice + FIXED ( {int(x * u)} {int(y * u)} ) {orient} ;")
    components.append(f"- TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 2000 {int(height * u)} ) N ;")
    channel_y = int((height + channel / 2) * u)
    units = [("u_ascan_rx/gather", 5.0), ("u_pass_through/u_forward_west.q", 1.0),
             ("u_image_tx/fifo", die_width - 5.0), ("u_pass_through/u_forward_east.q", die_width - 1.0),
             ("u_host_if/entry", die_width / 2), ("u_shot_ctrl/ready", die_width / 2),
             ("u_corner_turn_xbar/route", die_width / 2 + 20.0), ("u_row_reduce/sum", margin + 30.0)]
    for unit, x in units:
        components.append(f"- {unit} DFFHQNx1_ASAP7_75t_L + PLACED ( {int(x * u)} {channel_y} ) N ;")
    lines += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
    gap_x = int((margin + 2 * width + 1.5 * gap) * u)
    pins = [f"- ascan_tvalid + NET ascan_tvalid + DIRECTION INPUT + LAYER M4 ( 0 0 ) ( 10 10 ) "
            f"+ PLACED ( 0 {int(die_height * u / 2)} ) E ;"]
    ahb_at = f"( {gap_x} {int(die_height * u)} )" if ahb_edge == "N" else f"( 0 {int(height * u)} )"
    pins.append(f"- ahb_hsel + NET ahb_hsel + DIRECTION INPUT + LAYER M5 ( 0 0 ) ( 10 10 ) + PLACED {ahb_at} S ;")
    pins.append(f"- core_clk + NET core_clk + DIRECTION INPUT + LAYER M5 ( 0 0 ) ( 10 10 ) + PLACED ( {gap_x} 0 ) N ;")
    lines += [f"PINS {len(pins)} ;"] + pins + ["END PINS"]
    lines += ["SPECIALNETS 1 ;", f"- VDD + ROUTED {strap_layer} 1600 + SHAPE STRIPE ( 0 100 ) ( 100 100 )",
              "NEW M9 1600 + SHAPE STRIPE ( 100 0 ) ( 100 100 ) + USE POWER ;", "END SPECIALNETS"]
    lines += ["REGIONS 1 ;", f"- whole ( 0 0 ) ( {int(die_width * u)} {int(die_height * u)} ) ;",
              "END REGIONS"]
    lines += ["GROUPS 1 ;", f"- whole {' '.join(unit for unit, _ in units)} + REGION whole ;", "END GROUPS",
              "END DESIGN"]
    lef = ["MACRO tfm_slice", "  CLASS BLOCK ;", f"  SIZE {width:.3f} BY {height:.3f} ;",
           "  PIN ascan_valid", "    DIRECTION INPUT ;", "    PORT", "      LAYER M5 ;",
           "        RECT 50.000 0.000 50.024 0.300 ;", "    END", "  END ascan_valid", "END tfm_slice", ""]
    return "\n".join(lines) + "\n", "\n".join(lef)


def self_test() -> int:
    cases = [("good", {}, 0), ("south slice R0", {"south_orient": "N"}, 1),
             ("wide gap", {"gap": 14.0}, 1), ("host pin west", {"ahb_edge": "W"}, 1),
             ("strap on M7", {"strap_layer": "M7"}, 1)]
    wrong = 0
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "place.tcl"
        script.write_text("set_routing_layers -signal M2-M7 -clock M4-M7\n")
        for name, change, expected in cases:
            case = Path(folder) / name.replace(" ", "_")
            case.mkdir()
            text, lef = sample_layout(**change)
            (case / "placed.def").write_text(text)
            (case / "tfm_slice.lef").write_text(lef)
            print(f"--- case {name}")
            result = check(case, case / "tfm_slice.lef", [script])
            if result != expected:
                print(f"self-test: case {name} gave {result}, {expected} expected")
                wrong += 1
    print("self-test: " + ("FAIL" if wrong else "PASS"))
    return 1 if wrong else 0


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--results", type=Path)
    parser.add_argument("--slice-lef", type=Path)
    parser.add_argument("--platform", type=Path, default=Path("build/platform/asap7"),
                        help="platform copy with the cell LEFs, for the spare cells")
    parser.add_argument("--scripts", nargs="*", default=[])
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.results or not args.slice_lef:
        parser.error("--results and --slice-lef are needed")
    return check(args.results, args.slice_lef, args.scripts, args.platform)


if __name__ == "__main__":
    sys.exit(main())
