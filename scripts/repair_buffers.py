#!/usr/bin/env python3
# Repair buffers by cause and net class

import argparse
import os
import re
import sys
import threading

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, read_liberty, read_netlists, revision_tie, spare_cluster, spare_kind  # noqa: E402
from scan_chains import memory_cells  # noqa: E402

DESCRIPTION = '''\
Counts the repair buffers and inverters of a level's final netlist by the
repair that inserted them and by the class of net that they drive, and
prints a table of cause against class.

The cause is read off the instance name that the router's repair gives each
cell: hold* (hold repair), load_slew*, slew* and wire* (slew repair),
max_cap* and cap* (capacitance repair), fanout* (fanout repair), and
rebuffer*, split*, clone*, gain* and remap* (timing rebuffering, by
timing-driven placement and by setup repair). A buffer or inverter that the
DEF marks as placed by timing repair (SOURCE TIMING) under any other name
counts as "other". Clock tree cells, the flow's own named cells (clock taps
and delays, scan stitch buffers, port buffers), the spare cells
(spare_<cluster>_<kind>, whose buffers and inverters form the class
"spare"), the metal revision ties and synthesis cells are counted apart, as
is every other instance, so that the two tables together hold every
instance of the netlist and, with --def, every component of the layout. The router's cell report counts the port buffers among its timing
repair buffers, and the last lines give both figures.

The class comes from the sinks of the buffer's own tree: its output is
followed through every buffer and inverter, and through any logic gate to
the register, macro or port inputs that the gate's output reaches. Each sink
pin takes one class, the first that fits:

  scan        SI of a scan flop, D of a lockup latch, a block's scan_in, the
              scan_out ports
  SRAM        any input of a memory macro (wd_in, addr_in, we_in, ce_in)
  broadcast   a block input of the broadcast groups (in_wgt, in_wgt_scale,
              in_act, in_act_scale, in_chs)
  load bus    the ld_out ports, and D of the flops under u_load_port
  result      the res ports, and D of the flops under u_collector
  register    D of any other flop
  control     every other sink: scan enables, clock gate enables, block
              resets and valid, first and last flags, AXI and status ports

A buffer whose sinks all fall in one class counts in that class. A buffer
whose sinks fall in several classes is a mixed tree: it counts once, in the
column "mixed" of the first table, and never in any of its sinks' classes,
and the second table lists it under the set of classes that it reaches.
Every cell is counted once, so the buffers of a chain each count by their
own sinks, and a buffer near the driver of a tree can be mixed while those
further down are not.

The check fails (exit 1) on an input that it cannot read, on a buffer or
inverter whose name gives no known origin, and on a netlist and DEF that
hold different instances. A repair cell whose output drives nothing is
listed by name and counted in a column "unloaded".'''

# Repair causes by instance name, and the cells counted apart
CAUSES = [
    ('hold', 'hold', re.compile(r'hold\d+')),
    ('slew', 'slew', re.compile(r'(load_slew|slew|wire)\d+')),
    ('capacitance', 'capacitance', re.compile(r'(max_cap|cap)\d+')),
    ('fanout', 'fanout', re.compile(r'fanout\d+')),
    ('rebuffer', 'rebuffer', re.compile(r'(rebuffer|split|clone|gain|remap)\d+')),
    ('other', 'other', None),
]
APART = [
    ('clock tree', re.compile(r'(clkbuf_.*|clkload\d+|delaybuf\d+)')),
    ('clock taps and delays', re.compile(r'(tile_clock|tile_clock_delay|macro_clock|macro_clock_delay|'
                                         r'gate_clock_delay|axi_clock_delay)\d*')),
    ('scan stitch buffers', re.compile(r'scan_(in|out)_buffer_\d+')),
    ('port buffers', re.compile(r'(input|output|held_input|port_output)\d*')),
    ('synthesis and RTL buffers and inverters', re.compile(r'_\d+_|.*[.$].*')),
]

CLASSES = [
    ('scan', 'scan'),
    ('sram', 'SRAM'),
    ('register', 'register'),
    ('broadcast', 'broadcast'),
    ('load', 'load bus'),
    ('result', 'result'),
    ('control', 'control'),
]
BROADCAST_PINS = ['in_wgt', 'in_wgt_scale', 'in_act', 'in_act_scale', 'in_chs']
EMPTY_CELL = re.compile(r'^(FILLER|DECAP|TAPCELL)')


class ClassError(Exception):
    pass


def base(bit):
    return re.sub(r'\[\d+\]$', '', bit)


def read_def_components(path):
    """Master and source of every component of a DEF, by instance name without escapes."""
    components = {}
    with open(path) as layout:
        text = layout.read()
    found = re.search(r'^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS', text, re.S | re.M)
    if not found:
        raise ClassError('%s has no COMPONENTS section' % path)
    for statement in found.group(2).split(';'):
        words = statement.split()
        if not words:
            continue
        if words[0] != '-' or len(words) < 3:
            raise ClassError('%s: cannot read the component %s' % (path, ' '.join(words[:4])))
        source = words[words.index('SOURCE') + 1] if 'SOURCE' in words else ''
        components[words[1].replace('\\', '')] = (words[2], source)
    if len(components) != int(found.group(1)):
        raise ClassError('%s declares %s components and holds %d' % (path, found.group(1), len(components)))
    return components


class Level:
    """Pin connectivity of one module."""

    def __init__(self, module, modules, cells, memories):
        self.module = module
        self.modules = modules
        self.cells = cells
        self.memories = memories
        self.loads = {}
        self.outputs = {}
        for index, (cell, name, pins) in enumerate(module.instances):
            if cell in modules:
                directions = modules[cell].ports
            elif cell in cells:
                directions = cells[cell].pins
            elif EMPTY_CELL.match(cell):
                continue
            else:
                raise ClassError('%s %s has no Liberty view and no module' % (cell, name))
            for pin, bits in pins.items():
                if not bits:
                    continue
                if cell in modules:
                    names = modules[cell].bits(pin)
                elif len(bits) > 1:
                    names = ['%s[%d]' % (pin, position) for position in range(len(bits) - 1, -1, -1)]
                else:
                    names = [pin]
                if len(names) != len(bits):
                    raise ClassError('%s %s connects %d bits to %s' % (cell, name, len(bits), pin))
                if pin not in directions:
                    raise ClassError('%s %s connects %s, which its view does not have' % (cell, name, pin))
                for pin_bit, bit in zip(names, bits):
                    if directions[pin] == 'input':
                        self.loads.setdefault(bit, []).append((index, pin_bit))
                    elif directions[pin] == 'output':
                        self.outputs.setdefault(index, []).append(bit)
        for port, direction in module.ports.items():
            if direction == 'output':
                for bit in module.bits(port):
                    self.loads.setdefault(bit, []).append((None, bit))
        for target, source in module.assigns:
            self.loads.setdefault(source, []).append(('assign', target))
        self.reached = {}
        self.through_logic = set()

    def kind(self, index):
        """What an instance is: block, memory, ff, latch, gate (no output function), buffer, inverter, tie
        or logic."""
        cell = self.module.instances[index][0]
        if cell in self.modules:
            return 'block'
        if EMPTY_CELL.match(cell):
            return 'tap' if cell.startswith('TAPCELL') else 'fill'
        if cell in self.memories:
            return 'memory'
        library = self.cells[cell]
        if library.state:
            return library.state
        inputs = [pin for pin, direction in library.pins.items() if direction == 'input']
        outputs = [pin for pin, direction in library.pins.items() if direction == 'output']
        if any(pin not in library.functions for pin in outputs):
            return 'gate'
        if not inputs:
            return 'tie'
        if len(inputs) == 1 and len(outputs) == 1:
            function = library.functions[outputs[0]].replace(' ', '').strip('()')
            if function == inputs[0]:
                return 'buffer'
            if function in ('!' + inputs[0], '!(%s)' % inputs[0]):
                return 'inverter'
        return 'logic'

    def sink_class(self, index, pin):
        """Class of a sink pin, or None where the trace goes on through the cell."""
        if index is None:
            name = base(pin)
            if name == 'scan_out':
                return ('scan',)
            if name.startswith('ld_out'):
                return ('load',)
            if name.startswith('res_'):
                return ('result',)
            return ('control',)
        kind = self.kind(index)
        name = self.module.instances[index][1]
        if kind == 'block':
            pin_name = base(pin)
            if pin_name == 'scan_in':
                return ('scan',)
            if pin_name in BROADCAST_PINS:
                return ('broadcast', pin_name)
            return ('control',)
        if kind == 'memory':
            return ('sram',)
        if kind == 'ff':
            if pin == 'SI':
                return ('scan',)
            if pin != 'D':
                return ('control',)
            if name.startswith('u_load_port.'):
                return ('load',)
            if name.startswith('u_collector.'):
                return ('result',)
            return ('register',)
        if kind == 'latch':
            return ('scan',) if pin == 'D' else ('control',)
        if kind == 'gate':
            return ('control',)
        return None

    def sinks(self, net):
        """Set of sink classes that a net reaches through buffers, inverters and logic gates."""
        if net in self.reached:
            return self.reached[net]
        self.reached[net] = frozenset()
        found = set()
        for index, pin in self.loads.get(net, []):
            if index == 'assign':
                found |= self.sinks(pin)
                continue
            sink = self.sink_class(index, pin)
            if sink:
                found.add(sink)
                continue
            for output in self.outputs.get(index, []):
                reached = self.sinks(output)
                if self.kind(index) == 'logic' or output in self.through_logic:
                    self.through_logic.add(net)
                found |= reached
        self.reached[net] = frozenset(found)
        return self.reached[net]


def cause_of(name):
    for key, _, pattern in CAUSES:
        if pattern and pattern.fullmatch(name):
            return key
    return None


def apart_of(name):
    for label, pattern in APART:
        if pattern.fullmatch(name):
            return label
    return None


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(widths[column + 1])
                                                   for column, value in enumerate(row[1:])]
        lines.append('  '.join(cells).rstrip())
    lines.insert(1, '  '.join('-' * width for width in widths))
    return '\n'.join(lines)


def number(value):
    return '{:,}'.format(value) if value else '-'


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--top', required=True, help='module of the level')
    parser.add_argument('--limit', type=int,
                        help='most repair and port buffers together, as the layout counts its timing repair')
    parser.add_argument('--netlist', nargs='+', required=True,
                        help="the level's final netlist, then its blocks' netlists for their port lists")
    parser.add_argument('--liberty', nargs='+', required=True, help='views of the kit cells and the memories')
    parser.add_argument('--def', dest='layout', help="the level's final DEF, for the cells that the netlist leaves "
                        'out and the source that repair marks')
    arguments = parser.parse_args()

    # Read the netlists, the views and the layout
    try:
        for path in arguments.netlist + arguments.liberty + ([arguments.layout] if arguments.layout else []):
            if not os.path.isfile(path):
                raise ClassError('%s is missing' % path)
        print('repair_buffers: reading %s' % ' '.join(arguments.netlist))
        modules = read_netlists(arguments.netlist)
        if arguments.top not in modules:
            raise ClassError('no module %s in %s' % (arguments.top, arguments.netlist[0]))
        print('repair_buffers: reading %d Liberty views' % len(arguments.liberty))
        cells = read_liberty(arguments.liberty)
        memories = memory_cells(arguments.liberty)
        components = {}
        if arguments.layout:
            print('repair_buffers: reading %s' % arguments.layout)
            components = read_def_components(arguments.layout)
        level = Level(modules[arguments.top], modules, cells, memories)
    except (OSError, EOFError, UnicodeDecodeError, NetlistError, ClassError, IndexError, ValueError) as error:
        print('repair_buffers: FAIL: %s' % error)
        return 1
    instances = level.module.instances
    print('repair_buffers: %s holds %d instances' % (arguments.top, len(instances)))

    # Hold the netlist and the layout to the same instances
    failures = []
    if components:
        names = {name for _, name, _ in instances}
        missing = sorted(names - set(components))
        if missing:
            failures.append('%d instances of the netlist are not in the DEF, such as %s' %
                            (len(missing), missing[0]))
        extra = sorted(name for name in set(components) - names if not EMPTY_CELL.match(components[name][0]))
        if extra:
            failures.append('%d components of the DEF hold logic and are not in the netlist, such as %s' %
                            (len(extra), extra[0]))

    # Sort every instance into a repair cause or a kind counted apart
    repairs = {}
    apart = {}
    for index, (cell, name, _) in enumerate(instances):
        kind = level.kind(index)
        source = components.get(name, ('', ''))[1]
        if spare_kind(name) or revision_tie(name):
            if revision_tie(name):
                label = 'revision ties'
            elif kind in ('buffer', 'inverter'):
                label = 'spare'
            else:
                label = 'spare gates, flops and ties'
            apart[label] = apart.get(label, 0) + 1
            continue
        if kind in ('buffer', 'inverter'):
            cause = cause_of(name)
            label = apart_of(name)
            if cause or not label and source == 'TIMING':
                repairs[index] = (cause or 'other', kind)
            elif label:
                apart[label] = apart.get(label, 0) + 1
            else:
                failures.append('cannot place %s %s %s: its name gives no known origin' % (kind, name, cell))
            continue
        if kind == 'logic' and cause_of(name) == 'rebuffer':
            label = 'logic gates remapped by timing repair'
        else:
            label = {'block': 'hardened blocks', 'memory': 'memories', 'ff': 'flops', 'latch': 'latches',
                     'gate': 'clock gates', 'tie': 'tie cells', 'logic': 'other logic', 'tap': 'taps',
                     'fill': 'fill and decap'}[kind]
        apart[label] = apart.get(label, 0) + 1
    names = {name for _, name, _ in instances}
    for name, (master, _) in components.items():
        if name not in names and EMPTY_CELL.match(master):
            label = 'taps (DEF only)' if master.startswith('TAPCELL') else 'fill and decap (DEF only)'
            apart[label] = apart.get(label, 0) + 1

    # Class each repair cell by the sinks of its own tree
    counts = {}
    details = {}
    through_logic = 0
    unloaded = []
    for index, (cause, kind) in repairs.items():
        cell, name, _ = instances[index]
        outputs = level.outputs.get(index, [])
        reached = set()
        for output in outputs:
            reached |= level.sinks(output)
            through_logic += output in level.through_logic
        if not reached:
            counts[(cause, 'unloaded')] = counts.get((cause, 'unloaded'), 0) + 1
            counts[(cause, kind)] = counts.get((cause, kind), 0) + 1
            unloaded.append('%s %s' % (name, cell))
            continue
        classes = sorted({sink[0] for sink in reached}, key=[key for key, _ in CLASSES].index)
        column = classes[0] if len(classes) == 1 else 'mixed'
        counts[(cause, column)] = counts.get((cause, column), 0) + 1
        counts[(cause, kind)] = counts.get((cause, kind), 0) + 1
        if column == 'mixed':
            detail = 'mixed: ' + ' + '.join(dict(CLASSES)[key] for key in classes)
        elif column == 'broadcast':
            groups = sorted({sink[1] for sink in reached}, key=BROADCAST_PINS.index)
            detail = 'broadcast: ' + (groups[0] if len(groups) == 1 else ' + '.join(groups))
        else:
            continue
        details[(cause, detail)] = details.get((cause, detail), 0) + 1

    # Name the repair cells that drive nothing
    if unloaded:
        print('repair_buffers: %d repair cells drive no sink: %s%s' %
              (len(unloaded), ', '.join(unloaded[:5]), ' and more' if len(unloaded) > 5 else ''))

    if failures:
        for failure in failures[:20]:
            print('repair_buffers: %s' % failure)
        if len(failures) > 20:
            print('repair_buffers: and %d more' % (len(failures) - 20))
        print('repair_buffers: FAIL: %d cells or instances could not be placed' % len(failures))
        return 1

    # Print cause against class
    columns = [key for key, _ in CLASSES] + ['mixed']
    header = ['cause'] + [label for _, label in CLASSES] + ['mixed']
    if any(column == 'unloaded' for _, column in counts):
        columns.append('unloaded')
        header.append('unloaded')
    header += ['total', 'inverters']
    rows = []
    for cause, label, _ in CAUSES:
        row = [counts.get((cause, column), 0) for column in columns]
        if not sum(row):
            continue
        rows.append([label] + [number(value) for value in row] + [number(sum(row)),
                                                                   number(counts.get((cause, 'inverter'), 0))])
    totals = [sum(counts.get((cause, column), 0) for cause, _, _ in CAUSES) for column in columns]
    inverters = sum(counts.get((cause, 'inverter'), 0) for cause, _, _ in CAUSES)
    rows.append(['total'] + [number(value) for value in totals] + [number(sum(totals)), number(inverters)])
    print()
    print('Repair cells by cause and by the class of their sinks')
    print()
    print(table(header, rows))

    # Print the broadcast groups and the mixed trees
    print()
    print('Broadcast groups and mixed trees')
    print()
    detail_rows = [[cause, detail, number(value)] for (cause, detail), value in
                   sorted(details.items(), key=lambda item: ([key for key, _, _ in CAUSES].index(item[0][0]),
                                                             not item[0][1].startswith('broadcast'), -item[1]))]
    print(table(['cause', 'sinks', 'cells'], detail_rows) if detail_rows else '  none')

    # Print what is counted apart
    print()
    print('Instances counted apart')
    print()
    apart_rows = [[label, number(value)] for label, value in sorted(apart.items(), key=lambda item: -item[1])]
    print(table(['kind', 'cells'], apart_rows))

    repair_total = sum(totals)
    port_buffers = apart.get('port buffers', 0)
    counted = repair_total + sum(apart.values())
    expected = len(instances) + sum(value for label, value in apart.items() if label.endswith('(DEF only)'))
    print()
    print('repair_buffers: %d repair cells (%d buffers, %d inverters) and %d counted apart, of %d' %
          (repair_total, repair_total - inverters, inverters, counted - repair_total, expected))
    print('repair_buffers: %d repair buffers and %d port buffers, %d together, which is what the layout counts '
          'as timing repair buffers' % (repair_total - inverters, port_buffers, repair_total - inverters + port_buffers))
    print('repair_buffers: %d repair cells reach part of their sinks through logic gates' % through_logic)
    clusters = {spare_cluster(name) for _, name, _ in instances if spare_kind(name)}
    print('repair_buffers: %d spare cells in %d clusters, %d of them buffers and inverters, and %d revision ties, '
          'none of them repair cells' % (apart.get('spare', 0) + apart.get('spare gates, flops and ties', 0),
                                         len(clusters), apart.get('spare', 0), apart.get('revision ties', 0)))
    if counted != expected:
        print('repair_buffers: FAIL: %d instances counted, %d expected' % (counted, expected))
        return 1
    buffers = repair_total - inverters + port_buffers
    if arguments.limit is not None and buffers > arguments.limit:
        print('repair_buffers: FAIL: %d repair and port buffers, over the %d target' % (buffers, arguments.limit))
        return 1
    if arguments.limit is not None:
        print('repair_buffers: PASS: every repair cell placed in a cause and a class, and %d repair and port '
              'buffers within the %d target' % (buffers, arguments.limit))
        return 0
    print('repair_buffers: PASS: every repair cell placed in a cause and a class')
    return 0


def run():
    """Run with a deep stack, since a trace recurses once for every cell along a path."""
    result = []
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    worker = threading.Thread(target=lambda: result.append(main()))
    worker.start()
    worker.join()
    return result[0] if result else 1


if __name__ == '__main__':
    sys.exit(run())
