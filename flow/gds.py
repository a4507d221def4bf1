#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gds.py  merge the final DEF with the cell layouts
# ---------------------------------------------------------------------------
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--black-box", nargs="*", default=[], help="macros that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Layer map and reader settings from the technology; LEF paths are given
    # in full, because the file's own are relative to where the DEF lies.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds.py: {args.def_file} has no cell {args.top}")

    # The kit's layouts replace the abstracts; the DEF's own vias stay. The
    # SRAMs have no layout and remain black boxes.
    library = db.Layout()
    for path in args.gds:
        library.read(path)
    library_cells = {cell.name: cell for cell in library.each_cell()}

    used = {layout.cell(index).name for index in top.called_cells()}
    missing = []
    for name in sorted(used):
        cell = layout.cell(name)
        if name.startswith("VIA_"):
            continue
        if name in library_cells:
            cell.clear()
            cell.copy_tree(library_cells[name])
        elif name not in args.black_box:
            missing.append(name)
    if missing:
        sys.exit(f"gds.py: no layout for {', '.join(missing)}")

    layout.write(args.out)
    print(f"gds.py: {args.out} with {len(used)} cells, {sum(1 for _ in top.each_inst())} instances")


if __name__ == "__main__":
    main()
