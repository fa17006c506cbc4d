import argparse
import os
import re
import sys

import klayout.db as db


def signature(layout, cell):
    return (cell.bbox().to_s(), tuple(cell.shapes(index).size() for index in layout.layer_indexes()),
            cell.child_instances())


def merge_copies(layout):
    """Fold the copies that the reader makes of a cell that two layout files
    both hold (a hardened block brings its own standard cells and vias), so
    that every instance names the library's own cell."""
    copies = {}
    for cell in layout.each_cell():
        match = re.fullmatch(r"(.+)\$\d+", cell.name)
        if not match or layout.cell(match.group(1)) is None:
            continue
        original = layout.cell(match.group(1))
        if signature(layout, cell) != signature(layout, original):
            sys.exit(f"merge_gds: {cell.name} differs from {original.name}")
        copies[cell.cell_index()] = original.cell_index()
    for cell in layout.each_cell():
        for instance in cell.each_inst():
            if instance.cell_index in copies:
                instance.cell_index = copies[instance.cell_index]
    for index in copies:
        layout.delete_cell(index)


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF and DEF reader settings come from the platform's technology file,
    # with the LEF paths given here in place of its relative ones. The reader
    # takes a relative path from the DEF's folder and drops a file that it does
    # not find there, so every path is made absolute.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.macro_resolution_mode = 2
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")
    merge_copies(layout)

    # Every placed cell must have brought its layout, except those that are
    # allowed to stay empty.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.is_empty() and not (allowed and allowed.fullmatch(child.name)):
            empty.append(child.name)
    if empty:
        sys.exit("merge_gds: no layout for " + ", ".join(sorted(empty)[:20]))

    layout.write(args.out)
    print(f"merge_gds: wrote {args.out} with {len(list(top.each_child_cell()))} cells")


if __name__ == "__main__":
    main()
