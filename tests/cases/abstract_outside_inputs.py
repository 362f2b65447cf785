#!/usr/bin/env python3
# Inputs of the check of the metal beyond a level's outline against its
# abstract: a block whose grid and pins reach beyond its outline, a LEF whose
# obstructions end at the outline, one that shows every part beyond it, and
# one with a statement that the check does not read

import argparse
import os

import klayout.db as db

WIDTH = 10.0
HEIGHT = 10.0

# Drawn shapes that cross the outline, as (GDS layer, datatype, LEF layer,
# rectangle in um): a grid via stack whose pads reach 17 to 23 nm beyond the
# north edge, an edge rail 9 nm beyond the south edge, and a pin 9 nm beyond
# the east edge
BEYOND = [
    (30, 0, 'M3', (2.0, 9.983, 2.09, 10.017)),
    (35, 0, 'V3', (2.01, 9.988, 2.028, 10.012)),
    (40, 0, 'M4', (1.993, 9.988, 2.097, 10.012)),
    (45, 0, 'V4', (2.004, 9.988, 2.028, 10.012)),
    (50, 0, 'M5', (1.985, 9.977, 2.105, 10.023)),
    (19, 0, 'M1', (0.0, -0.009, 10.0, 0.009)),
    (40, 0, 'M4', (9.5, 5.0, 10.009, 5.024)),
    (40, 251, 'M4', (9.5, 5.0, 10.009, 5.024)),
]
# Shapes inside the outline, and a cell's contact below M1 on the edge rail,
# which the check lists without judging
INSIDE = [(30, 0, (4.0, 1.0, 4.018, 9.0)), (18, 0, (5.0, -0.009, 5.018, 0.009))]


def write_gds(path, top_name):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell(top_name)
    for gds_layer, datatype, _, box in BEYOND:
        top.shapes(layout.layer(gds_layer, datatype)).insert(db.DBox(*box))
    for gds_layer, datatype, box in INSIDE:
        top.shapes(layout.layer(gds_layer, datatype)).insert(db.DBox(*box))
    layout.write(path)


def part_beyond(box):
    """The part of a rectangle beyond the outline, which crosses one edge."""
    x0, y0, x1, y1 = box
    if y0 < 0:
        return (x0, y0, x1, 0.0)
    if y1 > HEIGHT:
        return (x0, HEIGHT, x1, y1)
    if x1 > WIDTH:
        return (WIDTH, y0, x1, y1)
    return (x0, y0, min(x1, 0.0), y1)


def write_lef(path, top_name, obstructions):
    lines = ['VERSION 5.8 ;', 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;',
             'UNITS', '  DATABASE MICRONS 1000 ;', 'END UNITS', '',
             'MACRO %s' % top_name, '  CLASS BLOCK ;', '  ORIGIN 0 0 ;', '  SIZE %g BY %g ;' % (WIDTH, HEIGHT),
             '  PIN load', '    DIRECTION INPUT ;', '    USE SIGNAL ;', '    PORT', '      LAYER M4 ;',
             '        RECT  9.5 5 10.009 5.024 ;', '    END', '  END load', '  OBS']
    for layer, rectangles in obstructions:
        lines.append('    LAYER %s ;' % layer)
        lines += ['     %s ;' % rectangle for rectangle in rectangles]
    lines += ['  END', 'END %s' % top_name, '', 'END LIBRARY', '']
    with open(path, 'w') as lef:
        lef.write('\n'.join(lines))


def main():
    parser = argparse.ArgumentParser(description='Writes a block GDS with metal beyond its outline and three '
                                     'LEF abstracts of it.')
    parser.add_argument('--top', required=True)
    parser.add_argument('--output', required=True, help='folder for the files')
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)
    write_gds(os.path.join(arguments.output, 'block.gds'), arguments.top)

    # Obstructions over the whole outline, clipped to it
    clipped = [(layer, ['RECT  0 0 %g %g' % (WIDTH, HEIGHT)]) for layer in ('M1', 'M2', 'M3', 'M4', 'M5')]
    write_lef(os.path.join(arguments.output, 'clipped.lef'), arguments.top, clipped)

    # The same, with each part beyond the outline that no pin shows
    covered = dict((layer, list(rectangles)) for layer, rectangles in clipped)
    for gds_layer, datatype, layer, box in BEYOND:
        if (layer, box) == ('M4', (9.5, 5.0, 10.009, 5.024)):
            continue
        covered.setdefault(layer, []).append('RECT  %g %g %g %g' % part_beyond(box))
    write_lef(os.path.join(arguments.output, 'covered.lef'), arguments.top, sorted(covered.items()))

    # An obstruction drawn as a polygon, which the check does not read
    write_lef(os.path.join(arguments.output, 'polygon.lef'), arguments.top,
              sorted(covered.items()) + [('M6', ['POLYGON  0 0 1 0 1 1 0 1'])])
    print('abstract_outside_inputs: block.gds, clipped.lef, covered.lef and polygon.lef in %s' % arguments.output)


if __name__ == '__main__':
    main()
