#!/usr/bin/env python3
# Test views of a level

import argparse
import gzip
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, read_netlists  # noqa: E402
from pattern_mbist import PatternError, write_mbist  # noqa: E402

# Ports with a fixed part in the protocol
CLOCK = 'core_clk'
HELD_LOW = ('axi_clk',)
SCAN_ENABLE = 'scan_en'
SCAN_MODE = 'scan_mode'
STRAP = 'macro_id'
UNKNOWN_INPUTS = 'ld_in_'
IGNORED_OUTPUTS = 'ld_out_'

# Scan-rate cycle, in ps
SHIFT_PERIOD = 4000
SHIFT_CLOCK_RISE = 2000
SCAN_ENABLE_CHANGE = 1000
STROBE = 1900

PATTERN_FORMAT = 1


class ViewError(Exception):
    pass


def read_description(path):
    """Chains of a chain description, chain 0 first, each with its flops and lockup latches in shift order."""
    chains = []
    totals = None
    ended = False
    with open(path) as description:
        for number, line in enumerate(description, 1):
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            where = '%s:%d' % (path, number)
            if ended:
                raise ViewError('%s: text after the end line' % where)
            if words[0] == 'chains' and len(words) == 6 and totals is None:
                totals = (int(words[1]), int(words[3]), int(words[5]))
            elif words[0] == 'chain' and len(words) == 7 and totals is not None:
                if int(words[1]) != len(chains):
                    raise ViewError('%s: chain %s out of order' % (where, words[1]))
                chains.append({'number': len(chains), 'scan_in': words[2], 'scan_out': words[3],
                               'length': int(words[4]), 'lockups': int(words[5]), 'inverted': int(words[6]),
                               'flops': [], 'latches': []})
            elif words[0] in ('flop', 'lockup') and len(words) == 8 and chains:
                chain = chains[-1]
                inverted = int(words[7])
                if words[0] == 'flop':
                    if int(words[1]) != len(chain['flops']):
                        raise ViewError('%s: flop position %s out of order' % (where, words[1]))
                    chain['flops'].append({'index': int(words[2]), 'name': words[3], 'inverted': inverted})
                else:
                    chain['latches'].append(words[3])
            elif words[0] == 'end' and len(words) == 1:
                ended = True
            else:
                raise ViewError('%s: cannot read "%s"' % (where, line.strip()))
    if not ended:
        raise ViewError('%s ends before its end line' % path)
    index = 0
    for chain in chains:
        if len(chain['flops']) != chain['length'] or len(chain['latches']) != chain['lockups']:
            raise ViewError('%s: chain %d lists %d flops and %d lockup latches, its line gives %d and %d' %
                            (path, chain['number'], len(chain['flops']), len(chain['latches']), chain['length'],
                             chain['lockups']))
        for flop in chain['flops']:
            if flop['index'] != index:
                raise ViewError('%s: flop %s has index %d, expected %d' % (path, flop['name'], flop['index'], index))
            index += 1
    if totals != (len(chains), index, sum(chain['lockups'] for chain in chains)):
        raise ViewError('%s: its totals line does not match its chains' % path)
    return chains


def read_ports(path, top):
    """Every port bit of the level in declaration order, each bus from its most significant bit."""
    modules = read_netlists([path])
    if top not in modules:
        raise ViewError('%s holds no module %s' % (path, top))
    module = modules[top]
    ports = []
    for name in module.order:
        direction = module.ports[name]
        if direction not in ('input', 'output'):
            raise ViewError('port %s is %s, which the test views do not drive' % (name, direction))
        ports.append((name, direction, module.bits(name)))
    return ports


class Ports:
    """The level's ports by their part in the protocol."""

    def __init__(self, ports, chains):
        self.ports = ports
        self.scan_in = [chain['scan_in'] for chain in chains]
        self.scan_out = [chain['scan_out'] for chain in chains]
        scan_in_ports = {re.sub(r'\[\d+\]$', '', bit) for bit in self.scan_in}
        scan_out_ports = {re.sub(r'\[\d+\]$', '', bit) for bit in self.scan_out}
        names = {name: (direction, bits) for name, direction, bits in ports}
        for bit in self.scan_in + self.scan_out:
            if not any(bit in bits for _, bits in names.values()):
                raise ViewError('the chains name %s, which is no port bit' % bit)
        for name in (CLOCK, SCAN_ENABLE):
            if names.get(name, ('',))[0] != 'input' or len(names[name][1]) != 1:
                raise ViewError('the level has no one-bit input %s' % name)
        self.signals = [(bit, direction) for _, direction, bits in ports for bit in bits]
        self.held_low = [bit for name in HELD_LOW if name in names for bit in names[name][1]]
        self.scan_mode = names[SCAN_MODE][1] if SCAN_MODE in names else []
        self.strap = names[STRAP][1] if STRAP in names else []
        fixed = {CLOCK, SCAN_ENABLE, SCAN_MODE, STRAP} | set(HELD_LOW) | scan_in_ports
        self.inputs = [(name, bits) for name, direction, bits in ports
                       if direction == 'input' and name not in fixed]
        self.outputs = [(name, bits) for name, direction, bits in ports
                        if direction == 'output' and name not in scan_out_ports and
                        not name.startswith(IGNORED_OUTPUTS)]
        self.ignored = [bit for name, direction, bits in ports
                        if direction == 'output' and name.startswith(IGNORED_OUTPUTS) for bit in bits]
        self.scan_in_ports = scan_in_ports
        self.scan_out_ports = scan_out_ports
        self.names = names

    def input_bits(self):
        return [bit for _, bits in self.inputs for bit in bits]

    def output_bits(self):
        return [bit for _, bits in self.outputs for bit in bits]


def open_text(path):
    if not os.path.isfile(path):
        raise ViewError('%s is missing' % path)
    return gzip.open(path, 'rt') if path.endswith('.gz') else open(path)


def read_patterns(path, expected_set, levels, flops, period, chains, ports):
    """Each pattern of a fault grade's pattern file, checked against the chains and ports as it is read."""
    names = {flop['index']: flop['name'] for chain in chains for flop in chain['flops']}
    header = {}
    count = 0
    with open_text(path) as source:
        lines = ((number, line.split('#', 1)[0].split()) for number, line in enumerate(source, 1))
        lines = ((number, words) for number, words in lines if words)

        def take(key, size=2):
            number, words = next(lines, (None, None))
            if words is None:
                raise ViewError('%s ends before its %s line' % (path, key))
            if words[0] != key or len(words) != size:
                raise ViewError('%s:%d: expected a %s line, found "%s"' % (path, number, key, ' '.join(words)))
            return words

        # Header
        stated = int(take('patterns')[1])
        header['level'] = take('level')[1]
        header['set'] = take('set')[1]
        header['period'] = int(take('period_ps')[1])
        header['flops'] = int(take('flops')[1])
        masked = int(take('masked')[1])
        header['masked'] = []
        for _ in range(masked):
            words = take('mask', 3)
            if names.get(int(words[1])) != words[2]:
                raise ViewError('%s masks flop %s as %s, which the chain description names %s' %
                                (path, words[1], words[2], names.get(int(words[1]))))
            header['masked'].append(int(words[1]))
        if header['level'] not in levels:
            raise ViewError('%s is of level %s, not %s' % (path, header['level'], ' or '.join(levels)))
        if header['set'] != expected_set:
            raise ViewError('%s holds the %s set, not the %s set' % (path, header['set'], expected_set))
        if header['flops'] != flops:
            raise ViewError('%s gives %d flops, the chains hold %d' % (path, header['flops'], flops))
        if header['period'] != period:
            raise ViewError('%s gives a period of %d ps, not %d' % (path, header['period'], period))
        yield header

        # Patterns, then the total
        inputs = dict(ports.inputs)
        if ports.strap:
            inputs[STRAP] = ports.strap

        # Ports that the protocol sets may be listed too, with the protocol's value or x
        protocol = {name: value for name, value in [(STRAP, 'x')] + [(name, '0') for name in HELD_LOW] +
                    [(SCAN_MODE, '1')] if name in ports.names}
        for name in protocol:
            inputs.setdefault(name, ports.names[name][1])
        outputs = {name: bits for name, direction, bits in ports.ports if direction == 'output'}
        lines_wanted = ('load', 'launch', 'capture') if expected_set == 'transition' else ('load', 'capture')
        while True:
            number, words = next(lines, (None, None))
            if words is None:
                raise ViewError('%s ends after %d patterns without its total line' % (path, count))
            if words[0] == 'total' and len(words) == 2:
                if int(words[1]) != count:
                    raise ViewError('%s gives a total of %s patterns and holds %d' % (path, words[1], count))
                # The first line gives the format, or the count where that is not 1
                if stated not in (PATTERN_FORMAT, count):
                    raise ViewError('%s begins with patterns %d and holds %d' % (path, stated, count))
                break
            if words[0] != 'pattern' or len(words) != 3 or int(words[1]) != count:
                raise ViewError('%s:%d: expected pattern %d, found "%s"' % (path, number, count, ' '.join(words)))
            pattern = {'number': count, 'source': words[2], 'inputs': {}, 'outputs': {}}
            while True:
                number, words = next(lines, (None, None))
                if words is None:
                    raise ViewError('%s ends inside pattern %d' % (path, count))
                where = '%s:%d' % (path, number)
                if words[0] == 'end' and len(words) == 1:
                    break
                if words[0] == 'input' and len(words) == 3 and words[1] in inputs:
                    if len(words[2]) != len(inputs[words[1]]) or not re.fullmatch('[01x]+', words[2]):
                        raise ViewError('%s: input %s is not %d bits of 0, 1 or x' %
                                        (where, words[1], len(inputs[words[1]])))
                    pattern['inputs'][words[1]] = words[2]
                elif words[0] == 'output' and len(words) == 3 and words[1] in outputs and \
                        expected_set == 'stuck_at':
                    if len(words[2]) != len(outputs[words[1]]) or not re.fullmatch('[01x]+', words[2]):
                        raise ViewError('%s: output %s is not %d bits of 0, 1 or x' %
                                        (where, words[1], len(outputs[words[1]])))
                    pattern['outputs'][words[1]] = words[2]
                elif words[0] in lines_wanted and len(words) == 2 and words[0] not in pattern:
                    allowed = '[01]+' if words[0] == 'load' else '[01x]+'
                    if len(words[1]) != flops or not re.fullmatch(allowed, words[1]):
                        raise ViewError('%s: %s is not %d characters of %s' %
                                        (where, words[0], flops, '0 or 1' if words[0] == 'load' else '0, 1 or x'))
                    pattern[words[0]] = words[1]
                elif words[0] == 'switching' and len(words) == 4 and all(word.isdigit() for word in words[1:]):
                    pattern['switching'] = tuple(int(word) for word in words[1:])
                else:
                    raise ViewError('%s: cannot read "%s" in pattern %d' % (where, ' '.join(words), count))
            missing = [key for key in lines_wanted + ('switching',) if key not in pattern]
            missing += ['input %s' % name for name in inputs if name not in pattern['inputs'] and name not in protocol]
            if expected_set == 'stuck_at':
                missing += ['output %s' % name for name, _ in ports.outputs if name not in pattern['outputs']]
            if missing:
                raise ViewError('%s: pattern %d has no %s' % (path, count, ', '.join(missing)))

            # The row gives no strap value and no known load-bus input to a pattern
            rules = [name for name, value in pattern['inputs'].items()
                     if name.startswith(UNKNOWN_INPUTS) and value.strip('x') or
                     name in protocol and value.strip('x' + protocol[name])]
            if rules:
                raise ViewError('%s: pattern %d gives %s values that the row or the protocol does not hold' %
                                (path, count, ', '.join(rules)))
            yield pattern
            count += 1
        extra = next(lines, None)
        if extra:
            raise ViewError('%s:%d: text after the total line' % (path, extra[0]))


class Layout:
    """Where each flop's bit goes in the scan data of its chain."""

    def __init__(self, chains, flops):
        self.chains = chains
        self.flops = flops
        self.cycles = max(chain['length'] for chain in chains)
        self.places = []
        offset = 0
        for chain in chains:
            # Masks in shift order, the flop next to the scan output first
            loading = ''.join(str(flop['inverted']) for flop in reversed(chain['flops']))
            unloading = ''.join(str(flop['inverted'] ^ chain['inverted']) for flop in reversed(chain['flops']))
            self.places.append((offset, chain['length'], int(loading, 2), int(unloading, 2)))
            offset += chain['length']

    @staticmethod
    def invert(bits, mask, length):
        unknown = [found.start() for found in re.finditer('x', bits)] if 'x' in bits else []
        result = format(int(bits.replace('x', '0'), 2) ^ mask, '0%db' % length)
        if unknown:
            characters = list(result)
            for position in unknown:
                characters[position] = 'x'
            result = ''.join(characters)
        return result

    def scan_in(self, load):
        """Each chain's scan input bits in shift order. A shorter chain is padded at the front, so that every
        chain ends its load in the same cycle."""
        ordered = load[::-1]
        result = []
        for offset, length, loading, _ in self.places:
            bits = self.invert(ordered[offset:offset + length][::-1], loading, length)
            result.append('0' * (self.cycles - length) + bits)
        return result

    def scan_out(self, capture):
        """Each chain's expected scan output in shift order. A shorter chain is padded at the end, where its
        scan output gives the next load's first bits."""
        ordered = capture[::-1]
        expect = str.maketrans('01x', 'LHX')
        result = []
        for offset, length, _, unloading in self.places:
            bits = self.invert(ordered[offset:offset + length][::-1], unloading, length)
            result.append(bits.translate(expect) + 'X' * (self.cycles - length))
        return result


def quoted(name):
    return '"%s"' % name


def group(name, bits, attribute=None):
    members = ' + '.join(quoted(bit) for bit in bits)
    return '   "%s" = \'%s\'%s\n' % (name, members, ' { %s; }' % attribute if attribute else ';')


def time_text(picoseconds):
    return "'%sps'" % ('%g' % picoseconds)


def write_common(path, top, ports, chains, period):
    """Signals, groups, timing, chains and procedures, shared by every set and strap value."""
    lines = []
    add = lines.append

    add('// Scan test of %s: signals, timing, chains and procedures\n\n' % top)
    add('Signals {\n')
    for bit, direction in ports.signals:
        add('   %s %s;\n' % (quoted(bit), 'In' if direction == 'input' else 'Out'))
    add('}\n\n')

    # Groups
    add('SignalGroups {\n')
    add(group('inputs', ports.input_bits()))
    if ports.outputs:
        add(group('outputs', ports.output_bits()))
    if ports.ignored:
        add(group('ignored_outputs', ports.ignored))
    if ports.strap:
        add(group('strap', ports.strap))
    add(group('scan_inputs', ports.scan_in, 'ScanIn'))
    add(group('scan_outputs', ports.scan_out, 'ScanOut'))
    add('}\n\n')

    # Waveform tables: the scan-rate cycle and the at-speed cycle
    driven = ['inputs'] + (['strap'] if ports.strap else []) + ports.held_low + ports.scan_mode
    observed = (['outputs'] if ports.outputs else []) + (['ignored_outputs'] if ports.ignored else []) + \
        ['scan_outputs']
    add('Timing {\n')
    for table, cycle in (('shift', SHIFT_PERIOD), ('atspeed', period)):
        rise = SHIFT_CLOCK_RISE if table == 'shift' else period / 2
        add('   WaveformTable "%s" {\n' % table)
        add('      Period %s;\n' % time_text(cycle))
        add('      Waveforms {\n')
        add('         %s { 0 { %s D; } P { %s D; %s U; } }\n' % (quoted(CLOCK), time_text(0), time_text(0),
                                                                  time_text(rise)))
        for name in driven:
            add('         %s { 0 { %s D; } 1 { %s U; } N { %s N; } }\n' %
                (quoted(name), time_text(0), time_text(0), time_text(0)))
        add('         "scan_inputs" { 0 { %s D; } 1 { %s U; } }\n' % (time_text(0), time_text(0)))
        if table == 'shift':
            add('         %s { 0 { %s D; } 1 { %s U; } }\n' % (quoted(SCAN_ENABLE), time_text(SCAN_ENABLE_CHANGE),
                                                              time_text(SCAN_ENABLE_CHANGE)))
            for name in observed:
                add('         %s { X { %s X; } L { %s X; %s L; } H { %s X; %s H; } }\n' %
                    (quoted(name), time_text(0), time_text(0), time_text(STROBE), time_text(0), time_text(STROBE)))
        else:
            add('         %s { 0 { %s D; } }\n' % (quoted(SCAN_ENABLE), time_text(0)))
            for name in observed:
                add('         %s { X { %s X; } }\n' % (quoted(name), time_text(0)))
        add('      }\n')
        add('   }\n')
    add('}\n\n')

    # Chains, each cell marked ! where its state inverts against the cell before it
    add('ScanStructures {\n')
    for chain in chains:
        add('   ScanChain "chain%d" {\n' % chain['number'])
        add('      ScanLength %d;\n' % chain['length'])
        add('      ScanIn %s;\n' % quoted(chain['scan_in']))
        add('      ScanOut %s;\n' % quoted(chain['scan_out']))
        add('      ScanInversion %d;\n' % chain['inverted'])
        cells = []
        previous = 0
        for flop in chain['flops']:
            cells.append(('! ' if flop['inverted'] != previous else '') + quoted(flop['name']))
            previous = flop['inverted']
        add('      ScanCells\n         %s;\n' % '\n         '.join(cells))
        add('   }\n')
    add('}\n\n')

    # Procedures
    outputs_x = observed_x(ports)
    scan_data = '#' * len(ports.scan_in)
    add('Procedures {\n')
    add('   "load_unload" {\n')
    add('      W "shift";\n')
    add('      C { %s = 1; %s = 0; }\n' % (quoted(SCAN_ENABLE), quoted(CLOCK)))
    add('      Shift { V { "scan_inputs" = %s; "scan_outputs" = %s; %s = P; } }\n' %
        (scan_data, scan_data, quoted(CLOCK)))
    add('   }\n')
    inputs_data = '#' * len(ports.input_bits())
    add('   "capture" {\n')
    add('      W "shift";\n')
    add('      V { "inputs" = %s; %s = 0; %s = 0; %s }\n' % (inputs_data, quoted(SCAN_ENABLE), quoted(CLOCK), outputs_x))
    if ports.outputs:
        add('      V { %s = P; "outputs" = %s; }\n' % (quoted(CLOCK), '#' * len(ports.output_bits())))
        add('      V { %s = 0; %s = 1; "outputs" = %s; }\n' % (quoted(CLOCK), quoted(SCAN_ENABLE),
                                                              'X' * len(ports.output_bits())))
    else:
        add('      V { %s = P; }\n' % quoted(CLOCK))
        add('      V { %s = 0; %s = 1; }\n' % (quoted(CLOCK), quoted(SCAN_ENABLE)))
    add('   }\n')
    add('   "launch_capture" {\n')
    add('      W "shift";\n')
    add('      V { "inputs" = %s; %s = 0; %s = 0; %s }\n' % (inputs_data, quoted(SCAN_ENABLE), quoted(CLOCK), outputs_x))
    add('      W "atspeed";\n')
    add('      V { %s = P; }\n' % quoted(CLOCK))
    add('      V { %s = P; }\n' % quoted(CLOCK))
    add('      W "shift";\n')
    add('      V { %s = 0; %s = 1; }\n' % (quoted(CLOCK), quoted(SCAN_ENABLE)))
    add('   }\n')
    add('}\n')
    with open(path, 'w') as common:
        common.write(''.join(lines))


def observed_x(ports):
    parts = []
    if ports.outputs:
        parts.append('"outputs" = %s;' % ('X' * len(ports.output_bits())))
    if ports.ignored:
        parts.append('"ignored_outputs" = %s;' % ('X' * len(ports.ignored)))
    parts.append('"scan_outputs" = %s;' % ('X' * len(ports.scan_out)))
    return ' '.join(parts)


def test_setup(ports, strap):
    """The test setup for one strap value: both clocks low, then scan_mode and scan_en high."""
    first = ['%s = 0;' % quoted(CLOCK)]
    first += ['%s = 0;' % quoted(bit) for bit in ports.held_low + ports.scan_mode]
    first.append('%s = 0;' % quoted(SCAN_ENABLE))
    if ports.strap:
        first.append('"strap" = %s;' % format(strap, '0%db' % len(ports.strap)))
    first.append('"inputs" = %s;' % ('0' * len(ports.input_bits())))
    first.append('"scan_inputs" = %s;' % ('0' * len(ports.scan_in)))
    first.append(observed_x(ports))
    second = ['%s = 1;' % quoted(bit) for bit in ports.scan_mode] + ['%s = 1;' % quoted(SCAN_ENABLE)]
    return ('MacroDefs {\n   "test_setup" {\n      W "shift";\n      V { %s }\n      V { %s }\n   }\n}\n' %
            (' '.join(first), ' '.join(second)))


def load_unload(label, chains, scan_in, scan_out):
    parameters = ['%s = %s;' % (quoted(chain['scan_in']), bits) for chain, bits in zip(chains, scan_in)]
    parameters += ['%s = %s;' % (quoted(chain['scan_out']), bits) for chain, bits in zip(chains, scan_out)]
    return '   "%s": Call "load_unload" {\n      %s\n   }\n' % (label, '\n      '.join(parameters))


def write_flush(path, chains, layout):
    """A known sequence shifted through every chain twice: a 0011 run, then a pseudo-random run of its own per
    chain, so that a swapped or broken chain shows."""
    cycles = layout.cycles
    steady = [''.join('0011'[(cycle + chain['number']) % 4] for cycle in range(cycles)) for chain in chains]
    varied = []
    for chain in chains:
        source = random.Random(chain['number'])
        varied.append(''.join(str(source.getrandbits(1)) for _ in range(cycles)))
    zeros = ['0' * cycles for _ in chains]

    def expected(previous, following):
        result = []
        for chain, earlier, later in zip(chains, previous, following):
            length = chain['length']
            bits = earlier[cycles - length:] + later[:cycles - length]
            if chain['inverted']:
                bits = bits.translate(str.maketrans('01', '10'))
            result.append(bits.translate(str.maketrans('01', 'LH')))
        return result

    with open(path, 'w') as flush:
        flush.write('Pattern "chain_flush" {\n')
        flush.write('   W "shift";\n')
        flush.write('   Macro "test_setup";\n')
        flush.write(load_unload('flush load', chains, steady, ['X' * cycles for _ in chains]))
        flush.write(load_unload('flush shift', chains, varied, expected(steady, varied)))
        flush.write(load_unload('flush unload', chains, zeros, expected(varied, zeros)))
        flush.write('}\n')


def write_set(path, name, patterns, chains, ports, layout, compress):
    """The Pattern block of one set. Each load_unload call unloads the pattern before it."""
    raw = open(path, 'wb')
    # Level 9 took ten times as long on the scan data for 4% less
    stream = gzip.GzipFile(filename='', mode='wb', fileobj=raw, compresslevel=6, mtime=0) if compress else raw
    procedure = 'launch_capture' if name == 'transition' else 'capture'
    input_names = [input_name for input_name, _ in ports.inputs]
    output_names = [output_name for output_name, _ in ports.outputs]
    unload = ['X' * layout.cycles for _ in chains]
    count = 0
    started = time.time()
    try:
        stream.write(('Pattern "%s" {\n   W "shift";\n   Macro "test_setup";\n' % name).encode())
        for pattern in patterns:
            text = [load_unload('pattern %d' % pattern['number'], chains, layout.scan_in(pattern['load']), unload)]
            inputs = ''.join(pattern['inputs'][input_name] for input_name in input_names).translate(
                str.maketrans('01x', '01N'))
            call = ['"inputs" = %s;' % inputs]
            if procedure == 'capture' and output_names:
                outputs = ''.join(pattern['outputs'][output_name] for output_name in output_names)
                call.append('"outputs" = %s;' % outputs.translate(str.maketrans('01x', 'LHX')))
            text.append('   Call "%s" { %s }\n' % (procedure, ' '.join(call)))
            stream.write(''.join(text).encode())
            unload = layout.scan_out(pattern['capture'])
            count += 1
            if count % 500 == 0:
                print('test_views: %s: %d patterns written, %.0f s' % (name, count, time.time() - started))
        stream.write(load_unload('unload', chains, ['0' * layout.cycles for _ in chains], unload).encode())
        stream.write(b'}\n')
    finally:
        if compress:
            stream.close()
        raw.close()
    return count


def write_top(path, top, name, strap, ports, count, common, flush, patterns):
    with open(path, 'w') as stil:
        stil.write('STIL 1.0;\n\n')
        stil.write('Header {\n')
        where = ', %s %d' % (STRAP, strap) if ports.strap else ''
        stil.write('   Title "%s %s test%s";\n' % (top, name.replace('_', '-'), where))
        stil.write('   Source "scripts/test_views.py";\n')
        stil.write('   Ann {* patterns %d *}\n' % count)
        stil.write('}\n\n')
        stil.write('Include "%s";\n\n' % common)
        stil.write(test_setup(ports, strap))
        stil.write('\nPatternBurst "%s_burst" {\n   PatList { "chain_flush"; "%s"; }\n}\n\n' % (name, name))
        stil.write('PatternExec {\n   PatternBurst "%s_burst";\n}\n\n' % name)
        stil.write('Include "%s";\n' % flush)
        stil.write('Include "%s";\n' % patterns)


def write_manifest(folder, title, run):
    commit = subprocess.run(['git', 'rev-parse', 'HEAD'], capture_output=True, text=True).stdout.strip() or 'none'
    if subprocess.run(['git', 'status', '--porcelain'], capture_output=True, text=True).stdout.strip():
        commit += '-dirty'
    entries = []
    for name in sorted(os.listdir(folder)):
        if name == 'MANIFEST.txt':
            continue
        digest = hashlib.sha256()
        with open(os.path.join(folder, name), 'rb') as content:
            for block in iter(lambda: content.read(1 << 20), b''):
                digest.update(block)
        entries.append('%s - %s\n' % (name, digest.hexdigest()))
    with open(os.path.join(folder, 'MANIFEST.txt'), 'w') as manifest:
        manifest.write('# %s\n' % title)
        manifest.write('commit %s\n' % commit)
        manifest.write('run %s\n' % run)
        manifest.write('time none, since no file carries a date and the gzip files have a zero time\n')
        manifest.write('# file corner sha256\n')
        manifest.writelines(entries)
    return len(entries)


def main():
    parser = argparse.ArgumentParser(description='Writes the test views of a level: its chain description, STIL '
                                     'of its scan protocol and pattern sets for each strap value, the memory '
                                     'self-test at the pins, the at-speed constraints and a manifest.')
    parser.add_argument('--top', required=True, help='module of the level')
    parser.add_argument('--netlist', required=True, help="the level's final netlist, for its ports")
    parser.add_argument('--chains', required=True, help='chain description from scan_chains.py --description')
    parser.add_argument('--stuck-at', required=True, help="the fault grade's stuck-at pattern file")
    parser.add_argument('--transition', required=True, help="the fault grade's transition pattern file")
    parser.add_argument('--level', nargs='+', required=True, help='level names that the pattern files may give')
    parser.add_argument('--period', type=float, required=True, help='functional core_clk period in ps')
    parser.add_argument('--straps', type=int, nargs='+', default=[0, 1, 2, 3], help='strap values of macro_id')
    parser.add_argument('--constraints', nargs='*', default=[], help='files copied into the views unchanged')
    parser.add_argument('--output', required=True, help='views folder, written afresh')
    parser.add_argument('--run', default='-', help='run that the views come from, for the manifest')
    parser.add_argument('--compress', action='store_true', help='write the pattern sets gzip compressed')
    parser.add_argument('--mbist-strap', type=int, help='write the memory self-test pattern, with this macro_id')
    arguments = parser.parse_args()

    started = time.time()
    try:
        for path in [arguments.netlist, arguments.chains, arguments.stuck_at, arguments.transition] + \
                arguments.constraints:
            if not os.path.isfile(path):
                raise ViewError('%s is missing' % path)
        period = int(arguments.period) if arguments.period == int(arguments.period) else arguments.period
        chains = read_description(arguments.chains)
        flops = sum(chain['length'] for chain in chains)
        print('test_views: %d chains of %d to %d flops, %d flops, from %s' %
              (len(chains), min(chain['length'] for chain in chains), max(chain['length'] for chain in chains),
               flops, arguments.chains))
        ports = Ports(read_ports(arguments.netlist, arguments.top), chains)
        print('test_views: %d port bits, %d pattern inputs, %d compared outputs, %d outputs never compared' %
              (len(ports.signals), len(ports.input_bits()), len(ports.output_bits()), len(ports.ignored)))
        straps = arguments.straps if ports.strap else [None]
        for strap in straps:
            if strap is not None and not 0 <= strap < 2 ** len(ports.strap):
                raise ViewError('strap value %d does not fit %s' % (strap, STRAP))
        layout = Layout(chains, flops)

        # Start the folder afresh
        shutil.rmtree(arguments.output, ignore_errors=True)
        os.makedirs(arguments.output)
        top = arguments.top
        shutil.copy(arguments.chains, os.path.join(arguments.output, '%s_chains.txt' % top))
        for path in arguments.constraints:
            shutil.copy(path, os.path.join(arguments.output, os.path.basename(path)))
        common = '%s_test.stil' % top
        write_common(os.path.join(arguments.output, common), top, ports, chains, period)
        flush = '%s_chain_flush.stil' % top
        write_flush(os.path.join(arguments.output, flush), chains, layout)
        print('test_views: protocol and chain flush written')

        # Each set, then a top-level file for each strap value
        for name, path, set_period in (('stuck_at', arguments.stuck_at, SHIFT_PERIOD),
                                       ('transition', arguments.transition, period)):
            patterns = read_patterns(path, name, arguments.level, flops, set_period, chains, ports)
            header = next(patterns)
            print('test_views: %s set from %s, %d masked flops' % (name, path, len(header['masked'])))
            data = '%s_%s_patterns.stil%s' % (top, name, '.gz' if arguments.compress else '')
            set_started = time.time()
            count = write_set(os.path.join(arguments.output, data), name, patterns, chains, ports, layout,
                              arguments.compress)
            print('test_views: %s: %d patterns in %s, %.1f MB, %.0f s' %
                  (name, count, data, os.path.getsize(os.path.join(arguments.output, data)) / 1e6,
                   time.time() - set_started))
            for strap in straps:
                suffix = '_id%d' % strap if strap is not None else ''
                write_top(os.path.join(arguments.output, '%s_%s%s.stil' % (top, name, suffix)), top, name,
                          strap or 0, ports, count, common, flush, data)

        # The memory self-test at the functional periods, in a file of its own
        if arguments.mbist_strap is not None:
            name = '%s_mbist.stil' % top
            vectors = write_mbist(os.path.join(arguments.output, name), arguments.netlist, top, arguments.period,
                                  arguments.mbist_strap)
            print('test_views: memory self-test in %s, %d vectors, %s %d' % (name, vectors, STRAP,
                                                                               arguments.mbist_strap))
    except (ViewError, NetlistError, PatternError, OSError, EOFError, ValueError) as error:
        print('test_views: FAIL: %s' % error)
        return 1

    files = write_manifest(arguments.output, '%s test views' % top, arguments.run)
    print('test_views: %d files and their manifest in %s, %.0f s' % (files, arguments.output, time.time() - started))
    return 0


if __name__ == '__main__':
    sys.exit(main())
