#!/usr/bin/env python3
# ============================================================================
# spare_table.py  Spare cells and revision tie pairs of a level
# ============================================================================

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

ROLES = ("tielo", "tiehi", "sdf0", "sdf1", "inv0", "inv1", "buf0", "buf1", "nand2a", "nand2b", "nor2a",
         "nor2b", "nand3", "nor3", "and4", "aoi22", "oai22", "ao21", "oa21", "xor2", "and2", "or2")
REVISION_BITS = 8
LVT = "_ASAP7_75t_L"

# Islands allowed at each level: grid, slice control and top host registers
ISLANDS = {"slice": r"g\d\d|c\d", "top": r"g\d\d|h\d"}

ISLAND_CELL    = re.compile(r"spare_([a-z]+\d+)_([a-z0-9]+)")
REVISION_SPARE = re.compile(r"spare_rev(\d+)_(tiehi|tielo)")
TIE            = re.compile(r"TIE(HI|LO)x1" + LVT)
COMPONENT      = re.compile(r"- (\S+) (\S+)(.*)")
PLACEMENT      = re.compile(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b")
NETLIST_TIE    = re.compile(r"(TIE(?:HI|LO)x1" + LVT + r")\s+\\?(\S+)\s*\(\s*\.([HL])\(\s*rev\[(\d+)\]\s*\)\s*\)")


class TableError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
def statements(text: str, name: str) -> list:
    match = re.search(rf"^\s*{name} (\d+) ;(.*?)^\s*END {name}\b", text, re.S | re.M)
    if not match:
        raise TableError(f"no {name} section")
    items = [" ".join(item.split()) for item in match.group(2).split(";")]
    items = [item for item in items if item]
    if len(items) != int(match.group(1)):
        raise TableError(f"{name} declares {match.group(1)} statements, {len(items)} read")
    return items


def read_layout(path: Path):
    text = path.read_text()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise TableError("no UNITS DISTANCE MICRONS statement")
    units = int(units.group(1))

    components = {}
    for item in statements(text, "COMPONENTS"):
        match = COMPONENT.fullmatch(item)
        if not match:
            raise TableError(f"cannot read component '{item[:100]}'")
        name, master, options = match.groups()
        place = PLACEMENT.search(options)
        components[name.replace("\\", "")] = {
            "cell":   master,
            "status": place.group(1) if place else "UNPLACED",
            "x":      int(place.group(2)) / units if place else None,
            "y":      int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else "",
        }

    # Pins on each net, read only for the nets that the revision byte can use
    pins = {}
    for item in statements(text, "NETS"):
        if "u_revision/" not in item and "spare_rev" not in item:
            continue
        head = item.split(" + ")[0]
        net = head.split()[1]
        members = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        for member in members:
            pins[member] = (net, len(members))
    return components, pins


# ----------------------------------------------------------------------------
# Revision byte of the synthesised netlist
# ----------------------------------------------------------------------------
def read_revision(path: Path) -> dict:
    text = path.read_text()
    match = re.search(r"^\s*module revision\s*\((.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise TableError(f"{path}: no module revision")
    bits = {}
    for item in match.group(1).split(";")[1:]:
        item = " ".join(item.split())
        if not item or re.match(r"(output|input|wire) ", item):
            continue
        tie = NETLIST_TIE.fullmatch(item)
        if not tie:
            raise TableError(f"{path}: cannot read '{item[:100]}' in module revision")
        cell, local, pin, bit = tie.groups()
        bit = int(bit)
        if bit in bits.values():
            raise TableError(f"{path}: revision bit {bit} has two ties")
        bits[local] = bit
        if ("HI" in cell) != (pin == "H"):
            raise TableError(f"{path}: {local} ({cell}) drives rev[{bit}] from pin {pin}")
    if sorted(bits.values()) != list(range(REVISION_BITS)):
        raise TableError(f"{path}: module revision ties bits {sorted(bits.values())}, "
                         f"not 0 to {REVISION_BITS - 1}")
    return bits


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def spare_rows(components: dict, level: str) -> list:
    island_name = re.compile(ISLANDS[level])
    rows, faults = [], []
    islands = defaultdict(set)
    for name, component in sorted(components.items()):
        if not name.startswith("spare_"):
            continue
        revision = REVISION_SPARE.fullmatch(name)
        member = ISLAND_CELL.fullmatch(name)
        if revision and level == "top":
            island = f"rev{revision.group(1)}"
        elif member and island_name.fullmatch(member.group(1)) and member.group(2) in ROLES:
            island = member.group(1)
            if member.group(2) in islands[island]:
                faults.append(f"{name} appears twice")
            islands[island].add(member.group(2))
        else:
            faults.append(f"{name} belongs to no island of the {level}")
            continue
        if not component["cell"].endswith(LVT):
            faults.append(f"{name} is a {component['cell']}, not an LVT cell")
        if component["status"] != "FIXED":
            faults.append(f"{name} is {component['status']}, not FIXED")
            continue
        rows.append({"instance": name, "cell": component["cell"], "x_um": f"{component['x']:.3f}",
                     "y_um": f"{component['y']:.3f}", "orientation": component["orient"], "island": island})

    rows.sort(key=lambda row: (row["island"], ROLES.index(row["instance"].rsplit("_", 1)[1])))
    for island, roles in sorted(islands.items()):
        missing = [role for role in ROLES if role not in roles]
        if missing:
            faults.append(f"island {island} lacks {', '.join(missing)}")
    if not islands:
        faults.append(f"no spare islands in the {level}")
    return rows, sorted(islands), faults


def revision_rows(components: dict, pins: dict, bits: dict) -> list:
    rows, faults, paired = [], [], set()
    ties = {name: component for name, component in components.items()
            if "u_revision/" in name and TIE.fullmatch(component["cell"])}
    local_names = defaultdict(list)
    for name in ties:
        local_names[name.split("/")[-1]].append(name)

    for local, bit in sorted(bits.items(), key=lambda item: item[1]):
        if len(local_names[local]) != 1:
            faults.append(f"bit {bit}: {len(local_names[local])} layout ties named .../{local}")
            continue
        tie_name = local_names.pop(local)[0]
        tie = ties[tie_name]
        kind = TIE.fullmatch(tie["cell"]).group(1)
        opposite = "LO" if kind == "HI" else "HI"
        spare_name = f"spare_rev{bit}_tie{opposite.lower()}"
        spare = components.get(spare_name)
        paired.add(spare_name)
        if spare is None:
            faults.append(f"bit {bit}: {tie_name} ({tie['cell']}) has no {spare_name}")
            continue
        if TIE.fullmatch(spare["cell"]) is None or TIE.fullmatch(spare["cell"]).group(1) != opposite:
            faults.append(f"bit {bit}: {spare_name} is a {spare['cell']}")
            continue
        if tie["x"] is None or spare["x"] is None:
            faults.append(f"bit {bit}: {tie_name} or {spare_name} is not placed")
            continue

        # The bit reads whichever of the pair has a reader on its output.
        # Both or neither would leave the bit shorted or open.
        driving = [(label, cell_kind) for label, name, cell_kind in (("tie", tie_name, kind),
                                                                       ("spare", spare_name, opposite))
                   if pins.get((name, cell_kind[0]), ("", 1))[1] > 1]
        if len(driving) != 1:
            faults.append(f"bit {bit}: {len(driving)} of {tie_name} and {spare_name} drive a net")
            continue
        driver, driver_kind = driving[0]
        rows.append({
            "bit":            bit,
            "value":          1 if driver_kind == "HI" else 0,
            "driver":         driver,
            "tie":            tie_name,
            "tie_cell":       tie["cell"],
            "tie_x_um":       f"{tie['x']:.3f}",
            "tie_y_um":       f"{tie['y']:.3f}",
            "spare":          spare_name,
            "spare_cell":     spare["cell"],
            "spare_x_um":     f"{spare['x']:.3f}",
            "spare_y_um":     f"{spare['y']:.3f}",
            "distance_um":    f"{math.hypot(spare['x'] - tie['x'], spare['y'] - tie['y']):.3f}",
        })
    for names in local_names.values():
        for name in names:
            faults.append(f"{name} is a revision tie that the netlist does not hold")
    for name in sorted(components):
        if REVISION_SPARE.fullmatch(name) and name not in paired:
            faults.append(f"{name} stands beside no revision tie")
    return rows, faults


# ----------------------------------------------------------------------------
# Change record of a metal-only change
# ----------------------------------------------------------------------------
RECORD_COLUMNS = ("instance", "cell", "island", "role", "rtl_name", "tied_pins", "replaces")


def read_record(path: Path) -> dict:
    rows = {}
    with path.open(newline="") as stream:
        reader = csv.DictReader(stream)
        missing = [column for column in RECORD_COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise TableError(f"{path} has no column {', '.join(missing)}")
        for row in reader:
            if None in row or None in row.values():
                raise TableError(f"{path}, line {reader.line_num}: too {'many' if None in row else 'few'} fields")
            row = {column: value.strip() for column, value in row.items()}
            if row["instance"] in rows:
                raise TableError(f"{path}, line {reader.line_num}: {row['instance']} is listed twice")
            rows[row["instance"]] = row
    if not rows:
        raise TableError(f"{path} lists no spare")
    return rows


def mark_taken(rows: list, revision: list, record: dict) -> list:
    """Adds the RTL name of each taken spare to its row, and holds the
    revision table to the record's moved bits."""
    faults = []
    by_name = {row["instance"]: row for row in rows}
    for row in rows:
        row["taken"], row["rtl_name"] = "no", ""
    for name, change in record.items():
        row = by_name.get(name)
        if row is None:
            faults.append(f"{name} of the change record is no spare of the layout")
            continue
        if row["cell"] != change["cell"]:
            faults.append(f"{name} is {row['cell']}, the change record has {change['cell']}")
        row["taken"], row["rtl_name"] = "yes", change["rtl_name"]

    moved = {change["instance"]: change for change in record.values() if change["role"] == "revision"}
    for bit in revision:
        change = moved.pop(bit["spare"], None)
        if change is None:
            if bit["driver"] != "tie":
                faults.append(f"bit {bit['bit']}: driven by {bit['spare']}, which the change record does not move")
            continue
        if bit["driver"] != "spare":
            faults.append(f"bit {bit['bit']}: the change record moves it to {bit['spare']}, but {bit['tie']} drives it")
        if change["replaces"] != bit["tie"]:
            faults.append(f"bit {bit['bit']}: the change record replaces {change['replaces']}, "
                          f"but the bit's tie is {bit['tie']}")
    for name in moved:
        faults.append(f"{name} of the change record stands beside no revision tie")
    return faults


def write_csv(path: Path, rows: list, columns):
    path.parent.mkdir(parents=True, exist_ok=True)
    with path.open("w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=columns)
        writer.writeheader()
        writer.writerows(rows)


def main() -> int:
    parser = argparse.ArgumentParser(description="Write the spare cells of a level and its revision tie pairs.")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--csv", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, help="synthesised top netlist with module revision")
    parser.add_argument("--revision-csv", type=Path)
    parser.add_argument("--change-record", type=Path,
                        help="spares taken by a metal-only change of the top, marked in the table by RTL name")
    args = parser.parse_args()
    if args.level == "top" and not (args.netlist and args.revision_csv):
        parser.error("the top needs --netlist and --revision-csv")
    if args.level == "slice" and (args.netlist or args.revision_csv or args.change_record):
        parser.error("the slice holds no revision byte and takes no change record")

    try:
        components, pins = read_layout(args.def_file)
        rows, islands, faults = spare_rows(components, args.level)
        if args.level == "top":
            revision, revision_faults = revision_rows(components, pins, read_revision(args.netlist))
            faults += revision_faults
        if args.change_record:
            faults += mark_taken(rows, revision, read_record(args.change_record))
    except (OSError, TableError) as error:
        print(f"spare_table: {args.def_file}: {error}", file=sys.stderr)
        return 1
    if faults:
        for fault in faults:
            print(f"spare_table: {args.def_file}: {fault}", file=sys.stderr)
        return 1

    columns = ["instance", "cell", "x_um", "y_um", "orientation", "island"]
    if args.change_record:
        columns += ["taken", "rtl_name"]
    write_csv(args.csv, rows, columns)
    alone = sum(1 for row in rows if row["island"].startswith("rev"))
    taken = sum(1 for row in rows if row.get("taken") == "yes")
    print(f"spare_table: {args.level}, {len(islands)} islands of {len(ROLES)} cells"
          + (f" and {alone} revision spares" if args.level == "top" else "")
          + (f", {taken} taken by the change record" if args.change_record else "") + f", written to {args.csv}")
    if args.level == "top":
        write_csv(args.revision_csv, revision, list(revision[0]))
        value = sum(row["value"] << row["bit"] for row in revision)
        moved = [str(row["bit"]) for row in revision if row["driver"] == "spare"]
        print(f"spare_table: revision 0x{value:02X}, bits on their spare: {', '.join(moved) or 'none'}, "
              f"written to {args.revision_csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
