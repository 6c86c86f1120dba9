import argparse
import os
import re
import sys

import klayout.db as db


def read_def(def_path, technology_path, lef_paths):
    technology = db.Technology()
    technology.load(technology_path)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology names its map file relative to itself and its LEF files relative to
    # the DEF, so a DEF read from another folder would lose its vias. Both are given here
    # as absolute paths.
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(technology_path)), config.map_file)
    config.lef_files = [os.path.abspath(path) for path in lef_paths]
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def merge_cells(layout, top, gds_paths):
    # The LEF views of the cells are cleared and the kit's layouts read over them. Vias
    # that the DEF reader made are kept.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds_paths:
        layout.read(path)


def empty_cells(layout, top, allowed):
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_cells() == 0 and not allowed.fullmatch(cell.name):
            empty.append(cell.name)
    return sorted(empty)


def copy_top(layout, top):
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top.name).copy_tree(top)
    return result


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--allow-empty", default="^$", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    layout = read_def(args.def_path, args.tech, args.lef)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_path} has no cell {args.top}")
    merge_cells(layout, top, args.gds)

    empty = empty_cells(layout, top, re.compile(args.allow_empty))
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} cells: {' '.join(empty[:20])}")

    result = copy_top(layout, top)
    result.write(args.out)
    print(f"gds: wrote {args.out}, {sum(1 for _ in result.each_cell())} cells")


if __name__ == "__main__":
    main()
