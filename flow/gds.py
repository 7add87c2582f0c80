# ============================================================================
# gds.py : GDS of a routed level from its DEF and the cells' GDS
# ============================================================================

import argparse
import fnmatch
import os
import sys

import klayout.db as kdb


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", action="append", default=[],
                        help="pattern of cells that may stand without layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_library(gds_files):
    """Cells of every GDS in one layout; the first file to define a cell wins."""
    library = kdb.Layout()
    options = kdb.LoadLayoutOptions()
    options.cell_conflict_resolution = kdb.LoadLayoutOptions.SkipNewCell
    for path in gds_files:
        library.read(path, options)
    return library


def empty_cells(layout, top):
    """Cells below the top that hold neither shapes nor instances."""
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.child_cells() == 0 and all(
            cell.shapes(layer).is_empty() for layer in layout.layer_indexes()
        ):
            empty.append(cell.name)
    return sorted(empty)


def main():
    args = parse_arguments()

    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # LEF paths would count from the DEF's folder, so they go in whole.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    # Macros come from the GDS library alone. One that it lacks stays an
    # empty cell, which only the allowed patterns may do.
    library = read_library(args.gds)
    config.macro_layouts = [library]
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds: {len(tops)} top cells in {args.def_file}")
    top = tops[0]

    missing = [
        name for name in empty_cells(layout, top)
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.allow_empty)
    ]
    if missing:
        sys.exit("gds: no layout for " + ", ".join(missing))

    layout.write(args.out)
    print(f"gds: {args.out}: top {top.name}, {len(list(top.each_child_cell()))} cell types, "
          f"{layout.cells()} cells in all")


if __name__ == "__main__":
    main()
