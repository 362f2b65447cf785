#!/usr/bin/env python3
# Row of abutted macros from the LEF abstract

import argparse
import collections
import re
import sys

Shape = collections.namedtuple('Shape', 'owner use layer x0 y0 x1 y1')
POWER_USES = {'POWER', 'GROUND'}


def read_lef(path, macro_name):
    """Size and shapes of one macro, in database units. Anything inside a
    port or an obstruction that is not a layer or a rectangle is refused."""
    with open(path) as lef:
        words = re.sub(r'#[^\n]*', '', lef.read()).replace(';', ' ; ').split()
    units = 1000
    size = None
    shapes = []
    position = 0

    def statement():
        nonlocal position
        end = words.index(';', position)
        found = words[position:end]
        position = end + 1
        return found

    while position < len(words):
        word = words[position]
        if word == 'DATABASE':
            units = int(float(statement()[2]))
        elif word == 'MACRO' and words[position + 1] == macro_name:
            position += 2
            pin = use = layer = None
            block = None
            while words[position:position + 2] != ['END', macro_name]:
                word = words[position]
                if block:
                    if word == 'END':
                        block = None
                        position += 1
                    elif word == 'LAYER':
                        layer = statement()[1]
                    elif word == 'RECT':
                        values = [float(value) for value in statement()[1:] if value != 'MASK'][-4:]
                        x0, y0, x1, y1 = (round(value * units) for value in values)
                        owner = 'OBS' if block == 'OBS' else pin
                        shapes.append(Shape(owner, 'OBS' if block == 'OBS' else use, layer,
                                            min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                    else:
                        raise SystemExit('row_geometry: FAIL: unparsed statement in %s of %s: %s' %
                                         (pin if block == 'PORT' else 'OBS', path, ' '.join(statement())))
                elif word == 'PIN':
                    pin, use = words[position + 1], 'SIGNAL'
                    position += 2
                elif word in ('PORT', 'OBS'):
                    block, layer = word, None
                    position += 1
                elif word == 'END':
                    position += 2
                elif word == 'SIZE':
                    found = statement()
                    size = (round(float(found[1]) * units), round(float(found[3]) * units))
                elif word == 'USE':
                    use = statement()[1]
                else:
                    statement()
            position += 2
        elif word == 'END':
            position += 2
        else:
            statement()
    if size is None:
        raise SystemExit('row_geometry: FAIL: %s has no macro %s with a size' % (path, macro_name))
    if not shapes:
        raise SystemExit('row_geometry: FAIL: %s has no shapes for %s' % (path, macro_name))
    return units, size, shapes


def net_of(shape):
    """The net that a shape joins when the copies abut: ld_out_* of one copy
    and ld_in_* of the next are one net."""
    return re.sub(r'^ld_(in|out)_', 'ld_', shape.owner)


def main():
    parser = argparse.ArgumentParser(description='Checks a row of abutted copies of a macro from its LEF.')
    parser.add_argument('--lef', required=True)
    parser.add_argument('--macro', required=True)
    parser.add_argument('--copies', type=int, default=4)
    parser.add_argument('--strap-layers', nargs='+', default=['M8', 'M9'])
    parser.add_argument('--routing-layers', default=r'^[MV][0-9]+$',
                        help='pattern of the metal and cut layers, whose obstructions must stay off the shared edge')
    arguments = parser.parse_args()

    units, (width, height), shapes = read_lef(arguments.lef, arguments.macro)
    um = lambda value: '%g' % (value / units)
    print('row_geometry: %s is %s x %s um with %d shapes, %d copies at x = n * %s um' %
          (arguments.macro, um(width), um(height), len(shapes), arguments.copies, um(width)))

    east = [shape for shape in shapes if shape.x1 >= width]
    west = [shape for shape in shapes if shape.x0 <= 0]
    outside = [shape for shape in shapes if shape.x0 < 0 or shape.x1 > width or shape.y0 < 0 or shape.y1 > height]
    routing = re.compile(arguments.routing_layers)
    failures = []

    # Compare the shapes on each shared edge, copy n's east against copy n+1's
    # west, in the row's coordinates
    for left in range(arguments.copies - 1):
        right = left + 1
        label = 'abutment %d-%d' % (left, right)
        edge = right * width
        east_shapes = [shape._replace(x0=shape.x0 + left * width, x1=shape.x1 + left * width) for shape in east]
        west_shapes = [shape._replace(x0=shape.x0 + right * width, x1=shape.x1 + right * width) for shape in west]

        # Load-bus pairs: the same layer, offset, width and depth on both sides
        outputs = {shape.owner: shape for shape in east_shapes if shape.owner.startswith('ld_out_')}
        inputs = {shape.owner: shape for shape in west_shapes if shape.owner.startswith('ld_in_')}
        all_outputs = {shape.owner for shape in shapes if shape.owner.startswith('ld_out_')}
        all_inputs = {shape.owner for shape in shapes if shape.owner.startswith('ld_in_')}
        misses = []
        for name in sorted(all_outputs | {name.replace('ld_in_', 'ld_out_') for name in all_inputs}):
            partner = name.replace('ld_out_', 'ld_in_')
            out_shape, in_shape = outputs.get(name), inputs.get(partner)
            if out_shape is None or in_shape is None:
                misses.append('%s or %s does not reach the shared edge' % (name, partner))
                continue
            if out_shape.layer != in_shape.layer:
                misses.append('%s on %s, %s on %s' % (name, out_shape.layer, partner, in_shape.layer))
            elif (out_shape.y0, out_shape.y1) != (in_shape.y0, in_shape.y1):
                misses.append('%s at y %s to %s, %s at y %s to %s' % (name, um(out_shape.y0), um(out_shape.y1),
                                                                    partner, um(in_shape.y0), um(in_shape.y1)))
            elif out_shape.x1 - out_shape.x0 != in_shape.x1 - in_shape.x0:
                misses.append('%s is %s um deep, %s %s um' % (name, um(out_shape.x1 - out_shape.x0), partner,
                                                           um(in_shape.x1 - in_shape.x0)))
        pairs = len(all_outputs)
        if misses:
            failures.append('%s: %d load-bus pins miss their partner' % (label, len(misses)))
            print('row_geometry: %s: FAIL: %d of %d load-bus pin pairs differ across the edge' %
                  (label, len(misses), pairs))
            for miss in misses[:10]:
                print('row_geometry:   %s' % miss)
        else:
            print('row_geometry: %s: %d load-bus pairs meet, each ld_out_* on its ld_in_* with the same layer '
                  'and rectangle' % (label, pairs))

        # Other signal pins on the shared edge
        strays = sorted({'%s (%s)' % (shape.owner, shape.layer) for shape in east_shapes + west_shapes
                         if shape.use not in POWER_USES | {'OBS'}
                         and not shape.owner.startswith(('ld_out_', 'ld_in_'))})
        strays += sorted({'%s (%s) on the east edge' % (shape.owner, shape.layer) for shape in east_shapes
                          if shape.owner.startswith('ld_in_')})
        strays += sorted({'%s (%s) on the west edge' % (shape.owner, shape.layer) for shape in west_shapes
                          if shape.owner.startswith('ld_out_')})
        if strays:
            failures.append('%s: other pins reach the shared edge' % label)
            print('row_geometry: %s: FAIL: %d other pins reach the shared edge: %s' %
                  (label, len(strays), ', '.join(strays[:10])))
        else:
            print('row_geometry: %s: no other signal pin reaches the shared edge' % label)

        # Shapes of different nets that touch across the edge
        shorts = []
        for a in east_shapes:
            if a.use == 'OBS':
                continue
            for b in west_shapes:
                if b.use != 'OBS' and a.layer == b.layer and a.y0 <= b.y1 and b.y0 <= a.y1 and net_of(a) != net_of(b):
                    shorts.append('%s and %s on %s at y %s' % (a.owner, b.owner, a.layer, um(max(a.y0, b.y0))))
        if shorts:
            failures.append('%s: pins of different nets touch' % label)
            print('row_geometry: %s: FAIL: %d pins of different nets touch across the edge: %s' %
                  (label, len(shorts), '; '.join(shorts[:5])))

        # Power pins on the edge must continue into the next copy
        for layer in sorted({shape.layer for shape in east_shapes + west_shapes if shape.use in POWER_USES},
                            key=lambda name: (len(name), name)):
            counts = collections.Counter()
            broken = []
            east_power = [shape for shape in east_shapes if shape.use in POWER_USES and shape.layer == layer]
            west_power = [shape for shape in west_shapes if shape.use in POWER_USES and shape.layer == layer]
            west_ends = {(shape.owner, shape.y0, shape.y1) for shape in west_power}
            east_ends = {(shape.owner, shape.y0, shape.y1) for shape in east_power}
            for net, y0, y1 in sorted(east_ends | west_ends):
                if (net, y0, y1) in east_ends and (net, y0, y1) in west_ends:
                    counts[net] += 1
                else:
                    broken.append('%s at y %s' % (net, um(y0)))
            kind = 'straps' if layer in arguments.strap_layers else 'rails and pins'
            found = ', '.join('%d %s' % (count, net) for net, count in sorted(counts.items())) or 'none'
            if broken:
                failures.append('%s: %s power shapes end at the edge' % (label, layer))
                print('row_geometry: %s: FAIL: %s power %s: %s continue, %d end at the edge: %s' %
                      (label, layer, kind, found, len(broken), ', '.join(broken[:5])))
            else:
                print('row_geometry: %s: %s power %s continue across the edge at the same y (%s)' %
                      (label, layer, kind, found))

        # Obstructions on the shared edge
        blocked = sorted({shape.layer for shape in east_shapes + west_shapes
                          if shape.use == 'OBS' and routing.match(shape.layer)}, key=lambda name: (len(name), name))
        other = sorted({shape.layer for shape in east_shapes + west_shapes
                        if shape.use == 'OBS' and not routing.match(shape.layer)})
        if other:
            print('row_geometry: %s: note: obstructions of other layers reach the shared edge on both sides (%s)' %
                  (label, ', '.join(other)))
        if blocked:
            failures.append('%s: obstructions reach the shared edge' % label)
            print('row_geometry: %s: FAIL: obstructions reach the shared edge on %s' % (label, ', '.join(blocked)))
        else:
            print('row_geometry: %s: no obstruction reaches the shared edge' % label)

    # Straps that do not cross the shared edges stand at the same offsets in
    # every copy. Give their pitch within a copy and across each edge.
    for layer in arguments.strap_layers:
        for net in sorted({shape.owner for shape in shapes if shape.use in POWER_USES and shape.layer == layer}):
            straps = [shape for shape in shapes if shape.owner == net and shape.layer == layer]
            upright = [shape for shape in straps if shape.y0 <= 0 and shape.y1 >= height]
            if not upright:
                continue
            centres = sorted({(shape.x0 + shape.x1) // 2 for shape in upright})
            inside = sorted({b - a for a, b in zip(centres, centres[1:])})
            across = centres[0] + width - centres[-1]
            print('row_geometry: %s %s: %d straps run north to south, %s um apart in a copy and %s um across '
                  'each shared edge' % (layer, net, len(centres), '/'.join(um(step) for step in inside) or '-',
                                       um(across)))

    if outside:
        farthest = max(outside, key=lambda shape: max(-shape.x0, shape.x1 - width, -shape.y0, shape.y1 - height))
        print('row_geometry: note: %d shapes stand outside the outline, the farthest by %s um (%s on %s)' %
              (len(outside), um(max(-farthest.x0, farthest.x1 - width, -farthest.y0, farthest.y1 - height)),
               farthest.owner, farthest.layer))
    if failures:
        print('row_geometry: FAIL: %d checks failed' % len(failures))
        for failure in failures:
            print('row_geometry:   %s' % failure)
        return 1
    print('row_geometry: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
