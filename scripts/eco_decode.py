#!/usr/bin/env python3
"""Find the nets of a netlist that decode one value of an input bus.

A metal-only change can only reuse the logic that is there. This script
evaluates every net whose logic reads the bus alone, over every value of the
bus, and names the nets that are true for the given value and no other, in
either polarity. It writes them as Tcl for the change's layout script.
"""

import argparse
import re
import sys

from netlist import NetlistError, read_liberty, read_netlists

OPERATORS = [('!', ' ~ '), ('*', ' & '), ('+', ' | '), ('^', ' ^ '), ('&', ' & '), ('|', ' | ')]


def say(text):
    print('eco_decode: ' + text, flush=True)


def compile_function(function, pins):
    """A Liberty function as a Python expression over the pin names."""
    text = function
    for old, new in OPERATORS:
        text = text.replace(old, new)
    words = re.findall(r'[A-Za-z_][A-Za-z0-9_]*|\S', text)
    out = []
    for word in words:
        if re.match(r'[A-Za-z_]', word):
            if word not in pins:
                raise NetlistError('function %r names %s, which is not an input' % (function, word))
            out.append('v[%r]' % word)
        elif word in '~&|^()':
            out.append(word)
        elif word in '01':
            out.append('(mask if %s else 0)' % word)
        else:
            raise NetlistError('cannot read function %r' % function)
    return compile(' '.join(out), function, 'eval')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--bus', required=True, help='input bus, such as s_axi_araddr')
    parser.add_argument('--width', type=int, required=True)
    parser.add_argument('--value', type=lambda text: int(text, 0), required=True)
    parser.add_argument('--variable', required=True, help='Tcl variable for the decode net')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    modules = read_netlists([arguments.netlist])
    if arguments.top not in modules:
        raise NetlistError('no module %s in %s' % (arguments.top, arguments.netlist))
    top = modules[arguments.top]
    cells = read_liberty(arguments.liberty)

    # Every bus value at once, one bit of a Python integer each
    count = 1 << arguments.width
    mask = (1 << count) - 1
    values = {}
    for bit in range(arguments.width):
        word = 0
        for value in range(count):
            if value >> bit & 1:
                word |= 1 << value
        values['%s[%d]' % (arguments.bus, bit)] = word
    values['<constant0>'] = 0
    values['<constant1>'] = mask

    # Drivers of each net among the combinational cells
    drivers = {}
    for cell, name, pins in top.instances:
        library = cells.get(cell)
        if library is None or library.state or library.gating:
            continue
        for pin, bits in pins.items():
            if library.pins.get(pin) == 'output' and pin in library.functions:
                for net in bits:
                    drivers[net] = (library, name, pin, pins)
    say('%d combinational nets in %s' % (len(drivers), arguments.top))

    # Evaluate the nets that the bus alone decides
    known = dict(values)
    unknown = set()
    compiled = {}

    def evaluate(net, depth=0):
        if net in known:
            return known[net]
        if net in unknown or net not in drivers or depth > 64:
            unknown.add(net)
            return None
        library, name, pin, pins = drivers[net]
        inputs = {}
        for input_pin, bits in pins.items():
            if library.pins.get(input_pin) != 'input':
                continue
            value = evaluate(bits[0], depth + 1)
            if value is None:
                unknown.add(net)
                return None
            inputs[input_pin] = value
        key = (library.name, pin)
        if key not in compiled:
            compiled[key] = compile_function(library.functions[pin], set(library.pins))
        result = eval(compiled[key], {'mask': mask}, {'v': inputs}) & mask
        known[net] = result
        return result

    target = 1 << arguments.value
    found = []
    for net in sorted(drivers):
        result = evaluate(net)
        if result == target:
            found.append((net, 1))
        elif result == mask ^ target:
            found.append((net, 0))
    decided = len(known) - len(values)
    say('%d nets are decided by %s alone' % (decided, arguments.bus))
    if not found:
        raise NetlistError('no net decodes %s == 0x%x' % (arguments.bus, arguments.value))
    for net, polarity in found:
        say('%s is %s for %s == 0x%x' % (net, 'true' if polarity else 'false', arguments.bus, arguments.value))

    # Prefer a true decode, then the first by name
    found.sort(key=lambda entry: (-entry[1], entry[0]))
    net, polarity = found[0]
    with open(arguments.output, 'w') as output:
        output.write('# Generated by scripts/eco_decode.py from %s\n' % arguments.netlist)
        output.write('set %s {%s}\n' % (arguments.variable, net))
        output.write('set %s_polarity %d\n' % (arguments.variable, polarity))
    say('%s: %s (%s)' % (arguments.output, net, 'true' if polarity else 'inverted'))


if __name__ == '__main__':
    try:
        main()
    except NetlistError as error:
        say('error: %s' % error)
        sys.exit(1)
