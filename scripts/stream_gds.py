#!/usr/bin/env python3
# GDS of a routed level

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description='Streams a routed DEF to GDS with the layouts of its cells.')
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--tech', required=True, help="the kit's KLayout technology file")
    parser.add_argument('--lef', nargs='+', required=True, help='technology LEF first, then the cells')
    parser.add_argument('--gds', nargs='+', required=True, help="the cells' layouts")
    parser.add_argument('--allow-empty', nargs='*', default=[], help='cells that may have no layout')
    parser.add_argument('--block-gds', nargs='*', default=[],
                        help="hardened blocks' layouts, whose copies of the kit's cells replace the kit's own")
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    # Read the DEF with the kit's layer map, which puts pins on datatype 251
    # and their labels on 2. The LEF files are named in full, since the
    # technology file's own paths count from the DEF's folder.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False

    # Take each cell's layout from the kit's GDS in place of its LEF view
    print('stream_gds: reading %s' % ' '.join(arguments.gds))
    libraries = []
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    print('stream_gds: reading %s' % arguments.layout)
    layout = db.Layout()
    layout.read(arguments.layout, options)
    top = layout.top_cell()

    # Read each hardened block into the layout over its empty cell. Its copies
    # of the kit's cells take the places of the kit's own, which they equal, so
    # that every cell keeps its name.
    blocks = []
    for path in arguments.block_gds:
        block_options = db.LoadLayoutOptions()
        block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        layout.read(path, block_options)
        blocks.append(path)
    if blocks:
        print('stream_gds: read %s over their cells' % ' '.join(blocks))

    # Refuse a cell that came in without a layout
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.name not in arguments.allow_empty:
            empty.append(cell.name)
    if empty:
        print('stream_gds: %d cells have no layout, such as %s' % (len(empty), ' '.join(sorted(empty)[:5])))
        return 1

    # Write every time field of the library and cell headers as zero, so
    # that the same layout always gives the same file
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(arguments.out, save_options)
    print('stream_gds: wrote %s, top cell %s, %d cells' % (arguments.out, top.name, len(top.called_cells())))
    return 0


if __name__ == '__main__':
    sys.exit(main())
