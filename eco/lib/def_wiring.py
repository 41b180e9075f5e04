#!/usr/bin/env python3
# ============================================================================
# def_wiring.py  Nets, pins and wiring of a routed DEF
# ============================================================================
"""Reads the NETS section of a routed DEF with its components and the LEF
shapes of their pins, edits connections, prunes wiring and splices routed
branches back, writing every other line of the DEF as it was read."""

import re
from collections import defaultdict
from pathlib import Path

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
class Library:
    """Routing layer widths, vias and the pin shapes of every cell master."""

    def __init__(self, lef_files, dbu=1000):
        self.dbu = dbu
        self.widths = {}
        self.vias = {}
        self.sizes = {}
        self.pins = defaultdict(dict)
        self.pin_directions = defaultdict(dict)
        self.directions = {}
        for path in lef_files:
            self._read(Path(path))

    def _um(self, value):
        return int(round(float(value) * self.dbu))

    def _read(self, path):
        layer = None
        via = None
        macro = None
        pin = None
        pin_layer = None
        in_port = False
        for raw in path.read_text().splitlines():
            line = raw.split("#")[0].strip()
            if not line:
                continue
            words = line.replace(";", " ;").split()
            key = words[0]
            if macro is None and via is None and key == "LAYER" and layer is None and len(words) == 2:
                layer = words[1]
                continue
            if layer is not None and macro is None and via is None:
                if key == "WIDTH" and layer not in self.widths:
                    self.widths[layer] = self._um(words[1])
                elif key == "DIRECTION":
                    self.directions[layer] = words[1]
                elif key == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
                continue
            if key == "VIA" and macro is None:
                via = words[1]
                self.vias[via] = []
                via_layer = None
                continue
            if via is not None:
                if key == "LAYER":
                    via_layer = words[1]
                elif key == "RECT":
                    x1, y1, x2, y2 = (self._um(v) for v in words[1:5])
                    self.vias[via].append((via_layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                elif key == "END" and len(words) > 1 and words[1] == via:
                    via = None
                continue
            if key == "MACRO":
                macro = words[1]
                continue
            if macro is not None:
                if key == "SIZE":
                    self.sizes[macro] = (self._um(words[1]), self._um(words[3]))
                elif key == "PIN":
                    pin = words[1]
                    self.pins[macro].setdefault(pin, [])
                elif key == "DIRECTION" and pin is not None and not in_port:
                    self.pin_directions[macro][pin] = words[1]
                elif key == "PORT":
                    in_port = True
                elif key == "LAYER" and in_port:
                    pin_layer = words[1]
                elif key == "RECT" and in_port and pin is not None:
                    x1, y1, x2, y2 = (self._um(v) for v in words[1:5])
                    self.pins[macro][pin].append((pin_layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                elif key == "END":
                    if len(words) == 1:
                        in_port = False
                    elif words[1] == pin:
                        pin = None
                        in_port = False
                    elif words[1] == macro:
                        macro = None
                        pin = None


    def is_output(self, master, pin):
        return self.pin_directions[master].get(pin) == "OUTPUT"


def transform(rect, origin, orient, size):
    """Places a rectangle of a master at a component's origin and orientation."""
    x, y = origin
    w, h = size
    x1, y1, x2, y2 = rect
    if orient == "N":
        return (x + x1, y + y1, x + x2, y + y2)
    if orient == "FS":
        return (x + x1, y + h - y2, x + x2, y + h - y1)
    if orient == "S":
        return (x + w - x2, y + h - y2, x + w - x1, y + h - y1)
    if orient == "FN":
        return (x + w - x2, y + y1, x + w - x1, y + y2)
    raise ValueError(f"orientation {orient} is not handled")


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
ELEMENT = re.compile(r"(?:\+ ROUTED|NEW)\s+")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")


class Net:
    def __init__(self, name, pins, head_rest, elements, tail, raw_name=None, raw_pins=None):
        self.name = name
        self.raw_name = raw_name or name
        self.raw_pins = dict(raw_pins or {})
        self.pins = pins
        self.head_rest = head_rest
        self.elements = elements
        self.tail = tail


class Layout:
    """A DEF held as its text, with the NETS section parsed net by net."""

    def __init__(self, path, library):
        self.library = library
        lines = Path(path).read_text().splitlines(keepends=True)
        self.components = {}
        start = end = None
        section = None
        for index, line in enumerate(lines):
            if line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif line.startswith("NETS "):
                start = index
            elif line.startswith("END NETS"):
                end = index
            elif section == "components" and line.lstrip().startswith("- "):
                words = line.split()
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match is None:
                    raise ValueError(f"component without a place: {line.strip()}")
                self.components[unescape(words[1])] = (words[2], (int(match.group(2)), int(match.group(3))),
                                                      match.group(4), match.group(1))
        if start is None or end is None:
            raise ValueError(f"{path}: no NETS section")
        self.head = lines[:start]
        self.foot = lines[end:]
        self.nets = {}
        self.order = []
        for text in split_statements(lines[start + 1:end]):
            net = parse_net(text)
            self.nets[net.name] = net
            self.order.append(net.name)

    # Geometry
    def pin_shapes(self, instance, pin):
        master, origin, orient, _ = self.components[instance]
        size = self.library.sizes[master]
        shapes = self.library.pins[master].get(pin)
        if not shapes:
            raise KeyError(f"{master} has no pin {pin}")
        return [(layer, transform(rect, origin, orient, size)) for layer, rect in shapes]

    def pin_centre(self, instance, pin):
        shapes = self.pin_shapes(instance, pin)
        xs = [(r[0] + r[2]) / 2 for _, r in shapes]
        ys = [(r[1] + r[3]) / 2 for _, r in shapes]
        return (sum(xs) / len(xs), sum(ys) / len(ys))

    def element_shapes(self, element):
        return element_shapes(element, self.library)

    # Output
    def write(self, path):
        with open(path, "w") as out:
            out.writelines(self.head)
            out.write(f"NETS {len(self.order)} ;\n")
            for name in self.order:
                out.write(format_net(self.nets[name]))
            out.writelines(self.foot)


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def split_statements(lines):
    statement = []
    for line in lines:
        if line.lstrip().startswith("- ") and statement:
            yield "".join(statement)
            statement = []
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield "".join(statement)
            statement = []
    if statement:
        raise ValueError("NETS section ends inside a statement")


def parse_net(text):
    body = " ".join(text.split())
    if not body.startswith("- ") or not body.endswith(";"):
        raise ValueError(f"unparsed net statement: {body[:80]}")
    body = body[2:-1].strip()
    name, _, rest = body.partition(" ")
    routed = rest.find("+ ROUTED")
    head = rest if routed < 0 else rest[:routed]
    wiring = "" if routed < 0 else rest[routed:]
    plus = head.find("+")
    pin_text = head if plus < 0 else head[:plus]
    head_rest = "" if plus < 0 else head[plus:].strip()
    found = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pin_text)
    pins = [(unescape(a), b) for a, b in found]
    raw_pins = {unescape(a): a for a, _ in found}
    elements = []
    tail = ""
    if wiring:
        parts = ELEMENT.split(wiring)
        if parts[0].strip():
            raise ValueError(f"{name}: text before the wiring: {parts[0]}")
        for part in parts[1:]:
            part = part.strip()
            extra = part.find("+")
            if extra >= 0:
                tail = part[extra:]
                part = part[:extra].strip()
            elements.append(part)
    return Net(unescape(name), pins, head_rest, elements, tail, name, raw_pins)


def format_net(net):
    pins = " ".join(f"( {net.raw_pins.get(i, escape(i))} {p} )" for i, p in net.pins)
    lines = [f"    - {net.raw_name} {pins}".rstrip()]
    if net.head_rest:
        lines[0] += " " + net.head_rest
    for index, element in enumerate(net.elements):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + element)
    if net.tail:
        lines.append("      " + net.tail)
    return "\n".join(lines) + " ;\n"


def element_shapes(element, library):
    """Rectangles of one wiring element (segment, via or patch) by layer."""
    words = element.split()
    layer = words[0]
    points = []
    for x, y in POINT.findall(element):
        px = points[-1][0] if x == "*" else int(x)
        py = points[-1][1] if y == "*" else int(y)
        points.append((px, py))
    after = element[element.rfind(")") + 1:].split()
    rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", element)
    if rect:
        x, y = points[0]
        dx1, dy1, dx2, dy2 = (int(v) for v in rect.groups())
        return [(layer, (x + dx1, y + dy1, x + dx2, y + dy2))]
    if len(points) == 1 and after and after[0] in library.vias:
        x, y = points[0]
        return [(via_layer, (x + r[0], y + r[1], x + r[2], y + r[3])) for via_layer, r in library.vias[after[0]]]
    if len(points) == 2 and not after:
        half = library.widths[layer] // 2
        (x1, y1), (x2, y2) = points
        return [(layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))]
    raise ValueError(f"unparsed wiring element: {element}")


def element_layers(element, library):
    return {layer for layer, _ in element_shapes(element, library)}


# ----------------------------------------------------------------------------
# Pruning
# ----------------------------------------------------------------------------
def connected(a_shapes, b_shapes):
    for layer_a, rect_a in a_shapes:
        for layer_b, rect_b in b_shapes:
            if layer_a == layer_b and touches(rect_a, rect_b):
                return True
    return False


def element_points(element, library):
    """Kind and nodes of an element: a segment joins two points of its
    layer, a via a point of its bottom and top layers, a patch hangs on one
    point."""
    layer = element.split()[0]
    points = []
    for x, y in POINT.findall(element):
        px = points[-1][0] if x == "*" else int(x)
        py = points[-1][1] if y == "*" else int(y)
        points.append((px, py))
    after = element[element.rfind(")") + 1:].split()
    if "RECT" in element:
        return "patch", [(layer,) + points[0]]
    if len(points) == 1 and after and after[0] in library.vias:
        metals = [l for l, _ in library.vias[after[0]] if l.startswith("M")]
        return "via", [(m,) + points[0] for m in dict.fromkeys(metals)]
    if len(points) == 2:
        return "segment", [(layer,) + points[0], (layer,) + points[1]]
    raise ValueError(f"unparsed wiring element: {element}")


def on_segment(node, a, b):
    return (node[0] == a[0] and min(a[1], b[1]) <= node[1] <= max(a[1], b[1])
            and min(a[2], b[2]) <= node[2] <= max(a[2], b[2]) and (a[1] == b[1] or a[2] == b[2])
            and node[1:] != a[1:] and node[1:] != b[1:])


def prune(layout, net, removed_pins):
    """Takes the wiring of removed pins off a net: every via or wire end on
    one of them, then every dead end that reaches no remaining pin. Segments
    are split where other wiring meets them, and a segment that keeps only
    part of its length is drawn again over that part. Returns the removed
    elements; raises if the rest no longer joins the remaining pins."""
    library = layout.library
    kept_pins = [p for p in net.pins if p not in removed_pins and p[0] != "PIN"]
    kept_shapes = [s for p in kept_pins for s in layout.pin_shapes(*p)]
    gone_shapes = [s for p in removed_pins for s in layout.pin_shapes(*p)]
    parsed = [element_points(e, library) for e in net.elements]
    nodes = {n for _, points in parsed for n in points}

    # Edges: (element, part); segments split at every node on them
    edges = {}
    for index, (kind, points) in enumerate(parsed):
        if kind == "segment":
            a, b = points
            inner = sorted((n for n in nodes if on_segment(n, a, b)),
                           key=lambda n: abs(n[1] - a[1]) + abs(n[2] - a[2]))
            chain = [a] + inner + [b]
            for part in range(len(chain) - 1):
                edges[(index, part)] = (chain[part], chain[part + 1])
        elif kind == "via":
            edges[(index, 0)] = tuple(points) if len(points) == 2 else (points[0], points[0])
    patches = {index: points[0] for index, (kind, points) in enumerate(parsed) if kind == "patch"}

    def in_pin(node, shapes):
        return any(layer == node[0] and rect[0] <= node[1] <= rect[2] and rect[1] <= node[2] <= rect[3]
                   for layer, rect in shapes)

    terminal = {n for n in nodes if in_pin(n, kept_shapes)}
    cut = {n for n in nodes if in_pin(n, gone_shapes)}
    alive = {key for key, (a, b) in edges.items() if a not in cut and b not in cut}

    changed = True
    while changed:
        changed = False
        degree = defaultdict(int)
        for key in alive:
            a, b = edges[key]
            degree[a] += 1
            if b != a:
                degree[b] += 1
        for key in list(alive):
            a, b = edges[key]
            if any(degree[n] <= 1 and n not in terminal for n in (a, b)):
                alive.discard(key)
                changed = True

    # The rest must join every remaining pin in one piece
    live_nodes = {n for key in alive for n in edges[key]}
    reached = {p for p in kept_pins if any(in_pin(n, layout.pin_shapes(*p)) for n in live_nodes)}
    if live_nodes:
        parent = {n: n for n in live_nodes}

        def find(n):
            while parent[n] != n:
                parent[n] = parent[parent[n]]
                n = parent[n]
            return n
        for key in alive:
            a, b = edges[key]
            parent[find(a)] = find(b)
        pieces = {find(n) for n in live_nodes}
        if len(kept_pins) >= 2 and (len(pieces) != 1 or reached != set(kept_pins)):
            raise RuntimeError(f"{net.name}: wiring left in {len(pieces)} pieces after pruning, "
                               f"{len(reached)} of {len(kept_pins)} pins reached")
    if len(reached) < 2:
        alive = set()
        live_nodes = set()

    # Elements again from the edges that stay
    kept, removed = [], []
    for index, (kind, points) in enumerate(parsed):
        element = net.elements[index]
        if kind == "patch":
            (kept if patches[index] in live_nodes else removed).append(element)
            continue
        parts = sorted(part for (i, part) in alive if i == index)
        total = sum(1 for (i, _) in edges if i == index)
        if len(parts) == total:
            kept.append(element)
            continue
        removed.append(element)
        if kind == "segment" and parts:
            runs = [[parts[0]]]
            for part in parts[1:]:
                if part == runs[-1][-1] + 1:
                    runs[-1].append(part)
                else:
                    runs.append([part])
            for run in runs:
                start = edges[(index, run[0])][0]
                end = edges[(index, run[-1])][1]
                kept.append(f"{start[0]} ( {start[1]} {start[2]} ) ( {end[1]} {end[2]} )")
    net.elements = kept
    net.pins = [p for p in net.pins if p not in removed_pins]
    return removed


# ----------------------------------------------------------------------------
# Splicing
# ----------------------------------------------------------------------------
def splice(target, routed, library, allowed_layers):
    """Appends the wiring of a routed branch to a net of the changed DEF and
    returns the layers it used; fails on a layer outside allowed_layers."""
    layers = set()
    for element in routed.elements:
        layers |= element_layers(element, library)
    outside = layers - set(allowed_layers)
    if outside:
        raise RuntimeError(f"{target.name}: branch wiring on {sorted(outside)}")
    target.elements.extend(routed.elements)
    return layers
