#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the cells' own layouts (KLayout's Python module)."""

import argparse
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
                        help="cells that may have no layout; they get their LEF pins and obstructions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def lef_options(tech, lefs, produce_geometry):
    options = tech.load_layout_options.dup()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1 if produce_geometry else 0
    return options


def main():
    arguments = parse_arguments()
    tech = kdb.Technology()
    tech.load(arguments.tech)

    layout = kdb.Layout()
    layout.read(arguments.def_file, lef_options(tech, arguments.lef, False))
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {arguments.top} in {arguments.def_file}")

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

    # Cells without a layout keep the LEF's pins and obstructions, so the wires that end
    # on their pins stay connected in the GDS.
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    blank = [name for name in missing if not (allowed and allowed.fullmatch(name))]
    if blank:
        sys.exit(f"merge_gds: no layout for {len(blank)} cells: {' '.join(sorted(blank)[:10])}")
    if missing:
        views = kdb.Layout()
        views.read(arguments.def_file, lef_options(tech, arguments.lef, True))
        for name, target in missing.items():
            source = views.cell(name)
            if source is None or source.is_empty():
                sys.exit(f"merge_gds: no LEF view of {name}")
            target.copy_tree(source)
            print(f"merge_gds: {name} has no layout; its LEF view stands in")

    layout.write(arguments.output)
    print(f"merge_gds: wrote {arguments.output} ({layout.cells()} cells)")


if __name__ == "__main__":
    main()
