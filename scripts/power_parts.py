#!/usr/bin/env python3
# Power by part of the macro

import argparse
import csv
import re
import sys

PARTS = (
    ('tiles', lambda name, cell: name.startswith('u_tile_')),
    ('SRAMs', lambda name, cell: cell.startswith('fakeram')),
    ('clock tree', lambda name, cell: re.match(r'(clkbuf|clkload|tile_clock|macro_clock|axi_clock_delay|split)', name)
     or cell.startswith('ICG')),
    ('logic', lambda name, cell: True),
)


def main():
    parser = argparse.ArgumentParser(description='Adds up the per-instance power that sign-off writes, by part of '
                                     'the macro: tiles, SRAMs, the top clock tree and the top logic.')
    parser.add_argument('instances', help="sign-off's power/instances.tsv")
    parser.add_argument('--extra', nargs='*', default=[], metavar='PART=MW',
                        help='power that the table leaves out, such as the blocks\' own or the SRAMs\' stated power')
    arguments = parser.parse_args()

    totals = {part: [0.0, 0] for part, _ in PARTS}
    with open(arguments.instances) as table:
        rows = list(csv.DictReader(table, delimiter='\t'))
    if not rows or 'total_w' not in rows[0]:
        print('power_parts: FAIL: %s has no total_w column' % arguments.instances)
        return 1
    for row in rows:
        name, cell = row['instance'], row['cell']
        for part, member in PARTS:
            if member(name, cell):
                totals[part][0] += float(row['total_w'])
                totals[part][1] += 1
                break
    for extra in arguments.extra:
        part, _, milliwatts = extra.partition('=')
        if part not in totals:
            print('power_parts: FAIL: no part named %s' % part)
            return 1
        totals[part][0] += float(milliwatts) / 1e3
    for part, (watts, count) in totals.items():
        print('power_parts: %-10s %8.2f mW in %d instances' % (part, 1e3 * watts, count))
    print('power_parts: %-10s %8.2f mW' % ('total', 1e3 * sum(watts for watts, _ in totals.values())))
    return 0


if __name__ == '__main__':
    sys.exit(main())
