#!/usr/bin/env python3
# ============================================================================
# region.py  Placement picture of the cells that the ECO added
# ============================================================================

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SIZE      = re.compile(r"^MACRO\s+(\S+)|^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")

# Pixels a micron, and colours: ECO cells red, fill grey, taps dark grey,
# release 1.1's cells blue
SCALE = 40.0
WHITE = bytes((255, 255, 255))
NEW   = bytes((214, 39, 40))
FILL  = bytes((225, 225, 225))
TAP   = bytes((127, 127, 127))
OLD   = bytes((158, 202, 225))
EDGE  = bytes((64, 64, 64))


def write_png(path, width, height, rows):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    raw = b"".join(b"\0" + bytes(row) for row in rows)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)) +
                     chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def cell_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in Path(lef).read_text().splitlines():
            match = SIZE.match(line)
            if match and match.group(1):
                macro = match.group(1)
            elif match and macro:
                sizes[macro] = (float(match.group(2)), float(match.group(3)))
    return sizes


def components(def_file):
    """Placed components, each statement joined from its lines."""
    text = Path(def_file).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for statement in section.split(";"):
        match = COMPONENT.match(" ".join(statement.split()))
        if match:
            name, master, x, y, _ = match.groups()
            yield name.replace("\\", ""), master, int(x) / units, int(y) / units


def main():
    parser = argparse.ArgumentParser(description="PNG of the placement around the ECO's cells")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--new", action="append", required=True, help="name pattern of a new cell (* wildcard)")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--margin", type=float, default=4.0)
    options = parser.parse_args()

    sizes = cell_sizes(options.lef)
    patterns = [re.compile("^" + re.escape(p).replace(r"\*", ".*") + "$") for p in options.new]
    cells = []
    for name, master, x, y in components(options.def_file):
        if master not in sizes:
            continue
        width, height = sizes[master]
        cells.append((name, master, x, y, width, height, any(p.match(name) for p in patterns)))
    new = [cell for cell in cells if cell[6]]
    if not new:
        print("region: no new cell found in the layout", file=sys.stderr)
        return 1

    x0 = min(c[2] for c in new) - options.margin
    y0 = min(c[3] for c in new) - options.margin
    x1 = max(c[2] + c[4] for c in new) + options.margin
    y1 = max(c[3] + c[5] for c in new) + options.margin
    width = int((x1 - x0) * SCALE)
    height = int((y1 - y0) * SCALE)
    pixels = [bytearray(WHITE * width) for _ in range(height)]
    drawn = 0
    for name, master, x, y, cell_width, cell_height, is_new in sorted(cells, key=lambda c: c[6]):
        if x + cell_width < x0 or x > x1 or y + cell_height < y0 or y > y1:
            continue
        if is_new:
            colour = NEW
        elif master.startswith(("FILLER", "DECAP")):
            colour = FILL
        elif master.startswith("TAPCELL"):
            colour = TAP
        else:
            colour = OLD
        left = max(0, int((x - x0) * SCALE))
        right = min(width, int((x + cell_width - x0) * SCALE))
        top = max(0, int((y1 - y - cell_height) * SCALE))
        bottom = min(height, int((y1 - y) * SCALE))
        for row in range(top, bottom):
            edge = row in (top, bottom - 1)
            line = pixels[row]
            for column in range(left, right):
                line[3 * column:3 * column + 3] = EDGE if edge or column in (left, right - 1) else colour
        drawn += 1
    write_png(options.out, width, height, pixels)
    print(f"region: {len(new)} new cells among {drawn} cells, x {x0:.1f} to {x1:.1f} um, "
          f"y {y0:.1f} to {y1:.1f} um, in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
