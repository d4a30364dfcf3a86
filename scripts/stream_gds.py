#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts and any hardened blocks' GDS.

Cells are read from the DEF as empty placeholders and filled from the kit's GDS libraries and the blocks'
own GDS, so every instance keeps its master's layout. A master that no GDS provides fails the run, unless it is named by --black-box (the
kit's SRAM abstracts, which ship no layout)."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="the kit's cell libraries")
    parser.add_argument("--block-gds", nargs="*", default=[], help="hardened blocks placed in the DEF")
    parser.add_argument("--layers", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--black-box", nargs="*", default=["fakeram7_256x32"])
    parser.add_argument("--define-black-boxes", action="store_true",
                        help="write each black box as an empty cell, so that every reference has a definition")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in args.lef + args.gds + args.block_gds + [args.def_file]:
        if not os.path.isfile(path):
            sys.exit(f"stream: no file {path}")

    tech = db.Technology()
    tech.load(args.layers)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    # The reader takes relative LEF paths from the DEF's folder
    lefdef.lef_files = [os.path.abspath(lef) for lef in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.dbu = tech.dbu
    layout.read(args.def_file, options)
    tops = [cell for cell in layout.top_cells()]
    if len(tops) != 1:
        sys.exit(f"stream: the DEF gives {len(tops)} top cells")
    top = tops[0]
    used = {layout.cell(index).name for index in top.called_cells()}

    for gds in args.gds:
        layout.read(gds)

    # A block's GDS holds its own copies of the kit's cells and vias, which are already here: only cells
    # new to this layout are taken, and the block's placeholder gets the block's top cell content.
    skip = db.LoadLayoutOptions()
    skip.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for gds in args.block_gds:
        block = db.Layout()
        block.read(gds)
        if block.dbu != layout.dbu:
            sys.exit(f"stream: {gds} has a database unit of {block.dbu}, not {layout.dbu}")
        block_tops = list(block.top_cells())
        if len(block_tops) != 1 or not layout.has_cell(block_tops[0].name):
            sys.exit(f"stream: {gds} has no single top cell that the DEF places")
        source = block_tops[0]
        target = layout.cell(source.name)
        if not target.is_empty():
            sys.exit(f"stream: {source.name} already has a layout")
        layout.read(gds, skip)
        # The reader itself fills a placeholder that the DEF left as a ghost cell. Copying into it as well
        # placed every shape and instance of the block twice.
        if not target.is_empty():
            continue
        for index in block.layer_indexes():
            target.shapes(layout.layer(block.get_info(index))).insert(source.shapes(index))
        for instance in source.each_inst():
            child = layout.cell(block.cell(instance.cell_index).name)
            array = instance.cell_inst.dup()
            array.cell_index = child.cell_index()
            target.insert(array)

    # Library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    empty = sorted(name for name in used if layout.cell(name).is_empty() and not layout.cell(name).child_cells())
    missing = [name for name in empty if name not in args.black_box]
    if missing:
        sys.exit(f"stream: no layout for {len(missing)} masters: {' '.join(missing[:10])}")

    # The reader keeps a master without layout as a ghost cell, which the writer leaves out, so the file would
    # reference a cell that it never defines.
    if args.define_black_boxes:
        for name in empty:
            layout.cell(name).ghost_cell = False

    layout.write(args.out)
    print(f"stream: {top.name}, {len(used)} masters, black boxes {' '.join(empty) or 'none'}, written {args.out}")


if __name__ == "__main__":
    main()
