#!/usr/bin/env python3
# Targets outside sign-off

import argparse
import os
import re
import sys

MODES = ('func', 'shift', 'capture', 'atspeed')
TIMING_CORNERS = ('SS', 'FF')
CLOCK_CORNERS = ('SS', 'TT', 'FF')

# Each target and the checks that measure it, by the names of their results
TARGETS = [
    ('Flat setup and hold, and the clock offset between the levels',
     ['flat_timing_%s_%s' % (mode, corner) for mode in MODES for corner in TIMING_CORNERS]),
    ('Clock insertion, skew and clock-tree slew over both levels',
     ['clock_tree_%s_%s' % (mode, corner) for mode in MODES for corner in CLOCK_CORNERS]),
    ('Control outputs known after reset, from an unknown start',
     ['reset_x_vsma_tile_rtl', 'reset_x_vsma_tile_netlist', 'reset_x_vsma_rtl', 'reset_x_vsma_netlist']),
    ('Scan chains shift their length, with equal chains at the macro pins',
     ['scan_shift_vsma_tile', 'scan_shift_vsma_axi0', 'scan_shift_vsma_axi1']),
    ('Scan capture in test mode: each flop takes its data, or holds behind a closed gate',
     ['scan_capture_vsma_tile', 'scan_capture_vsma_axi0', 'scan_capture_vsma_axi1']),
    ('Stuck-at test coverage under the row\'s pin rules, with the grade\'s tests simulated',
     ['fault_grade_vsma_tile', 'fault_grade_vsma']),
    ('Transition test coverage, launch on capture, under the row\'s pin rules',
     ['transition_grade_vsma_tile', 'transition_grade_vsma']),
    ('Test views: chain description, STIL sets and their manifest', ['test_views']),
    ('Every pattern simulated with its state loaded, and the first ones through the STIL at the pins',
     ['pattern_parallel_vsma_tile_stuck_at', 'pattern_parallel_vsma_tile_transition',
      'pattern_parallel_vsma_stuck_at', 'pattern_parallel_vsma_transition',
      'pattern_serial_vsma_stuck_at', 'pattern_serial_vsma_transition']),
    ('Static IR drop of the levels together', ['ir_share']),
    ('SLVT share of the cells', ['slvt_share']),
    ('Tile utilization', ['tile_utilization']),
    ('East and west load-bus pins alike', ['pin_report']),
    ('Liberty models against sign-off timing', ['liberty_models']),
    ('Four copies in a row: geometry and timing from the hand-off views, and function',
     ['row_geometry', 'row_timing', 'row_function']),
    ('Power at the TT workload, by part', ['power_parts']),
    ('Repair buffers at the top', ['repair_buffers']),
    ('Outline and pins of the macro\'s abstract as released', ['lef_compare']),
    ('Metal spacing over the whole die, line ends and corners included',
     ['metal_spacing_vsma_tile', 'metal_spacing_vsma']),
    ('Metal and cuts beyond each level\'s outline under obstructions or pins of its abstract',
     ['abstract_outside_vsma_tile', 'abstract_outside_vsma']),
    ('Memory self-test on the RTL and the final netlists, and its power within the workload\'s',
     ['mbist_rtl', 'mbist_netlist', 'mbist_power']),
    ('Memory self-test pattern of the test views at the pins of the final netlist', ['pattern_mbist_vsma']),
    ('The macro\'s transition grade run twice gives equal pattern files', ['transition_repeat_vsma']),
]
SUMMARY = re.compile(r'\b(PASS|FAIL): (.*)$')


def result(folder, name):
    """The verdict of one check, from its exit status, and its summary line."""
    status_path = os.path.join(folder, name + '.status')
    log_path = os.path.join(folder, name + '.log')
    if not os.path.isfile(status_path):
        return 'NOT RUN', 'no result'
    with open(status_path) as status:
        code = status.read().strip()
    summary = ''
    if os.path.isfile(log_path):
        with open(log_path, errors='replace') as log:
            lines = [line.strip() for line in log if line.strip()]
        marked = [SUMMARY.search(line) for line in lines]
        marked = [found.group(2) for found in marked if found]
        summary = marked[-1] if marked else (lines[-1] if lines else '')
    if code == '0':
        return 'PASS', summary
    if code == '124':
        return 'FAIL', 'timed out'
    return 'FAIL', summary or 'exit status %s' % code


def main():
    parser = argparse.ArgumentParser(description='Lists every target that sign-off does not measure, with the '
                                     'verdict and summary of each check that measures it.')
    parser.add_argument('--results', required=True, help='folder of the checks\' NAME.status and NAME.log files')
    parser.add_argument('--checks', nargs='+', help='the checks that were started, each of which must have a target')
    arguments = parser.parse_args()

    # Every check that was started must be in the table
    listed = {name for _, names in TARGETS for name in names}
    orphans = sorted(set(arguments.checks or []) - listed)
    if orphans:
        print('targets: FAIL: %s measure no target of the table' % ', '.join(orphans))
        return 1

    # Gather the checks of each target
    rows = []
    for target, names in TARGETS:
        for name in names:
            verdict, summary = result(arguments.results, name)
            rows.append((target, name, verdict, summary))

    # Print one table, the target once above its checks
    width = max(len(name) for _, name, _, _ in rows)
    failed = 0
    previous = None
    for target, name, verdict, summary in rows:
        if target != previous:
            print('\n%s' % target)
            previous = target
        print('  %-*s  %-7s  %s' % (width, name, verdict, summary))
        failed += verdict != 'PASS'
    print()
    if failed:
        print('targets: FAIL: %d of %d checks failed or did not run' % (failed, len(rows)))
        return 1
    print('targets: PASS: all %d checks passed' % len(rows))
    return 0


if __name__ == '__main__':
    sys.exit(main())
