#!/usr/bin/env python3
# Metal and cuts beyond a level's outline against its abstract
#
# A level above, or the chip, routes by the abstract alone, so every metal
# and cut shape that the level's GDS draws beyond its outline must lie under
# an obstruction or a pin of the same layer in its LEF. Otherwise a wire
# that keeps a layer's least spacing from the abstract can come closer than
# that to the drawn metal.

import argparse
import os
import re
import sys

import klayout.db as db


class Refused(Exception):
    pass


# The layers that a level above routes on, from M1 up: the name in the LEF,
# and the GDS layer and datatypes of its drawn and pin shapes in the kit's
# layer map. The layers below M1, V0 among them, belong to the cells, whose
# own abstracts show none of them; a level above places cells by its rows
# and its halos, and routes on none of them. Their shapes beyond the outline
# are listed and not judged.
METALS = [('M%d' % number, gds, (0, 251)) for number, gds in
          zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))]
CUTS = [('V%d' % number, gds, (0,)) for number, gds in
        zip(range(1, 10), (21, 25, 35, 45, 55, 65, 75, 85, 95))]
LAYERS = METALS + CUTS


def read_lef(path, macro_name):
    """Outline and the rectangles of the pins and obstructions of one macro,
    by layer, in microns. Anything in a port or an obstruction other than a
    layer or a rectangle is refused."""
    if not os.path.isfile(path):
        raise Refused('%s does not exist' % path)
    with open(path) as lef:
        words = re.sub(r'#[^\n]*', '', lef.read()).replace(';', ' ; ').split()
    size = None
    origin = (0.0, 0.0)
    shapes = {}
    counts = {'PORT': 0, 'OBS': 0}
    position = 0

    def statement():
        nonlocal position
        if ';' not in words[position:]:
            raise Refused('%s ends inside a statement' % path)
        end = words.index(';', position)
        found = words[position:end]
        position = end + 1
        return found

    found_macro = False
    while position < len(words):
        word = words[position]
        if word == 'MACRO' and words[position + 1] == macro_name:
            found_macro = True
            position += 2
            block = layer = None
            while words[position:position + 2] != ['END', macro_name]:
                if position >= len(words):
                    raise Refused('%s: macro %s has no end' % (path, macro_name))
                word = words[position]
                if block:
                    if word == 'END':
                        block = None
                        position += 1
                    elif word == 'LAYER':
                        layer = statement()[1]
                    elif word == 'RECT':
                        values = [value for value in statement()[1:]]
                        if values[:1] == ['MASK']:
                            values = values[2:]
                        if len(values) != 4 or layer is None:
                            raise Refused('%s: unparsed rectangle in %s: RECT %s' % (path, block, ' '.join(values)))
                        x0, y0, x1, y1 = (float(value) for value in values)
                        shapes.setdefault(layer, []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                        counts[block] += 1
                    else:
                        raise Refused('%s: unparsed statement in %s: %s' % (path, block, ' '.join(statement())))
                elif word == 'PIN':
                    position += 2
                elif word in ('PORT', 'OBS'):
                    block, layer = word, None
                    position += 1
                elif word == 'END':
                    position += 2
                elif word == 'SIZE':
                    found = statement()
                    size = (float(found[1]), float(found[3]))
                elif word == 'ORIGIN':
                    found = statement()
                    origin = (float(found[1]), float(found[2]))
                else:
                    statement()
            position += 2
        elif word == 'END':
            position += 2
        else:
            statement()
    if not found_macro:
        raise Refused('%s has no macro %s' % (path, macro_name))
    if size is None:
        raise Refused('%s: macro %s has no size' % (path, macro_name))
    if not counts['PORT'] and not counts['OBS']:
        raise Refused('%s: macro %s has no pin or obstruction shapes' % (path, macro_name))
    # The macro's shapes count from its origin, at which the outline starts
    shifted = dict((layer, [(x0 + origin[0], y0 + origin[1], x1 + origin[0], y1 + origin[1])
                            for x0, y0, x1, y1 in rectangles]) for layer, rectangles in shapes.items())
    return size, shifted, counts


def read_top(path, top_name):
    if not os.path.isfile(path):
        raise Refused('%s does not exist' % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Refused('cannot read %s: %s' % (path, str(error).splitlines()[0]))
    top = layout.cell(top_name)
    if top is None:
        tops = ' '.join(cell.name for cell in layout.top_cells()) or 'none'
        raise Refused('%s has no cell %s (top cells: %s)' % (path, top_name, tops))
    return layout, top


def main():
    parser = argparse.ArgumentParser(description='Checks that every metal and cut shape of a GDS beyond its '
                                     'outline lies under an obstruction or a pin of its LEF.')
    parser.add_argument('--gds', required=True)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--top', required=True, help='cell of the GDS and macro of the LEF')
    parser.add_argument('--places', type=int, default=10, help='places to print for each layer')
    parser.add_argument('--output', help='report file, besides standard output')
    arguments = parser.parse_args()

    try:
        (width, height), covers, counts = read_lef(arguments.lef, arguments.top)
        layout, top = read_top(arguments.gds, arguments.top)
    except Refused as error:
        print('abstract_outside: FAIL: %s' % error)
        return 1

    dbu = layout.dbu
    to_dbu = lambda value: int(round(value / dbu))
    outline = db.Box(0, 0, to_dbu(width), to_dbu(height))
    extent = top.bbox()
    frame = extent + outline
    # The strips of the whole drawing beyond each edge of the outline
    strips = [db.Box(frame.left, frame.bottom, frame.right, outline.bottom),
              db.Box(frame.left, outline.top, frame.right, frame.top),
              db.Box(frame.left, outline.bottom, outline.left, outline.top),
              db.Box(outline.right, outline.bottom, frame.right, outline.top)]
    strips = [strip for strip in strips if not strip.empty() and strip.area() > 0]
    beyond_outline = db.Region(frame) - db.Region(outline)

    lines = ['abstract_outside: %s, cell %s, against %s (%d pin and %d obstruction rectangles)' %
             (arguments.gds, arguments.top, arguments.lef, counts['PORT'], counts['OBS']),
             'abstract_outside: outline 0 0 %.3f %.3f um; the GDS draws from (%.3f, %.3f) to (%.3f, %.3f) um' %
             (width, height, extent.left * dbu, extent.bottom * dbu, extent.right * dbu, extent.top * dbu),
             '%-6s %10s %10s %10s %10s' % ('layer', 'beyond', 'reach_nm', 'covered', 'uncovered')]
    drawn = 0
    beyond_total = 0
    uncovered_total = 0
    first = None
    details = []
    for name, gds_layer, datatypes in LAYERS:
        region = db.Region()
        for datatype in datatypes:
            index = layout.find_layer(gds_layer, datatype)
            if index is None:
                continue
            drawn += 1 if not top.bbox_per_layer(index).empty() else 0
            for strip in strips:
                region.insert(db.Region(top.begin_shapes_rec_overlapping(index, strip)))
        beyond = (region & beyond_outline).merged()
        if beyond.is_empty():
            continue
        reach = max(max(outline.bottom - box.bottom, box.top - outline.top, outline.left - box.left,
                        box.right - outline.right) for box in (polygon.bbox() for polygon in beyond.each()))
        cover = db.Region()
        for x0, y0, x1, y1 in covers.get(name, []):
            cover.insert(db.Box(to_dbu(x0), to_dbu(y0), to_dbu(x1), to_dbu(y1)))
        uncovered = beyond - cover
        missed = sorted(uncovered.each(), key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left))
        lines.append('%-6s %10d %10.1f %10d %10d' % (name, beyond.count(), reach * dbu * 1e3,
                                                     beyond.count() - len(missed), len(missed)))
        beyond_total += beyond.count()
        uncovered_total += len(missed)
        if missed:
            box = missed[0].bbox()
            if first is None:
                first = '%s at (%.3f, %.3f) um' % (name, box.center().x * dbu, box.center().y * dbu)
            details.append('%s: %d parts beyond the outline under no obstruction or pin, the first:' %
                           (name, len(missed)))
            for polygon in missed[:arguments.places]:
                box = polygon.bbox()
                details.append('  (%.3f, %.3f) to (%.3f, %.3f) um' % (box.left * dbu, box.bottom * dbu,
                                                                    box.right * dbu, box.top * dbu))
    lines += details

    # Other layers beyond the outline, listed and not judged
    judged = set((gds_layer, datatype) for _, gds_layer, datatypes in LAYERS for datatype in datatypes)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        box = top.bbox_per_layer(index)
        if (info.layer, info.datatype) in judged or box.empty() or box.inside(outline):
            continue
        reach = max(outline.bottom - box.bottom, box.top - outline.top, outline.left - box.left,
                    box.right - outline.right)
        lines.append('abstract_outside: note: layer %d/%d, outside the routing layers, reaches %.1f nm beyond '
                     'the outline; not judged' % (info.layer, info.datatype, reach * dbu * 1e3))
    if not drawn:
        lines.append('abstract_outside: FAIL: cell %s draws nothing on the metal and cut layers' % arguments.top)
    elif uncovered_total:
        lines.append('abstract_outside: FAIL: %d of %d parts beyond the outline lie under no obstruction or pin '
                     'of the abstract, the first on %s' % (uncovered_total, beyond_total, first))
    elif beyond_total:
        lines.append('abstract_outside: PASS: all %d parts beyond the outline lie under obstructions or pins '
                     'of the abstract' % beyond_total)
    else:
        lines.append('abstract_outside: PASS: nothing is drawn beyond the outline')
    text = '\n'.join(lines) + '\n'
    sys.stdout.write(text)
    if arguments.output:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
        with open(arguments.output, 'w') as report:
            report.write(text)
    return 1 if uncovered_total or not drawn else 0


if __name__ == '__main__':
    sys.exit(main())
