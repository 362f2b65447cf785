#!/usr/bin/env python3
# Metal spacing of a whole GDS
#
# Measures every gap between shapes of each metal layer over the whole die,
# against the least spacing that the kit's design rules allow on that layer.
# The gap is measured between any two edges, short line ends and corners
# included, so that it stands for the least of the layer's spacing rules
# whatever the lengths of the edges that face each other.

import argparse
import os
import sys
import time

import klayout.db as db


class Refused(Exception):
    pass


# Layer, GDS layer and datatype of its drawn shapes, and the least spacing in
# nm that the kit's design rules allow between two of its edges (rule S.1 of
# each layer: 18 nm on M1 to M3, 24 nm on M4 and M5, 32 nm on M6 and M7 and
# 40 nm on M8 and M9)
RULES = [
    ('M1', 19, 0, 18),
    ('M2', 20, 0, 18),
    ('M3', 30, 0, 18),
    ('M4', 40, 0, 24),
    ('M5', 50, 0, 24),
    ('M6', 60, 0, 32),
    ('M7', 70, 0, 32),
    ('M8', 80, 0, 40),
    ('M9', 90, 0, 40),
]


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


def measure(layout, top, rules, threads, places):
    store = db.DeepShapeStore()
    store.threads = threads
    results = []
    for name, gds_layer, datatype, spacing_nm in rules:
        index = layout.find_layer(gds_layer, datatype)
        if index is None:
            results.append((name, spacing_nm, 0, [], 0.0))
            continue
        region = db.Region(top.begin_shapes_rec(index), store)
        shapes = region.count()
        distance = int(round(spacing_nm * 1e-3 / layout.dbu))
        started = time.time()
        pairs = region.space_check(distance, False, db.Metrics.Euclidian)
        markers = []
        for pair in pairs.each():
            box = pair.bbox()
            gap = pair.distance() * layout.dbu * 1e3
            markers.append((gap, box.center().x * layout.dbu, box.center().y * layout.dbu))
        markers.sort(key=lambda marker: (marker[0], marker[1], marker[2]))
        results.append((name, spacing_nm, shapes, markers, time.time() - started))
    return results


def main():
    parser = argparse.ArgumentParser(description='Measures the gaps between metal shapes over a whole GDS.')
    parser.add_argument('--gds', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--layers', nargs='*', default=[name for name, _, _, _ in RULES],
                        help='layers to measure (default: every metal layer)')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--places', type=int, default=20, help='places to print for each layer')
    parser.add_argument('--output', help='report file, besides standard output')
    arguments = parser.parse_args()

    known = dict((name, (name, layer, datatype, spacing)) for name, layer, datatype, spacing in RULES)
    unknown = [name for name in arguments.layers if name not in known]
    try:
        if unknown:
            raise Refused('no rule for %s' % ' '.join(unknown))
        layout, top = read_top(arguments.gds, arguments.top)
        results = measure(layout, top, [known[name] for name in arguments.layers], arguments.threads,
                          arguments.places)
        if not any(shapes for _, _, shapes, _, _ in results):
            raise Refused('%s has no shape on %s' % (arguments.top, ' '.join(arguments.layers)))
    except Refused as error:
        print('metal_spacing: %s' % error)
        return 1

    lines = ['metal_spacing: %s, cell %s, whole die %.3f x %.3f um' %
             (arguments.gds, arguments.top, top.dbbox().width(), top.dbbox().height()),
             '%-6s %9s %10s %8s %8s %12s %8s' % ('layer', 'least_nm', 'shapes', 'gaps', 'places', 'smallest_nm',
                                                 'time_s')]

    # Count the edge pairs of one place once, to the nearest 10 nm
    gaps = 0
    first = None
    for name, spacing_nm, shapes, markers, seconds in results:
        places = sorted(set((round(x, 2), round(y, 2)) for _, x, y in markers))
        smallest = '%.1f' % markers[0][0] if markers else '-'
        lines.append('%-6s %9d %10d %8d %8d %12s %8.1f' % (name, spacing_nm, shapes, len(markers), len(places),
                                                          smallest, seconds))
        gaps += len(markers)
        if markers and first is None:
            first = '%s at (%.3f, %.3f) um' % (name, markers[0][1], markers[0][2])
    for name, spacing_nm, shapes, markers, seconds in results:
        if not markers:
            continue
        lines.append('%s: %d edge pairs under %d nm, the smallest first:' % (name, len(markers), spacing_nm))
        for gap, x, y in markers[:arguments.places]:
            lines.append('  %.1f nm at (%.3f, %.3f) um' % (gap, x, y))
    measured = ' '.join(name for name, _, shapes, _, _ in results if shapes)
    if gaps:
        lines.append('metal_spacing: FAIL: %d edge pairs under the least spacing, the first on %s' % (gaps, first))
    else:
        lines.append('metal_spacing: PASS: no gap under the least spacing on %s' % measured)
    text = '\n'.join(lines) + '\n'
    sys.stdout.write(text)
    if arguments.output:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
        with open(arguments.output, 'w') as report:
            report.write(text)
    return 1 if gaps else 0


if __name__ == '__main__':
    sys.exit(main())
