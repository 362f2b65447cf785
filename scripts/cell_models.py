#!/usr/bin/env python3
# Kit cell models for netlist simulation

import argparse
import glob
import os
import re
import sys

# The kit ships its models for one threshold flavour only, under this suffix
SHIPPED = '_ASAP7_75t_R'
SEQUENTIAL = re.compile(r'^module (DFF|SDF|DHL|DLL)\w*' + SHIPPED)
STATE_OUTPUT = re.compile(r'^(\s*)buf \((QN?), ')


def main():
    parser = argparse.ArgumentParser(description='Writes the kit cell models under the names of the flavours that '
                                     'the netlists use, with a small delay on every flop and latch output.')
    parser.add_argument('--models', required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument('--flavours', nargs='+', required=True, help='cell name suffixes, such as L SL')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(arguments.models, 'asap7sc7p5t_*.v')))
    sources.append(os.path.join(arguments.models, 'empty.v'))
    if len(sources) < 2 or not all(os.path.isfile(path) for path in sources):
        print('cell_models: no models under %s' % arguments.models)
        return 1

    # Delay each state output by 10 ps. A zero-delay netlist can otherwise
    # let a flop behind a deeper branch of the clock tree take its
    # neighbour's new value in the same shift cycle.
    text = []
    for path in sources:
        sequential = False
        with open(path) as model:
            for line in model:
                if line.startswith('module '):
                    sequential = bool(SEQUENTIAL.match(line))
                if sequential:
                    line = STATE_OUTPUT.sub(r'\1buf #0.01 (\2, ', line)
                text.append(line)
    text = ''.join(text)
    delayed = text.count('buf #0.01 (')
    if not delayed:
        print('cell_models: found no flop or latch output to delay')
        return 1

    # Rename every cell once for each flavour. The primitives are guarded by
    # their own defines, so the copies share one set.
    modules = len(re.findall(r'^module \w+' + SHIPPED + r'\b', text, re.M))
    with open(arguments.output, 'w') as output:
        for flavour in arguments.flavours:
            output.write(re.sub(SHIPPED + r'\b', '_ASAP7_75t_' + flavour, text))
    print('cell_models: %d cells in %d flavours, %d state outputs delayed, written to %s' %
          (modules, len(arguments.flavours), delayed, arguments.output))
    return 0


if __name__ == '__main__':
    sys.exit(main())
