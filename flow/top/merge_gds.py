#!/usr/bin/env python3
# ============================================================================
# merge_gds.py  Top GDS from the final DEF, slice GDS and cells
# ============================================================================

import argparse
import re
import sys
import tempfile
from pathlib import Path

import klayout.db as kdb

VT_TAGS = ["L", "SL"]
MACRO_PATTERN = re.compile(r"fake(ram|regfile).*")


def cell_names(layout):
    return {cell.name: cell.cell_index() for cell in layout.each_cell()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--block-lef", type=Path, required=True)
    parser.add_argument("--block-gds", type=Path, required=True)
    parser.add_argument("--block", default="tfm_slice")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    platform = args.platform.resolve()

    # Layer map and reader settings
    tech = kdb.Technology()
    tech.load(str(platform / "KLayout" / "asap7.lyt"))
    options = tech.load_layout_options
    lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [platform / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in VT_TAGS]
    lefs += [args.block_lef.resolve()]
    # LEF paths are given whole: the technology file counts them from the
    # DEF's folder, and a missing LEF loses the vias with only a warning.
    options.lefdef_config.lef_files = [str(path) for path in lefs]

    layout = kdb.Layout()
    layout.read(str(args.def_file.resolve()), options)
    top = layout.top_cell()

    # Cell outlines from the LEF make way for the drawn cells
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    # The slice's own vias and other generated cells may share a name with
    # the top's but not their shapes, so they take the slice's name first.
    # Its standard cells and memories keep their names and fill the top's.
    block = kdb.Layout()
    block.read(str(args.block_gds.resolve()))
    library_names = set()
    for tag in VT_TAGS:
        library = kdb.Layout()
        library.read(str(platform / "gds" / f"asap7sc7p5t_28_{tag}_220121a.gds"))
        library_names |= set(cell_names(library))
    renamed = 0
    for cell in block.each_cell():
        if cell.name in library_names or cell.name == args.block or MACRO_PATTERN.fullmatch(cell.name):
            continue
        cell.name = f"{args.block}_{cell.name}"
        renamed += 1
    if args.block not in cell_names(block):
        print(f"merge_gds: {args.block_gds} holds no cell {args.block}")
        return 1
    with tempfile.TemporaryDirectory() as folder:
        staged = Path(folder) / "block.gds"
        block.write(str(staged))
        layout.read(str(staged))

    # Standard cells that only the top uses, from the libraries
    for tag in VT_TAGS:
        library = kdb.Layout()
        library.read(str(platform / "gds" / f"asap7sc7p5t_28_{tag}_220121a.gds"))
        mapping = kdb.LayerMapping()
        mapping.create_full(layout, library)
        names = cell_names(library)
        for cell in layout.each_cell():
            if cell.cell_index() == top.cell_index() or not cell.is_empty():
                continue
            if cell.name in names:
                cell.copy_shapes(library.cell(names[cell.name]), mapping)

    # Library cells that the top does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        if cell.is_empty() and not MACRO_PATTERN.fullmatch(cell.name):
            missing.append(cell.name)
    if missing:
        print(f"merge_gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
        return 1

    layout.write(str(args.out))
    print(f"merge_gds: {args.out} with {layout.cells()} cells, {renamed} slice cells renamed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
