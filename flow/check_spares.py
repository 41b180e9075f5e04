#!/usr/bin/env python3
# ============================================================================
# check_spares.py  Holds a placed level to its spare-cell plan
# ============================================================================

import argparse
import math
import re
import sys
from collections import namedtuple
from pathlib import Path

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
Plan = namedtuple("Plan", "grid_low grid_high register_kind registers share_low share_high reach revision_bits")

# The top keeps its islands to about 1% of its own logic (about 20), which
# stands in bands up to 800 um long, so its reach is that of its 89 x 133 um
# grid boxes. Within 30 um, as in the slice, it would take about 100 islands.
PLANS = {
    #              grid      registers   share, %    reach, um   revision bits
    "slice": Plan(20, 32,    "c", 2,     0.6, 1.6,   30.0,       0),
    "top":   Plan(15, 26,    "h", 4,     0.6, 1.6,   120.0,      8),
}

REVISION_REACH = 3.0
FLAVOUR        = "_ASAP7_75t_L"
TIE_ROLE       = "tielo"
TIE_PIN        = "L"

# Role of each cell of an island and its master
ROLES = {
    "tielo":  "TIELOx1",
    "tiehi":  "TIEHIx1",
    "sdf0":   "SDFHx1",
    "sdf1":   "SDFHx1",
    "inv0":   "INVx2",
    "inv1":   "INVx2",
    "buf0":   "BUFx2",
    "buf1":   "BUFx2",
    "nand2a": "NAND2x1",
    "nand2b": "NAND2x1",
    "nor2a":  "NOR2x1",
    "nor2b":  "NOR2x1",
    "nand3":  "NAND3x1",
    "nor3":   "NOR3x1",
    "and4":   "AND4x1",
    "aoi22":  "AOI22x1",
    "oai22":  "OAI22x1",
    "ao21":   "AO21x1",
    "oa21":   "OA21x2",
    "xor2":   "XOR2x1",
    "and2":   "AND2x2",
    "or2":    "OR2x2",
}

KINDS = {"g": "grid", "c": "control", "h": "host"}

SPARE          = re.compile(r"^spare_")
ISLAND_CELL    = re.compile(r"^spare_(g\d\d|c\d+|h\d+)_([a-z0-9]+)$")
REVISION_SPARE = re.compile(r"^spare_rev(\d+)_(tiehi|tielo)$")
REVISION_TIE   = re.compile(r"^TIE(HI|LO)x1_ASAP7_75t_[A-Z]+$")
REVISION_NET   = re.compile(r"(?:revision_byte|u_revision/rev)\[(\d+)\]")
REVISION_CELL  = re.compile(r"TIE(?:HI|LO)x1_\w+\s+\\?(\S+)\s*\(\s*\.[HL]\(\s*rev\[(\d+)\]\s*\)")
STANDARD_CELL  = re.compile(r"_ASAP7_75t_[A-Z]+$")
NOT_LOGIC      = re.compile(r"^(TAPCELL|FILLER|FILL|DECAP)")

POINT     = r"\( (-?\d+) (-?\d+) \)"
COMPONENT = re.compile(r"- (\S+) (\S+)((?: \+ .*)?)")
PLACEMENT = re.compile(rf"\+ (PLACED|FIXED|FIRM|COVER) {POINT} (N|S|E|W|FN|FS|FE|FW)\b")
NET       = re.compile(r"- (\S+)((?: \( \S+ \S+ \))*)((?: \+ .*)?)")
MEMBER    = re.compile(r"\( (\S+) (\S+) \)")
BUCKET    = 10.0


def is_spare(name: str) -> bool:
    return bool(SPARE.match(name))


class LayoutError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF reading
# ----------------------------------------------------------------------------
def read_cells(lef_dir: Path) -> dict:
    """Size and signal pins of every macro: name -> {size, inputs, outputs}."""
    files = sorted(lef_dir.glob("*.lef"))
    if not files:
        raise LayoutError(f"no LEF files in {lef_dir}")
    cells = {}
    for lef in files:
        macro = pin = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = cells.setdefault(words[1], {"size": None, "inputs": [], "outputs": []})
                macro["name"] = words[1]
                pin = None
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin and words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin["name"]:
                    if pin["use"] not in ("POWER", "GROUND"):
                        side = "inputs" if pin["direction"] == "INPUT" else "outputs"
                        macro[side].append(pin["name"])
                    pin = None
                elif words[1] == macro["name"]:
                    macro = None
    return cells


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
def section(text: str, name: str) -> list:
    match = re.search(rf"^\s*{name} (\d+) ;(.*?)^\s*END {name}\b", text, re.S | re.M)
    if not match:
        raise LayoutError(f"no {name} section")
    items = [" ".join(item.split()) for item in match.group(2).split(";")]
    items = [item for item in items if item]
    if len(items) != int(match.group(1)):
        raise LayoutError(f"{name} declares {match.group(1)} statements, {len(items)} read")
    return items


def read_layout(path: Path) -> dict:
    text = path.read_text()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise LayoutError("no UNITS DISTANCE MICRONS statement")
    units = int(units.group(1))

    components = {}
    for item in section(text, "COMPONENTS"):
        match = COMPONENT.fullmatch(item)
        if not match:
            raise LayoutError(f"cannot read component '{item[:100]}'")
        name, master, options = match.groups()
        place = PLACEMENT.search(options)
        if not place and "+ UNPLACED" not in options and re.search(r"\+ (PLACED|FIXED|FIRM|COVER)", options):
            raise LayoutError(f"cannot read the place of component '{item[:100]}'")
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "at": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None,
        }

    nets = {}
    for item in section(text, "NETS"):
        match = NET.fullmatch(item)
        if not match:
            raise LayoutError(f"cannot read net '{item[:100]}'")
        name, members, options = match.groups()
        use = re.search(r"\+ USE (\w+)", options)
        nets[name] = {"members": MEMBER.findall(members), "use": use.group(1) if use else "SIGNAL"}
    return {"components": components, "nets": nets}


def plain(name: str) -> str:
    return name.replace("\\", "")


def natural(name: str):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def centre(component: dict, cells: dict):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return x + width / 2, y + height / 2


# ----------------------------------------------------------------------------
# Nearest island cell
# ----------------------------------------------------------------------------
class Islands:
    """Island cell centres in square buckets, for nearest-cell searches."""

    def __init__(self, points):
        self.buckets = {}
        for x, y, island, name in points:
            key = (math.floor(x / BUCKET), math.floor(y / BUCKET))
            self.buckets.setdefault(key, []).append((x, y, island, name))
        keys = list(self.buckets) or [(0, 0)]
        self.low = (min(k[0] for k in keys), min(k[1] for k in keys))
        self.high = (max(k[0] for k in keys), max(k[1] for k in keys))

    def ring(self, column, row, radius):
        if radius == 0:
            yield column, row
            return
        for step in range(-radius, radius + 1):
            yield column + step, row - radius
            yield column + step, row + radius
        for step in range(-radius + 1, radius):
            yield column - radius, row + step
            yield column + radius, row + step

    def nearest(self, x, y, skip=None):
        column, row = math.floor(x / BUCKET), math.floor(y / BUCKET)
        last = max(abs(column - self.low[0]), abs(column - self.high[0]),
                   abs(row - self.low[1]), abs(row - self.high[1]))
        best, found = math.inf, None
        for radius in range(last + 1):
            for key in self.ring(column, row, radius):
                for px, py, island, name in self.buckets.get(key, ()):
                    if island == skip:
                        continue
                    distance = math.hypot(px - x, py - y)
                    if distance < best:
                        best, found = distance, (island, name)
            # Cells of the next ring and beyond lie at least this far away
            if best <= radius * BUCKET:
                break
        return best, found


# ----------------------------------------------------------------------------
# Classes of component
# ----------------------------------------------------------------------------
def sort_components(layout: dict, cells: dict, faults: list) -> dict:
    groups = {"islands": {}, "revision": {}, "logic": [], "stray": []}
    unknown = set()
    for name, component in layout["components"].items():
        master = component["master"]
        if is_spare(name):
            island = ISLAND_CELL.match(name)
            revision = REVISION_SPARE.match(name)
            if island and island.group(2) in ROLES:
                groups["islands"].setdefault(island.group(1), {})[island.group(2)] = name
            elif revision:
                groups["revision"].setdefault(int(revision.group(1)), []).append(name)
            else:
                groups["stray"].append(name)
        elif not STANDARD_CELL.search(master) or NOT_LOGIC.match(master):
            continue
        else:
            groups["logic"].append(name)
        if master not in cells or not cells[master]["size"]:
            unknown.add(master)
    if unknown:
        faults.append(f"{len(unknown)} masters have no LEF size, such as {sorted(unknown)[0]}")
    if groups["stray"]:
        faults.append(f"{len(groups['stray'])} cells are named as spares but fit no island role or revision bit, "
                      f"such as {sorted(groups['stray'], key=natural)[0]}")
    return groups


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_islands(layout, cells, groups, plan, faults, figures):
    islands = groups["islands"]
    kinds = {kind: sorted(name for name in islands if name[0] == kind) for kind in KINDS}
    figures["spare_islands"] = f"{len(islands)} ({', '.join(f'{KINDS[k]} {len(v)}' for k, v in kinds.items())})"

    grid = len(kinds["g"])
    if not plan.grid_low <= grid <= plan.grid_high:
        faults.append(f"{grid} grid islands, outside {plan.grid_low} to {plan.grid_high}")
    for kind in ("c", "h"):
        wanted = plan.registers if kind == plan.register_kind else 0
        if len(kinds[kind]) != wanted:
            faults.append(f"{len(kinds[kind])} {KINDS[kind]}-register islands, {wanted} expected")

    components = layout["components"]
    for island in sorted(islands, key=natural):
        members = islands[island]
        missing = [role for role in ROLES if role not in members]
        if missing:
            faults.append(f"island {island} has no {', '.join(missing)}")
        for role, name in members.items():
            component = components[name]
            if component["master"] != ROLES[role] + FLAVOUR:
                faults.append(f"{name} is {component['master']}, {ROLES[role]}{FLAVOUR} expected")
            if component["status"] != "FIXED":
                faults.append(f"{name} is {component['status']}, not FIXED")


def check_nets(layout, cells, groups, faults):
    components = layout["components"]
    pin_nets = {}
    for net, entry in layout["nets"].items():
        for instance, pin in entry["members"]:
            if is_spare(instance):
                pin_nets.setdefault((instance, pin), []).append(net)

    # Tie net of each spare pin, None where the pin must be open
    expected = {}
    for island, members in groups["islands"].items():
        tie_net = f"spare_{island}_lo"
        for role, name in members.items():
            master = cells.get(components[name]["master"])
            if not master:
                continue
            if role == TIE_ROLE:
                expected.update({(name, pin): tie_net if pin == TIE_PIN else None for pin in master["outputs"]})
            else:
                expected.update({(name, pin): tie_net for pin in master["inputs"]})
                expected.update({(name, pin): None for pin in master["outputs"]})
        if tie_net not in layout["nets"]:
            faults.append(f"island {island} has no net {tie_net}")
            continue
        if layout["nets"][tie_net]["use"] in ("CLOCK", "SCAN", "RESET"):
            faults.append(f"{tie_net} is a {layout['nets'][tie_net]['use']} net")
        for instance, pin in layout["nets"][tie_net]["members"]:
            if not is_spare(instance):
                faults.append(f"{tie_net} reaches {instance}/{pin}, which is no spare")

    for (instance, pin), want in sorted(expected.items()):
        nets = pin_nets.get((instance, pin), [])
        if want is None:
            for net in nets:
                faults.append(f"output {instance}/{pin} is on {net}, it must be open")
        elif not nets:
            kind = "tie output" if pin == TIE_PIN and instance.endswith(f"_{TIE_ROLE}") else "input"
            faults.append(f"{kind} {instance}/{pin} is open, not on {want}")
        else:
            for net in nets:
                if net != want:
                    faults.append(f"{instance}/{pin} is on {net}, not only on {want}")

    # Spare pins outside the LEF pins, and revision spares
    for (instance, pin), nets in sorted(pin_nets.items()):
        if (instance, pin) not in expected:
            for net in nets:
                faults.append(f"{instance}/{pin} is on {net}, it must be open")


def check_share(groups, plan, faults, figures):
    island_cells = sum(len(members) for members in groups["islands"].values())
    revision_cells = sum(len(names) for names in groups["revision"].values())
    spares = island_cells + revision_cells + len(groups["stray"])
    logic = len(groups["logic"])
    figures["spare_cells"] = f"{spares} ({island_cells} in islands, {revision_cells} revision)"
    figures["logic_cells"] = logic
    if not logic:
        faults.append("no logic cells read")
        return
    share = 100 * spares / logic
    figures["spare_share"] = f"{share:.2f} %"
    if not plan.share_low <= share <= plan.share_high:
        faults.append(f"spares are {share:.2f} % of the logic, outside {plan.share_low} to {plan.share_high} %")


def island_index(layout, cells, groups):
    points = []
    for island, members in groups["islands"].items():
        for name in members.values():
            component = layout["components"][name]
            if component["at"] and component["master"] in cells:
                points.append((*centre(component, cells), island, name))
    return Islands(points)


def logic_centres(layout, cells, groups, faults):
    centres = []
    unplaced = []
    for name in groups["logic"]:
        component = layout["components"][name]
        if not component["at"]:
            unplaced.append(name)
        elif component["master"] in cells and cells[component["master"]]["size"]:
            centres.append((name, *centre(component, cells)))
    if unplaced:
        faults.append(f"{len(unplaced)} logic cells have no place, such as {plain(unplaced[0])}")
    return centres


# Distances run from centre to centre, which overstates the gap to the edge
# of an island cell by well under a micron.
def check_reach(layout, cells, groups, plan, faults, figures):
    if not groups["islands"]:
        faults.append("no islands, so the distance of the logic to them is not measured")
        return
    index = island_index(layout, cells, groups)
    worst, worst_cell, beyond = 0.0, None, 0
    for name, x, y in logic_centres(layout, cells, groups, faults):
        distance, _ = index.nearest(x, y)
        if distance > plan.reach:
            beyond += 1
        if distance > worst:
            worst, worst_cell = distance, (name, x, y)
    if not worst_cell:
        faults.append("no logic cell could be measured")
        return
    name, x, y = worst_cell
    figures["largest_distance"] = f"{worst:.1f} um, {plain(name)} at ({x:.1f}, {y:.1f})"
    if beyond:
        faults.append(f"{beyond} logic cells lie over {plan.reach:.0f} um from an island, "
                      f"the farthest {plain(name)} at {worst:.1f} um")


def netlist_bits(netlist: Path) -> dict:
    """Bit of each tie in the revision module of a gate netlist, by local name."""
    text = netlist.read_text()
    match = re.search(r"^\s*module revision\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise LayoutError(f"{netlist} has no revision module")
    return {name: int(bit) for name, bit in REVISION_CELL.findall(match.group(1))}


def check_revision(layout, cells, groups, plan, netlist, faults, figures):
    components = layout["components"]
    spares = groups["revision"]
    if not plan.revision_bits:
        if spares:
            faults.append(f"{sum(map(len, spares.values()))} revision spares at a level without a revision byte")
        return

    ties = sorted((name for name, component in components.items()
                   if "u_revision" in plain(name) and REVISION_TIE.match(component["master"])), key=natural)
    if len(ties) != plan.revision_bits:
        faults.append(f"{len(ties)} tie cells in u_revision, {plan.revision_bits} expected")

    # Net of each tie, which must be its own
    tie_nets = {}
    tie_names = set(ties)
    for net, entry in layout["nets"].items():
        for instance, pin in entry["members"]:
            if instance in tie_names and pin in ("H", "L"):
                tie_nets.setdefault(instance, []).append(net)
    shared = {}
    for tie in ties:
        nets = tie_nets.get(tie, [])
        if len(nets) != 1:
            faults.append(f"revision tie {plain(tie)} is on {len(nets)} nets, 1 expected")
        for net in nets:
            shared.setdefault(net, []).append(tie)
    for net, owners in shared.items():
        if len(owners) > 1:
            faults.append(f"revision ties {', '.join(plain(t) for t in owners)} share {plain(net)}")

    # Bits by the wrapper's net names, else by the revision module of the
    # netlist, else by the order of the tie names. The flat layout keeps the
    # reader's net names, so the second is the usual one.
    def complete(found):
        return len(found) == len(ties) and sorted(found.values()) == list(range(plan.revision_bits))

    bits = {}
    for tie in ties:
        for net in tie_nets.get(tie, []):
            match = REVISION_NET.search(plain(net))
            if match:
                bits[tie] = int(match.group(1))
    figures["revision_pairing"] = "by net name"
    if not complete(bits) and netlist:
        try:
            local = netlist_bits(netlist)
        except (OSError, LayoutError) as error:
            faults.append(f"cannot read the revision bits: {error}")
            local = {}
        bits = {tie: local[plain(tie).rsplit("/", 1)[-1]] for tie in ties if plain(tie).rsplit("/", 1)[-1] in local}
        figures["revision_pairing"] = f"by the revision module of {netlist}"
    if not complete(bits):
        bits = {tie: bit for bit, tie in enumerate(ties)}
        figures["revision_pairing"] = "by order of the tie names"

    by_bit = {bit: tie for tie, bit in bits.items()}
    for bit in range(plan.revision_bits):
        tie = by_bit.get(bit)
        names = spares.get(bit, [])
        if len(names) != 1:
            faults.append(f"revision bit {bit} has {len(names)} spares, 1 expected")
        if not tie or not names:
            continue
        spare = components[names[0]]
        tie_master = components[tie]["master"]
        opposite = "LO" if REVISION_TIE.match(tie_master).group(1) == "HI" else "HI"
        if spare["master"] != f"TIE{opposite}x1{FLAVOUR}":
            faults.append(f"{names[0]} is {spare['master']} beside {tie_master}, TIE{opposite}x1{FLAVOUR} expected")
        if spare["status"] != "FIXED":
            faults.append(f"{names[0]} is {spare['status']}, not FIXED")
        distance = math.inf
        if spare["at"] and components[tie]["at"] and spare["master"] in cells and tie_master in cells:
            (sx, sy), (tx, ty) = centre(spare, cells), centre(components[tie], cells)
            distance = math.hypot(sx - tx, sy - ty)
        if distance > REVISION_REACH:
            faults.append(f"{names[0]} stands {distance:.2f} um from {plain(tie)}, over {REVISION_REACH} um")
        net = tie_nets.get(tie, ["-"])[0]
        figures[f"revision_bit_{bit}"] = (f"{plain(tie)} {tie_master.split('_')[0]} on {plain(net)}, "
                                          f"{names[0]} at {distance:.2f} um")
    for bit in sorted(set(spares) - set(range(plan.revision_bits))):
        faults.append(f"{', '.join(spares[bit])} names bit {bit}, outside the revision byte")


def check_level(def_file: Path, level: str, platform: Path, faults: list, figures: dict, netlist: Path = None):
    """Appends the faults and figures of the spare cells of a placed DEF. The
    netlist, where given, names the bit of each revision tie."""
    plan = PLANS[level]
    try:
        cells = read_cells(platform / "lef")
        layout = read_layout(def_file)
    except (OSError, LayoutError) as error:
        faults.append(f"cannot read the layout: {error}")
        return

    groups = sort_components(layout, cells, faults)
    check_islands(layout, cells, groups, plan, faults, figures)
    check_share(groups, plan, faults, figures)
    check_reach(layout, cells, groups, plan, faults, figures)
    check_revision(layout, cells, groups, plan, netlist, faults, figures)
    check_nets(layout, cells, groups, faults)


# ----------------------------------------------------------------------------
# Damaged copies
# ----------------------------------------------------------------------------
def edit_section(text: str, name: str, edit) -> str:
    match = re.search(rf"^(\s*{name} )(\d+)( ;)(.*?)(^\s*END {name}\b)", text, re.S | re.M)
    if not match:
        raise LayoutError(f"no {name} section")
    body, removed = edit(match.group(4))
    header = f"{match.group(1)}{int(match.group(2)) - removed}{match.group(3)}"
    return text[:match.start()] + header + body + text[match.start(5):]


def weakest_island(layout, cells, groups) -> str:
    """Grid island whose loss leaves a logic cell farthest from the rest."""
    index = island_index(layout, cells, groups)
    worst = {}
    for name, x, y in logic_centres(layout, cells, groups, []):
        _, found = index.nearest(x, y)
        if found and found[0].startswith("g"):
            distance, _ = index.nearest(x, y, skip=found[0])
            worst[found[0]] = max(worst.get(found[0], 0.0), distance)
    if not worst:
        raise LayoutError("no grid island is nearest to any logic cell")
    island = max(worst, key=worst.get)
    print(f"check_spares: without {island} the farthest cell of its area is {worst[island]:.1f} um from an island")
    return island


def remove_island(text: str, island: str) -> str:
    removed = {}

    def cut(name, pattern):
        def edit(body):
            body, count = re.subn(pattern, "", body, flags=re.M)
            removed[name] = count
            return body, count
        return edit

    text = edit_section(text, "COMPONENTS", cut("cells", rf"^[ \t]*- spare_{island}_\S+ [^;]*;[ \t]*\n"))
    text = edit_section(text, "NETS", cut("nets", rf"^[ \t]*- spare_{island}_lo\s[^;]*;[ \t]*\n"))
    if not removed["cells"] or not removed["nets"]:
        raise LayoutError(f"island {island} has {removed['cells']} cells and {removed['nets']} tie nets to remove")
    return text


def open_input(text: str, target: str) -> str:
    instance, pin = target.split("/")
    island = ISLAND_CELL.match(instance)
    if not island:
        raise LayoutError(f"{instance} is no island cell")
    tie_net = f"spare_{island.group(1)}_lo"

    def nets(body):
        statement = re.search(rf"^[ \t]*- {tie_net}\s[^;]*;", body, re.M)
        if not statement:
            raise LayoutError(f"no net {tie_net}")
        cut, count = re.subn(rf"\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\)\s*", "", statement.group(0))
        if count != 1:
            raise LayoutError(f"{target} is not on {tie_net}")
        return body[:statement.start()] + cut + body[statement.end():], 0

    return edit_section(text, "NETS", nets)


def damage(def_file: Path, platform: Path, kind: str, target: str, out: Path):
    text = def_file.read_text()
    if kind == "island":
        if not target:
            cells = read_cells(platform / "lef")
            layout = read_layout(def_file)
            target = weakest_island(layout, cells, sort_components(layout, cells, []))
        out.write_text(remove_island(text, target))
        print(f"check_spares: {out} has no island {target}")
    else:
        out.write_text(open_input(text, target))
        print(f"check_spares: {out} has {target} off its tie")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main() -> int:
    parser = argparse.ArgumentParser(description="Hold a placed level to its spare-cell plan.")
    parser.add_argument("--level", choices=sorted(PLANS), required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="placed DEF")
    parser.add_argument("--platform", type=Path, default=Path("build/platform/asap7"),
                        help="platform copy with the cell LEFs in lef/")
    parser.add_argument("--netlist", type=Path, help="gate netlist whose revision module names each tie's bit")
    parser.add_argument("--damage", choices=("island", "input"),
                        help="write a copy without a grid island, or with an island input off its tie, to --out")
    parser.add_argument("--island", help="grid island to remove (default the one whose loss leaves the widest gap)")
    parser.add_argument("--input", help="island input to take off its tie, as INSTANCE/PIN")
    parser.add_argument("--out", type=Path, help="damaged copy")
    args = parser.parse_args()

    if not args.def_file.is_file():
        print(f"check_spares: {args.def_file} does not exist", file=sys.stderr)
        return 1
    if args.damage:
        target = args.island if args.damage == "island" else args.input
        if not args.out or (args.damage == "input" and not target):
            parser.error("--damage needs --out, and --input for an input")
        try:
            damage(args.def_file, args.platform, args.damage, target, args.out)
        except (OSError, LayoutError) as error:
            print(f"check_spares: cannot write the copy: {error}", file=sys.stderr)
            return 1
        return 0

    faults, figures = [], {}
    check_level(args.def_file, args.level, args.platform, faults, figures, args.netlist)
    for name, value in figures.items():
        print(f"check_spares: {name:<20} {value}")
    for fault in faults[:100]:
        print(f"check_spares: FAIL {fault}")
    if len(faults) > 100:
        print(f"check_spares: FAIL and {len(faults) - 100} more")
    print(f"check_spares: {args.def_file}: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
