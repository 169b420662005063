#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), flags=re.M))
    return names


def is_empty(cell):
    return cell.is_empty() and cell.child_cells() == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LAYER MAP
    # The platform's technology file gives the LEF/DEF layer map (pins on
    # datatype 251, labels on 2). Its LEF paths are relative to where the DEF
    # was written, so the LEF files are named here in full.
    technology = db.Technology()
    technology.load(os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lefs]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"the DEF has no cell {args.top}")

    # CELLS
    # Cells of the LEF macros carry only their abstract, which is replaced by
    # the layout from the GDS files. Vias are kept as the DEF reader drew them.
    macros = macro_names(args.lefs)
    for cell in layout.each_cell():
        if cell.name in macros and cell.cell_index() != top.cell_index():
            cell.clear()

    # A hardened block's GDS is read whole into the layout. Its cell and the
    # kit cells below it land on the cells of the same names, which are empty
    # at this point, so nothing is drawn twice.
    for path in args.blocks:
        layout.read(path)
        print(f"block layout from {path}")

    # Kit cells are flat, so the shapes of each are copied into the cell of the
    # same name where it is still empty.
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for source in library.each_cell():
            target = layout.cell(source.name)
            if target is not None and target.cell_index() != top.cell_index() and is_empty(target):
                target.copy_shapes(source)

    empty = sorted(cell.name for cell in layout.each_cell() if cell.name in macros and is_empty(cell))
    print("cells with no layout, kept as black boxes:", " ".join(empty) or "none")

    # A wrapper cell or a stray library cell above the design would hide it.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.delete()
    layout.write(args.out)


if __name__ == "__main__":
    main()
