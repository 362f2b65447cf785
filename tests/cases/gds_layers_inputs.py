#!/usr/bin/env python3
# Bad inputs of the GDS layer comparison

import argparse
import os

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description='Writes a small macro GDS, one whose top cell has another '
                                     'name, and one cut short, for the layer comparison to refuse.')
    parser.add_argument('--top', required=True)
    parser.add_argument('--output', required=True, help='folder for the three files')
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)

    # Draw one M3 wire in the named top cell
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell(arguments.top)
    top.shapes(layout.layer(30, 0)).insert(db.DBox(0, 0, 10, 0.072))
    good = os.path.join(arguments.output, 'good.gds')
    layout.write(good)

    # Rename the top cell, as a build of another level would have it
    top.name = arguments.top + '_other'
    layout.write(os.path.join(arguments.output, 'renamed.gds'))

    # Keep the first half of the good file
    with open(good, 'rb') as source:
        data = source.read()
    with open(os.path.join(arguments.output, 'truncated.gds'), 'wb') as target:
        target.write(data[:len(data) // 2])
    print('gds_layers_inputs: good.gds, renamed.gds and truncated.gds in %s' % arguments.output)


if __name__ == '__main__':
    main()
