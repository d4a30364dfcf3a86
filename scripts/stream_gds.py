#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts and any hardened blocks' GDS.

Cells are read from the DEF as empty placeholders and filled from the GDS libraries, so every instance keeps
its master's layout. A master that no GDS provides fails the run, unless it is named by --black-box (the
kit's SRAM abstracts, which ship no layout)."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--layers", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--black-box", nargs="*", default=["fakeram7_256x32"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.layers)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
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

    # Library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    empty = sorted(name for name in used if layout.cell(name).is_empty() and not layout.cell(name).child_cells())
    missing = [name for name in empty if name not in args.black_box]
    if missing:
        sys.exit(f"stream: no layout for {len(missing)} masters: {' '.join(missing[:10])}")

    layout.write(args.out)
    print(f"stream: {top.name}, {len(used)} masters, black boxes {' '.join(empty) or 'none'}, written {args.out}")


if __name__ == "__main__":
    main()
