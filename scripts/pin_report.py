#!/usr/bin/env python3
# Load-bus pin report

import argparse
import re
import sys

PIN = re.compile(r'^\s*-\s+(\S+)\s.*?\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)'
                 r'.*?\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', re.S)


def turn(box, x, y, orient):
    """The pin shape in die coordinates, for the DEF orientations of a pin."""
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turned = {
        'N': lambda u, v: (u, v),
        'S': lambda u, v: (-u, -v),
        'W': lambda u, v: (-v, u),
        'E': lambda u, v: (v, -u),
        'FN': lambda u, v: (-u, v),
        'FS': lambda u, v: (u, -v),
        'FW': lambda u, v: (v, u),
        'FE': lambda u, v: (-v, -u),
    }[orient]
    points = [turned(u, v) for u, v in corners]
    return (x + min(u for u, _ in points), y + min(v for _, v in points),
            x + max(u for u, _ in points), y + max(v for _, v in points))


def read_def(path):
    """Database units, die box and the shape and layer of each pin."""
    with open(path) as text:
        content = text.read()
    units = float(re.search(r'^UNITS DISTANCE MICRONS (\d+)', content, re.M).group(1))
    points = [(int(x), int(y)) for x, y in re.findall(
        r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', re.search(r'^DIEAREA (.*?);', content, re.M | re.S).group(1))]
    die = (min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points))
    section = re.search(r'^PINS \d+ ;(.*?)^END PINS', content, re.M | re.S)
    pins = {}
    for statement in section.group(1).split(';') if section else []:
        found = PIN.match(statement)
        if not found:
            continue
        name, layer = found.group(1).replace('\\', ''), found.group(2)
        box = tuple(int(found.group(index)) for index in range(3, 7))
        pins[name] = (layer, turn(box, int(found.group(7)), int(found.group(8)), found.group(9)))
    return units, die, pins


def main():
    parser = argparse.ArgumentParser(description='Lists each east load-bus pin beside its west counterpart and '
                                     'fails where their offsets or layers differ.')
    parser.add_argument('layout', help='placed or routed DEF of the macro')
    arguments = parser.parse_args()

    print('pin_report: reading %s' % arguments.layout)
    units, die, pins = read_def(arguments.layout)
    outputs = sorted((name for name in pins if name.startswith('ld_out_')),
                     key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)])
    inputs = {name for name in pins if name.startswith('ld_in_')}
    if not outputs:
        print('pin_report: no ld_out_* pins in %s' % arguments.layout)
        return 1

    # Compare each pair by layer, by the span of its shape along the edge,
    # measured from the die's lower edge, and by its place on its own edge
    print('%-18s %-6s %19s   %-6s %19s   %s' % ('east pin', 'layer', 'offset (um)', 'layer', 'offset (um)', 'west pin'))
    failures = 0
    for output in outputs:
        counterpart = 'ld_in_' + output[len('ld_out_'):]
        east_layer, east = pins[output]
        problems = []
        if counterpart not in pins:
            west_layer, west = '-', None
            problems.append('no west pin')
        else:
            west_layer, west = pins[counterpart]
            inputs.discard(counterpart)
            if west_layer != east_layer:
                problems.append('layer')
            if (west[1], west[3]) != (east[1], east[3]):
                problems.append('offset %+.3f um' % ((east[1] + east[3] - west[1] - west[3]) / 2 / units))
            if west[0] != die[0]:
                problems.append('west pin off the west edge')
        if east[2] != die[2]:
            problems.append('east pin off the east edge')

        def span(box):
            return '%8.3f to %8.3f' % ((box[1] - die[1]) / units, (box[3] - die[1]) / units) if box else '-'

        print('%-18s %-6s %19s   %-6s %19s   %-18s %s' % (output, east_layer, span(east), west_layer, span(west),
                                                         counterpart, 'differs: ' + ', '.join(problems)
                                                         if problems else 'same'))
        failures += bool(problems)
    for name in sorted(inputs):
        print('%-18s %-6s %19s   %-6s %19s   %-18s differs: no east pin' % ('-', '-', '-', pins[name][0], '', name))
        failures += 1

    if failures:
        print('pin_report: %d of %d load-bus pin pairs differ' % (failures, len(outputs) + len(inputs)))
        return 1
    print('pin_report: all %d load-bus pin pairs match in offset and layer' % len(outputs))
    return 0


if __name__ == '__main__':
    sys.exit(main())
