#!/usr/bin/env python3
# Release figures of the integration notes

import argparse
import csv
import json
import os
import re
import sys
import textwrap
import tomllib

CORNERS = ('SS', 'TT', 'FF')
TIMING_CORNERS = ('SS', 'FF')
NUMBER = r'[-+]?\d+(?:\.\d+)?'


class RecordError(Exception):
    pass


def spef_time(match):
    """The SPEF time of a manifest, the macro's and the tile's where they differ."""
    if match.group(1):
        return match.group(1)
    return "%s (macro), %s (tile)" % (match.group(2), match.group(3))


def require(path):
    if not os.path.isfile(path):
        raise RecordError('%s is missing' % path)
    print('integration_figures: reading %s' % path)


def lines_of(path, lines, start, pattern):
    """Every line that begins as start does, each of which must match pattern."""
    found = []
    for number, line in enumerate(lines, start=1):
        line = line.rstrip()
        if not re.match(start, line):
            continue
        match = re.fullmatch(pattern, line)
        if not match:
            raise RecordError('%s line %d cannot be read: %s' % (path, number, line[:100]))
        found.append(match)
    return found


def one_line(path, lines, start, pattern, what):
    found = lines_of(path, lines, start, pattern)
    if not found:
        raise RecordError('%s gives no %s line' % (path, what))
    if len(found) > 1:
        raise RecordError('%s gives %d %s lines, not one' % (path, len(found), what))
    return found[0]


def ps(value):
    return '%+.1f' % value


class Records:
    """The records of one run, each read once."""

    def __init__(self, arguments):
        self.arguments = arguments
        self.top = arguments.top
        self.tile = arguments.tile
        self.top_cell = arguments.top_cell
        self.tile_cell = arguments.tile_cell
        self.cache = {}

    def once(self, key, read):
        if key not in self.cache:
            try:
                self.cache[key] = (read(), None)
            except RecordError as error:
                self.cache[key] = (None, error)
        value, error = self.cache[key]
        if error:
            raise error
        return value

    def log(self, check):
        path = os.path.join(self.arguments.records, self.arguments.own_checks, 'results', check + '.log')

        def read():
            require(path)
            with open(path, errors='replace') as source:
                return source.read().splitlines()
        return path, self.once(path, read)

    def report(self, kind, level):
        folder = os.path.join(self.arguments.records, 'signoff') if kind == 'whole' else self.arguments.release
        path = os.path.join(folder, level, 'report.json')

        def read():
            if kind == 'release' and not os.path.isfile(path):
                raise RecordError('%s is missing: no signoff run --release of %s in %s' % (path, level, folder))
            require(path)
            try:
                with open(path) as source:
                    report = json.load(source)
            except (OSError, ValueError) as error:
                raise RecordError('%s cannot be read: %s' % (path, error))
            if not isinstance(report, dict) or 'release' not in report or 'verdict' not in report:
                raise RecordError('%s gives no verdict' % path)
            if bool(report['release']) != (kind == 'release'):
                raise RecordError('%s is %s' % (path, 'not a run with --release' if kind == 'release'
                                                  else 'a run with --release, not the whole run'))
            return report
        return path, self.once(path, read)

    def figure(self, kind, level, name):
        path, report = self.report(kind, level)
        value = report.get('figures', {}).get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise RecordError('%s has no figure %s' % (path, name))
        return float(value)

    def section(self, kind, level, name):
        path, report = self.report(kind, level)
        if not isinstance(report.get(name), dict):
            raise RecordError('%s has no %s section' % (path, name))
        return path, report[name]

    def manifest(self):
        path = os.path.join(self.arguments.records, self.arguments.handoff, 'MANIFEST.txt')

        def read():
            require(path)
            with open(path) as source:
                lines = source.read().splitlines()
            commit = one_line(path, lines, r'commit\b', r'commit ([0-9a-f]{40})(-dirty)?', 'commit').groups()
            if commit[1]:
                raise RecordError('%s: the views were built from a modified checkout of %s' % (path, commit[0]))
            files = {}
            for number, line in enumerate(lines, start=1):
                if not line.strip() or line.startswith('#') or re.match(r'(commit|run|time) ', line):
                    continue
                match = re.fullmatch(r'(\S+) (SS|TT|FF|-) ([0-9a-f]{64})', line.strip())
                if not match:
                    raise RecordError('%s line %d cannot be read: %s' % (path, number, line[:100]))
                files[match.group(1)] = match.group(3)
            if '%s.gds' % self.top_cell not in files:
                raise RecordError('%s lists no %s.gds' % (path, self.top_cell))
            return {
                'commit': commit[0],
                'run': one_line(path, lines, r'run\b', r'run (\S+)', 'run').group(1),
                'time': spef_time(one_line(path, lines, r'time\b',
                                           r'time (\S+) in the SPEF headers, 0 in the GDS|'
                                           r"time (\S+) in the macro's SPEF headers, (\S+) in the tile's, 0 in the GDS",
                                           'time')),
                'files': files,
            }
        return self.once(path, read)

    def instances(self):
        """Tiles in the macro, and the SRAMs' power in mW with their stated power added."""
        path = os.path.join(self.arguments.records, 'signoff', self.top, 'power', 'instances.tsv')

        def read():
            require(self.arguments.limits)
            with open(self.arguments.limits, 'rb') as limits:
                stated = tomllib.load(limits).get('power', {}).get('macro_mw', {})
            if not stated:
                raise RecordError('%s has no [power.macro_mw] table' % self.arguments.limits)
            require(path)
            tiles = 0
            srams = 0
            watts = 0.0
            with open(path) as table:
                reader = csv.DictReader(table, delimiter='\t')
                for column in ('instance', 'cell', 'total_w'):
                    if column not in (reader.fieldnames or []):
                        raise RecordError('%s has no %s column' % (path, column))
                for number, row in enumerate(reader, start=2):
                    if row['cell'] == self.tile_cell:
                        tiles += 1
                    elif row['cell'] in stated:
                        try:
                            watts += float(row['total_w']) + stated[row['cell']] / 1e3
                        except (TypeError, ValueError):
                            raise RecordError('%s line %d cannot be read: %s has no power' %
                                              (path, number, row['instance']))
                        srams += 1
            if not tiles:
                raise RecordError('%s holds no %s' % (path, self.tile_cell))
            if not srams:
                raise RecordError('%s holds none of %s' % (path, ', '.join(stated)))
            return path, tiles, srams, 1e3 * watts
        return self.once(path, read)


def gds_digest(records, kind, level, inner):
    path, inputs = records.section(kind, level, 'inputs')
    digests = [digest for name, digest in inputs.items() if name.endswith('/%s/final.gds' % inner)]
    if len(digests) != 1:
        raise RecordError('%s names %d GDS files of %s among its inputs, not one' % (path, len(digests), inner))
    return digests[0]


def verdict(records, kind, level):
    path, checks = records.section(kind, level, 'checks')
    statuses = {}
    for name, check in checks.items():
        if not isinstance(check, dict) or 'status' not in check:
            raise RecordError('%s: check %s has no status' % (path, name))
        statuses[name] = check['status']
    passed = sum(1 for status in statuses.values() if status == 'pass')
    result = records.report(kind, level)[1]['verdict']
    if result == 'PASS':
        return '``%s`` SIGNOFF PASS (%d checks)' % (level, passed)
    failed = sorted(name for name, status in statuses.items() if status not in ('pass', 'n/a'))
    return '``%s`` SIGNOFF %s, %d checks pass and %s fail' % (level, result, passed, ', '.join(failed) or 'none')


# Each reader gives rows of the table: figure, value and record

def signoff_verdicts(records):
    top, tile = records.top, records.tile

    # Every report must have judged the layout of the hand-off
    expected = {top: records.manifest()['files']['%s.gds' % records.top_cell],
                tile: gds_digest(records, 'whole', top, tile)}
    for kind in ('whole', 'release'):
        for level, inner in ((tile, tile), (top, top), (top, tile)):
            if gds_digest(records, kind, level, inner) != expected[inner]:
                raise RecordError('%s signed off another %s layout than the hand-off holds' %
                                  (records.report(kind, level)[0], inner))
    return [
        ('Sign-off, whole run', ', '.join(verdict(records, 'whole', level) for level in (tile, top)),
         'sign-off reports of both levels'),
        ('Sign-off with ``--release``', ', '.join(verdict(records, 'release', level) for level in (tile, top)),
         '``--release`` reports of both levels'),
    ]


def own_checks(records):
    failed = []
    for name in records.arguments.checks:
        path = os.path.join(records.arguments.records, records.arguments.own_checks, 'results', name + '.status')
        if not os.path.isfile(path):
            raise RecordError('own check %s did not run: %s is missing' % (name, path))
        with open(path) as status:
            code = status.read().strip()
        if not re.fullmatch(r'\d+', code):
            raise RecordError('%s cannot be read: %r' % (path, code[:20]))
        if code != '0':
            failed.append('``%s``' % name)
    total = len(records.arguments.checks) + len(records.arguments.not_run)
    text = '%d of %d pass' % (len(records.arguments.checks) - len(failed), total)
    if failed:
        text += ', failed: %s' % ', '.join(failed)
    if records.arguments.not_run:
        text += ', did not run: %s' % ', '.join('``%s``' % name for name in records.arguments.not_run)
    return [('Own checks', text, 'own checks')]


def handoff_views(records):
    manifest = records.manifest()
    return [('Hand-off views', '%d files from commit ``%s``, run ``%s``, SPEF time %s' %
             (len(manifest['files']), manifest['commit'][:7], manifest['run'], manifest['time']),
             'hand-off manifest')]


def outline(records):
    path, lines = records.log('row_geometry')
    found = one_line(path, lines, r'row_geometry: \S+ is ',
                     r'row_geometry: (\S+) is (%s) x (%s) um with \d+ shapes, (\d+) copies at x = n \* %s um' %
                     (NUMBER, NUMBER, NUMBER), 'outline')
    if found.group(1) != records.top_cell:
        raise RecordError('%s gives the outline of %s, not %s' % (path, found.group(1), records.top_cell))
    width, height, copies = float(found.group(2)), float(found.group(3)), int(found.group(4))

    # The abstract must have sign-off's die
    die = (records.figure('whole', records.top, 'die_width_um'), records.figure('whole', records.top, 'die_height_um'))
    if abs(die[0] - width) > 0.0005 or abs(die[1] - height) > 0.0005:
        raise RecordError('the abstract is %g x %g um, and sign-off placed a die of %g x %g um' %
                          (width, height, die[0], die[1]))

    straps = lines_of(path, lines, r'row_geometry: M9 ',
                      r'row_geometry: M9 (\S+): (\d+) straps run north to south, (%s) um apart in a copy and '
                      r'(%s) um across each shared edge' % (NUMBER, NUMBER))
    nets = sorted(match.group(1) for match in straps)
    if nets != ['VDD', 'VSS']:
        raise RecordError('%s gives M9 straps of %s, not of VDD and VSS' % (path, ', '.join(nets) or 'no net'))
    pitches = {float(value) for match in straps for value in match.group(3, 4)}
    counts = {int(match.group(2)) for match in straps}
    if len(pitches) != 1 or len(counts) != 1:
        raise RecordError('%s gives VDD and VSS straps of different counts or pitches' % path)
    return [
        ('Outline of one copy, and of the row',
         '%.3f x %.3f um, and %.3f x %.3f um for %d copies' % (width, height, copies * width, height, copies),
         'own check ``row_geometry``'),
        ('Supply straps on M9', '%d each of VDD and VSS, a pair every %.3f um, across each shared edge too' %
         (counts.pop(), pitches.pop()), 'own check ``row_geometry``'),
    ]


def power(records):
    tile_mw = records.figure('whole', records.tile, 'power_mw')
    total = records.figure('whole', records.top, 'power_mw')
    macros = records.figure('whole', records.top, 'macro_power_mw')
    path, tiles, srams, sram_mw = records.instances()

    # Sign-off counts each tile at its own run's power in a whole run, so
    # the tiles and SRAMs must add up to its figure of the macros
    if abs(tiles * tile_mw + sram_mw - macros) > 1e-3 * macros:
        raise RecordError('%d tiles of %.3f mW and %d SRAMs of %.2f mW in %s do not add up to sign-off\'s %.2f mW '
                          'of macros' % (tiles, tile_mw, srams, sram_mw, path, macros))
    return [('Power on the workload at TT',
             '%.1f mW, of which the tiles take %.1f mW (%d x %.3f mW) and the SRAMs %.1f mW (an estimate)' %
             (total, tiles * tile_mw, tiles, tile_mw, sram_mw), 'sign-off power of both levels')]


def ir_drop(records):
    path, lines = records.log('ir_share')
    levels = {}
    for match in lines_of(path, lines, r'ir_share: \S+\s+%s%% of the supply' % NUMBER,
                          r'ir_share: (\S+)\s+(%s)%% of the supply \(its share (%s)%%\), from \S+' %
                          (NUMBER, NUMBER)):
        levels[match.group(1)] = (float(match.group(2)), match.group(3))
    for level in (records.tile_cell, records.top_cell):
        if level not in levels:
            raise RecordError('%s gives no IR drop of %s' % (path, level))
    together = one_line(path, lines, r'ir_share: \w+: %s%% in all' % NUMBER,
                        r'ir_share: \w+: (%s)%% in all levels together, at most (%s)%%' % (NUMBER, NUMBER),
                        'IR drop of the levels together')
    tile, top = levels[records.tile_cell], levels[records.top_cell]
    return [('Static IR drop on the workload at TT',
             '%.2f%% in the tile (its share %s%%), %.2f%% from the macro pins to the tiles and the band (%s%%), '
             '%.2f%% together (%s%%)' % (tile[0], tile[1], top[0], top[1], float(together.group(1)),
                                         together.group(2)),
             'own check ``ir_share``')]


def clocks(records):
    measured = {}
    for corner in CORNERS:
        path, lines = records.log('clock_tree_func_%s' % corner)
        for clock in ('core_clk', 'axi_clk'):
            found = one_line(path, lines, r'clock: %s\s+insertion' % clock,
                             r'clock: %s\s+insertion (%s) ps \(at most %s\), skew (%s) ps \(at most %s\), '
                             r'\d+ registers' % (clock, NUMBER, NUMBER, NUMBER, NUMBER), '%s insertion' % clock)
            measured[clock, corner] = (float(found.group(1)), float(found.group(2)))
    return [('``%s`` insertion and skew over both levels (ps)' % clock,
             ', '.join('%.1f and %.1f at %s' % (*measured[clock, corner], corner) for corner in CORNERS),
             'own checks ``clock_tree_func_SS``, ``_TT``, ``_FF``') for clock in ('core_clk', 'axi_clk')]


def offsets(records):
    tiles = records.instances()[1]
    ranges = {}
    for corner in TIMING_CORNERS:
        path, lines = records.log('flat_timing_func_%s' % corner)
        found = lines_of(path, lines, r'flat: \S+\s+\d+ pairs',
                         r'flat: (\S+)\s+\d+ pairs, block registers clocked\s+(%s) to\s+(%s) ps after their '
                         r'launch' % (NUMBER, NUMBER))
        named = {match.group(1) for match in found}
        if len(named) != tiles:
            raise RecordError('%s gives the offsets of %d tiles, and the macro holds %d' % (path, len(named), tiles))
        ranges[corner] = (min(float(match.group(2)) for match in found), max(float(match.group(3)) for match in found))
    widest = max(abs(value) for bounds in ranges.values() for value in bounds)
    limit = records.arguments.offset_limit
    margin = '%.1f ps inside' % (limit - widest) if widest <= limit else '%.1f ps over' % (widest - limit)
    return [('Tile registers from the band registers that launch into them (ps)',
             '%s, %s the plan\'s %g ps' %
             (', '.join('%s to %s at %s' % (ps(low), ps(high), corner) for corner, (low, high) in ranges.items()),
              margin, limit),
             'own checks ``flat_timing_func_SS``, ``_FF``')]


def models(records):
    path, lines = records.log('liberty_models')
    worst = {}
    for match in lines_of(path, lines, r'model_check: (SS|TT|FF): ',
                          r'model_check: (SS|TT|FF): worst difference (%s) ps, .*, over \d+ figures, '
                          r'limit (%s) ps' % (NUMBER, NUMBER)):
        worst[match.group(1)] = (float(match.group(2)), match.group(3))
    for corner in CORNERS:
        if corner not in worst:
            raise RecordError('%s gives no worst difference at %s' % (path, corner))
    return [('Liberty models against the layout, worst difference',
             '%s, limit %s ps' % (', '.join('%s ps at %s' % (ps(worst[corner][0]), corner) for corner in CORNERS),
                                 worst['SS'][1]),
             'own check ``liberty_models``')]


def row_timing(records):
    path, lines = records.log('row_timing')
    copies = {match.group(2): int(match.group(1)) for match in
              lines_of(path, lines, r'row_timing: \d+ copies',
                       r'row_timing: (\d+) copies of \S+ at (SS|TT|FF) from \S+')}
    slacks = {}
    for match in lines_of(path, lines, r'row_timing: (SS|TT|FF) abutment',
                          r'row_timing: (SS|TT|FF) abutment \d+-\d+: setup slack (%s) ps \(\S+ to \S+\), '
                          r'hold slack (%s) ps \(\S+ to \S+\)' % (NUMBER, NUMBER)):
        slacks.setdefault(match.group(1), []).append((float(match.group(2)), float(match.group(3))))
    for corner in TIMING_CORNERS:
        if corner not in copies:
            raise RecordError('%s gives no row timed at %s' % (path, corner))
        if len(slacks.get(corner, [])) != copies[corner] - 1:
            raise RecordError('%s gives %d abutments at %s, not %d' %
                              (path, len(slacks.get(corner, [])), corner, copies[corner] - 1))
    setup = min(setup for setup, _ in slacks['SS'])
    hold = min(hold for _, hold in slacks['FF'])
    return [('Load bus across each abutment of the row', 'setup %s ps at SS, hold %s ps at FF' % (ps(setup), ps(hold)),
             'own check ``row_timing``')]


def chains(records):
    path, lines = records.log('scan_shift_vsma_axi0')
    found = one_line(path, lines, r'scan_chains: \d+ chains of',
                     r'scan_chains: (\d+) chains of (\d+) to (\d+) flops, the longest %s%% over the shortest' % NUMBER,
                     'chain length')
    return [('Scan chains at the macro pins', '%s chains of %s to %s flops' %
             (found.group(1), format(int(found.group(2)), ','), format(int(found.group(3)), ',')),
             'own check ``scan_shift_vsma_axi0``')]


def coverage(records):
    grades = []
    for level in (records.tile_cell, records.top_cell):
        path, lines = records.log('fault_grade_%s' % level)
        found = one_line(path, lines, r'fault_grade: test coverage',
                         r'fault_grade: test coverage (%s)%% collapsed, %s%% uncollapsed, target %s%%; engine .*' %
                         (NUMBER, NUMBER, NUMBER), 'test coverage')
        grades.append('%.2f%% at ``%s``' % (float(found.group(1)), level))
    transitions = []
    for level in (records.tile_cell, records.top_cell):
        # A grade that the run did not finish is named in --not-run
        if 'transition_grade_%s' % level in records.arguments.not_run:
            transitions.append('not measured at ``%s``, the grade did not finish' % level)
            continue
        path, lines = records.log('transition_grade_%s' % level)
        found = one_line(path, lines, r'fault_grade: test coverage',
                         r'fault_grade: test coverage (%s)%% collapsed, %s%% uncollapsed, target %s%%; engine .*' %
                         (NUMBER, NUMBER, NUMBER), 'test coverage')
        transitions.append('%.2f%% at ``%s``' % (float(found.group(1)), level))
    return [('Stuck-at test coverage under the pins in the row', ', '.join(grades),
             'own checks ``fault_grade_%s``, ``fault_grade_%s``' % (records.tile_cell, records.top_cell)),
            ('Transition test coverage, launch on capture, under the pins in the row', ', '.join(transitions),
             'own checks ``transition_grade_%s``, ``transition_grade_%s``' % (records.tile_cell, records.top_cell))]


READERS = (signoff_verdicts, own_checks, handoff_views, outline, power, ir_drop, clocks, offsets, models, row_timing,
           chains, coverage)


def main():
    parser = argparse.ArgumentParser(description="Writes the integration notes' figures from the records that a "
                                     'release run leaves: sign-off reports, own-check logs and the hand-off manifest.')
    parser.add_argument('--run', required=True, help='name of the release run, such as release-1.2')
    parser.add_argument('--records', required=True, help='the build folder of the run')
    parser.add_argument('--release', required=True, help='folder of the runs of signoff --release, one for each level')
    parser.add_argument('--checks', nargs='+', required=True, help='every own check that the run must have run')
    parser.add_argument('--not-run', nargs='*', default=[], help='own checks that the run did not run or finish, '
                        'which the figures name as such')
    parser.add_argument('--limits', required=True, help="the macro's limits, for the SRAMs' stated power")
    parser.add_argument('--offset-limit', type=float, required=True,
                        help='how far tile registers may clock from the band registers that launch into them, ps')
    parser.add_argument('--top', default='vsma', help="the macro's sign-off folder")
    parser.add_argument('--tile', default='vsma_tile', help="the tile's sign-off folder")
    parser.add_argument('--top-cell', default='vsma')
    parser.add_argument('--tile-cell', default='vsma_tile')
    parser.add_argument('--own-checks', default='own_checks', help='folder of the own checks in the records')
    parser.add_argument('--handoff', default='handoff', help='folder of the hand-off views in the records')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    # Read every figure, and gather what cannot be read
    records = Records(arguments)
    rows = []
    problems = []
    for reader in READERS:
        try:
            rows += reader(records)
        except RecordError as error:
            if str(error) not in problems:
                print('integration_figures: %s' % error)
                problems.append(str(error))
    if problems:
        print('integration_figures: FAIL: %d %s in the records of run %s, %s is not written' %
              (len(problems), 'problem' if len(problems) == 1 else 'problems', arguments.run, arguments.output))
        return 1

    # Write the table, with the run named in every row
    manifest = records.manifest()
    lead = ('These figures were written by ``scripts/integration_figures.py`` from the records of run %s: '
            '``make signoff`` at commit ``%s``, with hand-off views ``%s``, and ``signoff run --release`` on its '
            'layouts. Slacks and offsets are timed on sign-off\'s parasitics, and the SRAMs\' timing and power '
            'rest on their typical-only models and stated power.' % (arguments.run, manifest['commit'][:7],
                                                                      manifest['run']))
    text = [
        '.. Generated by scripts/integration_figures.py (make integration-figures',
        '   RUN=%s) from the records of run %s, commit' % (arguments.run, arguments.run),
        '   %s.' % manifest['commit'],
        '   Edit the script, not this file.',
        '',
    ] + textwrap.wrap(lead, 76, break_on_hyphens=False) + [
        '',
        '.. list-table::',
        '   :header-rows: 1',
        '',
        '   * - Figure',
        '     - Value',
        '     - Run and record',
    ]
    for label, value, record in rows:
        text += ['   * - %s' % label, '     - %s' % value, '     - %s, %s' % (arguments.run, record)]

    # Replace the output only once it is complete
    folder = os.path.dirname(os.path.abspath(arguments.output))
    os.makedirs(folder, exist_ok=True)
    partial = arguments.output + '.part'
    with open(partial, 'w') as output:
        output.write('\n'.join(text) + '\n')
    os.replace(partial, arguments.output)
    print('integration_figures: PASS: %d figures of run %s written to %s' %
          (len(rows), arguments.run, arguments.output))
    return 0


if __name__ == '__main__':
    sys.exit(main())
