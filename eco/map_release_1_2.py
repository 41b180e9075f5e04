#!/usr/bin/env python3
# ============================================================================
# map_release_1_2.py  Release 1.2 change mapped onto spare islands
# ============================================================================

import argparse
import csv
import itertools
import math
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Spare kinds
# ----------------------------------------------------------------------------
# Kind: master, input pins in order, logic of the output. The flop is taken
# as the value it will hold, which is all a change of one register needs.
KINDS = {
    "tielo": ("TIELOx1", (), None),
    "tiehi": ("TIEHIx1", (), None),
    "sdf":   ("SDFHx1",  ("D",), lambda d: d),
    "inv":   ("INVx2",   ("A",), lambda a: not a),
    "buf":   ("BUFx2",   ("A",), lambda a: a),
    "nand2": ("NAND2x1", ("A", "B"), lambda a, b: not (a and b)),
    "nor2":  ("NOR2x1",  ("A", "B"), lambda a, b: not (a or b)),
    "nand3": ("NAND3x1", ("A", "B", "C"), lambda a, b, c: not (a and b and c)),
    "nor3":  ("NOR3x1",  ("A", "B", "C"), lambda a, b, c: not (a or b or c)),
    "and4":  ("AND4x1",  ("A", "B", "C", "D"), lambda a, b, c, d: a and b and c and d),
    "aoi22": ("AOI22x1", ("A1", "A2", "B1", "B2"), lambda a1, a2, b1, b2: not ((a1 and a2) or (b1 and b2))),
    "oai22": ("OAI22x1", ("A1", "A2", "B1", "B2"), lambda a1, a2, b1, b2: not ((a1 or a2) and (b1 or b2))),
    "ao21":  ("AO21x1",  ("A1", "A2", "B"), lambda a1, a2, b: (a1 and a2) or b),
    "oa21":  ("OA21x2",  ("A1", "A2", "B"), lambda a1, a2, b: (a1 or a2) and b),
    "xor2":  ("XOR2x1",  ("A", "B"), lambda a, b: a != b),
    "and2":  ("AND2x2",  ("A", "B"), lambda a, b: a and b),
    "or2":   ("OR2x2",   ("A", "B"), lambda a, b: a or b),
}
MASTER_SUFFIX = "_ASAP7_75t_L"
SPARE_NAME    = re.compile(r"^spare_([gch]\d+)_([a-z0-9]+)$")
OUTPUT_PINS   = {"Y", "QN", "H", "L"}

# ----------------------------------------------------------------------------
# Functions of the change and their builds
# ----------------------------------------------------------------------------
# Inputs of a function are a, b, c... in the order of the cell's pins. A
# build lists its gates in order, each with its kind and inputs: a function
# input, an earlier gate (#0), or a tie (0 or 1). The last gate drives the
# output. Builds are tried in the order given, in the nearest island first.
FUNCTIONS = {
    "DFF":   lambda d: d,
    "AND2":  lambda a, b: a and b,
    "AND4":  lambda a, b, c, d: a and b and c and d,
    "AND5":  lambda a, b, c, d, e: a and b and c and d and e,
    "NOR2":  lambda a, b: not (a or b),
    "NOR3":  lambda a, b, c: not (a or b or c),
    "OR2":   lambda a, b: a or b,
    "OAI21": lambda a, b, c: not ((a or b) and c),
    "AO31":  lambda a, b, c, d: (a and b and c) or d,
    "OA31":  lambda a, b, c, d: (a or b or c) and d,
}

BUILDS = {
    "DFF": [
        [("sdf", "a")],
    ],
    "AND2": [
        [("and2", "ab")],
        [("nand2", "ab"), ("inv", "#0")],
        [("and4", "ab11")],
        [("inv", "a"), ("inv", "b"), ("nor2", "#0#1")],
    ],
    "AND4": [
        [("and4", "abcd")],
        [("nand2", "ab"), ("nand2", "cd"), ("nor2", "#0#1")],
        [("nand3", "abc"), ("inv", "d"), ("nor2", "#0#1")],
    ],
    "AND5": [
        [("and4", "abcd"), ("and2", "#0e")],
        [("nand3", "abc"), ("nand2", "de"), ("nor2", "#0#1")],
        [("and4", "abcd"), ("nand2", "#0e"), ("inv", "#1")],
        [("nand2", "ab"), ("nand2", "cd"), ("inv", "e"), ("nor3", "#0#1#2")],
    ],
    "NOR2": [
        [("nor2", "ab")],
        [("nor3", "ab0")],
        [("or2", "ab"), ("inv", "#0")],
        [("oai22", "ab11")],
    ],
    "NOR3": [
        [("nor3", "abc")],
        [("or2", "ab"), ("nor2", "#0c")],
        [("nor2", "ab"), ("inv", "c"), ("and2", "#0#1")],
    ],
    "OR2": [
        [("or2", "ab")],
        [("nor2", "ab"), ("inv", "#0")],
        [("inv", "a"), ("inv", "b"), ("nand2", "#0#1")],
    ],
    "OAI21": [
        [("oai22", "abc0")],
        [("oa21", "abc"), ("inv", "#0")],
        [("or2", "ab"), ("nand2", "#0c")],
    ],
    "AO31": [
        [("and2", "ab"), ("ao21", "#0cd")],
        [("nand3", "abc"), ("inv", "d"), ("nand2", "#0#1")],
        [("and4", "abc1"), ("or2", "#0d")],
    ],
    "OA31": [
        [("or2", "ab"), ("oa21", "#0cd")],
        [("nor3", "abc"), ("inv", "d"), ("nor2", "#0#1")],
    ],
}


def gate_inputs(text):
    """Inputs of a build's gate: single letters, digits and #N references."""
    return re.findall(r"#\d+|[a-z01]", text)


def evaluate(build, values):
    outputs = []
    for kind, text in build:
        function = KINDS[kind][2]
        inputs = []
        for item in gate_inputs(text):
            if item.startswith("#"):
                inputs.append(outputs[int(item[1:])])
            elif item in "01":
                inputs.append(item == "1")
            else:
                inputs.append(values[ord(item) - ord("a")])
        outputs.append(function(*inputs))
    return outputs[-1]


def check_builds():
    """Every build equals its function over the whole truth table."""
    faults = []
    for name, builds in BUILDS.items():
        function = FUNCTIONS[name]
        width = function.__code__.co_argcount
        for number, build in enumerate(builds):
            wrong = [f"{kind} {text}" for kind, text in build if len(gate_inputs(text)) != len(KINDS[kind][1])]
            if wrong:
                faults.append(f"{name} build {number}: wrong input count at {wrong[0]}")
                continue
            for values in itertools.product((False, True), repeat=width):
                if bool(evaluate(build, values)) != bool(function(*values)):
                    faults.append(f"{name} build {number} differs at inputs {[int(v) for v in values]}")
                    break
    return faults


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def read_lef(paths):
    """Size and pin names of every macro."""
    macros = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": set()}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                macros[name]["pins"].add(words[1])
    return macros


def read_def(path):
    """Components (master, x, y in um) and the pins of every net."""
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise ValueError(f"{path}: no UNITS statement")
    scale = float(units.group(1))

    def section(name):
        match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END {name}", text, re.M | re.S)
        if not match:
            raise ValueError(f"{path}: no {name} section")
        return [" ".join(s.split()) for s in match.group(1).split(";") if s.strip()]

    components = {}
    for statement in section("COMPONENTS"):
        match = re.match(r"^- (\S+) (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if not match:
            raise ValueError(f"{path}: unparsed component: {statement[:80]}")
        if not place:
            raise ValueError(f"{path}: component {match.group(1)} is not placed")
        components[match.group(1).replace("\\", "")] = (match.group(2), int(place.group(1)) / scale,
                                                         int(place.group(2)) / scale)

    nets = {}
    for statement in section("NETS"):
        match = re.match(r"^- (\S+)", statement)
        if not match:
            raise ValueError(f"{path}: unparsed net: {statement[:80]}")
        body = statement.split(" + ")[0]
        nets[match.group(1).replace("\\", "")] = [(c.replace("\\", ""), p) for c, p in
                                                  re.findall(r"\( (\S+) (\S+) \)", body)]
    return components, nets


class Layout:
    def __init__(self, def_path, lefs, prefix):
        self.macros = read_lef(lefs)
        self.components, self.nets = read_def(def_path)
        self.pin_net = {}
        self.component_pins = {}
        self.port_net = {}
        for net, pins in self.nets.items():
            for component, pin in pins:
                if component == "PIN":
                    self.port_net[pin] = net
                else:
                    self.pin_net[(component, pin)] = net
                    self.component_pins.setdefault(component, []).append((pin, net))
        self.registers = {}
        for name, (master, _, _) in self.components.items():
            if name.startswith(prefix) and "CLK" in self.macro(master)["pins"]:
                self.registers[re.sub(r"\$.*$", "", name[len(prefix):])] = name

    def macro(self, master):
        if master not in self.macros or self.macros[master]["size"] is None:
            raise ValueError(f"no LEF size for {master}")
        return self.macros[master]

    def centre(self, name):
        master, x, y = self.components[name]
        width, height = self.macro(master)["size"]
        return (x + width / 2, y + height / 2)

    def driver(self, net):
        for component, pin in self.nets.get(net, []):
            if component != "PIN" and pin in OUTPUT_PINS:
                return component
        return None

    def port_source(self, port):
        """Cell that drives an output port, past the buffers that repair placed."""
        net = self.port_net.get(port)
        if net is None:
            raise ValueError(f"no net on port {port}")
        for _ in range(64):
            driver = self.driver(net)
            if driver is None:
                raise ValueError(f"no cell drives port {port}")
            if not re.match(r"^(BUF|HB)", self.components[driver][0]):
                return driver
            net = self.pin_net.get((driver, "A"))
        raise ValueError(f"port {port}: buffer chain too long")

    def islands(self):
        """Free spares by island and kind. A spare is free while every pin it
        has on a net is on the island's tie net and its output is open."""
        islands = {}
        for name, (master, _, _) in self.components.items():
            match = SPARE_NAME.match(name)
            if not match:
                continue
            island, role = match.groups()
            kind = role if role in KINDS else role[:-1]
            if kind not in KINDS:
                raise ValueError(f"{name}: unknown spare role {role}")
            if master != KINDS[kind][0] + MASTER_SUFFIX:
                raise ValueError(f"{name} is {master}, {KINDS[kind][0]}{MASTER_SUFFIX} expected")
            tie = f"spare_{island}_lo"
            pins = self.component_pins.get(name, [])
            free = kind != "tielo" and all(net == tie and pin not in OUTPUT_PINS for pin, net in pins)
            islands.setdefault(island, {"kinds": {}, "members": [], "high": None})
            islands[island]["members"].append(name)
            if free:
                islands[island]["kinds"].setdefault(kind, []).append(name)
        for island, content in islands.items():
            content["kinds"] = {kind: sorted(names) for kind, names in content["kinds"].items()}
            content["centre"] = mean([self.centre(name) for name in content["members"]])
        return islands


# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------
def read_cells(path):
    cells = []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            if set(row) != {"cell", "master", "function", "inputs"} or None in row.values():
                raise ValueError(f"{path}: unparsed row {row}")
            if row["function"] not in FUNCTIONS:
                raise ValueError(f"{path}: {row['cell']} has function {row['function']}, which no build makes")
            inputs = []
            for item in row["inputs"].split():
                match = re.match(r"^(\w+)=(reg|cell|port|in):(\S+)$", item)
                if not match:
                    raise ValueError(f"{path}: {row['cell']}: unparsed input {item}")
                inputs.append(match.groups())
            width = FUNCTIONS[row["function"]].__code__.co_argcount
            if len(inputs) != width:
                raise ValueError(f"{path}: {row['cell']} has {len(inputs)} inputs, {row['function']} takes {width}")
            cells.append({"name": row["cell"], "master": row["master"], "function": row["function"],
                          "inputs": inputs})
    if not cells:
        raise ValueError(f"{path}: no cells")
    return cells


def host_points(cells, layout):
    """Each cell's point: the mean of the registers and port drivers that it
    reads, or for a cell fed only by the change, the mean of its inputs'
    points. Input ports are left out, since their buffer trees span the die."""
    names = {cell["name"] for cell in cells}
    for cell in cells:
        for _, source, name in cell["inputs"]:
            if source == "cell" and name not in names:
                raise ValueError(f"{cell['name']} reads {name}, which is no cell of the change")
    points = {}
    for cell in cells:
        anchors = []
        for _, source, name in cell["inputs"]:
            if source == "reg":
                if name not in layout.registers:
                    raise ValueError(f"register {name} of {cell['name']} is not in the layout")
                anchors.append(layout.centre(layout.registers[name]))
            elif source == "port":
                anchors.append(layout.centre(layout.port_source(name)))
        if anchors:
            points[cell["name"]] = mean(anchors)
    while len(points) < len(cells):
        found = False
        for cell in cells:
            if cell["name"] in points:
                continue
            known = [points[name] for _, source, name in cell["inputs"] if source == "cell" and name in points]
            if known:
                points[cell["name"]] = mean(known)
                found = True
        if not found:
            raise ValueError("some cells of the change are fed by nothing in the layout")
    return points


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def uses_high(build):
    return any("1" in gate_inputs(text) for _, text in build)


def fits(build, content):
    needed = {}
    for kind, _ in build:
        needed[kind] = needed.get(kind, 0) + 1
    if uses_high(build) and content["high"] is None:
        needed["tiehi"] = needed.get("tiehi", 0) + 1
    return all(len(content["kinds"].get(kind, [])) >= count for kind, count in needed.items())


def take(build, content):
    """Spares of one island for a build, each with its tied pins. The
    island's tiehi is taken once and then serves every input tied high."""
    used = []
    for kind, text in build:
        name = content["kinds"][kind].pop(0)
        ties = [f"{pin} {'high' if item == '1' else 'low'}"
                for pin, item in zip(KINDS[kind][1], gate_inputs(text)) if item in "01"]
        used.append((name, ties))
    if uses_high(build) and content["high"] is None:
        content["high"] = content["kinds"]["tiehi"].pop(0)
        used.append((content["high"], []))
    return used


def map_change(cells, points, islands, first):
    """Each cell in order takes the first build that fits in the nearest
    island, the islands whose names start with the letter given first."""
    rows = []
    for cell in cells:
        point = points[cell["name"]]
        order = sorted(islands, key=lambda island: (not island.startswith(first),
                                                     distance(point, islands[island]["centre"])))
        for island in order:
            content = islands[island]
            build = next((b for b in BUILDS[cell["function"]] if fits(b, content)), None)
            if build is not None:
                used = take(build, content)
                rows.append({"cell": cell, "island": island, "used": used, "point": point})
                break
        else:
            raise ValueError(f"no island holds the spares for {cell['name']} ({cell['function']})")
    return rows


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def report(rows, islands, layout, free_before):
    cells = []
    for row in rows:
        names = [name + (f" ({', '.join(ties)})" if ties else "") for name, ties in row["used"]]
        farthest = max(distance(row["point"], layout.centre(name)) for name, _ in row["used"])
        cells.append([f"``{row['cell']['name']}``", row["cell"]["function"], ", ".join(names),
                      row["island"], f"{farthest:.1f}"])
    text = [rst_table(["Change cell", "Function", "Spares used", "Island", "Distance (um)"], cells)]

    totals = []
    used_islands = sorted({row["island"] for row in rows}, key=lambda i: (i[0] != "h", i))
    for island in used_islands:
        used = sum(len(row["used"]) for row in rows if row["island"] == island)
        left = free_before[island] - used
        totals.append([island, used, left])
    totals.append(["all islands", sum(t[1] for t in totals), sum(free_before.values()) - sum(t[1] for t in totals)])
    text.append(rst_table(["Island", "Spares used", "Left over"], totals))
    text.append(f"{len(used_islands)} islands used of {len(islands)}: {', '.join(used_islands)}")
    return "\n\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Maps the change of release 1.2 onto the spares of a placed top")
    parser.add_argument("--def", dest="def_file", required=True, help="placed top DEF")
    parser.add_argument("--platform", default="build/platform/asap7")
    parser.add_argument("--cells", default=str(Path(__file__).with_name("release_1_2_cells.csv")))
    parser.add_argument("--prefix", default="u_host_if/", help="hierarchy of the change's registers")
    parser.add_argument("--first", default="h", help="first letter of the islands taken first")
    parser.add_argument("--out", type=Path, help="rst file for the tables")
    options = parser.parse_args()

    faults = check_builds()
    if faults:
        for fault in faults:
            print(f"map_release_1_2: FAIL {fault}", file=sys.stderr)
        return 1
    try:
        lefs = sorted(Path(options.platform, "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
        if not lefs:
            raise ValueError(f"no cell LEF in {options.platform}/lef")
        cells = read_cells(options.cells)
        layout = Layout(options.def_file, lefs, options.prefix)
        islands = layout.islands()
        if not islands:
            raise ValueError(f"{options.def_file}: no spare island")
        free_before = {island: sum(len(n) for n in content["kinds"].values()) for island, content in islands.items()}
        points = host_points(cells, layout)
        rows = map_change(cells, points, islands, options.first)
    except (OSError, ValueError) as error:
        print(f"map_release_1_2: FAIL {error}", file=sys.stderr)
        return 1

    text = report(rows, islands, layout, free_before)
    print(text)
    if options.out:
        options.out.write_text(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
