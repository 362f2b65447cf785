#!/usr/bin/env python3
# SLVT share of the final netlists

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, read_netlists, spare_kind  # noqa: E402

# Kit cells end in their threshold flavour. Fill, decap and taps hold no
# logic and are not counted. Spare cells are counted apart, so that the
# share is the function's.
KIT_CELL = re.compile(r'_ASAP7_75t_(R|L|SL)$')
EMPTY_CELL = re.compile(r'^(FILLER|DECAP|TAPCELL)')
FAST_FLAVOUR = 'SL'


def count(module, modules, totals):
    """Own cells, SLVT cells and spare cells of a module, and of everything below it."""
    own = [0, 0, 0]
    below = [0, 0, 0]
    for cell, name, _ in module.instances:
        if cell in modules:
            if cell not in totals:
                count(modules[cell], modules, totals)
            below = [below[index] + totals[cell]['all'][index] for index in range(3)]
            continue
        found = KIT_CELL.search(cell)
        if not found or EMPTY_CELL.match(cell):
            continue
        if spare_kind(name):
            own[2] += 1
            continue
        own[0] += 1
        own[1] += found.group(1) == FAST_FLAVOUR
    totals[module.name] = {'own': own, 'all': [own[index] + below[index] for index in range(3)]}


def main():
    parser = argparse.ArgumentParser(description="Counts the SLVT cells of each level's final netlist and of the "
                                     'whole macro, with each block counted once for every copy.')
    parser.add_argument('--top', required=True)
    parser.add_argument('--netlist', nargs='+', required=True, help="the top's final netlist and its blocks'")
    parser.add_argument('--limit', type=float, required=True, help='largest SLVT share, in percent')
    arguments = parser.parse_args()

    # Read the netlists
    for path in arguments.netlist:
        if not os.path.isfile(path):
            print('slvt_share: FAIL: %s is missing' % path)
            return 1
    print('slvt_share: reading %s' % ' '.join(arguments.netlist))
    try:
        modules = read_netlists(arguments.netlist)
    except NetlistError as error:
        print('slvt_share: FAIL: %s' % error)
        return 1
    if arguments.top not in modules:
        print('slvt_share: FAIL: no module %s' % arguments.top)
        return 1

    # Count each level's own cells, then the macro with every copy
    totals = {}
    count(modules[arguments.top], modules, totals)
    failures = []
    rows = [(name, figures['own']) for name, figures in totals.items()]
    rows.append(('whole macro', totals[arguments.top]['all']))
    for name, (cells, fast, spares) in rows:
        share = 100.0 * fast / cells if cells else 0.0
        print('slvt_share: %-12s %7d cells, %6d SLVT, %5.1f%%, and %d spare cells apart' % (name, cells, fast, share,
                                                                                         spares))
        if not cells:
            failures.append('%s has no cells' % name)
        elif share > arguments.limit:
            failures.append('%s %.1f%%' % (name, share))

    summary = ', '.join('%s %.1f%%' % (name, 100.0 * fast / cells if cells else 0.0) for name, (cells, fast, _) in rows)
    if failures:
        print('slvt_share: FAIL: over %g%% SLVT: %s' % (arguments.limit, '; '.join(failures)))
        return 1
    print('slvt_share: PASS: %s, at most %g%%' % (summary, arguments.limit))
    return 0


if __name__ == '__main__':
    sys.exit(main())
