#!/usr/bin/env python3
# Load-bus pins with one east pin moved

import os

# Place the pairs as the floorplan does, and ld_out_data[100] one M4 track
# above its west counterpart
UNITS = 1000
WIDTH = 236736
HEIGHT = 284040
FIRST = 50652
SPACING = 672
MOVED = 'ld_out_data[100]'
TRACK = 48

# Write the outline and the pins beside this script
names = ['valid'] + ['id[%d]' % bit for bit in range(4)] + ['addr[%d]' % bit for bit in range(12)] + \
    ['data[%d]' % bit for bit in range(256)]
lines = [
    'VERSION 5.8 ;',
    'DIVIDERCHAR "/" ;',
    'BUSBITCHARS "[]" ;',
    'DESIGN vsma ;',
    'UNITS DISTANCE MICRONS %d ;' % UNITS,
    'DIEAREA ( 0 0 ) ( %d %d ) ;' % (WIDTH, HEIGHT),
    'PINS %d ;' % (2 * len(names)),
]
for index, name in enumerate(names):
    y = FIRST + index * SPACING
    for side, x, direction in (('in', 42, 'INPUT'), ('out', WIDTH - 42, 'OUTPUT')):
        pin = 'ld_%s_%s' % (side, name)
        shift = TRACK if pin == MOVED else 0
        lines.append('    - %s + NET %s + DIRECTION %s + USE SIGNAL' % (pin, pin, direction))
        lines.append('      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( %d %d ) N ;' % (x, y + shift))
lines += ['END PINS', 'END DESIGN', '']

path = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'pin_report_moved.def')
with open(path, 'w') as output:
    output.write('\n'.join(lines))
print('pin_report_moved: wrote %s with %s moved by %d nm' % (path, MOVED, TRACK))
