#!/usr/bin/env python3
# Macro abstract with one east pin moved

import os

# Draw the outline, load-bus pins, straps and obstructions as the macro's
# abstract has them, with ld_out_data[100] one M4 track above its partner.
# The obstructions stop short of the west and east edges, so that the moved
# pin is the only fault of the row.
WIDTH = 236.736
HEIGHT = 284.04
FIRST = 57.168
SPACING = 0.624
PIN_DEPTH = 0.084
PIN_WIDTH = 0.024
MOVED = 'ld_out_data[100]'
TRACK = 0.048
STRAP_WIDTH = 1.6
STRAP_PITCH = 10.8
EDGE_STUB = 0.04
OBSTRUCTION_GAP = 0.5

names = ['valid'] + ['id[%d]' % bit for bit in range(4)] + ['addr[%d]' % bit for bit in range(12)] + \
    ['data[%d]' % bit for bit in range(256)]
lines = [
    '# Written by tests/cases/row_pin_moved.py: %s one M4 track above its partner' % MOVED,
    'VERSION 5.8 ;',
    'BUSBITCHARS "[]" ;',
    'DIVIDERCHAR "/" ;',
    'UNITS',
    '    DATABASE MICRONS 1000 ;',
    'END UNITS',
    '',
    'MACRO vsma',
    '  CLASS BLOCK ;',
    '  SIZE %g BY %g ;' % (WIDTH, HEIGHT),
]

# Write the load-bus pins, west and east
for index, name in enumerate(names):
    y = FIRST + index * SPACING
    for side, x0, direction in (('in', 0, 'INPUT'), ('out', WIDTH - PIN_DEPTH, 'OUTPUT')):
        pin = 'ld_%s_%s' % (side, name)
        shift = TRACK if pin == MOVED else 0
        lines += ['  PIN %s' % pin, '    DIRECTION %s ;' % direction, '    USE SIGNAL ;', '    PORT',
                  '      LAYER M4 ;',
                  '        RECT %.3f %.3f %.3f %.3f ;' % (x0, y + shift, x0 + PIN_DEPTH, y + shift + PIN_WIDTH),
                  '    END', '  END %s' % pin]

# Write the M8 strap ends on both edges and the M9 straps, VDD and VSS
# interleaved
for net, use, first in (('VDD', 'POWER', 4.8), ('VSS', 'GROUND', 1.2)):
    lines += ['  PIN %s' % net, '    DIRECTION INOUT ;', '    USE %s ;' % use, '    PORT', '      LAYER M8 ;']
    y = first
    while y + STRAP_WIDTH <= HEIGHT:
        for x0 in (0, WIDTH - EDGE_STUB):
            lines.append('        RECT %.3f %.3f %.3f %.3f ;' % (x0, y, x0 + EDGE_STUB, y + STRAP_WIDTH))
        y += STRAP_PITCH
    lines.append('      LAYER M9 ;')
    x = first
    while x + STRAP_WIDTH <= WIDTH:
        lines.append('        RECT %.3f 0 %.3f %g ;' % (x, x + STRAP_WIDTH, HEIGHT))
        x += 2 * STRAP_PITCH
    lines += ['    END', '  END %s' % net]

# Block every routing layer inside the edges
lines.append('  OBS')
for layer in range(1, 10):
    lines += ['    LAYER M%d ;' % layer,
              '      RECT %g 0 %g %g ;' % (OBSTRUCTION_GAP, WIDTH - OBSTRUCTION_GAP, HEIGHT)]
lines += ['  END', 'END vsma', 'END LIBRARY', '']

path = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'row_pin_moved.lef')
with open(path, 'w') as output:
    output.write('\n'.join(lines))
print('row_pin_moved: wrote %s with %s moved by %g um' % (path, MOVED, TRACK))
