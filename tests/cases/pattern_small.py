#!/usr/bin/env python3
# Patterns and vectors of the small tile netlist

import os
import random
import sys

# Port list of fault_grade_small.v, in its own order
INPUTS = [('core_clk', 1), ('in_first', 1), ('in_last', 1), ('in_valid', 1), ('rst_n', 1), ('scan_en', 1),
          ('in_act', 64), ('in_act_scale', 4), ('in_chs', 96), ('in_wgt', 384), ('in_wgt_scale', 24),
          ('scan_in', 2)]
OUTPUTS = [('out_valid', 1), ('out_data', 8), ('scan_out', 2)]
HELD = [name for name, _ in INPUTS if name not in ('core_clk', 'scan_en', 'scan_in')]

# Flops in chain order (a0 to a3 on chain 0, b0 to b3 on chain 1), and the
# polarity from each flop's state to its scan output
FLOPS = ['a0', 'a1', 'a2', 'a3', 'b0', 'b1', 'b2', 'b3']
OUT_INVERTED = [0, 1, 0, 1, 0, 1, 0, 1]
LENGTH = 4
PATTERNS = 12
SCAN_PERIOD = 4000
AT_SPEED = 889


def step(state, value):
    """States after one core_clk pulse with scan_en low. a3 sits behind a clock gate enabled by in_valid."""
    a0, a1, a2, a3, b0, b1, b2, b3 = state
    bit = lambda name, index=0: value[name][index]
    return [
        bit('in_act', 0) & bit('in_act', 1),
        a0 & bit('in_act', 2),
        (1 - a1) ^ bit('in_wgt', 0),
        ((1 - a2) & (1 - b0)) if bit('in_valid') else a3,
        bit('in_act', 3) & bit('rst_n'),
        (1 - b0) & (1 - a3),
        bit('in_wgt', 1) & bit('in_wgt', 2),
        (1 - b2) ^ bit('in_first'),
    ]


def outputs(state):
    a3, b3 = state[3], state[7]
    return {'out_valid': [(1 - a3) & (1 - b3)], 'out_data': [0] * 8}


def text(bits):
    """MSB-first text of a list indexed from bit 0, with None as x."""
    return ''.join('x' if value is None else str(value) for value in reversed(bits))


def write_patterns(path, kind, patterns):
    with open(path, 'w') as output:
        output.write('patterns 1\nlevel vsma_tile\nset %s\nperiod_ps %d\nflops %d\nmasked 0\n' %
                     (kind, SCAN_PERIOD if kind == 'stuck_at' else AT_SPEED, len(FLOPS)))
        for number, (value, load) in enumerate(patterns):
            output.write('pattern %d random\n' % number)
            for name in HELD:
                bits = value[name] if name != 'in_chs' else [None] * 96
                output.write('input %s %s\n' % (name, text(bits)))
            output.write('load %s\n' % text(load))
            launch = step(load, value)
            if kind == 'stuck_at':
                output.write('capture %s\n' % text(launch))
                for name, bits in outputs(load).items():
                    output.write('output %s %s\n' % (name, text(bits)))
            else:
                output.write('launch %s\n' % text(launch))
                output.write('capture %s\n' % text(step(launch, value)))
            output.write('switching 0 0 0\nend\n')
        output.write('total %d\n' % len(patterns))


def write_launch_patterns(path, patterns, changed):
    """Transition patterns whose inputs change at the launch, as the tile's set gives them in launch_input lines."""
    with open(path, 'w') as output:
        output.write('patterns 1\nlevel vsma_tile\nset transition\nperiod_ps %d\nflops %d\nmasked 0\n' %
                     (AT_SPEED, len(FLOPS)))
        for number, ((value, load), later) in enumerate(zip(patterns, changed)):
            output.write('pattern %d random\n' % number)
            for name in HELD:
                bits, launch_bits = (value[name], later[name]) if name != 'in_chs' else ([None] * 96, [None] * 96)
                output.write('input %s %s\n' % (name, text(bits)))
                output.write('launch_input %s %s\n' % (name, text(launch_bits)))
            launch = step(load, value)
            output.write('load %s\n' % text(load))
            output.write('launch %s\n' % text(launch))
            output.write('capture %s\n' % text(step(launch, later)))
            output.write('switching 0 0 0\nend\n')
        output.write('total %d\n' % len(patterns))


def wrong_launch_input(patterns, changed):
    """The first pattern, input and bit whose launch value, flipped, changes a captured flop."""
    for number, ((value, load), later) in enumerate(zip(patterns, changed)):
        launch = step(load, value)
        for name in HELD:
            for index in range(len(later[name])):
                flipped = dict(later)
                flipped[name] = list(later[name])
                flipped[name][index] ^= 1
                if step(launch, flipped) != step(launch, later):
                    return number, name, flipped[name]
    raise SystemExit('pattern_small: no launch input reaches a flop')


def write_vectors(path, kind, patterns):
    signals = []
    for name, width in INPUTS:
        signals.extend(((name if width == 1 else '%s[%d]' % (name, index)), 'in') for index in range(width - 1, -1, -1))
    for name, width in OUTPUTS:
        signals.extend(((name if width == 1 else '%s[%d]' % (name, index)), 'out') for index in range(width - 1, -1, -1))
    vectors = []

    def vector(table, held, clock, enable, scan_in=(None, None), scan_out=(None, None), compared=None):
        values = {'core_clk': clock, 'scan_en': enable, 'scan_in[0]': scan_in[0], 'scan_in[1]': scan_in[1],
                  'scan_out[0]': scan_out[0], 'scan_out[1]': scan_out[1]}
        for name in HELD:
            for index, bit in enumerate(held.get(name, [0] * dict(INPUTS)[name])):
                values[name if dict(INPUTS)[name] == 1 else '%s[%d]' % (name, index)] = bit
        for name, bits in (compared or {}).items():
            for index, bit in enumerate(bits):
                values[name if len(bits) == 1 else '%s[%d]' % (name, index)] = bit
        chars = []
        for signal, direction in signals:
            bit = values.get(signal)
            if direction == 'out':
                chars.append('X' if bit is None else 'LH'[bit])
            elif bit == 'P':
                chars.append('P')
            else:
                chars.append('X' if bit is None else str(bit))
        vectors.append('v %s %s' % (table, ''.join(chars)))

    # Flush each chain with 0011, then load, capture and unload each pattern
    flush = [(cycle // 2) % 2 for cycle in range(LENGTH + 8)]
    for cycle, bit in enumerate(flush):
        seen = flush[cycle - LENGTH] if cycle >= LENGTH else None
        vector('shift', {}, 'P', 1, (bit, bit), (seen, seen))
    previous = None
    for value, load in patterns + [(None, None)]:
        held = {name: value[name] for name in HELD} if value else {}
        if value:
            held['in_chs'] = [None] * 96
        for cycle in range(LENGTH):
            position = LENGTH - 1 - cycle
            scan_in = [0, 0]
            scan_out = [None, None]
            for chain in range(2):
                if load:
                    scan_in[chain] = load[chain * LENGTH + position] ^ OUT_INVERTED[chain * LENGTH + position]
                if previous:
                    flop = chain * LENGTH + LENGTH - 1 - cycle
                    scan_out[chain] = previous[flop] ^ OUT_INVERTED[flop]
            vector('shift', held, 'P', 1, scan_in, scan_out)
        if not value:
            break
        vector('shift', held, 0, 0)
        if kind == 'stuck_at':
            vector('shift', held, 'P', 0, compared=outputs(load))
            previous = step(load, value)
        else:
            vector('atspeed', held, 'P', 0)
            vector('atspeed', held, 'P', 0)
            previous = step(step(load, value), value)
        vector('shift', held, 0, 1)

    with open(path, 'w') as output:
        output.write('vectors 1\n')
        for number, (signal, direction) in enumerate(signals):
            output.write('signal %d %s %s\n' % (number, signal, direction))
        output.write('wft shift %d\n' % SCAN_PERIOD)
        if kind == 'transition':
            output.write('wft atspeed %d\n' % AT_SPEED)
        output.write('\n'.join(vectors) + '\n')
        output.write('end %d\n' % len(vectors))


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    generator = random.Random(7)
    patterns = []
    for _ in range(PATTERNS):
        value = {name: [generator.randint(0, 1) for _ in range(width)] for name, width in INPUTS if name in HELD}
        load = [generator.randint(0, 1) for _ in FLOPS]
        patterns.append((value, load))

    # Good files, then each bad one beside them
    for kind in ('stuck_at', 'transition'):
        write_patterns(os.path.join(folder, '%s.patterns' % kind), kind, patterns)
        write_vectors(os.path.join(folder, '%s.vectors' % kind), kind, patterns)
    with open(os.path.join(folder, 'stuck_at.patterns')) as source:
        lines = source.read().splitlines(keepends=True)
    capture = [index for index, line in enumerate(lines) if line.startswith('capture ')][3]
    bits = lines[capture].split()[1]
    flipped = 'capture %s%s\n' % ('1' if bits[0] == '0' else '0', bits[1:])
    with open(os.path.join(folder, 'flipped.patterns'), 'w') as output:
        output.writelines(lines[:capture] + [flipped] + lines[capture + 1:])
    with open(os.path.join(folder, 'short.patterns'), 'w') as output:
        output.writelines(lines[:-1])
    with open(os.path.join(folder, 'fewer.patterns'), 'w') as output:
        output.writelines(lines[:-1] + ['total %d\n' % (PATTERNS + 1)])
    with open(os.path.join(folder, 'flop_count.patterns'), 'w') as output:
        output.writelines(line.replace('flops 8', 'flops 9') for line in lines)
    with open(os.path.join(folder, 'stuck_at.vectors')) as source:
        lines = source.read().splitlines(keepends=True)
    compared = [index for index, line in enumerate(lines) if line.startswith('v ') and ('L' in line or 'H' in line)]
    target = lines[compared[len(compared) // 2]]
    position = max(target.rfind('L'), target.rfind('H'))
    target = target[:position] + ('H' if target[position] == 'L' else 'L') + target[position + 1:]
    with open(os.path.join(folder, 'flipped.vectors'), 'w') as output:
        output.writelines(lines[:compared[len(compared) // 2]] + [target] + lines[compared[len(compared) // 2] + 1:])
    with open(os.path.join(folder, 'short.vectors'), 'w') as output:
        output.writelines(lines[:-20])
    with open(os.path.join(folder, 'miscounted.vectors'), 'w') as output:
        output.writelines(lines[:-1] + ['end %d\n' % (sum(line.startswith('v ') for line in lines) + 1)])

    # Inputs that change at the launch, and a copy with one launch value wrong
    changed = [{name: [generator.randint(0, 1) for _ in range(width)] for name, width in INPUTS if name in HELD}
               for _ in range(PATTERNS)]
    write_launch_patterns(os.path.join(folder, 'launch.patterns'), patterns, changed)
    with open(os.path.join(folder, 'launch.patterns')) as source:
        lines = source.read().splitlines(keepends=True)
    number, name, bits = wrong_launch_input(patterns, changed)
    start = lines.index('pattern %d random\n' % number)
    target = lines.index('launch_input %s %s\n' % (name, text(changed[number][name])), start)
    with open(os.path.join(folder, 'launch_wrong.patterns'), 'w') as output:
        output.writelines(lines[:target] + ['launch_input %s %s\n' % (name, text(bits))] + lines[target + 1:])
    with open(os.path.join(folder, 'launch_unreadable.patterns'), 'w') as output:
        output.writelines(lines[:target] + ['launch_input %s 2%s\n' % (name, text(bits)[1:])] + lines[target + 1:])
    print('pattern_small: pattern %d gets a wrong launch value of %s in launch_wrong.patterns' % (number, name))
    print('pattern_small: %d patterns of each set and their vectors written to %s, with the bad copies' %
          (PATTERNS, folder))
    return 0


if __name__ == '__main__':
    sys.exit(main())
