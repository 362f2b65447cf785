#!/usr/bin/env python3
# Macro power in the memory self-test against the workload

import argparse
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_parts import InputError, read_report, read_table, require  # noqa: E402

RUN = re.compile(r' on the run (.+), mode (\S+), corner (\S+)$')


def say(text):
    print('mbist_power: ' + text, flush=True)


def power_run(folder):
    """The run, mode and corner that sign-off's power check names in a report."""
    path = os.path.join(folder, 'report.json')
    require(path)
    with open(path) as report:
        items = json.load(report).get('checks', {}).get('power', {}).get('items', [])
    for item in items:
        found = RUN.search(item.get('text', ''))
        if item.get('name') == 'total' and found:
            return found.groups()
    raise InputError('%s names no run of its power check' % path)


def level_power(folder):
    """Rows of one level's power table, its sign-off figure and the run that gave them."""
    rows = read_table(os.path.join(folder, 'power', 'instances.tsv'))
    figures = read_report(os.path.join(folder, 'report.json'))
    return rows, figures['power_mw'] / 1e3, power_run(folder)


def macro_power(macro_folder, tile_folder, tile_cell, stated, other_tiles):
    """The macro by part, with each tile copy at the power of the tile's own run in the same workload."""
    tile_rows, tile_figure, tile_run = level_power(tile_folder)
    tile_watts = sum(row['total_w'] for row in tile_rows)
    if abs(tile_watts - tile_figure) > 1e-3 * tile_figure:
        raise InputError('the rows of %s add to %.4f mW, sign-off gives %.4f mW' %
                         (tile_folder, 1e3 * tile_watts, 1e3 * tile_figure))
    rows, figure, run = level_power(macro_folder)
    if run[0] != tile_run[0]:
        raise InputError('%s is the run %s and %s the run %s' % (macro_folder, run[0], tile_folder, tile_run[0]))

    # Add up the top's cells, the SRAMs with their stated power and the tiles
    parts = {'top cells': 0.0, 'SRAMs': 0.0, 'tiles': 0.0}
    tiles = 0
    for row in rows:
        if row['cell'] == tile_cell:
            if row['total_w']:
                raise InputError('%s has %.4f mW in the macro\'s table, where the tile\'s own rows are counted' %
                                 (row['instance'], 1e3 * row['total_w']))
            tiles += 1
        elif row['cell'] in stated:
            parts['SRAMs'] += row['total_w'] + stated[row['cell']] / 1e3
        else:
            parts['top cells'] += row['total_w']
    if not tiles:
        raise InputError('the macro in %s holds no instance of %s' % (macro_folder, tile_cell))
    parts['tiles'] = tiles * tile_watts

    # Sign-off adds each tile at the power of the tile run that it finds, or
    # at none, so the rows must add to its figure with one of those
    own = parts['top cells'] + parts['SRAMs']
    known = {'no tile power': 0.0, 'this tile run': tile_watts}
    known.update(other_tiles)
    matched = [name for name, watts in known.items() if abs(own + tiles * watts - figure) <= 1e-3 * figure]
    if not matched:
        raise InputError('the rows of %s add to %.4f mW without the tiles, and sign-off gives %.4f mW with %d tiles '
                         'at none of %s' % (macro_folder, 1e3 * own, 1e3 * figure, tiles,
                                            ', '.join('%.4f mW' % (1e3 * watts) for watts in known.values())))
    return parts, tiles, tile_watts, run, matched[0]


def main():
    parser = argparse.ArgumentParser(description="Compares the macro's power in the memory self-test with its power "
                                     'in the workload, both from sign-off\'s power check at each level.')
    parser.add_argument('--workload', nargs=2, required=True, metavar=('MACRO', 'TILE'),
                        help="sign-off's output folders of the macro and the tile on the workload")
    parser.add_argument('--test', nargs=2, required=True, metavar=('MACRO', 'TILE'),
                        help='the same on the self-test run')
    parser.add_argument('--run', required=True,
                        help="the self-test run as sign-off names it: a run's name or its plusargs, such as "
                        "'+test=mbist +seed=13'")
    parser.add_argument('--limits', required=True, help="the macro's limits, for the SRAMs' stated power")
    parser.add_argument('--tile-cell', default='vsma_tile')
    parser.add_argument('--corner', default='TT')
    arguments = parser.parse_args()

    try:
        require(arguments.limits)
        with open(arguments.limits, 'rb') as limits:
            stated = tomllib.load(limits).get('power', {}).get('macro_mw', {})
        if not stated:
            raise InputError('%s has no [power.macro_mw] table' % arguments.limits)

        # Read the workload, then the self-test, each tile run known to the other
        say('reading the workload in %s and %s' % tuple(arguments.workload))
        workload_tile = sum(row['total_w'] for row in read_table(
            os.path.join(arguments.workload[1], 'power', 'instances.tsv')))
        say('reading the self-test in %s and %s' % tuple(arguments.test))
        test_tile = sum(row['total_w'] for row in read_table(os.path.join(arguments.test[1], 'power', 'instances.tsv')))
        results = {}
        for name, (macro, tile), other in (('workload', arguments.workload, test_tile),
                                           ('self-test', arguments.test, workload_tile)):
            results[name] = macro_power(macro, tile, arguments.tile_cell, stated, {'the other tile run': other})
    except InputError as error:
        say('FAIL: %s' % error)
        return 1

    # Check that each names the run and corner expected
    problems = []
    for name, (_, _, _, (run, mode, corner), matched) in results.items():
        say('%s: the run %s, mode %s, corner %s; sign-off counts the tiles by %s' % (name, run, mode, corner, matched))
        if corner != arguments.corner:
            problems.append('the %s was measured at %s, not %s' % (name, corner, arguments.corner))
    if results['self-test'][3][0] != arguments.run:
        problems.append('the self-test power comes from the run %s, not %s' % (results['self-test'][3][0], arguments.run))
    if results['workload'][3][0] == arguments.run:
        problems.append('the workload power comes from the self-test run %s' % arguments.run)
    if problems:
        for problem in problems:
            say('FAIL: %s' % problem)
        return 1

    # Print both by part
    say('  %-24s %10s %10s' % ('part, mW', 'workload', 'self-test'))
    for part in ('top cells', 'SRAMs', 'tiles'):
        say('  %-24s %10.3f %10.3f' % (part, 1e3 * results['workload'][0][part], 1e3 * results['self-test'][0][part]))
    totals = {name: sum(result[0].values()) for name, result in results.items()}
    say('  %-24s %10.3f %10.3f' % ('total', 1e3 * totals['workload'], 1e3 * totals['self-test']))
    say('  the tiles are %d x %.3f mW in the workload and %d x %.3f mW in the self-test; SRAMs add the stated %s mW each' %
        (results['workload'][1], 1e3 * results['workload'][2], results['self-test'][1], 1e3 * results['self-test'][2],
         ', '.join('%s %g' % item for item in stated.items())))

    if totals['self-test'] > totals['workload']:
        say('FAIL: the self-test takes %.2f mW, over the workload\'s %.2f mW' %
            (1e3 * totals['self-test'], 1e3 * totals['workload']))
        return 1
    say('PASS: the self-test takes %.2f mW, within the workload\'s %.2f mW' %
        (1e3 * totals['self-test'], 1e3 * totals['workload']))
    return 0


if __name__ == '__main__':
    sys.exit(main())
