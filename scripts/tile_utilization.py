#!/usr/bin/env python3
# Utilization of a final layout

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import spare_kind  # noqa: E402

# Cells that hold no logic: fill, decap and well taps
EMPTY_CLASSES = ('CORE SPACER', 'CORE WELLTAP')


def read_lefs(paths):
    """Site sizes, and the class and size of every cell."""
    sites = {}
    cells = {}
    for path in paths:
        kind = None
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(';', ' ').split()
                if not words:
                    continue
                if words[0] in ('SITE', 'MACRO') and len(words) == 2:
                    kind, name = words
                    if kind == 'MACRO':
                        cells[name] = {'class': '', 'size': None}
                elif kind and words[0] == 'END' and words[1:] == [name]:
                    kind = None
                elif kind == 'SITE' and words[0] == 'SIZE':
                    sites[name] = float(words[1]) * float(words[3])
                elif kind == 'MACRO' and words[0] == 'CLASS':
                    cells[name]['class'] = ' '.join(words[1:])
                elif kind == 'MACRO' and words[0] == 'SIZE':
                    cells[name]['size'] = float(words[1]) * float(words[3])
    return sites, cells


def read_def(path):
    """The rows, as (site, site count), and the name and master of every component."""
    with open(path) as layout:
        text = layout.read()
    rows = [(site, int(columns) * int(lines)) for site, columns, lines in
            re.findall(r'^ROW\s+\S+\s+(\S+)\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)', text, re.M)]
    section = re.search(r'^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS', text, re.M | re.S)
    if not section:
        return rows, None
    components = re.findall(r'^\s*-\s+(\S+)\s+(\S+)', section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise ValueError('%s: read %d of %s components' % (path, len(components), section.group(1)))
    return rows, [(name.replace('\\', ''), master) for name, master in components]


def main():
    parser = argparse.ArgumentParser(description='Measures the share of the core rows that the placed logic '
                                     'covers in a final layout, and holds it to a band around the target.')
    parser.add_argument('--def', dest='layout', required=True, help='final DEF of the level')
    parser.add_argument('--lef', nargs='+', required=True, help='technology and cell LEFs')
    parser.add_argument('--low', type=float, required=True, help='least utilization, in percent')
    parser.add_argument('--high', type=float, required=True, help='greatest utilization, in percent')
    arguments = parser.parse_args()

    # Read the views and the layout
    for path in [arguments.layout] + arguments.lef:
        if not os.path.isfile(path):
            print('tile_utilization: FAIL: %s is missing' % path)
            return 1
    print('tile_utilization: reading %s' % arguments.layout)
    sites, cells = read_lefs(arguments.lef)
    try:
        rows, masters = read_def(arguments.layout)
    except ValueError as error:
        print('tile_utilization: FAIL: %s' % error)
        return 1
    if not rows or masters is None:
        print('tile_utilization: FAIL: %s has no rows or no components' % arguments.layout)
        return 1

    # Core area from the rows
    unknown_sites = sorted({site for site, _ in rows if site not in sites})
    unknown_cells = sorted({master for _, master in masters if master not in cells or cells[master]['size'] is None})
    if unknown_sites or unknown_cells:
        print('tile_utilization: FAIL: no LEF size for %s' % ' '.join(unknown_sites + unknown_cells[:10]))
        return 1
    core = sum(count * sites[site] for site, count in rows)

    # Logic area: every standard cell but fill, decap and taps, the spare
    # cells included since they are placed
    logic = 0.0
    counted = 0
    empty = 0
    spare = 0.0
    spares = 0
    for name, master in masters:
        kind = cells[master]['class']
        if not kind.startswith('CORE'):
            continue
        if kind in EMPTY_CLASSES:
            empty += 1
            continue
        logic += cells[master]['size']
        counted += 1
        if spare_kind(name):
            spare += cells[master]['size']
            spares += 1
    utilization = 100 * logic / core
    print('tile_utilization: %d logic cells cover %.1f of %.1f um2 of rows, beside %d fill, decap and tap cells' %
          (counted, logic, core, empty))
    print('tile_utilization: %d of them are spare cells of %.1f um2 (%.2f%% of the rows), and the rest %.2f%%' %
          (spares, spare, 100 * spare / core, 100 * (logic - spare) / core))

    verdict = 'PASS' if arguments.low <= utilization <= arguments.high else 'FAIL'
    print('tile_utilization: %s: %.2f%% utilization, target %g to %g%%' %
          (verdict, utilization, arguments.low, arguments.high))
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
