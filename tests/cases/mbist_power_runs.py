#!/usr/bin/env python3
# Power runs of a small macro for the self-test power check

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument('--output', required=True)
parser.add_argument('--run', default='+test=mbist +seed=13')
arguments = parser.parse_args()

HEADER = 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n'
SRAM_STATED_W = 3.0e-3


def write_level(folder, run, rows, extra_w=0.0):
    """A power table, and a report whose figure is the rows' sum plus what sign-off adds."""
    os.makedirs(os.path.join(folder, 'power'), exist_ok=True)
    with open(os.path.join(folder, 'power', 'instances.tsv'), 'w') as table:
        table.write(HEADER)
        for name, cell, watts in rows:
            table.write('%s\t%s\t%r\t0.0\t0.0\t%r\n' % (name, cell, watts, watts))
    total = sum(watts for _, _, watts in rows) + extra_w
    report = {'figures': {'power_mw': 1e3 * total, 'workload_ns': 1000.0},
              'checks': {'power': {'items': [{'name': 'total', 'status': 'pass',
                                              'text': '%.4g mW on the run %s, mode func, corner TT' % (1e3 * total, run)}]}}}
    with open(os.path.join(folder, 'report.json'), 'w') as output:
        json.dump(report, output)


def write_case(name, test_run, logic_w, tile_w):
    """The workload and a self-test of one top cell, one SRAM and two tiles."""
    for kind, run, top_w, each_tile_w in (('workload', 'test=workload,seed=1', 2.0e-3, 1.0e-3),
                                          ('test', test_run, logic_w, tile_w)):
        base = os.path.join(arguments.output, name, kind)
        write_level(os.path.join(base, 'vsma_tile'), run, [('u_mac', 'FAx1_ASAP7_75t_R', each_tile_w)])
        write_level(os.path.join(base, 'vsma'), run,
                    [('u_logic', 'NAND2x1_ASAP7_75t_R', top_w), ('u_sram', 'fakeram_256x128', 0.5e-3),
                     ('u_tile_0', 'vsma_tile', 0.0), ('u_tile_1', 'vsma_tile', 0.0)],
                    SRAM_STATED_W + 2 * each_tile_w)
    print('mbist_power_runs: wrote %s' % os.path.join(arguments.output, name))


# A self-test under the workload, one over it, and one measured on another run
write_case('within', arguments.run, 1.0e-3, 0.5e-3)
write_case('over', arguments.run, 4.0e-3, 0.5e-3)
write_case('wrong_run', 'test=passes,seed=2', 1.0e-3, 0.5e-3)
limits = os.path.join(arguments.output, 'limits.toml')
with open(limits, 'w') as output:
    output.write('[power.macro_mw]\nfakeram_256x128 = %g\n' % (1e3 * SRAM_STATED_W))
print('mbist_power_runs: wrote %s' % limits)
