#!/usr/bin/env python3
# SRAM model with one stuck cell

import argparse
import re
import sys

READ = re.compile(r'^(\s*)rd_out <= mem\[addr_in\];\n', re.M)


def main():
    parser = argparse.ArgumentParser(description="Copies a bench SRAM model with one cell stuck at a value in "
                                     "every read, for the memory self-test's failing case.")
    parser.add_argument('--model', required=True, help='SRAM model of the bench')
    parser.add_argument('--address', type=int, required=True, help='word of the stuck cell')
    parser.add_argument('--bit', type=int, required=True, help='bit of the stuck cell')
    parser.add_argument('--value', type=int, choices=(0, 1), default=1, help='value that the cell reads')
    parser.add_argument('--output', required=True, help='faulty copy of the model')
    arguments = parser.parse_args()

    try:
        with open(arguments.model) as source:
            text = source.read()
    except OSError as error:
        print('pattern_faulty_memory: FAIL: %s' % error)
        return 1
    reads = READ.findall(text)
    if len(reads) != 1:
        print('pattern_faulty_memory: FAIL: %s has %d reads of the form "rd_out <= mem[addr_in];", not one' %
              (arguments.model, len(reads)))
        return 1
    indent = reads[0]
    stuck = ('%srd_out <= mem[addr_in];\n%sif (addr_in == %d) begin\n%s  rd_out[%d] <= 1\'b%d;\n%send\n' %
             (indent, indent, arguments.address, indent, arguments.bit, arguments.value, indent))
    with open(arguments.output, 'w') as output:
        output.write(READ.sub(lambda found: stuck, text))
    print('pattern_faulty_memory: %s with bit %d of word %d stuck at %d, written to %s' %
          (arguments.model, arguments.bit, arguments.address, arguments.value, arguments.output))
    return 0


if __name__ == '__main__':
    sys.exit(main())
