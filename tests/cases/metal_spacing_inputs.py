#!/usr/bin/env python3
# Bad inputs of the metal spacing check

import argparse
import os

import klayout.db as db


def write(path, top_name, wire_end_um):
    """A block whose grid via pad reaches 17 nm beyond its south edge, placed
    mirrored under a top wire that ends at the given height."""
    layout = db.Layout()
    layout.dbu = 0.00025
    m3 = layout.layer(30, 0)
    block = layout.create_cell('block')
    block.shapes(m3).insert(db.DBox(0.255, -0.017, 0.345, 0.017))
    block.shapes(m3).insert(db.DBox(0.4, 0, 0.418, 2))
    top = layout.create_cell(top_name)
    top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(db.DTrans.M0, db.DVector(0, 10))))

    # Run a top M3 wire down to the pad's mirrored edge at y = 10.017 um
    top.shapes(m3).insert(db.DBox(0.252, wire_end_um, 0.270, 14))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description='Writes a top whose M3 line end stops 14 nm from a block\'s '
                                     'pad, short edges facing, and one where it stops 18 nm away.')
    parser.add_argument('--top', required=True)
    parser.add_argument('--output', required=True, help='folder for the two files')
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)
    write(os.path.join(arguments.output, 'line_end_14nm.gds'), arguments.top, 10.031)
    write(os.path.join(arguments.output, 'line_end_18nm.gds'), arguments.top, 10.035)
    print('metal_spacing_inputs: line_end_14nm.gds and line_end_18nm.gds in %s' % arguments.output)


if __name__ == '__main__':
    main()
