#!/usr/bin/env python3
# Macro abstract against a released one

import argparse
import hashlib
import os
import re
import sys
from decimal import Decimal, InvalidOperation

# Statements that a macro, a pin and a port may hold and that do not change
# what the chip sees of the outline, pins or layers
MACRO_IGNORED = ('CLASS', 'FOREIGN', 'SYMMETRY', 'SITE', 'PROPERTY', 'EEQ', 'DENSITY')
PIN_IGNORED = ('SHAPE', 'PROPERTY', 'TAPERRULE', 'MUSTJOIN', 'NETEXPR', 'SUPPLYSENSITIVITY', 'GROUNDSENSITIVITY')
SHOWN = 8


class LefError(Exception):
    pass


def say(text):
    print('lef_compare: ' + text, flush=True)


def number(token, where):
    try:
        return Decimal(token).normalize()
    except InvalidOperation:
        raise LefError('%s: %r is not a number' % (where, token))


class Abstract:
    """Outline, pins and obstructions of one macro."""

    def __init__(self):
        self.size = None
        self.origin = (Decimal(0), Decimal(0))
        self.pins = {}
        self.obstructions = set()

    def layers(self):
        used = {shape[0] for pin in self.pins.values() for shape in pin['shapes']}
        return used | {shape[0] for shape in self.obstructions}


def tokens_of(path):
    """Tokens of a LEF file with its comments removed, each with its line number."""
    with open(path) as source:
        for line_number, line in enumerate(source, 1):
            for token in re.findall(r'"[^"]*"|;|[^\s;]+', line.split('#', 1)[0]):
                yield token, line_number


def statement(tokens, path):
    """Words up to the next semicolon."""
    words = []
    for token, line in tokens:
        if token == ';':
            return words
        words.append(token)
    raise LefError('%s ends inside a statement' % path)


def read_shapes(tokens, path, owner):
    """Shapes of a PORT or OBS block up to its END, as (layer, kind, coordinates)."""
    shapes = set()
    layer = None
    for token, line in tokens:
        where = '%s:%d' % (path, line)
        if token == 'END':
            return shapes
        words = [token] + statement(tokens, path)
        if words[0] == 'LAYER':
            layer = words[1]
        elif words[0] in ('RECT', 'POLYGON'):
            if layer is None:
                raise LefError('%s: a shape of %s before its layer' % (where, owner))
            values = words[1:]
            if values[:1] == ['MASK']:
                values = values[2:]
            if words[0] == 'RECT' and len(values) != 4 or words[0] == 'POLYGON' and (len(values) < 6 or len(values) % 2):
                raise LefError('%s: cannot read %s' % (where, ' '.join(words)))
            points = tuple(number(value, where) for value in values)
            if words[0] == 'RECT':
                points = (min(points[0], points[2]), min(points[1], points[3]),
                          max(points[0], points[2]), max(points[1], points[3]))
            shapes.add((layer, words[0], points))
        elif words[0] in ('WIDTH', 'CLASS'):
            continue
        else:
            raise LefError('%s: %s in %s is not read' % (where, words[0], owner))
    raise LefError('%s ends inside %s' % (path, owner))


def read_lef(path, macro):
    """The named macro of a LEF file."""
    if not os.path.isfile(path):
        raise LefError('%s is missing' % path)
    tokens = tokens_of(path)
    found = None
    for token, line in tokens:
        if token == 'MACRO':
            name, _ = next(tokens)
            if name == macro:
                found = read_macro(tokens, path, macro)
            else:
                for token, _ in tokens:
                    if token == 'END':
                        ended, _ = next(tokens, (None, 0))
                        if ended == name:
                            break
    if found is None:
        raise LefError('%s has no macro %s' % (path, macro))
    return found


def read_macro(tokens, path, macro):
    abstract = Abstract()
    for token, line in tokens:
        where = '%s:%d' % (path, line)
        if token == 'END':
            ended, _ = next(tokens, (None, 0))
            if ended != macro:
                raise LefError('%s: END %s inside macro %s' % (where, ended, macro))
            if abstract.size is None:
                raise LefError('%s: macro %s has no SIZE' % (path, macro))
            return abstract
        if token == 'PIN':
            name, _ = next(tokens)
            abstract.pins[name] = read_pin(tokens, path, name)
        elif token == 'OBS':
            abstract.obstructions |= read_shapes(tokens, path, 'the obstructions')
        else:
            words = [token] + statement(tokens, path)
            if words[0] == 'SIZE' and len(words) == 4 and words[2] == 'BY':
                abstract.size = (number(words[1], where), number(words[3], where))
            elif words[0] == 'ORIGIN' and len(words) == 3:
                abstract.origin = (number(words[1], where), number(words[2], where))
            elif words[0] not in MACRO_IGNORED:
                raise LefError('%s: %s in macro %s is not read' % (where, words[0], macro))
    raise LefError('%s ends inside macro %s' % (path, macro))


def read_pin(tokens, path, name):
    pin = {'direction': None, 'use': 'SIGNAL', 'shapes': set()}
    for token, line in tokens:
        where = '%s:%d' % (path, line)
        if token == 'END':
            ended, _ = next(tokens, (None, 0))
            if ended != name:
                raise LefError('%s: END %s inside pin %s' % (where, ended, name))
            if not pin['shapes']:
                raise LefError('%s: pin %s has no shape' % (where, name))
            return pin
        if token == 'PORT':
            pin['shapes'] |= read_shapes(tokens, path, 'pin ' + name)
            continue
        words = [token] + statement(tokens, path)
        if words[0] == 'DIRECTION':
            pin['direction'] = ' '.join(words[1:])
        elif words[0] == 'USE':
            pin['use'] = words[1]
        elif words[0] not in PIN_IGNORED and not words[0].startswith('ANTENNA'):
            raise LefError('%s: %s in pin %s is not read' % (where, words[0], name))
    raise LefError('%s ends inside pin %s' % (path, name))


def plain(value):
    return format(value, 'f')


def shape_text(shape):
    return '%s %s %s' % (shape[0], shape[1], ' '.join(plain(value) for value in shape[2]))


def write_summary(abstract, macro, path, source):
    lines = ['# %s' % line for line in source]
    lines += ['macro %s' % macro, 'size %s %s' % tuple(map(plain, abstract.size)),
              'origin %s %s' % tuple(map(plain, abstract.origin))]
    for name in sorted(abstract.pins):
        pin = abstract.pins[name]
        for shape in sorted(pin['shapes']):
            lines.append('pin %s %s %s %s' % (name, pin['direction'].replace(' ', '_'), pin['use'], shape_text(shape)))
    for shape in sorted(abstract.obstructions):
        lines.append('obs %s' % shape_text(shape))
    with open(path, 'w') as output:
        output.write('\n'.join(lines) + '\n')


def read_summary(path, macro):
    """An abstract written by --summary."""
    if not os.path.isfile(path):
        raise LefError('%s is missing' % path)
    abstract = Abstract()
    named = None
    with open(path) as source:
        for line_number, line in enumerate(source, 1):
            where = '%s:%d' % (path, line_number)
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            if words[0] == 'macro' and len(words) == 2:
                named = words[1]
            elif words[0] in ('size', 'origin') and len(words) == 3:
                setattr(abstract, words[0], (number(words[1], where), number(words[2], where)))
            elif words[0] == 'pin' and len(words) >= 8:
                pin = abstract.pins.setdefault(words[1], {'direction': words[2].replace('_', ' '), 'use': words[3],
                                                          'shapes': set()})
                pin['shapes'].add((words[4], words[5], tuple(number(value, where) for value in words[6:])))
            elif words[0] == 'obs' and len(words) >= 7:
                abstract.obstructions.add((words[1], words[2], tuple(number(value, where) for value in words[3:])))
            else:
                raise LefError('%s: cannot read %r' % (where, line.strip()))
    if named != macro:
        raise LefError('%s summarizes macro %s, not %s' % (path, named, macro))
    if abstract.size is None or not abstract.pins:
        raise LefError('%s gives no size or no pins' % path)
    return abstract


def read_any(path, macro):
    return read_lef(path, macro) if path.endswith('.lef') else read_summary(path, macro)


def listed(items):
    items = sorted(items)
    text = ', '.join(items[:SHOWN])
    return text + (' and %d more' % (len(items) - SHOWN) if len(items) > SHOWN else '')


def compare(reference, abstract):
    """Print every difference, and return the count of those in the outline and pins."""
    faults = 0

    # Compare the outline
    for field in ('size', 'origin'):
        before, after = getattr(reference, field), getattr(abstract, field)
        if before != after:
            say('outline: %s %s x %s in the reference, %s x %s now' % (field, *map(plain, before + after)))
            faults += 1
    if not faults:
        say('outline: %s x %s um, as in the reference' % tuple(map(plain, abstract.size)))

    # Compare the pins by name, then each pin's direction, use and shapes
    missing = reference.pins.keys() - abstract.pins.keys()
    added = abstract.pins.keys() - reference.pins.keys()
    if missing:
        say('pins: %d missing: %s' % (len(missing), listed(missing)))
    if added:
        say('pins: %d added: %s' % (len(added), listed(added)))
    faults += len(missing) + len(added)
    changed = 0
    for name in sorted(reference.pins.keys() & abstract.pins.keys()):
        before, after = reference.pins[name], abstract.pins[name]
        for field in ('direction', 'use'):
            if before[field] != after[field]:
                say('pin %s: %s %s in the reference, %s now' % (name, field, before[field], after[field]))
                changed += 1
        gone = before['shapes'] - after['shapes']
        new = after['shapes'] - before['shapes']
        if gone or new:
            changed += 1
            say('pin %s: %d of %d shapes differ' % (name, max(len(gone), len(new)), len(before['shapes'])))
            for shape in sorted(gone)[:SHOWN]:
                say('  reference %s' % shape_text(shape))
            for shape in sorted(new)[:SHOWN]:
                say('  now       %s' % shape_text(shape))
    faults += changed
    common = len(reference.pins.keys() & abstract.pins.keys())
    say('pins: %d of %d pins in both have the same direction, use, layers and shapes' % (common - changed, common))

    # Compare the layers and the obstructions, which are reported and not judged
    before, after = reference.layers(), abstract.layers()
    if before != after:
        say('layers: %s in the reference only, %s now only' %
            (listed(before - after) or 'none', listed(after - before) or 'none'))
    else:
        say('layers: %s' % ' '.join(sorted(after)))
    gone = reference.obstructions - abstract.obstructions
    new = abstract.obstructions - reference.obstructions
    if gone or new:
        say('obstructions: %d shapes of the reference gone, %d new, on %s' %
            (len(gone), len(new), listed({shape[0] for shape in gone | new})))
    else:
        say('obstructions: %d shapes, as in the reference' % len(abstract.obstructions))
    return faults


def main():
    parser = argparse.ArgumentParser(description="Compares a macro LEF's outline, pins and layers with a released "
                                     'abstract, and fails on any difference in the outline or the pins.')
    parser.add_argument('lef', help="the macro's LEF")
    parser.add_argument('--macro', default='vsma')
    parser.add_argument('--reference', help='the released abstract: its summary, or a LEF')
    parser.add_argument('--summary', help='write the summary of the LEF to this file instead')
    parser.add_argument('--source', action='append', default=[],
                        help='a line for the head of the summary, saying where the LEF came from')
    arguments = parser.parse_args()
    if bool(arguments.reference) == bool(arguments.summary):
        parser.error('give either --reference or --summary')

    try:
        say('reading %s' % arguments.lef)
        abstract = read_lef(arguments.lef, arguments.macro)
        if arguments.summary:
            with open(arguments.lef, 'rb') as lef:
                digest = hashlib.sha256(lef.read()).hexdigest()
            source = arguments.source + ['LEF sha256 %s' % digest]
            write_summary(abstract, arguments.macro, arguments.summary, source)
            say('wrote %s: %d pins, %d obstruction shapes' %
                (arguments.summary, len(abstract.pins), len(abstract.obstructions)))
            return 0
        say('reading %s' % arguments.reference)
        reference = read_any(arguments.reference, arguments.macro)
    except (LefError, OSError) as error:
        say('FAIL: %s' % error)
        return 1

    faults = compare(reference, abstract)
    if faults:
        say('FAIL: %d differences in the outline or pins of %s against %s' %
            (faults, arguments.macro, arguments.reference))
        return 1
    say('PASS: outline and %d pins of %s equal the reference' % (len(abstract.pins), arguments.macro))
    return 0


if __name__ == '__main__':
    sys.exit(main())
