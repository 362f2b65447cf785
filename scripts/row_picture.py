#!/usr/bin/env python3
# Picture of the abutted row

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Routing layers of the kit by GDS number, drawn in this order. M7 goes
# underneath, since its long wires over the band would hide the rest. The
# power layers M8 and M9 stay hidden, as the power nets do in the macro's
# own picture, or their straps would cover the row.
LAYERS = [
    ('M7', 70, '#8f6f2f'),
    ('M2', 20, '#4f6f9f'),
    ('M3', 30, '#ff4f8f'),
    ('M4', 40, '#3fdfff'),
    ('M5', 50, '#ff6fbf'),
    ('M6', 60, '#9fdf3f'),
]
OUTLINE_COLOUR = '#ffffff'


def lef_size(path, macro):
    with open(path) as lef:
        text = lef.read()
    found = re.search(r'MACRO\s+%s\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;' % re.escape(macro), text, re.S)
    if not found:
        raise SystemExit('row_picture: FAIL: %s has no size for %s' % (path, macro))
    return float(found.group(1)), float(found.group(2))


def main():
    parser = argparse.ArgumentParser(description='Draws a row of abutted copies of a macro from its GDS.')
    parser.add_argument('--gds', required=True)
    parser.add_argument('--lef', required=True, help='abstract that gives the outline, and so the pitch of the row')
    parser.add_argument('--macro', required=True)
    parser.add_argument('--copies', type=int, default=4)
    parser.add_argument('--blocks', nargs='*', default=[], help='cells inside the macro whose outlines are drawn')
    parser.add_argument('--width', type=int, default=1600, help='picture width in pixels')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    # Read the macro and place its copies side by side at x = n * width
    width, height = lef_size(arguments.lef, arguments.macro)
    print('row_picture: reading %s' % arguments.gds)
    layout = db.Layout()
    layout.read(arguments.gds)
    macro = layout.cell(arguments.macro)
    if macro is None:
        raise SystemExit('row_picture: FAIL: %s has no cell %s' % (arguments.gds, arguments.macro))
    drawn = {}
    for name, number, colour in LAYERS:
        layer = layout.find_layer(number, 0)
        drawn[name] = layer is not None and not macro.bbox(layer).empty()
    if not any(drawn.values()):
        raise SystemExit('row_picture: FAIL: %s has no shapes on %s' % (arguments.gds, ', '.join(drawn)))
    row = layout.create_cell('%s_row' % arguments.macro)
    for copy in range(arguments.copies):
        row.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(copy * width, 0)))

    # Draw the outlines of each copy and of its blocks
    outline = layout.layer(db.LayerInfo(1000, 0, 'outline'))
    blocks = [instance.dbbox() for instance in macro.each_inst() if instance.cell.name in arguments.blocks]
    for copy in range(arguments.copies):
        row.shapes(outline).insert(db.DBox(copy * width, 0, (copy + 1) * width, height))
        for block in blocks:
            row.shapes(outline).insert(block.moved(copy * width, 0))
    print('row_picture: %d copies of %s at a pitch of %g um, row %g x %g um, %d blocks a copy' %
          (arguments.copies, arguments.macro, width, arguments.copies * width, height, len(blocks)))

    # Show the routing layers on black, down to the cells
    view = lay.LayoutView()
    view.set_config('background-color', '#000000')
    view.set_config('grid-visible', 'false')
    view.set_config('text-visible', 'false')
    view.set_config('ghost-cells-visible', 'false')
    index = view.show_layout(layout, False)
    view.active_cellview().cell = row
    view.clear_layers()
    for name, number, colour in LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = '%d/0@%d' % (number, index + 1)
        properties.name = name
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    properties = lay.LayerPropertiesNode()
    properties.source = '1000/0@%d' % (index + 1)
    properties.name = 'outline'
    properties.frame_color = int(OUTLINE_COLOUR[1:], 16)
    properties.dither_pattern = 1
    properties.width = 3
    view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    # Save the picture with a small margin around the row
    margin = 0.02 * arguments.copies * width
    box = db.DBox(-margin, -margin, arguments.copies * width + margin, height + margin)
    picture_height = round(arguments.width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image_with_options(arguments.output, arguments.width, picture_height, 0, 0, 0, box, False)
    print('row_picture: wrote %s (%d x %d px)' % (arguments.output, arguments.width, picture_height))
    return 0


if __name__ == '__main__':
    sys.exit(main())
