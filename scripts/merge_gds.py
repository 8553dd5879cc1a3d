#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the cells' own layouts (KLayout's Python module)."""

import argparse
import os
import re
import sys

import klayout.db as kdb


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="",
                        help="cells that have no layout; they stay empty in the GDS")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    tech = kdb.Technology()
    tech.load(arguments.tech)

    options = tech.load_layout_options.dup()
    # The reader takes a relative LEF path from the DEF's folder, and a macro whose LEF it
    # does not find becomes an empty box of no size, which puts mirrored copies out of place.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 0
    layout = kdb.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {arguments.top} in {arguments.def_file}")

    # Block pins in metal
    # The reader puts the DEF's pins on each layer's pin purpose (datatype 251) alone,
    # which the kit's rules do not read as metal. A pin that no wire of the block covers,
    # as on an input that the block does not use, is then no metal at all, though the
    # abstract of the level above shows it as metal: that level's router lands a via on
    # it and counts the pin into the via's pad, and the pad alone breaks the rules for
    # short edges. Each pin shape of the top cell is drawn on its layer's drawing purpose
    # as well.
    drawn = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251:
            continue
        shapes = top.shapes(index)
        if shapes.is_empty():
            continue
        target = layout.layer(info.layer, 0)
        top.shapes(target).insert(shapes)
        drawn += shapes.size()
    print(f"merge_gds: {drawn} pin shapes drawn in metal")

    # Cell layouts
    missing = {cell.name: cell for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.is_empty()}
    for path in arguments.gds:
        library = kdb.Layout()
        library.read(path)
        for cell in library.each_cell():
            target = missing.pop(cell.name, None)
            if target is not None:
                target.copy_tree(cell)

    # Cells without a layout stay empty, and sign-off takes them as black boxes with
    # their LEF pins. Drawn here from the LEF, such a cell counts as our own layout, and
    # the register file's pins, 24 nm from its own supply bars, then break M4.S.2.
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    blank = [name for name in missing if not (allowed and allowed.fullmatch(name))]
    if blank:
        sys.exit(f"merge_gds: no layout for {len(blank)} cells: {' '.join(sorted(blank)[:10])}")
    for name in sorted(missing):
        print(f"merge_gds: {name} has no layout and stays empty")

    # No time stamps, so that the same DEF and cells give the same bytes: sign-off ties a
    # block's own run to its GDS, and a merge that only renews the dates would undo that.
    save = kdb.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(arguments.output, save)
    print(f"merge_gds: wrote {arguments.output} ({layout.cells()} cells)")


if __name__ == "__main__":
    main()
