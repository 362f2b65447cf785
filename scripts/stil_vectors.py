#!/usr/bin/env python3
# STIL to serial vectors

import argparse
import gzip
import os
import re
import sys
import time
import zlib

CLOCK = 'core_clk'
AXI_CLOCK = 'axi_clk'
SCAN_ENABLE = 'scan_en'
FLUSH = 'chain_flush'

# Scan-rate cycle of the protocol, in ps
SHIFT_PERIOD = 4000.0
SHIFT_CLOCK_RISE = 2000.0
SCAN_ENABLE_CHANGE = 1000.0
STROBE = 1900.0

# A functional cycle strobes its outputs at this share of its period, as the
# scan-rate cycle does
STROBE_SHARE = 0.475

VECTOR_FORMAT = 1

TOKEN = re.compile(r'(\s+|//[^\n]*|/\*.*?\*/)|(\{\*.*?\*\}|"[^"\n]*"|\'[^\'\n]*\'|[{};=:!]|[A-Za-z0-9_#%.\[\]]+)|(.)',
                   re.S)
NAME = re.compile(r'[A-Za-z_][A-Za-z0-9_]*$')


class StilError(Exception):
    pass


class Tokens:
    """The tokens of one file, with the place of each for messages."""

    def __init__(self, path):
        self.path = path
        if not os.path.isfile(path):
            raise StilError('%s is missing' % path)
        try:
            if path.endswith('.gz'):
                with gzip.open(path, 'rt') as source:
                    text = source.read()
            else:
                with open(path) as source:
                    text = source.read()
        except (EOFError, OSError, zlib.error) as error:
            raise StilError('%s cannot be read, the file may be cut short: %s' % (path, error))
        self.text = text
        self.items = []
        for match in TOKEN.finditer(text):
            if match.group(3) is not None:
                line = text.count('\n', 0, match.start()) + 1
                if match.group(3) in '"\'{' and '\n' not in text[match.start():]:
                    raise StilError('%s: an open quote or annotation on its last line %d, the file is cut short' %
                                    (path, line))
                raise StilError('%s: unexpected character %r at line %d' % (path, match.group(3), line))
            if match.group(2) is not None:
                self.items.append((match.group(2), match.start()))
        self.position = 0

    def where(self):
        offset = self.items[self.position][1] if self.position < len(self.items) else len(self.text)
        return '%s:%d' % (self.path, self.text.count('\n', 0, offset) + 1)

    def at_end(self):
        return self.position >= len(self.items)

    def peek(self):
        return self.items[self.position][0] if self.position < len(self.items) else None

    def next(self, inside):
        if self.position >= len(self.items):
            raise StilError('%s ends inside %s, the file is cut short' % (self.path, inside))
        token = self.items[self.position][0]
        self.position += 1
        return token

    def expect(self, word, inside):
        token = self.next(inside)
        if token != word:
            self.position -= 1
            raise StilError('%s: expected %s in %s, found %s' % (self.where(), word, inside, token[:40]))
        return token

    def string(self, inside):
        token = self.next(inside)
        if len(token) < 2 or token[0] != '"' or token[-1] != '"':
            self.position -= 1
            raise StilError('%s: expected a quoted name in %s, found %s' % (self.where(), inside, token[:40]))
        return token[1:-1]

    def unknown(self, token, inside):
        self.position -= 1
        raise StilError('%s: %s is not understood in %s' % (self.where(), token[:40], inside))


def picoseconds(token, tokens, inside):
    found = re.fullmatch(r"'(\d+(?:\.\d+)?)(ps|ns)'", token)
    if not found:
        tokens.position -= 1
        raise StilError('%s: %s is not a time in ps or ns, in %s' % (tokens.where(), token, inside))
    return round(float(found.group(1)) * (1000.0 if found.group(2) == 'ns' else 1.0), 3)


class Stil:
    def __init__(self):
        self.header = {}
        self.signals = {}
        self.order = []
        self.groups = {}
        self.tables = {}
        self.chains = {}
        self.bursts = {}
        self.execution = None
        self.procedures = {}
        self.macros = {}
        self.patterns = {}
        self.files = []

    # Files and top-level blocks
    def read(self, path, top=True):
        tokens = Tokens(path)
        self.files.append(path)
        print('stil_vectors: reading %s' % path)
        if top:
            tokens.expect('STIL', 'the STIL statement')
            if tokens.next('the STIL statement') != '1.0':
                raise StilError('%s is not STIL 1.0' % path)
            tokens.expect(';', 'the STIL statement')
        while not tokens.at_end():
            word = tokens.next('the file')
            if word == 'Header' and top and not self.header:
                self.read_header(tokens)
            elif word == 'Include':
                name = tokens.string('Include')
                tokens.expect(';', 'Include')
                self.read(os.path.join(os.path.dirname(path), name), top=False)
            elif word == 'Signals':
                self.read_signals(tokens)
            elif word == 'SignalGroups':
                self.read_groups(tokens)
            elif word == 'Timing':
                self.read_timing(tokens)
            elif word == 'ScanStructures':
                self.read_chains(tokens)
            elif word == 'PatternBurst':
                name = tokens.string('PatternBurst')
                tokens.expect('{', 'PatternBurst')
                tokens.expect('PatList', 'PatternBurst')
                tokens.expect('{', 'PatList')
                names = []
                while tokens.peek() != '}':
                    names.append(tokens.string('PatList'))
                    tokens.expect(';', 'PatList')
                tokens.next('PatList')
                tokens.expect('}', 'PatternBurst')
                self.bursts[name] = names
            elif word == 'PatternExec' and self.execution is None:
                tokens.expect('{', 'PatternExec')
                tokens.expect('PatternBurst', 'PatternExec')
                self.execution = tokens.string('PatternExec')
                tokens.expect(';', 'PatternExec')
                tokens.expect('}', 'PatternExec')
            elif word in ('Procedures', 'MacroDefs'):
                store = self.procedures if word == 'Procedures' else self.macros
                tokens.expect('{', word)
                while tokens.peek() != '}':
                    name = tokens.string(word)
                    if name in store:
                        raise StilError('%s: %s is defined twice' % (tokens.where(), name))
                    store[name] = self.read_body(tokens, '%s "%s"' % (word, name))
                tokens.next(word)
            elif word == 'Pattern':
                name = tokens.string('Pattern')
                if name in self.patterns:
                    raise StilError('%s: pattern block %s is defined twice' % (tokens.where(), name))
                started = time.time()
                self.patterns[name] = self.read_body(tokens, 'Pattern "%s"' % name)
                print('stil_vectors: pattern block %s read, %d statements, %.0f s' %
                      (name, len(self.patterns[name]), time.time() - started))
            else:
                tokens.unknown(word, 'the file')

    def read_header(self, tokens):
        tokens.expect('{', 'Header')
        while True:
            word = tokens.next('Header')
            if word == '}':
                break
            if word in ('Title', 'Source'):
                self.header[word] = tokens.string('Header')
                tokens.expect(';', 'Header')
            elif word == 'Ann':
                note = tokens.next('Header')
                found = re.fullmatch(r'\{\*\s*(patterns|vectors) (\d+)\s*\*\}', note)
                if not found or 'patterns' in self.header or 'vectors' in self.header:
                    tokens.unknown(note, 'Header')
                self.header[found.group(1)] = int(found.group(2))
            else:
                tokens.unknown(word, 'Header')

    def read_signals(self, tokens):
        tokens.expect('{', 'Signals')
        while tokens.peek() != '}':
            name = tokens.string('Signals')
            kind = tokens.next('Signals')
            if kind not in ('In', 'Out') or name in self.signals:
                tokens.unknown(kind if kind not in ('In', 'Out') else name, 'Signals')
            tokens.expect(';', 'Signals')
            self.signals[name] = kind
            self.order.append(name)
        tokens.next('Signals')

    def read_groups(self, tokens):
        tokens.expect('{', 'SignalGroups')
        while tokens.peek() != '}':
            name = tokens.string('SignalGroups')
            tokens.expect('=', 'SignalGroups')
            expression = tokens.next('SignalGroups')
            if not (expression.startswith("'") and expression.endswith("'")):
                tokens.unknown(expression, 'SignalGroups')
            members = []
            for part in expression[1:-1].split('+'):
                member = part.strip()
                if not (member.startswith('"') and member.endswith('"')) or member[1:-1] not in self.signals:
                    raise StilError('%s: group %s names %s, which is no signal' % (tokens.where(), name, member))
                members.append(member[1:-1])
            if name in self.groups or name in self.signals:
                raise StilError('%s: group %s is defined twice' % (tokens.where(), name))
            self.groups[name] = members
            word = tokens.next('SignalGroups')
            if word == '{':
                attribute = tokens.next('SignalGroups')
                if attribute not in ('ScanIn', 'ScanOut'):
                    tokens.unknown(attribute, 'SignalGroups')
                tokens.expect(';', 'SignalGroups')
                tokens.expect('}', 'SignalGroups')
            elif word != ';':
                tokens.unknown(word, 'SignalGroups')
        tokens.next('SignalGroups')

    def members(self, name, tokens):
        if name in self.groups:
            return self.groups[name]
        if name in self.signals:
            return [name]
        raise StilError('%s: %s is no signal or group' % (tokens.where(), name))

    def read_timing(self, tokens):
        tokens.expect('{', 'Timing')
        while tokens.peek() != '}':
            tokens.expect('WaveformTable', 'Timing')
            name = tokens.string('Timing')
            inside = 'WaveformTable "%s"' % name
            tokens.expect('{', inside)
            tokens.expect('Period', inside)
            period = picoseconds(tokens.next(inside), tokens, inside)
            tokens.expect(';', inside)
            tokens.expect('Waveforms', inside)
            tokens.expect('{', inside)
            waveforms = {}
            while tokens.peek() != '}':
                target = tokens.string(inside)
                tokens.expect('{', inside)
                shapes = {}
                while tokens.peek() != '}':
                    character = tokens.next(inside)
                    if not re.fullmatch('[A-Za-z0-9]', character) or character in shapes:
                        tokens.unknown(character, inside)
                    tokens.expect('{', inside)
                    events = []
                    while tokens.peek() != '}':
                        moment = picoseconds(tokens.next(inside), tokens, inside)
                        event = tokens.next(inside)
                        if event not in ('D', 'U', 'N', 'X', 'L', 'H'):
                            tokens.unknown(event, inside)
                        tokens.expect(';', inside)
                        events.append((moment, event))
                    tokens.next(inside)
                    shapes[character] = tuple(events)
                tokens.next(inside)
                for signal in self.members(target, tokens):
                    if signal in waveforms:
                        raise StilError('%s: %s has two waveform sets in %s' % (tokens.where(), signal, inside))
                    waveforms[signal] = shapes
            tokens.next(inside)
            tokens.expect('}', inside)
            if name in self.tables:
                raise StilError('%s: %s is defined twice' % (tokens.where(), inside))
            self.tables[name] = {'period': period, 'waveforms': waveforms}
        tokens.next('Timing')

    def read_chains(self, tokens):
        tokens.expect('{', 'ScanStructures')
        while tokens.peek() != '}':
            tokens.expect('ScanChain', 'ScanStructures')
            name = tokens.string('ScanStructures')
            inside = 'ScanChain "%s"' % name
            chain = {'cells': []}
            tokens.expect('{', inside)
            while True:
                word = tokens.next(inside)
                if word == '}':
                    break
                if word in ('ScanLength', 'ScanInversion'):
                    value = tokens.next(inside)
                    if not value.isdigit() or (word == 'ScanInversion' and value not in ('0', '1')):
                        tokens.unknown(value, inside)
                    chain[word] = int(value)
                elif word in ('ScanIn', 'ScanOut'):
                    chain[word] = tokens.string(inside)
                    if chain[word] not in self.signals:
                        raise StilError('%s: %s names %s, which is no signal' % (tokens.where(), inside, chain[word]))
                elif word == 'ScanCells':
                    while tokens.peek() != ';':
                        if tokens.peek() == '!':
                            tokens.next(inside)
                        chain['cells'].append(tokens.string(inside))
                else:
                    tokens.unknown(word, inside)
                tokens.expect(';', inside)
            missing = [key for key in ('ScanLength', 'ScanIn', 'ScanOut') if key not in chain]
            if missing:
                raise StilError('%s: %s has no %s' % (tokens.where(), inside, ', '.join(missing)))
            if chain['cells'] and len(chain['cells']) != chain['ScanLength']:
                raise StilError('%s: %s lists %d cells for a length of %d' %
                                (tokens.where(), inside, len(chain['cells']), chain['ScanLength']))
            self.chains[name] = chain
        tokens.next('ScanStructures')

    # Statements of patterns, procedures and macros
    def read_body(self, tokens, inside):
        tokens.expect('{', inside)
        statements = []
        while True:
            word = tokens.next(inside)
            if word == '}':
                return statements
            statements.append(self.read_statement(tokens, word, inside))

    def read_statement(self, tokens, word, inside, label=None):
        if word.startswith('"') and tokens.peek() == ':' and label is None:
            tokens.next(inside)
            return self.read_statement(tokens, tokens.next(inside), inside, label=word[1:-1])
        if word == 'W':
            name = tokens.string(inside)
            tokens.expect(';', inside)
            if name not in self.tables:
                raise StilError('%s: no waveform table %s' % (tokens.where(), name))
            return ('W', label, name)
        if word in ('V', 'C'):
            return (word, label, self.read_assignments(tokens, word, inside))
        if word == 'Loop':
            count = tokens.next(inside)
            if not count.isdigit() or int(count) < 1:
                tokens.unknown(count, 'Loop in %s' % inside)
            body = self.read_body(tokens, 'Loop in %s' % inside)
            if any(statement[0] not in ('V', 'C', 'W') for statement in body):
                raise StilError('%s: a Loop here holds V, C and W statements only' % tokens.where())
            return ('Loop', label, int(count), body)
        if word == 'Shift':
            body = self.read_body(tokens, 'Shift in %s' % inside)
            if not body or any(statement[0] != 'V' for statement in body):
                raise StilError('%s: a Shift here holds V statements only' % tokens.where())
            return ('Shift', label, body)
        if word in ('Call', 'Macro'):
            name = tokens.string(inside)
            if tokens.peek() == ';':
                tokens.next(inside)
                return (word, label, name, [])
            return (word, label, name, self.read_assignments(tokens, word, inside))
        if word == 'Ann':
            note = tokens.next(inside)
            if not note.startswith('{*'):
                tokens.unknown(note, inside)
            return ('Ann', label, note)
        tokens.unknown(word, inside)

    def read_assignments(self, tokens, word, inside):
        tokens.expect('{', '%s in %s' % (word, inside))
        assignments = []
        while True:
            target = tokens.next(inside)
            if target == '}':
                return assignments
            if not target.startswith('"'):
                tokens.unknown(target, '%s in %s' % (word, inside))
            name = target[1:-1]
            signals = self.members(name, tokens)
            tokens.expect('=', inside)
            pieces = []
            while tokens.peek() != ';':
                piece = tokens.next(inside)
                if not re.fullmatch('[A-Za-z0-9#]+', piece):
                    tokens.unknown(piece, '%s in %s' % (word, inside))
                pieces.append(piece)
            tokens.next(inside)
            assignments.append((name, signals, ''.join(pieces)))


class Protocol:
    """Vector characters of each waveform, held to the protocol's times. A scan file has the scan-rate and
    at-speed tables, and a functional file one table at the functional period, with axi_clk rising and falling
    on every second core_clk edge."""

    def __init__(self, stil):
        if set(stil.tables) == {'functional'}:
            self.kind = 'functional'
        elif set(stil.tables) == {'shift', 'atspeed'}:
            self.kind = 'scan'
            if stil.tables['shift']['period'] != SHIFT_PERIOD:
                raise StilError('the shift table has a period of %g ps, not %g' %
                                (stil.tables['shift']['period'], SHIFT_PERIOD))
        else:
            raise StilError('the waveform tables are %s, not shift and atspeed, or functional' %
                            ', '.join(sorted(stil.tables)))
        self.characters = {}
        for name, table in stil.tables.items():
            period = table['period']
            half = round(period / 2, 3)
            rise = SHIFT_CLOCK_RISE if name == 'shift' else half
            strobe = round(STROBE_SHARE * period, 3) if name == 'functional' else STROBE
            shapes = {
                ((0.0, 'D'),): '0', ((0.0, 'U'),): '1', ((0.0, 'N'),): 'X', ((0.0, 'X'),): 'X',
                ((0.0, 'X'), (strobe, 'L')): 'L', ((0.0, 'X'), (strobe, 'H')): 'H',
            }
            if name == 'atspeed':
                del shapes[((0.0, 'X'), (strobe, 'L'))]
                del shapes[((0.0, 'X'), (strobe, 'H'))]
            clock_shapes = {((0.0, 'D'),): '0', ((0.0, 'D'), (rise, 'U')): 'P'}
            axi_shapes = {((0.0, 'D'),): '0', ((0.0, 'D'), (half, 'U')): 'R', ((0.0, 'U'), (half, 'D')): 'F'} \
                if name == 'functional' else shapes
            enable_shapes = {((SCAN_ENABLE_CHANGE, 'D'),): '0', ((SCAN_ENABLE_CHANGE, 'U'),): '1'} \
                if name == 'shift' else {((0.0, 'D'),): '0'}
            table_characters = []
            for signal in stil.order:
                direction = stil.signals[signal]
                waveforms = table['waveforms'].get(signal)
                if waveforms is None:
                    raise StilError('%s has no waveforms in table %s' % (signal, name))
                allowed = {CLOCK: clock_shapes, AXI_CLOCK: axi_shapes, SCAN_ENABLE: enable_shapes}.get(signal, shapes)
                mapping = {}
                for character, events in waveforms.items():
                    vector = allowed.get(events)
                    kind = 'out' if vector in ('L', 'H') or events == ((0.0, 'X'),) else 'in'
                    if vector is None or kind != ('in' if direction == 'In' else 'out'):
                        raise StilError('waveform %s of %s in table %s does not follow the protocol: %s' %
                                        (character, signal, name,
                                         ' '.join('%g ps %s' % event for event in events)))
                    mapping[character] = vector
                table_characters.append(mapping)
            self.characters[name] = table_characters


class Runner:
    """Executes pattern statements and writes one vector per V."""

    def __init__(self, stil, protocol, output):
        self.stil = stil
        self.protocol = protocol
        self.output = output
        self.index = {signal: position for position, signal in enumerate(stil.order)}
        self.state = [None] * len(stil.order)
        self.table = None
        self.count = 0

    def assign(self, assignments, parameters, context):
        for name, signals, data in assignments:
            if len(data) != len(signals):
                raise StilError('%s: %s gets %d characters for %d signals' % (context, name, len(data), len(signals)))
            for signal, character in zip(signals, data):
                if character == '#':
                    source = name if name in parameters else signal
                    if source not in parameters:
                        raise StilError('%s: no data for %s' % (context, signal))
                    text, used = parameters[source]
                    if used >= len(text):
                        raise StilError('%s: the data for %s runs out' % (context, source))
                    character = text[used]
                    parameters[source][1] = used + 1
                self.state[self.index[signal]] = character

    def vector(self, context):
        if self.table is None:
            raise StilError('%s: a vector before any waveform table' % context)
        characters = self.protocol.characters[self.table]
        line = []
        for position, character in enumerate(self.state):
            vector = characters[position].get(character) if character is not None else None
            if vector is None:
                raise StilError('%s: %s has %s, which table %s does not define' %
                                (context, self.stil.order[position], character, self.table))
            line.append(vector)
        self.output.write('v %s %s\n' % (self.table, ''.join(line)))
        self.count += 1

    def run(self, statements, parameters, context):
        for statement in statements:
            kind = statement[0]
            if kind == 'W':
                self.table = statement[2]
            elif kind == 'C':
                self.assign(statement[2], parameters, context)
            elif kind == 'V':
                self.assign(statement[2], parameters, context)
                self.vector(context)
            elif kind == 'Shift':
                self.shift(statement[2], parameters, context)
            elif kind == 'Loop':
                for _ in range(statement[2]):
                    self.run(statement[3], parameters, context)
            elif kind in ('Call', 'Macro'):
                self.call(statement, context)

    def call(self, statement, context):
        kind, label, name, assignments = statement
        store = self.stil.procedures if kind == 'Call' else self.stil.macros
        if name not in store:
            raise StilError('%s: %s %s is not defined' % (context, kind, name))
        parameters = {}
        for target, signals, data in assignments:
            if target in parameters:
                raise StilError('%s: %s %s gets %s twice' % (context, kind, name, target))
            parameters[target] = [data, 0]
        inner = '%s, %s %s' % (context, kind, name)
        self.run(store[name], parameters, inner)
        left = [target for target, (data, used) in parameters.items() if used != len(data)]
        if left:
            raise StilError('%s: %d characters of %s are left unused' %
                            (inner, len(parameters[left[0]][0]) - parameters[left[0]][1], left[0]))

    def shift(self, body, parameters, context):
        sources = set()
        for statement in body:
            for name, signals, data in statement[2]:
                for signal, character in zip(signals, data):
                    if character == '#':
                        sources.add(name if name in parameters else signal)
        missing = sorted(source for source in sources if source not in parameters)
        if missing:
            raise StilError('%s: no scan data for %s' % (context, ', '.join(missing[:4])))
        shifts = 0
        while True:
            left = {source for source in sources if parameters[source][1] < len(parameters[source][0])}
            if not left:
                longest = max((chain['ScanLength'] for chain in self.stil.chains.values()), default=0)
                if shifts < longest:
                    raise StilError('%s: %d shift cycles for a chain of %d flops' % (context, shifts, longest))
                return
            if left != sources:
                raise StilError('%s: the scan data of %s ends before that of %s' %
                                (context, ', '.join(sorted(sources - left)[:4]), ', '.join(sorted(left)[:4])))
            self.run(body, parameters, context)
            shifts += 1


def write_functional(stil, protocol, path):
    """Every vector of a functional file's one pattern block, which its header counts."""
    if 'vectors' not in stil.header:
        raise StilError('%s gives no vector count in its header' % stil.files[0])
    burst = stil.bursts[stil.execution]
    if len(burst) != 1:
        raise StilError('the burst is %s, not one functional pattern' % ', '.join(burst))
    with open(path, 'w') as output:
        output.write('vectors %d\n' % VECTOR_FORMAT)
        for position, signal in enumerate(stil.order):
            output.write('signal %d %s %s\n' % (position, signal, stil.signals[signal].lower()))
        output.write('wft functional %g\n' % stil.tables['functional']['period'])
        runner = Runner(stil, protocol, output)
        runner.run(stil.patterns[burst[0]], {}, 'Pattern "%s"' % burst[0])
        if runner.count != stil.header['vectors']:
            raise StilError('%s expands to %d vectors, its header gives %d' %
                            (burst[0], runner.count, stil.header['vectors']))
        output.write('end %d\n' % runner.count)
    print('stil_vectors: %d vectors of %s, as its header gives' % (runner.count, burst[0]))
    return runner.count


def write_scan(stil, protocol, path, patterns):
    """The chain flush and the first patterns of a scan file's set."""
    if 'patterns' not in stil.header:
        raise StilError('%s gives no pattern count in its header' % stil.files[0])
    burst = stil.bursts[stil.execution]
    sets = [name for name in burst if name != FLUSH]
    if burst[0] != FLUSH or len(sets) != 1:
        raise StilError('the burst is %s, not the chain flush and one set' % ', '.join(burst))
    if not stil.chains:
        raise StilError('no scan chains')
    for name, chain in stil.chains.items():
        if stil.signals[chain['ScanIn']] != 'In' or stil.signals[chain['ScanOut']] != 'Out':
            raise StilError('chain %s runs from %s to %s, not from an input to an output' %
                            (name, chain['ScanIn'], chain['ScanOut']))

    # Count the set's patterns and find the end of the requested ones
    statements = stil.patterns[sets[0]]
    labels = [statement[1] for statement in statements if statement[1] is not None]
    numbered = [label for label in labels if label.startswith('pattern ')]
    if numbered != ['pattern %d' % number for number in range(len(numbered))]:
        raise StilError('the patterns of %s are not numbered from 0 in order' % sets[0])
    if labels[-1:] != ['unload']:
        raise StilError('%s does not end with the unload of its last pattern' % sets[0])
    if len(numbered) != stil.header['patterns']:
        raise StilError('%s holds %d patterns, its header gives %d' %
                        (sets[0], len(numbered), stil.header['patterns']))
    print('stil_vectors: %s holds %d patterns, as its header gives' % (sets[0], len(numbered)))
    wanted = min(patterns, len(numbered))
    stop = 'pattern %d' % wanted if wanted < len(numbered) else 'unload'
    end = [position for position, statement in enumerate(statements) if statement[1] == stop][0] + 1
    if wanted == 0:
        end = 0

    # Write the vectors: the flush, then the set up to the unload of its last wanted pattern
    with open(path, 'w') as output:
        output.write('vectors %d\n' % VECTOR_FORMAT)
        for position, signal in enumerate(stil.order):
            output.write('signal %d %s %s\n' % (position, signal, stil.signals[signal].lower()))
        for name in ('shift', 'atspeed'):
            output.write('wft %s %g\n' % (name, stil.tables[name]['period']))
        runner = Runner(stil, protocol, output)
        runner.run(stil.patterns[FLUSH], {}, 'Pattern "%s"' % FLUSH)
        flushed = runner.count
        print('stil_vectors: chain flush, %d vectors' % flushed)
        runner.run(statements[:end], {}, 'Pattern "%s"' % sets[0])
        output.write('end %d\n' % runner.count)
    print('stil_vectors: %d vectors (%d of the flush, then %d patterns of %s)' %
          (runner.count, flushed, wanted, sets[0]))
    return runner.count


def main():
    parser = argparse.ArgumentParser(description='Reads the test views\' STIL strictly and writes serial vectors '
                                     'for the simulation bench: the chain flush and first patterns of a scan set, '
                                     'or every vector of a functional pattern.')
    parser.add_argument('--stil', required=True, help='top-level STIL file of one set and strap value')
    parser.add_argument('--patterns', type=int, default=2, help='patterns of a scan set to write after the flush')
    parser.add_argument('--output', required=True, help='vector file')
    arguments = parser.parse_args()

    started = time.time()
    try:
        # Read every file, then check what the blocks refer to
        stil = Stil()
        stil.read(arguments.stil)
        if stil.execution is None or stil.execution not in stil.bursts:
            raise StilError('no PatternExec with a known PatternBurst')
        for name in stil.bursts[stil.execution]:
            if name not in stil.patterns:
                raise StilError('pattern block %s of the burst is missing' % name)
        protocol = Protocol(stil)
        if protocol.kind == 'functional':
            count = write_functional(stil, protocol, arguments.output)
        else:
            count = write_scan(stil, protocol, arguments.output, arguments.patterns)
    except StilError as error:
        print('stil_vectors: FAIL: %s' % error)
        return 1
    except OSError as error:
        print('stil_vectors: FAIL: %s' % error)
        return 1
    print('stil_vectors: %d vectors written to %s, %.0f s' % (count, arguments.output, time.time() - started))
    return 0


if __name__ == '__main__':
    sys.exit(main())
