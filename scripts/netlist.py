# Gate-level netlist and Liberty readers

import gzip
import re

TOKEN = re.compile(r'\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+\'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S', re.S)


# Spare cells that the layout places in clusters, by kind, each kind on a
# fixed kit cell, and the metal revision ties that the RTL keeps
SPARE_CELLS = {
    'inv_0': 'INVx2_ASAP7_75t_L', 'inv_1': 'INVx2_ASAP7_75t_L',
    'buf_0': 'BUFx2_ASAP7_75t_L', 'buf_1': 'BUFx2_ASAP7_75t_L',
    'nand2': 'NAND2x1_ASAP7_75t_L', 'nor2': 'NOR2x1_ASAP7_75t_L',
    'ao21': 'AO21x1_ASAP7_75t_L', 'oa21': 'OA21x2_ASAP7_75t_L', 'xor2': 'XOR2x2_ASAP7_75t_L',
    'dff': 'DFFHQNx1_ASAP7_75t_L', 'dff_region': 'DFFHQNx1_ASAP7_75t_L',
    'tie_lo': 'TIELOx1_ASAP7_75t_L', 'tie_hi': 'TIEHIx1_ASAP7_75t_L',
}
SPARE_NAME = re.compile(r'(?:^|/)spare_(\d+)_(%s)$' % '|'.join(sorted(SPARE_CELLS, key=len, reverse=True)))
REVISION_TIE = re.compile(r'(?:^|/)u_axi_regs\.u_revision\.g_bit\[\d+\]\.u_tie_(?:hi|lo)$')


class NetlistError(Exception):
    pass


def spare_kind(name):
    """The kind of a spare cell from its instance name, such as nand2 for spare_7_nand2, or None."""
    found = SPARE_NAME.search(name)
    return found.group(2) if found else None


def spare_cluster(name):
    found = SPARE_NAME.search(name)
    return int(found.group(1)) if found else None


def revision_tie(name):
    return bool(REVISION_TIE.search(name))


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith('//') or token.startswith('/*'):
            continue
        yield token[1:] if token.startswith('\\') else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name: direction
        self.ranges = {}       # name: (msb, lsb) of ports and wires
        self.order = []        # port names in declaration order
        self.instances = []    # (cell, name, {pin: [bit, ...]}), bits from the most significant
        self.assigns = []      # (target bit, source bit)

    def bits(self, name):
        """Bits of a port or wire, the most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ['%s[%d]' % (name, index) for index in range(msb, lsb + step, step)]


def read_netlists(paths):
    """Every module of the given structural Verilog files."""
    modules = {}
    for path in paths:
        with open(path) as source:
            stream = list(tokens(source.read()))
        position = 0
        while position < len(stream):
            if stream[position] != 'module':
                position += 1
                continue
            module, position = read_module(stream, position + 1, path)
            modules[module.name] = module
    return modules


def read_module(stream, position, path):
    module = Module(stream[position])
    position = skip_to(stream, position, ';') + 1
    while stream[position] != 'endmodule':
        word = stream[position]
        if word in ('input', 'output', 'inout', 'wire'):
            end = skip_to(stream, position, ';')
            declare(module, word, stream[position + 1:end])
            position = end + 1
        elif word == 'assign':
            end = skip_to(stream, position, ';')
            equal = stream.index('=', position)
            targets = expression(module, stream[position + 1:equal])
            sources = expression(module, stream[equal + 1:end])
            if len(targets) != len(sources):
                raise NetlistError('%s: assign of %d bits from %d in %s' % (path, len(targets), len(sources),
                                                                           module.name))
            module.assigns.extend(zip(targets, sources))
            position = end + 1
        else:
            position = read_instance(module, stream, position, path)
    return module, position + 1


def skip_to(stream, position, word):
    while stream[position] != word:
        position += 1
    return position


def declare(module, kind, words):
    span = None
    if words and words[0] == '[':
        span = (int(words[1]), int(words[3]))
        words = words[5:]
    for name in words:
        if name == ',':
            continue
        if span:
            module.ranges[name] = span
        if kind != 'wire':
            module.ports[name] = kind
            module.order.append(name)


def expression(module, words):
    """The bits that a connection or assignment names, the most significant first."""
    if not words:
        return []
    if words[0] == '{':
        bits = []
        part = []
        depth = 0
        for word in words[1:-1]:
            if word == ',' and depth == 0:
                bits.extend(expression(module, part))
                part = []
                continue
            depth += (word == '{') - (word == '}')
            part.append(word)
        bits.extend(expression(module, part))
        return bits
    if "'" in words[0]:
        return constant_bits(words[0])
    name = words[0]
    if len(words) == 1:
        return module.bits(name)
    if len(words) == 4 and words[1] == '[' and words[3] == ']':
        return ['%s[%s]' % (name, words[2])]
    if len(words) == 6 and words[1] == '[' and words[3] == ':':
        msb, lsb = int(words[2]), int(words[4])
        step = -1 if msb >= lsb else 1
        return ['%s[%d]' % (name, index) for index in range(msb, lsb + step, step)]
    raise NetlistError('cannot read the connection %s in %s' % (' '.join(words), module.name))


def constant_bits(word):
    """Bits of a sized constant as <constant0>, <constant1> or <constantx>, the most significant first."""
    size, value = word.split("'")
    size = int(size)
    base = {'b': 1, 'h': 4, 'd': 0}[value[0].lower()]
    digits = value[1:].replace('_', '').lower()
    if base == 0:
        bits = bin(int(digits))[2:] if digits.isdigit() else 'x' * size
    else:
        bits = ''.join(digit * base if digit in 'xz' else bin(int(digit, 16))[2:].zfill(base) for digit in digits)
    bits = bits.replace('z', 'x').rjust(size, '0')[-size:]
    return ['<constant%s>' % bit for bit in bits]


def read_instance(module, stream, position, path):
    cell = stream[position]
    position += 1
    if stream[position] == '#':
        depth = 0
        while True:
            depth += (stream[position] == '(') - (stream[position] == ')')
            position += 1
            if depth == 0 and stream[position - 1] == ')':
                break
    name = stream[position]
    if stream[position + 1] != '(':
        raise NetlistError('%s: cannot read the statement at %s %s in %s' % (path, cell, name, module.name))
    position += 2
    pins = {}
    while stream[position] != ')':
        if stream[position] == ',':
            position += 1
            continue
        if stream[position] != '.':
            raise NetlistError('%s: %s %s connects by order, which is not read' % (path, cell, name))
        pin = stream[position + 1]
        depth = 0
        start = position + 3
        position = start
        while depth or stream[position] != ')':
            depth += (stream[position] == '(') - (stream[position] == ')')
            position += 1
        pins[pin] = expression(module, stream[start:position])
        position += 1
    module.instances.append((cell, name, pins))
    return skip_to(stream, position, ';') + 1


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}         # name: direction
        self.functions = {}    # output name: function
        self.state = None      # 'ff' or 'latch'
        self.clocks = set()    # input pins that Liberty marks as clocks
        self.gating = False    # an integrated clock gate


def read_liberty(paths):
    """Pin directions, output functions, clock pins and state kind of every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        pin = None
        with opener(path, 'rt') as library:
            for line in library:
                line = line.strip()
                found = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if found:
                    cell = cells.setdefault(found.group(1), Cell(found.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                found = re.match(r'(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if found:
                    pin = found.group(2)
                    continue
                if re.match(r'clock_gating_integrated_cell\s*:', line):
                    cell.gating = True
                    continue
                if re.match(r'clock\s*:\s*"?true"?', line) and pin:
                    cell.clocks.add(pin)
                    continue
                found = re.match(r'(ff|latch)\s*\(', line)
                if found:
                    cell.state = found.group(1)
                    continue
                found = re.match(r'direction\s*:\s*"?(\w+)"?', line)
                if found and pin:
                    cell.pins[pin] = found.group(1)
                    continue
                found = re.match(r'function\s*:\s*"([^"]*)"', line)
                if found and pin:
                    cell.functions[pin] = found.group(1)
    return cells
