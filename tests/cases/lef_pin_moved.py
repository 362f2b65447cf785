#!/usr/bin/env python3
# Released abstract written back as a LEF, with one pin moved

import argparse
import os
from collections import defaultdict
from decimal import Decimal

parser = argparse.ArgumentParser()
parser.add_argument('--summary', required=True, help='the released abstract, as scripts/lef_compare.py writes it')
parser.add_argument('--pin', default='ld_out_data[100]')
parser.add_argument('--shift', default='0.048', help='um up, one M4 track by default')
parser.add_argument('--output', required=True, help='folder of same.lef and moved.lef')
arguments = parser.parse_args()

# Read the summary's lines back into pins and obstructions
size = origin = macro = None
pins = defaultdict(list)
kinds = {}
obstructions = []
with open(arguments.summary) as summary:
    for line in summary:
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        if words[0] == 'macro':
            macro = words[1]
        elif words[0] == 'size':
            size = words[1:]
        elif words[0] == 'origin':
            origin = words[1:]
        elif words[0] == 'pin':
            kinds[words[1]] = (words[2].replace('_', ' '), words[3])
            pins[words[1]].append(words[4:])
        elif words[0] == 'obs':
            obstructions.append(words[1:])
if arguments.pin not in pins:
    raise SystemExit('lef_pin_moved: %s has no pin %s' % (arguments.summary, arguments.pin))


def shapes(entries, shift):
    """LAYER and RECT or POLYGON lines, with every y moved by shift."""
    lines = []
    for layer, kind, *values in entries:
        values = [Decimal(value) + (shift if index % 2 else 0) for index, value in enumerate(values)]
        lines += ['      LAYER %s ;' % layer, '        %s %s ;' % (kind, ' '.join(format(value, 'f') for value in values))]
    return lines


# Write the macro twice, as it is and with the pin moved
os.makedirs(arguments.output, exist_ok=True)
for name, moved in (('same', None), ('moved', arguments.pin)):
    lines = ['VERSION 5.8 ;', 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', 'UNITS', '    DATABASE MICRONS 1000 ;',
             'END UNITS', '', 'MACRO %s' % macro, '  CLASS BLOCK ;', '  ORIGIN %s %s ;' % tuple(origin),
             '  SIZE %s BY %s ;' % tuple(size)]
    for pin in sorted(pins):
        direction, use = kinds[pin]
        lines += ['  PIN %s' % pin, '    DIRECTION %s ;' % direction, '    USE %s ;' % use, '    PORT']
        lines += shapes(pins[pin], Decimal(arguments.shift) if pin == moved else 0)
        lines += ['    END', '  END %s' % pin]
    lines += ['  OBS'] + shapes(obstructions, 0) + ['  END', 'END %s' % macro, 'END LIBRARY', '']
    path = os.path.join(arguments.output, name + '.lef')
    with open(path, 'w') as output:
        output.write('\n'.join(lines))
    print('lef_pin_moved: wrote %s%s' % (path, ', %s moved up %s um' % (moved, arguments.shift) if moved else ''))
