#!/usr/bin/env python3
# ============================================================================
# check_spares.py  Holds a placed level to its spare-cell plan
# ============================================================================

import argparse
import csv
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
CLOCK_PIN      = "CLK"
CLOCK_NET      = "fabric_clk"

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
PORT      = re.compile(r"- (\S+)(?:.*?\+ DIRECTION (\w+))?")
BUCKET    = 10.0
SCAN_PIN  = re.compile(r"SI|SE|scan_(?:in|out|en)(?:\[\d+\])?")


def is_spare(name: str) -> bool:
    return bool(SPARE.match(name))


class LayoutError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF reading
# ----------------------------------------------------------------------------
def read_cells(lef_dir: Path, extra=()) -> dict:
    """Size and signal pins of every macro: name -> {size, inputs, outputs}."""
    files = sorted(lef_dir.glob("*.lef"))
    if not files:
        raise LayoutError(f"no LEF files in {lef_dir}")
    for lef in extra:
        if not Path(lef).is_file():
            raise LayoutError(f"no LEF file {lef}")
    cells = {}
    for lef in files + [Path(lef) for lef in extra]:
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


def read_layout(path: Path, ports: bool = False) -> dict:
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

    # Direction of each port, which drives or loads the nets it is on
    directions = {}
    if ports and re.search(r"^\s*PINS \d+ ;", text, re.M):
        for item in section(text, "PINS"):
            match = PORT.match(item)
            if not match:
                raise LayoutError(f"cannot read pin '{item[:100]}'")
            directions[match.group(1)] = match.group(2)
    return {"components": components, "nets": nets, "ports": directions}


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
# Change record
# ----------------------------------------------------------------------------
Change = namedtuple("Change", "instance cell island role rtl_name tied_pins replaces")
CHANGE_ROLES = ("register", "gate", "revision")


def read_record(path: Path) -> dict:
    """Rows of a change record by spare: instance -> Change."""
    record = {}
    with path.open(newline="") as stream:
        reader = csv.DictReader(stream)
        missing = [column for column in Change._fields if column not in (reader.fieldnames or [])]
        if missing:
            raise LayoutError(f"{path} has no column {', '.join(missing)}")
        for row in reader:
            line = reader.line_num
            if None in row or None in row.values():
                raise LayoutError(f"{path}, line {line}: too {'many' if None in row else 'few'} fields")
            values = {column: row[column].strip() for column in Change._fields}
            values["tied_pins"] = tuple(values["tied_pins"].split())
            change = Change(**values)
            if not change.instance:
                raise LayoutError(f"{path}, line {line}: no instance")
            if change.role not in CHANGE_ROLES:
                raise LayoutError(f"{path}, line {line}: role '{change.role}' is none of {', '.join(CHANGE_ROLES)}")
            if change.instance in record:
                raise LayoutError(f"{path}, line {line}: {change.instance} is listed twice")
            record[change.instance] = change
    if not record:
        raise LayoutError(f"{path} lists no spare")
    return record


def check_record(layout, cells, record, faults, figures):
    components = layout["components"]
    taken = {}
    for name, change in record.items():
        component = components.get(name)
        if component is None:
            faults.append(f"{name} of the change record is not in the layout")
            continue
        if component["master"] != change.cell:
            faults.append(f"{name} is {component['master']}, the change record has {change.cell}")

        island = ISLAND_CELL.match(name)
        revision = REVISION_SPARE.match(name)
        if change.role == "revision":
            if not revision:
                faults.append(f"{name} is a revision row of the change record but no revision spare")
            elif change.island != f"rev{revision.group(1)}":
                faults.append(f"{name} is given island {change.island}, rev{revision.group(1)} expected")
            if not change.replaces:
                faults.append(f"{name} is a revision row that names no tie it replaces")
        else:
            if not island or island.group(2) not in ROLES:
                faults.append(f"{name} of the change record is no island cell")
            else:
                if change.island != island.group(1):
                    faults.append(f"{name} is given island {change.island}, {island.group(1)} expected")
                flop = ROLES[island.group(2)].startswith("SDF")
                if flop != (change.role == "register"):
                    faults.append(f"{name} is {'a' if flop else 'no'} flop, but the change record takes it as "
                                  f"a {change.role}")
                taken.setdefault(island.group(1), []).append(name)
            if change.replaces:
                faults.append(f"{name} replaces {change.replaces}, which only a revision row can")

        master = cells.get(component["master"])
        unknown = [pin for pin in change.tied_pins if master and pin not in master["inputs"]]
        if unknown:
            faults.append(f"{name} has no input {', '.join(unknown)} of the change record's tied pins")
        if change.role == "register" and CLOCK_PIN in change.tied_pins:
            faults.append(f"{name} is a register whose {CLOCK_PIN} the change record keeps tied")

    islands = sorted(taken.items(), key=lambda item: natural(item[0]))
    figures["taken_spares"] = (f"{sum(map(len, taken.values()))} ("
                               + ", ".join(f"{island} {len(names)}" for island, names in islands) + ")"
                               if taken else "none")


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


def spare_pins(layout) -> dict:
    """Nets of every pin of a spare, by (instance, pin)."""
    if "spare_pins" not in layout:
        pins = {}
        for net, entry in layout["nets"].items():
            for instance, pin in entry["members"]:
                if is_spare(instance):
                    pins.setdefault((instance, pin), []).append(net)
        layout["spare_pins"] = pins
    return layout["spare_pins"]


def ends(layout, cells, net):
    """Driving and loading pins of a net, by LEF and port direction."""
    drivers, loads = [], []
    for instance, pin in layout["nets"][net]["members"]:
        if instance == "PIN":
            direction = layout["ports"].get(pin)
            drive, load = direction in ("INPUT", "INOUT"), direction in ("OUTPUT", "INOUT")
        else:
            component = layout["components"].get(instance)
            master = cells.get(component["master"]) if component else None
            drive = bool(master) and pin in master["outputs"]
            load = bool(master) and pin in master["inputs"]
        if drive:
            drivers.append((instance, pin))
        if load:
            loads.append((instance, pin))
    return drivers, loads


def is_scan_net(layout, net) -> bool:
    entry = layout["nets"][net]
    if entry["use"] == "SCAN":
        return True
    return any(SCAN_PIN.fullmatch(pin) and (instance == "PIN" or not is_spare(instance))
               for instance, pin in entry["members"])


def check_nets(layout, cells, groups, faults, record=None):
    components = layout["components"]
    pin_nets = spare_pins(layout)

    # Tie net of each spare pin, None where the pin must be open
    expected = {}
    tie_nets = {}
    for island, members in groups["islands"].items():
        tie_net = f"spare_{island}_lo"
        for role, name in members.items():
            tie_nets[name] = tie_net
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

    # Every way in which a spare differs from an untouched one
    changes = []
    for (instance, pin), want in sorted(expected.items()):
        nets = pin_nets.get((instance, pin), [])
        if want is None:
            for net in nets:
                changes.append((instance, f"output {instance}/{pin} is on {net}, it must be open"))
        elif not nets:
            kind = "tie output" if pin == TIE_PIN and instance.endswith(f"_{TIE_ROLE}") else "input"
            changes.append((instance, f"{kind} {instance}/{pin} is open, not on {want}"))
        else:
            for net in nets:
                if net != want:
                    changes.append((instance, f"{instance}/{pin} is on {net}, not only on {want}"))

    # Spare pins outside the LEF pins, and revision spares
    for (instance, pin), nets in sorted(pin_nets.items()):
        if (instance, pin) not in expected:
            for net in nets:
                changes.append((instance, f"{instance}/{pin} is on {net}, it must be open"))

    record = record or {}
    faults.extend(text for instance, text in changes if instance not in record)
    if not record:
        return
    changed = {instance for instance, _ in changes}
    for instance in sorted(changed - set(record), key=natural):
        faults.append(f"{instance} no longer looks untouched and is not in the change record")
    for name, change in record.items():
        if name not in components:
            continue
        if name not in changed:
            faults.append(f"{name} is in the change record but still looks untouched")
        elif change.role != "revision" and name in tie_nets:
            check_taken(layout, cells, name, change, tie_nets[name], faults)


# ----------------------------------------------------------------------------
# Start layout of a metal-only change
# ----------------------------------------------------------------------------
def check_start(layout, start, cells, record, faults, figures):
    """Holds every spare and every replaced tie to its master and place in
    the start, and each moved revision bit's net to its start loads."""
    components, before = layout["components"], start["components"]
    by_plain = {plain(name): name for name in components}
    start_plain = {plain(name): name for name in before}
    replaced = {change.replaces for change in record.values() if change.role == "revision" and change.replaces}
    held = sorted({plain(name) for name in list(components) + list(before) if is_spare(name)} | replaced,
                  key=natural)
    for name in held:
        now, then = components.get(by_plain.get(name)), before.get(start_plain.get(name))
        if then is None:
            faults.append(f"{name} is not in the start layout")
        elif now is None:
            faults.append(f"{name} of the start layout is gone")
        elif now["master"] != then["master"]:
            faults.append(f"{name} is {now['master']}, {then['master']} in the start layout")
        elif (now["status"], now["at"], now["orient"]) != (then["status"], then["at"], then["orient"]):
            faults.append(f"{name} is {now['status']} at {now['at']} {now['orient']}, "
                          f"{then['status']} at {then['at']} {then['orient']} in the start layout")
    for tie in sorted(replaced):
        component = components.get(by_plain.get(tie))
        if component and component["status"] not in ("PLACED", "FIXED"):
            faults.append(f"replaced tie {tie} is {component['status']}")
    figures["start_places"] = f"{len(held)} spares and replaced ties held to the start layout"

    # Nets of the moved revision bits
    for name, change in sorted(record.items()):
        if change.role != "revision" or change.replaces not in start_plain or name not in components:
            continue
        tie = start_plain[change.replaces]
        outputs = cells.get(before[tie]["master"], {}).get("outputs", [])
        nets = [net for net, entry in start["nets"].items()
                for instance, pin in entry["members"] if instance == tie and pin in outputs]
        if len(nets) != 1:
            faults.append(f"{change.replaces} is on {len(nets)} nets in the start layout, 1 expected")
            continue
        net = nets[0]
        if net not in layout["nets"]:
            faults.append(f"net {plain(net)} of {change.replaces} in the start layout is gone")
            continue
        drivers, loads = ends(layout, cells, net)
        expected = [(name, pin) for pin in cells.get(components[name]["master"], {}).get("outputs", [])]
        if drivers != expected:
            named = ", ".join(f"{plain(instance)}/{pin}" for instance, pin in drivers) or "nothing"
            faults.append(f"{plain(net)} is driven by {named}, {name} alone expected")
        start_loads = {(plain(instance), pin) for instance, pin in start["nets"][net]["members"]
                       if instance != tie}
        now_loads = {(plain(instance), pin) for instance, pin in layout["nets"][net]["members"]
                     if instance != name}
        if start_loads != now_loads:
            gained, lost = sorted(now_loads - start_loads), sorted(start_loads - now_loads)
            faults.append(f"{plain(net)} gains {len(gained)} and loses {len(lost)} pins besides its driver, "
                          f"such as {'/'.join((gained or lost)[0])}")
        figures["revision_net"] = f"{plain(net)} from {name} in place of {change.replaces}, loads {len(loads)}"


def check_taken(layout, cells, name, change, tie_net, faults):
    pin_nets = spare_pins(layout)
    master = cells.get(layout["components"][name]["master"])
    if not master:
        return
    for pin in master["inputs"]:
        nets = pin_nets.get((name, pin), [])
        if pin in change.tied_pins:
            if nets != [tie_net]:
                faults.append(f"{name}/{pin} is on {', '.join(map(plain, nets)) or 'no net'}, "
                              f"the change record keeps it on {tie_net}")
            continue
        if not nets:
            faults.append(f"input {name}/{pin} of a taken spare is open")
        for net in nets:
            if net == tie_net:
                faults.append(f"input {name}/{pin} is still on {tie_net}, the change record takes it off")
            elif not ends(layout, cells, net)[0]:
                faults.append(f"input {name}/{pin} is on {plain(net)}, which has no driver")
    for pin in master["outputs"]:
        nets = pin_nets.get((name, pin), [])
        if tie_net in nets:
            faults.append(f"output {name}/{pin} is on {tie_net}")
        elif not any(ends(layout, cells, net)[1] for net in nets):
            faults.append(f"output {name}/{pin} of a taken spare drives no load")

    if change.role != "register" or CLOCK_PIN not in master["inputs"]:
        return
    clock = pin_nets.get((name, CLOCK_PIN), [])
    if not any(CLOCK_NET in net for net in clock):
        faults.append(f"{name}/{CLOCK_PIN} is on {', '.join(map(plain, clock)) or 'no net'}, "
                      f"not on a {CLOCK_NET} clock net")
    for pin in master["inputs"] + master["outputs"]:
        if pin in change.tied_pins:
            continue
        for net in pin_nets.get((name, pin), []):
            if is_scan_net(layout, net):
                faults.append(f"{name}/{pin} is on {plain(net)}, a scan chain net")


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


def check_revision(layout, cells, groups, plan, netlist, faults, figures, record=None):
    components = layout["components"]
    spares = groups["revision"]
    moved = {change.replaces: change for change in (record or {}).values() if change.role == "revision"}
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
    # A tie whose bit the change record moves to its spare must be open
    shared = {}
    for tie in ties:
        nets = tie_nets.get(tie, [])
        if plain(tie) in moved:
            for net in nets:
                faults.append(f"revision tie {plain(tie)} is on {plain(net)}, but "
                              f"{moved[plain(tie)].instance} takes its bit")
            continue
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
    moves = []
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
        change = (record or {}).get(names[0])
        if change is None or change.role != "revision":
            net = tie_nets.get(tie, ["-"])[0]
            figures[f"revision_bit_{bit}"] = (f"{plain(tie)} {tie_master.split('_')[0]} on {plain(net)}, "
                                              f"{names[0]} at {distance:.2f} um")
            continue

        # Bit moved to its spare
        if change.replaces != plain(tie):
            faults.append(f"{names[0]} replaces {change.replaces} in the change record, but stands beside "
                          f"{plain(tie)}, the tie of bit {bit}")
        outputs = cells[spare["master"]]["outputs"] if spare["master"] in cells else []
        nets = [net for pin in outputs for net in spare_pins(layout).get((names[0], pin), [])]
        if not any(ends(layout, cells, net)[1] for net in nets):
            faults.append(f"{names[0]} takes bit {bit} from {plain(tie)} but drives no load")
        moves.append(f"bit {bit} from {plain(tie)} to {names[0]}")
        figures[f"revision_bit_{bit}"] = (f"{names[0]} {spare['master'].split('_')[0]} on "
                                          f"{', '.join(map(plain, nets)) or '-'}, moved from {plain(tie)} "
                                          f"at {distance:.2f} um")
    for bit in sorted(set(spares) - set(range(plan.revision_bits))):
        faults.append(f"{', '.join(spares[bit])} names bit {bit}, outside the revision byte")
    for tie in sorted(set(moved) - {plain(tie) for tie in ties}):
        faults.append(f"{moved[tie].instance} replaces {tie}, which is no revision tie")
    if record is not None:
        figures["revision_moves"] = "; ".join(moves) or "none"


def check_level(def_file: Path, level: str, platform: Path, faults: list, figures: dict, netlist: Path = None,
                record_file: Path = None, block_lefs=(), start_file: Path = None):
    """Appends the faults and figures of the spare cells of a placed DEF. The
    netlist, where given, names the bit of each revision tie. A change record
    lists the spares that a metal-only change has taken from the start
    layout; block LEFs give the pin directions of hardened blocks for its
    driver and load checks."""
    plan = PLANS[level]
    try:
        cells = read_cells(platform / "lef", block_lefs)
        layout = read_layout(def_file, ports=record_file is not None)
    except (OSError, LayoutError) as error:
        faults.append(f"cannot read the layout: {error}")
        return
    try:
        record = read_record(record_file) if record_file else None
    except (OSError, LayoutError) as error:
        faults.append(f"cannot read the change record: {error}")
        return
    try:
        start = read_layout(start_file) if start_file else None
    except (OSError, LayoutError) as error:
        faults.append(f"cannot read the start layout: {error}")
        return

    groups = sort_components(layout, cells, faults)
    check_islands(layout, cells, groups, plan, faults, figures)
    check_share(groups, plan, faults, figures)
    check_reach(layout, cells, groups, plan, faults, figures)
    if record is not None:
        check_record(layout, cells, record, faults, figures)
    check_revision(layout, cells, groups, plan, netlist, faults, figures, record)
    check_nets(layout, cells, groups, faults, record)
    if start is not None:
        check_start(layout, start, cells, record, faults, figures)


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
    parser.add_argument("--change-record", type=Path,
                        help="CSV of the spares that a metal-only change of the top has taken")
    parser.add_argument("--start", type=Path, help="layout that the change started from, with the change record")
    parser.add_argument("--block-lef", type=Path, action="append", default=[],
                        help="abstract of a hardened block, for the pin directions on the taken spares' nets")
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

    if args.change_record and args.level != "top":
        parser.error("a change record is read at the top only")
    if bool(args.change_record) != bool(args.start):
        parser.error("a change record and its start layout go together")
    faults, figures = [], {}
    check_level(args.def_file, args.level, args.platform, faults, figures, args.netlist,
                args.change_record, args.block_lef, args.start)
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
