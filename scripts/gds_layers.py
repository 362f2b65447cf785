#!/usr/bin/env python3
# GDS layers compared

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


class Refused(Exception):
    pass


def layer_names(technology_path):
    try:
        technology = ElementTree.parse(technology_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Refused('cannot read the technology file %s: %s' % (technology_path, error))
    names = {}

    # Take the LEF/DEF reader's map first, then let the layer properties
    # name what they hold, since they also cover the base layers
    for entry in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", technology.findtext('.//lefdef/layer-map') or ''):
        names[(int(entry[1]), int(entry[2]))] = entry[0]
    properties_file = technology.findtext('layer-properties_file')
    if not properties_file:
        raise Refused('%s names no layer properties file' % technology_path)
    properties_path = os.path.join(os.path.dirname(os.path.abspath(technology_path)), properties_file)
    try:
        properties = ElementTree.parse(properties_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Refused('cannot read the layer properties %s: %s' % (properties_path, error))
    for layer in properties.iter('properties'):
        source = re.match(r'(\d+)/(\d+)', layer.findtext('source') or '')
        label = re.sub(r'^\d+\s*/\s*\d+\s*', '', layer.findtext('name') or '').strip()
        if source and label:
            names[(int(source.group(1)), int(source.group(2)))] = label
    if not names:
        raise Refused('%s and %s name no layer' % (technology_path, properties_path))
    return names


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


def placements(layout, top):
    copies = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = copies.get(index, 0)
        if count:
            for instance in layout.cell(index).each_inst():
                copies[instance.cell_index] = copies.get(instance.cell_index, 0) + count * instance.cell_inst.size()
    return copies


def layer_shapes(layout, top, copies, key, store):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region(), 0, set()

    # Count the file's own shapes of the flattened top. The deep region
    # splits large polygons, so its count is not the file's.
    count = sum(copies[cell] * layout.cell(cell).shapes(index).size() for cell in copies)
    region = db.Region(top.begin_shapes_rec(index), store)
    texts = set()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts.add((text.string, text.x, text.y))
        iterator.next()
    return region, count, texts


def main():
    parser = argparse.ArgumentParser(description='Compares two GDS files layer by layer, by XOR of the '
                                     'merged shapes of each layer over the flattened hierarchy of a top cell.')
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--tech', required=True, help="the kit's KLayout technology file, whose layer "
                        'properties name the layers')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--output', help='file for the table, beside the printed copy')
    arguments = parser.parse_args()
    start = time.time()

    # Read the layer names and both layouts
    try:
        names = layer_names(arguments.tech)
        print('gds_layers: %d layer names from %s' % (len(names), arguments.tech))
        layouts = []
        for path in (arguments.before, arguments.after):
            print('gds_layers: reading %s' % path)
            layouts.append(read_top(path, arguments.top))
    except Refused as error:
        print('gds_layers: FAIL: %s' % error)
        return 1
    (before, before_top), (after, after_top) = layouts
    if before.dbu != after.dbu:
        print('gds_layers: FAIL: database units differ, %g and %g um' % (before.dbu, after.dbu))
        return 1
    keys = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    keys = sorted(keys)
    print('gds_layers: %d layers in either file, top cell %s, database unit %g um, %d threads' %
          (len(keys), arguments.top, before.dbu, arguments.threads))

    # XOR each layer on hierarchical regions
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    before_copies = placements(before, before_top)
    after_copies = placements(after, after_top)
    rows = []
    for key in keys:
        began = time.time()
        before_region, before_count, before_texts = layer_shapes(before, before_top, before_copies, key, store)
        after_region, after_count, after_texts = layer_shapes(after, after_top, after_copies, key, store)
        area = (before_region ^ after_region).area() * before.dbu ** 2
        labels = len(before_texts ^ after_texts)
        row = ('%d/%d' % key, names.get(key, '-'), before_count, after_count, area, labels,
               'differs' if area > 0 or labels > 0 else 'same')
        rows.append(row)
        print('gds_layers: %-7s %-16s %s, %.1f s' % (row[0], row[1], row[6], time.time() - began))

    # Print the table and the summary
    differing = [row for row in rows if row[6] == 'differs']
    lines = ['# layers of %s: %s before, %s after' % (arguments.top, arguments.before, arguments.after),
             '%-8s %-16s %12s %12s %14s %7s  %s' % ('layer', 'name', 'before', 'after', 'XOR area um2',
                                                    'labels', 'result')]
    for row in rows:
        lines.append('%-8s %-16s %12d %12d %14.5f %7d  %s' % row)
    summary = '%d of %d layers differ: %s' % (len(differing), len(rows),
                                              ', '.join('%s %s' % row[:2] for row in differing) or 'none')
    lines.append('# ' + summary)
    print('\n'.join(lines))
    if arguments.output:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
        with open(arguments.output, 'w') as table:
            table.write('\n'.join(lines) + '\n')
        print('gds_layers: table in %s' % arguments.output)
    print('gds_layers: %s' % summary)
    print('gds_layers: %.0f s' % (time.time() - start))
    return 0


if __name__ == '__main__':
    sys.exit(main())
