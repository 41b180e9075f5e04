#!/usr/bin/env python3
# ============================================================================
# mask_list.py  Layers that a metal-only change of the top redraws
# ============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

try:
    import klayout.db as kdb
except ImportError as error:
    print(f"mask_list: cannot load the klayout module: {error}", file=sys.stderr)
    sys.exit(1)

PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}
TILE     = 100.0
SIDE     = 1.0


class MaskError(Exception):
    pass


# ----------------------------------------------------------------------------
# Layer names
# ----------------------------------------------------------------------------
def layer_names(platform: Path) -> dict:
    """Name of each (layer, datatype): the LEF/DEF layer map of the
    technology file first, then its layer properties."""
    technology = platform / "KLayout" / "asap7.lyt"
    if not technology.is_file():
        raise MaskError(f"no technology file {technology}")
    text = technology.read_text()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise MaskError(f"cannot read the layer map of {technology}")

    properties = re.search(r"<layer-properties_file>(.*?)</layer-properties_file>", text)
    if properties:
        path = technology.parent / properties.group(1)
        if not path.is_file():
            raise MaskError(f"no layer properties file {path}")
        for entry in re.findall(r"<properties>(.*?)</properties>", path.read_text(), re.S):
            name = re.search(r"<name>(.*?)</name>", entry)
            source = re.search(r"<source>(\d+)/(\d+)@", entry)
            if not name or not source:
                continue
            words = name.group(1).split()
            key = (int(source.group(1)), int(source.group(2)))
            if len(words) >= 2 and words[-1].lower() in PURPOSES:
                names.setdefault(key, words[-2] + PURPOSES[words[-1].lower()])
    return names


# ----------------------------------------------------------------------------
# Flattened shapes of one layer
# ----------------------------------------------------------------------------
def read_gds(path: Path):
    if not path.is_file():
        raise MaskError(f"no GDS file {path}")
    layout = kdb.Layout()
    layout.read(str(path))
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise MaskError(f"{path} has {len(tops)} top cells, 1 expected")
    return layout, tops[0]


def layer_keys(layout) -> dict:
    return {(info.layer, info.datatype): index for index in layout.layer_indexes()
            for info in [layout.get_info(index)]}


def labels(top, index):
    """Flat count of the texts of a layer, and a digest of them that does not
    depend on their order."""
    count, digest = 0, 0
    for text in kdb.Texts(top.begin_shapes_rec(index)).each():
        count += 1
        digest = (digest + hash(str(text))) & 0xFFFFFFFFFFFFFFFF
    return count, digest


def difference(base_top, base_index, changed_top, changed_index, dbu, threads):
    """XOR of the flattened polygons of one layer, tile by tile."""
    processor = kdb.TilingProcessor()
    processor.input("base", base_top.begin_shapes_rec(base_index))
    processor.input("changed", changed_top.begin_shapes_rec(changed_index))
    processor.dbu = dbu
    processor.tile_size(TILE, TILE)
    processor.threads = threads
    result = kdb.Region()
    processor.output("result", result)
    processor.queue("_output(result, base ^ changed)")
    processor.execute("mask list XOR")
    return result


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def compare(base_path: Path, changed_path: Path, names: dict, allowed: set, threads: int):
    base, base_top = read_gds(base_path)
    changed, changed_top = read_gds(changed_path)
    if base_top.name != changed_top.name:
        raise MaskError(f"top cells {base_top.name} and {changed_top.name} differ")
    if abs(base.dbu - changed.dbu) > 1e-12:
        raise MaskError(f"database units {base.dbu} and {changed.dbu} um differ")

    # A layer that one stream lacks is compared as an empty layer
    keys = sorted(set(layer_keys(base)) | set(layer_keys(changed)))
    rows, faults = [], []
    for key in keys:
        base_index, changed_index = base.layer(*key), changed.layer(*key)
        base_polygons = kdb.Region(base_top.begin_shapes_rec(base_index)).count()
        changed_polygons = kdb.Region(changed_top.begin_shapes_rec(changed_index)).count()
        base_labels, changed_labels = labels(base_top, base_index), labels(changed_top, changed_index)
        xor = difference(base_top, base_index, changed_top, changed_index, base.dbu, threads)

        differs = bool(not xor.is_empty() or base_polygons != changed_polygons or base_labels != changed_labels)
        name = names.get(key, "unnamed")
        rows.append({
            "layer":       name,
            "gds":         f"{key[0]}/{key[1]}",
            "base":        base_polygons + base_labels[0],
            "changed":     changed_polygons + changed_labels[0],
            "xor_area_um2": f"{xor.area() * base.dbu * base.dbu:.4f}",
            "differs":     "yes" if differs else "no",
            "allowed":     "yes" if key in allowed else "no",
        })
        if differs and key not in allowed:
            faults.append(f"{name} ({key[0]}/{key[1]}) differs and may not change")
    return rows, faults


# ----------------------------------------------------------------------------
# Bad copy
# ----------------------------------------------------------------------------
def add_shape(source: Path, key: tuple, out: Path):
    """Copy of a GDS with one square added on a layer, in the die's middle."""
    layout, top = read_gds(source)
    middle = top.bbox().center()
    side = int(round(SIDE / layout.dbu))
    top.shapes(layout.layer(*key)).insert(kdb.Box(middle.x, middle.y, middle.x + side, middle.y + side))
    out.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(out))


# ----------------------------------------------------------------------------
# Mask list
# ----------------------------------------------------------------------------
def write_csv(path: Path, rows: list, columns: dict):
    path.parent.mkdir(parents=True, exist_ok=True)
    with path.open("w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(columns.values())
        for row in rows:
            writer.writerow(row[column] for column in columns)


def write_rst(path: Path, rows: list, columns: dict, args, allowed_names: list):
    changed = [row["layer"] for row in rows if row["differs"] == "yes"]
    title = f"Mask list of {args.design}, release {args.changed_release}"
    widths = {column: max(len(heading), *(len(str(row[column])) for row in rows))
              for column, heading in columns.items()}
    rule = "  ".join("=" * widths[column] for column in columns)
    table = [rule, "  ".join(f"{heading:<{widths[column]}}" for column, heading in columns.items()).rstrip(), rule]
    table += ["  ".join(f"{str(row[column]):<{widths[column]}}" for column in columns).rstrip() for row in rows]
    table.append(rule)
    refused = [f"{row['layer']} ({row['gds']})" for row in rows if row["differs"] == "yes" and row["allowed"] == "no"]
    if refused:
        result = f"The mask list fails, because the change may not draw on {', '.join(refused)}."
    else:
        result = "Every layer that differs is one that the change may draw on, so the mask list passes."
    lines = [
        f".. Written by flow/mask_list.py from {args.base} and {args.changed}.",
        "",
        title,
        "=" * len(title),
        "",
        "1. Comparison",
        "-------------",
        "",
        f"The GDS of release {args.changed_release} of {args.design} is compared with that of release "
        f"{args.base_release}, layer by layer and datatype by datatype, on the shapes of the top cell "
        f"flattened through every cell below it. Dates in the stream headers are not read. A layer differs "
        f"when the XOR of its polygons leaves any area, or when its flat count of polygons or its labels "
        f"differ. Only {', '.join(allowed_names)} may differ.",
        "",
        "2. Layers",
        "---------",
        "",
        "Every layer that either stream holds is listed below, with its flat count of shapes in each "
        "release and the area that the XOR leaves.",
        "",
        *table,
        "",
        "3. Result",
        "---------",
        "",
        f"{len(changed)} of {len(rows)} layers differ: {', '.join(changed) or 'none'}. {result}",
        "",
    ]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines))


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main() -> int:
    parser = argparse.ArgumentParser(description="Compare a changed top's GDS with its base, layer by layer.")
    parser.add_argument("--base", type=Path, help="GDS of the released top")
    parser.add_argument("--changed", type=Path, required=True, help="GDS of the changed top")
    parser.add_argument("--platform", type=Path, default=Path("build/platform/asap7"),
                        help="platform copy with the technology file in KLayout/")
    parser.add_argument("--layers", nargs="+", help="names of the layers that may differ")
    parser.add_argument("--design", default="tfm_top")
    parser.add_argument("--base-release", default="1.3")
    parser.add_argument("--changed-release", default="1.4")
    parser.add_argument("--csv", type=Path, help="mask list as CSV")
    parser.add_argument("--rst", type=Path, help="mask list as a document")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--add-shape", metavar="LAYER", help="write a copy of --changed with one more shape on "
                                                              "LAYER to --out")
    parser.add_argument("--out", type=Path, help="bad copy")
    args = parser.parse_args()

    try:
        names = layer_names(args.platform)
        by_name = {name: key for key, name in names.items()}
        wanted = [args.add_shape] if args.add_shape else args.layers or []
        unknown = [name for name in wanted if name not in by_name]
        if unknown:
            raise MaskError(f"no layer {', '.join(unknown)} in the layer map")
        if args.add_shape:
            if not args.out:
                parser.error("--add-shape needs --out")
            add_shape(args.changed, by_name[args.add_shape], args.out)
            print(f"mask_list: {args.out} has one more shape on {args.add_shape}")
            return 0
        if not (args.base and args.layers and args.csv and args.rst):
            parser.error("a mask list needs --base, --layers, --csv and --rst")
        allowed = {by_name[name] for name in args.layers}
        rows, faults = compare(args.base, args.changed, names, allowed, args.threads)
    except (OSError, RuntimeError, MaskError) as error:
        print(f"mask_list: {error}", file=sys.stderr)
        print(f"mask_list: {args.changed}: FAIL")
        return 1
    if not rows:
        print(f"mask_list: {args.changed}: FAIL, no layers read")
        return 1

    columns = {"layer": "layer", "gds": "gds_layer",
               "base": f"shapes_{args.base_release}", "changed": f"shapes_{args.changed_release}",
               "xor_area_um2": "xor_area_um2", "differs": "differs", "allowed": "allowed"}
    write_csv(args.csv, rows, columns)
    write_rst(args.rst, rows, columns, args, args.layers)
    changed = [row["layer"] for row in rows if row["differs"] == "yes"]
    print(f"mask_list: {len(changed)} of {len(rows)} layers differ: {', '.join(changed) or 'none'}, "
          f"written to {args.csv} and {args.rst}")
    for fault in faults:
        print(f"mask_list: FAIL {fault}")
    print(f"mask_list: {args.changed}: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
