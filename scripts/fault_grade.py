#!/usr/bin/env python3
# Stuck-at and transition fault grade of a final netlist

import argparse
import fnmatch
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, read_netlists, revision_tie, spare_kind  # noqa: E402
import scan_chains  # noqa: E402

# Fault classes, as the engine numbers them. The engine grades class 0 and
# simulates the others.
GRADED, CLOCK, SCAN, SPARE = 0, 1, 2, 3

# Kinds of the loads that a net reaches
FUNCTIONAL, MEMORY, CLOCK_LOAD, SCAN_LOAD, SPARE_LOAD = 'F', 'M', 'C', 'S', 'P'
LOAD_CLASS = {FUNCTIONAL: GRADED, SCAN_LOAD: SCAN, SPARE_LOAD: SPARE}


class GradeError(Exception):
    pass


def say(text):
    print('fault_grade: %s' % text, flush=True)


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # name: direction, in file order
        self.functions = {}     # output: function
        self.clock_pins = set()
        self.gating = {}        # role: pin, for an integrated clock gate
        self.state = None       # 'ff' or 'latch'
        self.variables = ()     # the ff's state and its complement
        self.next_state = None
        self.memory = False


GATING_ROLES = {'clock_gate_enable_pin': 'enable', 'clock_gate_test_pin': 'test',
                'clock_gate_clock_pin': 'clock', 'clock_gate_out_pin': 'out'}


def read_liberty(paths):
    """Pins, functions, state and clock gating of every cell. A cell read again replaces the earlier one."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        depth = 0
        cell = None
        cell_depth = None
        pin = None
        pin_depth = None
        with opener(path, 'rt') as library:
            for line in library:
                text = line.strip()
                found = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                if found:
                    cell = LibertyCell(found.group(1))
                    cells[cell.name] = cell
                    cell_depth = depth
                    pin = None
                elif cell is not None:
                    found = re.match(r'(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                    if found and depth == cell_depth + 1:
                        pin = found.group(2)
                        pin_depth = depth
                    found = re.match(r'(ff|latch)\s*\(\s*"?([^",)\s]+)"?\s*,\s*"?([^",)\s]+)"?\s*\)', text)
                    if found and depth == cell_depth + 1:
                        cell.state = found.group(1)
                        cell.variables = (found.group(2), found.group(3))
                        pin = None
                    if re.match(r'memory\s*\(', text):
                        cell.memory = True
                    if re.match(r'clock_gating_integrated_cell\s*:', text):
                        cell.gating.setdefault('kind', text.split(':')[1].strip(' ;"'))
                    found = re.match(r'next_state\s*:\s*"([^"]*)"', text)
                    if found and cell.state == 'ff':
                        cell.next_state = found.group(1)
                    if pin is not None and depth == pin_depth + 1:
                        found = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                        if found:
                            cell.pins[pin] = found.group(1)
                        found = re.match(r'function\s*:\s*"([^"]*)"', text)
                        if found:
                            cell.functions[pin] = found.group(1)
                        if re.match(r'clock\s*:\s*"?true', text):
                            cell.clock_pins.add(pin)
                        found = re.match(r'(clock_gate_\w+_pin)\s*:\s*"?true', text)
                        if found and found.group(1) in GATING_ROLES:
                            cell.gating[GATING_ROLES[found.group(1)]] = pin
                depth += text.count('{') - text.count('}')
                if cell is not None and depth <= cell_depth:
                    cell = None
                if pin is not None and depth <= pin_depth:
                    pin = None
    return cells


# Boolean functions as truth tables over a list of variables

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def truth_table(function, variables):
    """The truth table of a Liberty function as an integer, bit m for the minterm m (variable 0 is bit 0)."""
    size = 1 << len(variables)
    full = (1 << size) - 1
    columns = {}
    for index, name in enumerate(variables):
        columns[name] = sum(1 << minterm for minterm in range(size) if minterm >> index & 1)
    words = []
    position = 0
    while position < len(function):
        found = FUNCTION_TOKEN.match(function, position)
        if not found:
            if function[position:].strip():
                raise GradeError('cannot read the function "%s"' % function)
            break
        words.append(found.group(1))
        position = found.end()
    words.append(None)
    cursor = [0]

    def peek():
        return words[cursor[0]]

    def take():
        cursor[0] += 1
        return words[cursor[0] - 1]

    def primary():
        word = take()
        if word == '!':
            value = full & ~primary()
        elif word == '(':
            value = either()
            if take() != ')':
                raise GradeError('unbalanced function "%s"' % function)
        elif word in ('0', '1'):
            value = full if word == '1' else 0
        elif word in columns:
            value = columns[word]
        else:
            raise GradeError('function "%s" names %s, which is not an input' % (function, word))
        while peek() == "'":
            take()
            value = full & ~value
        return value

    def both():
        value = primary()
        while peek() in ('*', '&') or peek() in columns or peek() in ('!', '(', '0', '1'):
            if peek() in ('*', '&'):
                take()
            value &= primary()
        return value

    def differ():
        value = both()
        while peek() == '^':
            take()
            value ^= both()
        return value

    def either():
        value = differ()
        while peek() in ('+', '|'):
            take()
            value |= differ()
        return value

    value = either()
    if peek() is not None:
        raise GradeError('cannot read the function "%s"' % function)
    return value


def cover(table, count):
    """A sum of prime implicants covering the table, each as (care mask, values)."""
    minterms = [minterm for minterm in range(1 << count) if table >> minterm & 1]
    if not minterms:
        return []
    full = (1 << count) - 1
    current = {(full, minterm) for minterm in minterms}
    primes = set()
    while current:
        merged = set()
        used = set()
        grouped = {}
        for care, value in current:
            grouped.setdefault(care, set()).add(value)
        for care, values in grouped.items():
            for value in values:
                for bit in range(count):
                    if care >> bit & 1 and not value >> bit & 1 and (value | 1 << bit) in values:
                        merged.add((care & ~(1 << bit), value))
                        used.add((care, value))
                        used.add((care, value | 1 << bit))
        primes |= current - used
        current = merged
    # Pick primes greedily until every minterm is covered
    remaining = set(minterms)
    chosen = []
    ranked = sorted(primes, key=lambda prime: bin(prime[0]).count('1'))
    while remaining:
        best = max(ranked, key=lambda prime: sum(1 for minterm in remaining if minterm & prime[0] == prime[1]))
        chosen.append(best)
        remaining = {minterm for minterm in remaining if minterm & best[0] != best[1]}
    return chosen


class Aliases:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


class Model:
    """The capture frame of a level as gates over numbered nets."""

    def __init__(self):
        self.nets = 0
        self.names = {}
        self.types = {}         # key: (number, inputs, [(on cover, off cover) of each output])
        self.gates = []         # (type key, inputs, outputs, label)
        self.inputs = []        # controllable nets
        self.input_kinds = {}   # net: 1 for a port, 0 for a flop state
        self.constants = {}
        self.unknowns = {}      # net: 0, 1 for a memory output, 2 for a pin unknown under the pin rules
        self.observed = []      # (net, label, tag): tag 1 for a masked flop, 2 for a port the pin rules ignore
        self.memory_inputs = []
        self.aliases = []       # (net, net of the first frame it equals unless the pins are opened)
        self.groups = []        # (name, flop toggles, open gates, enabled memories)
        self.power = []         # (group, kind, net, second net)
        self.dumps = []         # (label, [(net, code)])

    def net(self, name=None):
        self.nets += 1
        if name:
            self.names[self.nets - 1] = name
        return self.nets - 1

    def kind(self, key, inputs, tables):
        if key not in self.types:
            self.types[key] = (len(self.types), inputs,
                               [(cover(table, inputs), cover(((1 << (1 << inputs)) - 1) & ~table, inputs))
                                for table in tables])
        return key

    def gate(self, key, inputs, outputs, label):
        self.gates.append((key, list(inputs), list(outputs), label))
        return len(self.gates) - 1


def flatten(modules, top):
    """Every leaf instance of the level with its pins on flat net names, and the nets that assignments join."""
    nets = Aliases()
    instances = []

    def walk(name, prefix, binding):
        module = modules[name]

        def bit_net(bit):
            if bit.startswith('<constant'):
                return bit
            return binding.get(bit, prefix + bit)

        for target, source in module.assigns:
            nets.union(bit_net(source), bit_net(target))
        for cell, instance, pins in module.instances:
            connected = {pin: [bit_net(bit) for bit in bits] for pin, bits in pins.items()}
            if cell in modules:
                inner = {}
                for pin, bits in connected.items():
                    names = modules[cell].bits(pin)
                    if len(names) != len(bits):
                        raise GradeError('%s %s connects %d bits to %s' % (cell, prefix + instance, len(bits), pin))
                    inner.update(zip(names, bits))
                walk(cell, prefix + instance + '/', inner)
            else:
                instances.append((cell, prefix + instance, connected))

    walk(top, '', {})
    return nets, instances


def flop_output_table(cell, pin):
    """An output of a flop as a table over its state alone, the complement variable being the inverse."""
    table = truth_table(cell.functions.get(pin, ''), list(cell.variables))
    return (table >> 2 & 1) | (table >> 1 & 1) << 1


def capture_table(next_state, variables):
    """The captured state: the next state while the flop's clock is enabled, else the state held."""
    inner = truth_table(next_state, variables)
    width = len(variables)
    table = 0
    for minterm in range(1 << (width + 2)):
        data = minterm & ((1 << width) - 1)
        enabled = minterm >> width & 1
        held = minterm >> (width + 1) & 1
        if (inner >> data & 1) if enabled else held:
            table |= 1 << minterm
    return table


def cofactor_constant(table, inputs, index, value):
    """The output that an input at a value forces, or None."""
    seen = set()
    for minterm in range(1 << inputs):
        if (minterm >> index & 1) == value:
            seen.add(table >> minterm & 1)
    return seen.pop() if len(seen) == 1 else None


class Frame:
    """The capture frame of a level: gates over numbered nets, the fault list and the flops."""

    def __init__(self, modules, cells, arguments):
        self.modules = modules
        self.cells = cells
        self.arguments = arguments
        self.top = modules[arguments.top]
        self.model = Model()
        self.ids = {}
        self.constant_nets = {}
        self.loads = {}           # net: [(gate, index) or load kind]
        self.fixed = {}           # (gate, index): load kind of a flop or clock gate pin
        self.drivers = {}         # net: gate number, or the instance of a cell that is not modelled
        self.gating = {}          # gated clock: (enable, clock in)
        self.unmodelled = []      # (pin, class)
        self.flops = {}           # instance: (cell, state net, capture net)
        self.spare_flops = set()
        self.spare_gates = set()  # gate numbers of the spare cells
        self.spares = {}          # kind: count
        self.outputs = set()
        self.skipped = {'physical': 0, 'tie': 0, 'spare tie': 0, 'revision tie': 0, 'floating': 0, 'undriven': 0}
        self.tables = {}          # gate: output tables of a cell gate
        self.memory_enables = []  # (memory instance, net of its clock enable)
        self.gate_enables = []    # (clock gate instance, net of its latched enable)
        self.pin_names = {}       # gate: its input pins, then its output pins

    def net(self, name):
        name = self.aliases.find(name)
        if name.startswith('<constant'):
            if name[9] not in '01':
                unknown = self.model.net(name)
                self.model.unknowns[unknown] = 0
                return unknown
            return self.constant(int(name[9]))
        if name not in self.ids:
            self.ids[name] = self.model.net(name)
        return self.ids[name]

    def constant(self, value):
        if value not in self.constant_nets:
            self.constant_nets[value] = self.model.net('constant %d' % value)
            self.model.constants[self.constant_nets[value]] = value
        return self.constant_nets[value]

    def load(self, net, sink):
        self.loads.setdefault(net, []).append(sink)

    def drive(self, net, driver):
        if net in self.drivers:
            raise GradeError('net %s has two drivers' % self.model.names.get(net, net))
        self.drivers[net] = driver

    def build(self):
        self.aliases, instances = flatten(self.modules, self.arguments.top)
        self.ports()
        self.trace()
        pending = []
        for cell_name, instance, pins in instances:
            kind = spare_kind(instance)
            if kind:
                self.spares[kind] = self.spares.get(kind, 0) + 1
            cell = self.cells.get(cell_name)
            if cell is None and not any(bits for bits in pins.values()):
                self.skipped['physical'] += 1
                continue
            if cell is None:
                raise GradeError('%s %s has no Liberty view and no module' % (cell_name, instance))
            for pin in pins:
                if pin not in cell.pins:
                    raise GradeError('%s %s connects pin %s, which the cell has not' % (cell_name, instance, pin))
            signal = [pin for pin, direction in cell.pins.items() if direction in ('input', 'output')]
            if not signal:
                self.skipped['physical'] += 1
            elif cell.memory:
                self.memory(cell, instance, pins)
            elif cell.gating:
                self.clock_gate(cell, instance, pins)
            elif cell.state == 'latch':
                self.latch(cell, instance, pins)
            elif cell.state == 'ff':
                pending.append(self.flop(cell, instance, pins))
            elif not [pin for pin in signal if cell.pins[pin] == 'input'] and \
                    all(cell.functions.get(pin, '').strip() in ('0', '1') for pin in signal):
                self.skipped['spare tie' if kind else 'revision tie' if revision_tie(instance) else 'tie'] += 1
                for pin in signal:
                    if pins.get(pin):
                        target = self.pin_net(instance, pins, pin)
                        self.drive(target, instance)
                        self.model.constants[target] = int(cell.functions[pin].strip())
            else:
                gate = self.logic(cell, instance, pins)
                if kind:
                    self.spare_gates.add(gate)
        self.loaded(len(pending))
        self.undriven()
        self.order = self.levelize()
        for flop in pending:
            self.capture(*flop)
        self.kinds()
        self.faults()

    def trace(self):
        """The scan chains, and the flops that they load, by flat instance name."""
        arguments = self.arguments
        level = scan_chains.Level(self.top, self.modules, self.cells, arguments.scan_in, arguments.scan_out)
        self.chains = level.trace(arguments.scan_in)
        self.chained = {}
        for start, chain in self.chains.items():
            for path_names, _, _, _ in chain['order']:
                self.chained['/'.join(path_names)] = start
        self.off_chain = []
        self.spare_chained = []

    def loaded(self, flops):
        """Every flop but the spares must be loaded by a chain, and no spare flop may be."""
        if self.spare_chained:
            raise GradeError('spare flops loaded by the scan chains: %d (%s on the chain from %s), where a spare '
                             'flop must be on no chain' % (len(self.spare_chained), self.spare_chained[0],
                                                           self.chained[self.spare_chained[0]]))
        if self.off_chain:
            raise GradeError('%d of %d flops are on no scan chain, such as %s' %
                             (len(self.off_chain), flops - len(self.spare_flops),
                              ', '.join(sorted(self.off_chain)[:3])))

    def ports(self):
        held = {}
        for setting in self.arguments.hold:
            port, value = setting.split('=')
            held[port] = int(value)
        for port in list(held) + self.arguments.clock:
            if port not in self.top.ports:
                raise GradeError('%s has no port %s' % (self.arguments.top, port))
        self.held = held
        self.unknown_pins = {port for port in self.top.order
                             if any(fnmatch.fnmatchcase(port, rule) for rule in self.arguments.unknown_pins)}
        self.unobserved = {port for port in self.top.order
                           if any(fnmatch.fnmatchcase(port, rule) for rule in self.arguments.unobserved)}
        self.port_inputs = []
        for port in self.top.order:
            direction = self.top.ports[port]
            for bit in self.top.bits(port):
                target = self.net(bit)
                if direction == 'input':
                    self.drive(target, 'port %s' % bit)
                    if port in held:
                        self.model.constants[target] = held[port]
                    elif port in self.arguments.clock:
                        self.model.unknowns[target] = 0
                    elif port in self.unknown_pins:
                        self.model.unknowns[target] = 2
                    else:
                        self.model.inputs.append(target)
                        self.model.input_kinds[target] = 1
                        if port != self.arguments.scan_in:
                            self.port_inputs.append((port, bit, target))
                elif direction == 'output':
                    if port == self.arguments.scan_out:
                        self.load(target, SCAN_LOAD)
                    else:
                        self.load(target, FUNCTIONAL)
                        self.model.observed.append((target, bit, 2 if port in self.unobserved else 0))
                        self.outputs.add(target)
                else:
                    raise GradeError('port %s is %s, which is not graded' % (port, direction))

    def pin_net(self, instance, pins, pin):
        bits = pins.get(pin)
        if not bits:
            self.skipped['floating'] += 1
            floating = self.model.net('%s/%s' % (instance, pin))
            self.model.unknowns[floating] = 0
            return floating
        if len(bits) != 1:
            raise GradeError('%s connects %d bits to pin %s' % (instance, len(bits), pin))
        return self.net(bits[0])

    def memory(self, cell, instance, pins):
        for pin, direction in cell.pins.items():
            for bit in pins.get(pin, []):
                target = self.net(bit)
                if direction == 'input':
                    kind = CLOCK_LOAD if pin in cell.clock_pins else MEMORY
                    self.load(target, kind)
                    if kind == MEMORY:
                        self.model.memory_inputs.append(target)
                    if pin == self.arguments.memory_enable:
                        self.memory_enables.append((instance, target))
                elif direction == 'output':
                    self.drive(target, instance)
                    self.model.unknowns[target] = 1

    def clock_gate(self, cell, instance, pins):
        roles = cell.gating
        if not all(role in roles for role in ('enable', 'clock', 'out')):
            raise GradeError('clock gate %s has no enable, clock or output pin' % cell.name)
        if not roles.get('kind', '').startswith('latch_posedge'):
            raise GradeError('clock gate %s is %s, which is not graded' % (cell.name, roles.get('kind')))
        # The gate opens for the enable or the test pin, as latched while the clock is low
        enables = [roles['enable']] + ([roles['test']] if 'test' in roles else [])
        table = truth_table(' + '.join(enables), enables)
        enable = self.model.net('%s/enable' % instance)
        key = self.model.kind('gate_enable:%d' % len(enables), len(enables), [table])
        gate = self.model.gate(key, [self.pin_net(instance, pins, pin) for pin in enables], [enable], instance)
        self.pin_names[gate] = enables + ['enable']
        self.gate_enables.append((instance, enable, roles['out']))
        for index, pin in enumerate(enables):
            self.load(self.model.gates[gate][1][index], (gate, index))
            self.fixed[(gate, index)] = FUNCTIONAL if pin == roles['enable'] else SCAN_LOAD
        clock = self.pin_net(instance, pins, roles['clock'])
        self.load(clock, CLOCK_LOAD)
        self.unmodelled.append(('%s/%s' % (instance, roles['clock']), CLOCK))
        if pins.get(roles['out']):
            output = self.pin_net(instance, pins, roles['out'])
            self.drive(output, instance)
            self.model.unknowns[output] = 0
            self.gating[output] = (enable, clock)
            self.unmodelled.append(('%s/%s' % (instance, roles['out']), CLOCK))

    def latch(self, cell, instance, pins):
        for pin, direction in cell.pins.items():
            if direction == 'input':
                self.load(self.pin_net(instance, pins, pin), CLOCK_LOAD if pin in cell.clock_pins else SCAN_LOAD)
            elif direction == 'output' and pins.get(pin):
                target = self.pin_net(instance, pins, pin)
                self.drive(target, instance)
                self.model.unknowns[target] = 0
            else:
                continue
            self.unmodelled.append(('%s/%s' % (instance, pin), SCAN))

    def flop(self, cell, instance, pins):
        if not cell.next_state or len(cell.variables) != 2:
            raise GradeError('flop %s has no next_state' % cell.name)
        inputs = [pin for pin, direction in cell.pins.items() if direction == 'input']
        variables = [pin for pin in inputs if re.search(r'\b%s\b' % re.escape(pin), cell.next_state)]
        state = self.model.net('%s/%s' % (instance, cell.variables[0]))

        # Take a spare flop's state as unknown, since no chain loads it
        spare = spare_kind(instance) is not None
        if spare:
            self.spare_flops.add(instance)
            self.model.unknowns[state] = 0
            if instance in self.chained:
                self.spare_chained.append(instance)
        else:
            self.model.inputs.append(state)
            self.model.input_kinds[state] = 0
            if instance not in self.chained:
                self.off_chain.append(instance)
        for pin, direction in cell.pins.items():
            if direction != 'output' or not pins.get(pin):
                continue
            table = flop_output_table(cell, pin)
            key = self.model.kind('flop_output:%d' % table, 1, [table])
            target = self.pin_net(instance, pins, pin)
            gate = self.model.gate(key, [state], [target], instance)
            self.pin_names[gate] = [cell.variables[0], pin]
            self.drive(target, gate)
        clocks = [self.pin_net(instance, pins, pin) for pin in inputs if pin not in variables]
        for pin in inputs:
            if pin not in variables:
                self.load(self.pin_net(instance, pins, pin), CLOCK_LOAD)
                self.unmodelled.append(('%s/%s' % (instance, pin), SPARE if spare else CLOCK))
        data = [self.pin_net(instance, pins, pin) for pin in variables]
        return cell, instance, variables, data, clocks, state

    def logic(self, cell, instance, pins):
        inputs = [pin for pin, direction in cell.pins.items() if direction == 'input']
        outputs = [pin for pin, direction in cell.pins.items() if direction == 'output']
        missing = [pin for pin in outputs if pin not in cell.functions]
        if missing:
            raise GradeError('%s has no function for %s' % (cell.name, ', '.join(missing)))
        tables = [truth_table(cell.functions[pin], inputs) for pin in outputs]
        key = self.model.kind(cell.name, len(inputs), tables)
        sources = [self.pin_net(instance, pins, pin) for pin in inputs]
        targets = [self.pin_net(instance, pins, pin) if pins.get(pin) else self.model.net('%s/%s' % (instance, pin))
                   for pin in outputs]
        gate = self.model.gate(key, sources, targets, instance)
        self.pin_names[gate] = inputs + outputs
        self.tables[gate] = tables
        for target in targets:
            self.drive(target, gate)
        for index, source in enumerate(sources):
            self.load(source, (gate, index))
        return gate

    def undriven(self):
        for target in list(self.loads):
            if target not in self.drivers and target not in self.model.constants and \
                    target not in self.model.unknowns:
                self.skipped['undriven'] += 1
                self.model.unknowns[target] = 0

    def levelize(self):
        """Gates in an order where each comes after the gates that drive it."""
        gates = self.model.gates
        waiting = [0] * len(gates)
        fanout = {}
        for number, (_, sources, _, _) in enumerate(gates):
            for source in sources:
                driver = self.drivers.get(source)
                if isinstance(driver, int):
                    waiting[number] += 1
                    fanout.setdefault(driver, []).append(number)
        ready = [number for number in range(len(gates)) if not waiting[number]]
        order = []
        while ready:
            number = ready.pop()
            order.append(number)
            for following in fanout.get(number, []):
                waiting[following] -= 1
                if not waiting[following]:
                    ready.append(following)
        if len(order) != len(gates):
            stuck = [gates[number][3] for number in range(len(gates)) if waiting[number]][:5]
            raise GradeError('the capture frame has a combinational loop through %s' % ', '.join(stuck))
        return order

    def clock_enables(self, net, seen=None):
        """The clock gate enables on the way from a clock pin back to the ports."""
        if net in self.gating:
            enable, clock = self.gating[net]
            return {enable} | self.clock_enables(clock)
        driver = self.drivers.get(net)
        if not isinstance(driver, int):
            return set()
        key, sources, _, label = self.model.gates[driver]
        if key.startswith('flop_output'):
            raise GradeError('the clock at %s comes from flop %s' % (self.model.names.get(net), label))
        found = set()
        for source in sources:
            found |= self.clock_enables(source)
        return found

    def capture(self, cell, instance, variables, data, clocks, state):
        enables = set()
        for clock in clocks:
            enables |= self.clock_enables(clock)
        if not enables:
            enable = self.constant(1)
        elif len(enables) == 1:
            enable = enables.pop()
        else:
            enable = self.model.net('%s/enables' % instance)
            count = len(enables)
            key = self.model.kind('and:%d' % count, count, [1 << ((1 << count) - 1)])
            self.model.gate(key, sorted(enables), [enable], instance)
        captured = self.model.net('%s/capture' % instance)
        key = self.model.kind('capture:%s' % cell.name, len(variables) + 2, [capture_table(cell.next_state, variables)])
        gate = self.model.gate(key, data + [enable, state], [captured], instance)
        self.pin_names[gate] = variables + ['gated', 'state', 'capture']
        spare = instance in self.spare_flops
        for index, pin in enumerate(variables):
            self.load(data[index], (gate, index))
            self.fixed[(gate, index)] = SPARE_LOAD if spare else SCAN_LOAD if pin in self.arguments.scan_pins \
                else FUNCTIONAL
        if not spare:
            self.model.observed.append((captured, instance, 0))
        self.flops[instance] = (cell, state, captured, variables)

    def kinds(self):
        """What each logic gate's outputs reach: functional logic, memories, clock pins or the scan path."""
        self.gate_kinds = {}
        gates = self.model.gates
        for number in reversed(self.order):
            found = set()
            for target in gates[number][2]:
                found |= self.net_kinds(target)
            self.gate_kinds[number] = found

    def net_kinds(self, target):
        found = set()
        for sink in self.loads.get(target, []):
            if isinstance(sink, str):
                found.add(sink)
            elif sink in self.fixed:
                found.add(self.fixed[sink])
            else:
                found |= self.gate_kinds.get(sink[0], set())
        return found

    def gate_class(self, kinds, spare=False):
        """The class of a gate's faults from what its outputs reach. A spare cell that drives logic, as
        after a metal change, is graded with it."""
        if not kinds:
            return SPARE if spare else GRADED
        if kinds & {FUNCTIONAL, MEMORY}:
            return GRADED
        if kinds == {SPARE_LOAD}:
            return SPARE
        return CLOCK if CLOCK_LOAD in kinds else SCAN

    def faults(self):
        """Every stuck-at fault on a modelled pin, collapsed by equivalence."""
        gates = self.model.gates
        sites = []
        self.spares_in_use = 0
        for number, (key, sources, targets, _) in enumerate(gates):
            if key.startswith('and:'):
                continue
            if key.startswith('capture:') or key.startswith('gate_enable:'):
                pins = [(index, LOAD_CLASS[self.fixed[(number, index)]])
                        for index in range(len(sources)) if (number, index) in self.fixed]
            elif key.startswith('flop_output:'):
                spare = gates[number][3] in self.spare_flops
                kind = self.gate_class(self.net_kinds(targets[0]), spare)
                self.spares_in_use += spare and kind == GRADED
                pins = [(1, kind)]
            else:
                spare = number in self.spare_gates
                kind = self.gate_class(self.gate_kinds[number], spare)
                self.spares_in_use += spare and kind == GRADED
                pins = [(index, kind) for index in range(len(sources) + len(targets))]
            for pin, kind in pins:
                for value in (0, 1):
                    sites.append((number, pin, value, kind))
        index = {(gate, pin, value): position for position, (gate, pin, value, _) in enumerate(sites)}
        parent = list(range(len(sites)))

        def find(position):
            while parent[position] != position:
                parent[position] = parent[parent[position]]
                position = parent[position]
            return position

        def join(first, second):
            if first in index and second in index:
                parent[find(index[second])] = find(index[first])

        def collapse():
            groups = {}
            for position in range(len(sites)):
                groups.setdefault(find(position), []).append(position)
            faults = []
            for root, members in groups.items():
                kind = min(sites[member][3] for member in members)
                gate, pin, value, _ = sites[root]
                faults.append((gate, pin, value, kind, len(members), members))
            faults.sort()
            member_of = [0] * len(sites)
            for number, fault in enumerate(faults):
                for member in fault[5]:
                    member_of[member] = number
            return [fault[:5] for fault in faults], member_of

        # Join a driver's output with its only load
        for target, sinks in self.loads.items():
            driver = self.drivers.get(target)
            if len(sinks) != 1 or isinstance(sinks[0], str) or not isinstance(driver, int):
                continue
            if target in self.outputs or target in self.model.unknowns or target in self.model.constants:
                continue
            _, sources, targets, _ = gates[driver]
            output = len(sources) + targets.index(target)
            for value in (0, 1):
                join((driver, output, value), (sinks[0][0], sinks[0][1], value))

        # Transition faults collapse across such nets only
        self.transition_list, self.transition_of = collapse()

        # Join an input at a value that sets a single output with that output
        for number, tables in self.tables.items():
            if len(tables) != 1:
                continue
            inputs = len(gates[number][1])
            for pin in range(inputs):
                for value in (0, 1):
                    forced = cofactor_constant(tables[0], inputs, pin, value)
                    if forced is not None:
                        join((number, inputs, forced), (number, pin, value))

        self.fault_list, self.stuck_at_of = collapse()
        self.sites = sites
        self.site_index = index
        self.uncollapsed = len(sites)

    def site_net(self, gate, pin):
        _, sources, targets, _ = self.model.gates[gate]
        return sources[pin] if pin < len(sources) else targets[pin - len(sources)]

    def fault_name(self, gate, pin):
        return re.sub(r'\s', '_', '%s/%s' % (self.model.gates[gate][3], self.pin_names[gate][pin]))

    def write(self, path):
        faults = [(gate, pin, value, kind, weight, self.fault_name(gate, pin), None)
                  for gate, pin, value, kind, weight in self.fault_list]
        write_model(path, self.model, faults)


def write_model(path, model, faults):
    """The model for the engine. Each fault is (gate, pin, value, kind, weight, name, condition), the
    condition being None or (net, value)."""
    with open(path, 'w') as output:
        output.write('nets %d\n' % model.nets)
        for key, (number, inputs, covers) in sorted(model.types.items(), key=lambda item: item[1][0]):
            output.write('type %d %d %d\n' % (number, inputs, len(covers)))
            for position, (on, off) in enumerate(covers):
                for polarity, cubes in ((1, on), (0, off)):
                    output.write('cubes %d %d %d %s\n' % (position, polarity, len(cubes),
                                                         ' '.join('%d %d' % cube for cube in cubes)))
        for key, sources, targets, _ in model.gates:
            output.write('gate %d %d %s %d %s\n' % (model.types[key][0], len(sources),
                                                     ' '.join(map(str, sources)), len(targets),
                                                     ' '.join(map(str, targets))))
        for target in model.inputs:
            output.write('input %d %d\n' % (target, model.input_kinds.get(target, 1)))
        for copy, target in model.aliases:
            output.write('alias %d %d\n' % (copy, target))
        for target, value in sorted(model.constants.items()):
            output.write('constant %d %d\n' % (target, value))
        for target, kind in sorted(model.unknowns.items()):
            output.write('unknown %d %d\n' % (target, kind))
        for target, _, tag in model.observed:
            output.write('observe %d %d\n' % (target, tag))
        for target in sorted(set(model.memory_inputs)):
            output.write('memory_input %d\n' % target)
        for name, flops, gates, memories in model.groups:
            output.write('group %s %.3f %.3f %.3f\n' % (name, flops, gates, memories))
        for group, kind, first, second in model.power:
            output.write('power %d %d %d %d\n' % (group, kind, first, second))
        for label, bits in model.dumps:
            output.write('dump %s %d %s\n' % (label.replace(' ', '~'), len(bits),
                                               ' '.join('%d %d' % bit for bit in bits)))
        for gate, pin, value, kind, weight, name, condition in faults:
            output.write('fault %d %d %d %d %d %s\n' % (gate, pin, value, kind, weight, name))
            if condition:
                output.write('condition %d %d\n' % condition)
        output.write('end\n')


STATUSES = ('random', 'sat', 'redundant', 'shadow', 'undecided', 'open')


def tally(frame, statuses, fault_list=None):
    """Collapsed and uncollapsed counts of each class and status."""
    counts = {}
    for (gate, pin, value, kind, weight), status in zip(fault_list or frame.fault_list, statuses):
        for key in ((kind, status), (kind, 'all')):
            collapsed, uncollapsed = counts.get(key, (0, 0))
            counts[key] = (collapsed + 1, uncollapsed + weight)
    for _, kind in frame.unmodelled:
        collapsed, uncollapsed = counts.get((kind, 'pins'), (0, 0))
        counts[(kind, 'pins')] = (collapsed + 2, uncollapsed + 2)
    return counts


# Launch power against the sign-off workload

ACTIVITY = re.compile(r'set\s+"::so::activity\((.*)\)"\s+\{(\S+)\s+(\S+)\}\s*$')


def read_activity(path):
    """Toggles a second and duty of each pin, by flat pin name, from a workload's activity file."""
    if not os.path.isfile(path):
        raise GradeError('the workload activity %s is missing' % path)
    pins = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            # Skip the loop at the end that applies the figures
            if not line.startswith('set "::so::activity('):
                continue
            found = ACTIVITY.match(line.strip())
            if not found:
                raise GradeError('%s line %d cannot be read: %s' % (path, number, line.strip()[:80]))
            try:
                pins[found.group(1).replace('\\', '')] = (float(found.group(2)), float(found.group(3)))
            except ValueError:
                raise GradeError('%s line %d has no numbers: %s' % (path, number, line.strip()[:80]))
    if not pins:
        raise GradeError('%s gives no activity' % path)
    if 'core_clk' not in pins or pins['core_clk'][0] <= 0:
        raise GradeError('%s gives no core_clk toggle rate' % path)
    return pins


def workload_figures(path, flops, gates, memories):
    """Flop toggles, open clock gates and enabled memories per core_clk cycle in a workload, for the named
    flops (instance, output pins), clock gates (instance, output pin) and memories (instance, enable pin)."""
    pins = read_activity(path)
    cycles = pins['core_clk'][0] / 2
    missing = []
    toggles = 0.0
    for instance, outputs in flops:
        rates = [pins[instance + '.' + pin][0] for pin in outputs if instance + '.' + pin in pins]
        if not rates:
            missing.append(instance)
        toggles += max(rates or [0.0]) / cycles
    if len(missing) > 0.01 * max(len(flops), 1):
        raise GradeError('%s lists no output of %d of %d flops, such as %s' %
                         (path, len(missing), len(flops), missing[0]))
    opened = 0.0
    for instance, pin in gates:
        if instance + '.' + pin not in pins:
            raise GradeError('%s lists no %s.%s' % (path, instance, pin))
        opened += pins[instance + '.' + pin][0] / 2 / cycles
    enabled = 0.0
    for instance, pin in memories:
        if instance + '.' + pin not in pins:
            raise GradeError('%s lists no %s.%s' % (path, instance, pin))
        enabled += pins[instance + '.' + pin][1]
    return toggles, opened, enabled


def power_groups(frame, arguments):
    """The groups of cells that the launch power is bounded by, with each one's workload figures, and the
    switching items of each group on the first frame. Spare flops never toggle in function and are left out."""
    def group_of(instance):
        return instance.split('/')[0] if '/' in instance else arguments.top

    def local(instance):
        return instance.split('/', 1)[1] if '/' in instance else instance

    members = {}
    for instance, (cell, state, captured, _) in sorted(frame.flops.items()):
        if instance in frame.spare_flops:
            continue
        outputs = [pin for pin, direction in cell.pins.items() if direction == 'output']
        members.setdefault(group_of(instance), ([], [], []))[0].append((instance, outputs, state, captured))
    for instance, enable, output in frame.gate_enables:
        members.setdefault(group_of(instance), ([], [], []))[1].append((instance, enable, output))
    for instance, enable in frame.memory_enables:
        members.setdefault(group_of(instance), ([], [], []))[2].append((instance, enable))
    groups = []
    figures = {}
    for name in sorted(members, key=lambda group: (group != arguments.top, group)):
        flops, gates, memories = members[name]
        path = arguments.workload if name == arguments.top else arguments.block_workload
        if not path:
            raise GradeError('no workload activity given for %s' % name)
        key = (path, tuple(sorted(local(flop[0]) for flop in flops)))
        if key not in figures:
            figures[key] = workload_figures(path, [(local(flop[0]), flop[1]) for flop in flops],
                                            [(local(gate[0]), gate[2]) for gate in gates],
                                            [(local(memory[0]), arguments.memory_enable) for memory in memories])
        groups.append((name, figures[key], len(flops), len(gates), len(memories), members[name]))
    return groups


def add_power(model, groups, second=None):
    """Bounds and switching items of the groups: toggles compare each flop's loaded state with its first
    capture, which is the state after the launch pulse in the pair."""
    for number, (name, (toggles, opened, enabled), _, _, _, (flops, gates, memories)) in enumerate(groups):
        model.groups.append((name, toggles, opened, enabled))
        for _, _, state, captured in flops:
            model.power.append((number, 0, state, captured))
        for _, enable, _ in gates:
            model.power.append((number, 1, enable, -1))
        for _, enable in memories:
            model.power.append((number, 2, enable, -1))


# Pattern files

def chain_order(frame):
    """Every chained flop in the order of the chain description: (instance, state net, capture net, code),
    the code turning the state into the scan capture bench's loaded value."""
    chains = frame.chains
    starts = sorted(chains, key=lambda bit: int(re.search(r'(\d+)\]$', bit).group(1)) if bit.endswith(']') else 0)
    order = []
    for start in starts:
        for path_names, pin, inverted, _ in chains[start]['order']:
            instance = '/'.join(path_names)
            cell, state, captured, _ = frame.flops[instance]
            table = flop_output_table(cell, pin)
            if table not in (1, 2):
                raise GradeError('flop %s has a constant output %s' % (instance, pin))
            order.append((instance, state, captured, int(table == 1) ^ int(inverted)))
    return order


def add_dumps(frame, model, order, transition, second=None, masked=(), free_inputs=False):
    """What the pattern file gives of each pattern: inputs, load, launch, capture and outputs."""
    top = frame.top
    for port in top.order:
        if top.ports[port] != 'input' or port in frame.held or port in frame.arguments.clock or \
                port == frame.arguments.scan_in:
            continue
        nets = [frame.net(bit) for bit in top.bits(port)]
        code = 2 if port in frame.unknown_pins else 0
        model.dumps.append(('input ' + port, [(net, code) for net in nets]))
        if transition and free_inputs:
            model.dumps.append(('launch_input ' + port, [(second[net], code) for net in nets]))
    backwards = list(reversed(order))
    model.dumps.append(('load', [(state, code) for _, state, _, code in backwards]))
    if transition:
        model.dumps.append(('launch', [(captured, code) for _, _, captured, code in backwards]))
        model.dumps.append(('capture', [(second[captured], 2 if instance in masked else code)
                                        for instance, _, captured, code in backwards]))
    else:
        model.dumps.append(('capture', [(captured, code) for _, _, captured, code in backwards]))
        for port in top.order:
            if top.ports[port] != 'output' or port == frame.arguments.scan_out:
                continue
            code = 2 if port in frame.unobserved else 0
            model.dumps.append(('output ' + port, [(frame.net(bit), code) for bit in top.bits(port)]))


def write_patterns(path, body_path, arguments, fault_model, order, masked):
    """The header, the engine's patterns and the closing count."""
    count = 0
    with open(body_path) as body:
        for line in body:
            if line.startswith('pattern '):
                count += 1
    with open(path, 'w') as output:
        output.write('patterns 1\n')
        if fault_model == 'transition' and arguments.free_inputs:
            output.write('# Each launch_input line gives an input port from the launch pulse to the capture pulse,\n'
                         '# as the band registers around the tile change it at speed. The input line gives\n'
                         '# the port from the end of the load to the launch pulse.\n')
        output.write('level %s\nset %s\nperiod_ps %d\nflops %d\n' %
                     (arguments.top, fault_model, arguments.period_ps if fault_model == 'transition' else 4000,
                      len(order)))
        indices = [index for index, flop in enumerate(order) if flop[0] in masked]
        output.write('masked %d\n' % len(indices))
        for index in indices:
            output.write('mask %d %s\n' % (index, order[index][0]))
        with open(body_path) as body:
            shutil.copyfileobj(body, output)
        output.write('total %d\n' % count)
    os.remove(body_path)
    return count


def switching_figures(power_path, groups):
    """The worst and mean switching of each group over the patterns, and of the whole level."""
    rows = []
    with open(power_path) as source:
        for line in source:
            values = [int(value) for value in line.split()]
            if len(values) != 3 * len(groups):
                raise GradeError('%s has a line of %d numbers for %d groups' % (power_path, len(values), len(groups)))
            rows.append(values)
    figures = []
    for number, group in enumerate(groups):
        worst = [max((row[3 * number + kind] for row in rows), default=0) for kind in range(3)]
        mean = [sum(row[3 * number + kind] for row in rows) / max(len(rows), 1) for kind in range(3)]
        over = sum(1 for row in rows if any(row[3 * number + kind] > group[1][kind] + 1e-9 for kind in range(3)))
        figures.append((group[0], worst, mean, over))
    totals = [[sum(row[kind::3]) for kind in range(3)] for row in rows]
    whole = ([max((row[kind] for row in totals), default=0) for kind in range(3)],
             [sum(row[kind] for row in totals) / max(len(rows), 1) for kind in range(3)])
    return figures, whole


# The launch and capture frames of the at-speed pair

def pair_model(frame, free_inputs, masked):
    """Two copies of the capture frame. The second frame's flop states are the first frame's captures, so
    each clock gate is latched per frame. Held inputs are one net in both frames unless the pins are opened,
    unknown sources are fresh in each, and only the second frame's captures (and at a block, its outputs)
    are observed."""
    model = frame.model
    pair = Model()
    pair.types = model.types
    pair.nets = model.nets
    captured = {state: capture for _, state, capture, _ in frame.flops.values()}
    second = []
    for net in range(model.nets):
        if net in model.constants:
            second.append(net)
        elif net in captured:
            second.append(captured[net])
        else:
            second.append(pair.net())
    pair.gates = list(model.gates)
    pair.inputs = list(model.inputs)
    pair.input_kinds = dict(model.input_kinds)
    pair.constants = dict(model.constants)
    pair.unknowns = dict(model.unknowns)
    for net, kind in model.unknowns.items():
        if net not in captured:
            pair.unknowns[second[net]] = kind
    for net in model.inputs:
        if net in captured:
            continue
        if free_inputs:
            pair.inputs.append(second[net])
            pair.input_kinds[second[net]] = 1
        else:
            pair.aliases.append((second[net], net))
    for key, sources, targets, label in model.gates:
        pair.gates.append((key, [second[net] for net in sources], [second[net] for net in targets], label))
    for net, label, tag in model.observed:
        if label in frame.flops:
            pair.observed.append((second[net], label, 1 if label in masked else 0))
        else:
            pair.observed.append((second[net], label, 0 if free_inputs else 2))
    pair.memory_inputs = [second[net] for net in model.memory_inputs]
    return pair, second


def port_values(frame, bits):
    """Each controllable port as a hexadecimal word, from the engine's input bits."""
    position = {target: index for index, target in enumerate(frame.model.inputs)}
    ports = []
    for port in frame.top.order:
        if port in frame.held or port in frame.arguments.clock or port == frame.arguments.scan_in or \
                port in frame.unknown_pins or frame.top.ports[port] != 'input':
            continue
        value = 0
        for bit in frame.top.bits(port):
            value = value << 1 | int(bits[position[frame.net(bit)]])
        ports.append((port, value))
    return ports


def cross_check_file(frame, patterns_path, path):
    """The engine's tests in the scan capture bench's terms: port values, the state loaded into each flop in
    chain order, and what each flop must hold after the capture."""
    chains = frame.chains
    starts = sorted(chains, key=lambda bit: int(re.search(r'(\d+)\]$', bit).group(1)) if bit.endswith(']') else 0)
    order = [(path_names, pin, inverted) for start in starts for path_names, pin, inverted, _ in chains[start]['order']]
    inputs = {target: index for index, target in enumerate(frame.model.inputs)}
    compared = [target for target, _, tag in frame.model.observed if tag == 0]
    observed = {target: index for index, target in enumerate(compared)}
    flops = []
    for path_names, pin, inverted in order:
        instance = '/'.join(path_names)
        if instance not in frame.flops:
            raise GradeError('scan flop %s is not in the capture frame' % instance)
        cell, state, captured, _ = frame.flops[instance]
        flops.append((inputs[state], observed[captured], flop_output_table(cell, pin), int(inverted)))
    tested = len(frame.flops) - len(frame.spare_flops)
    if len(flops) != tested:
        raise GradeError('%d flops are on the chains, %d in the capture frame besides the spares' %
                         (len(flops), tested))

    with open(patterns_path) as source:
        lines = [line.split() for line in source if line.strip()]
    tests = []
    for position in range(0, len(lines) - 2, 3):
        tests.append((lines[position][1], lines[position + 1][1], lines[position + 2][1]))

    def bench_state(table, inverted, value):
        if value == 'x':
            return 'x'
        return str((table >> int(value) & 1) ^ inverted)

    with open(path, 'w') as output:
        output.write('patterns %d\n' % len(tests))
        for source, bits, captures in tests:
            output.write('pattern %s\n' % source)
            for port, value in port_values(frame, bits):
                output.write('input %s %x\n' % (port, value))
            load = [bench_state(table, inverted, bits[state]) for state, _, table, inverted in flops]
            expect = [bench_state(table, inverted, captures[captured]) for _, captured, table, inverted in flops]
            output.write('load %s\n' % ''.join(reversed(load)))
            output.write('capture %s\n' % ''.join(reversed(expect)))
    return len(tests), len(flops)


def run_engine(arguments, model_path, name, only=None, opening=None, shadow=True, dump=False, random_only=False):
    """One engine run: its figures and each fault's status."""
    work = arguments.work
    results_path = os.path.join(work, name + '_results.txt' if name else 'results.txt')
    tests_path = os.path.join(work, name + '_tests.txt' if name else 'tests.txt')
    for path in (results_path, tests_path):
        if os.path.exists(path):
            os.remove(path)
    command = [arguments.engine, '--model', model_path, '--results', results_path, '--patterns', tests_path,
               '--work', work, '--threads', str(arguments.threads), '--words', str(arguments.words),
               '--stall', str(arguments.stall), '--yield', str(arguments.yield_), '--timeout', str(arguments.timeout), '--solver', arguments.solver,
               '--cross-check', str(arguments.cross_check), '--fill', str(arguments.fill),
               '--shadow', '1' if shadow else '0', '--group', str(arguments.group)]
    if only is not None:
        only_path = os.path.join(work, name + '_faults.txt')
        with open(only_path, 'w') as output:
            output.write(''.join('%d\n' % index for index in only))
        command += ['--only', only_path]
    if opening:
        command += ['--open', ','.join(opening)]
    if random_only:
        command += ['--random-only', '1']
    if dump:
        command += ['--dump', os.path.join(work, 'patterns.body'), '--power', os.path.join(work, 'power.txt')]
    if subprocess.call(command) != 0 or not os.path.isfile(results_path):
        raise GradeError('the fault engine did not finish%s' % (' (%s)' % name if name else ''))
    figures = {}
    statuses = []
    with open(results_path) as results:
        for line in results:
            key, value = line.split()
            if key == 'fault':
                statuses.append(value)
            else:
                figures[key] = float(value)
    return figures, statuses


def read_masked(path, frame):
    """Flop instances whose at-speed capture is unknown, one a line with # comments."""
    masked = set()
    if not path:
        return masked
    if not os.path.isfile(path):
        raise GradeError('the masked register list %s is missing' % path)
    with open(path) as source:
        for line in source:
            name = line.split('#')[0].strip()
            if not name:
                continue
            if name not in frame.flops or name in frame.spare_flops:
                raise GradeError('masked register %s is no chained flop of %s' % (name, frame.arguments.top))
            masked.add(name)
    return masked


CAUSES = (('pin', 'held input or unknown pin'), ('masked', 'masked at speed'),
          ('launch', 'no launch transition'), ('other', 'other'))


def main():
    parser = argparse.ArgumentParser(description='Grades the stuck-at or transition faults of a final netlist '
                                     'in its full-scan capture frame, or in the launch and capture frames of the '
                                     'at-speed pair, under the pin rules of the row: random patterns first, then '
                                     'a SAT test for each fault left. Writes the pattern file and compares the '
                                     'stuck-at tests with the netlist simulator.')
    parser.add_argument('--top', required=True)
    parser.add_argument('--netlist', nargs='+', required=True, help="the level's netlist and its blocks'")
    parser.add_argument('--liberty', nargs='+', required=True, help='cell views, a later cell replacing an earlier')
    parser.add_argument('--engine', required=True, help='the compiled fault engine')
    parser.add_argument('--work', required=True, help='folder for the model, the tests and the report')
    parser.add_argument('--fault-model', choices=('stuck_at', 'transition'), default='stuck_at')
    parser.add_argument('--hold', nargs='*', default=['scan_en=0', 'scan_mode=1'],
                        help='pins held in the capture cycle, as PORT=VALUE, where the level has them')
    parser.add_argument('--clock', nargs='*', default=['core_clk', 'axi_clk'])
    parser.add_argument('--unknown-pins', nargs='*', default=[], help='input ports unknown in every frame '
                        '(patterns allowed)')
    parser.add_argument('--unobserved', nargs='*', default=[], help='output ports never compared (patterns allowed)')
    parser.add_argument('--free-inputs', action='store_true', help='in the pair, the inputs change at the launch '
                        'and the outputs are observed in the capture frame, as a block inside the macro sees them')
    parser.add_argument('--masked', help='registers whose at-speed capture is unknown')
    parser.add_argument('--stuck-at', help="the stuck-at grade's work folder, whose redundant faults are the "
                        "only redundant transition faults")
    parser.add_argument('--workload', help="activity of the sign-off workload at this level")
    parser.add_argument('--block-workload', help="activity of the sign-off workload of the blocks")
    parser.add_argument('--memory-enable', default='ce_in', help='clock enable pin of the memories')
    parser.add_argument('--period-ps', type=int, default=889, help='at-speed period')
    parser.add_argument('--patterns-out', help='pattern file to write')
    parser.add_argument('--fill', type=int, default=1, help='first quiet fill level of the flops')
    parser.add_argument('--group', type=int, default=1, help='faults the solver first tries to prove untestable '
                        'together, where most faults left have no test')
    parser.add_argument('--scan-in', default='scan_in')
    parser.add_argument('--scan-out', default='scan_out')
    parser.add_argument('--scan-pins', nargs='*', default=['SI', 'SE'], help='flop pins of the shift path')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--words', type=int, default=2048, help='most random words of 64 patterns')
    parser.add_argument('--yield', dest='yield_', type=int, default=16,
                        help='after 64 words, stop the random patterns once the last 16 words found fewer faults a '
                        'word than this')
    parser.add_argument('--stall', type=int, default=8, help='stop the random patterns after this many words '
                        'that detect nothing new')
    parser.add_argument('--timeout', type=int, default=60, help='solver limit a fault, in seconds')
    parser.add_argument('--target', type=float, required=True, help='least test coverage, in percent')
    parser.add_argument('--cross-check', type=int, default=4, help='tests to compare with the simulator')
    parser.add_argument('--simulator', help='command that runs the scan capture bench on the tests file, which '
                        'it gets as +patterns=FILE')
    parser.add_argument('--solver', default='z3')
    arguments = parser.parse_args()
    start = time.time()
    transition = arguments.fault_model == 'transition'
    title = 'transition' if transition else 'stuck-at'

    # Read the views
    for path in arguments.netlist + arguments.liberty + [arguments.engine]:
        if not os.path.isfile(path):
            say('FAIL: %s is missing' % path)
            return 1
    os.makedirs(arguments.work, exist_ok=True)
    say('reading %d netlists and %d Liberty files' % (len(arguments.netlist), len(arguments.liberty)))
    try:
        modules = read_netlists(arguments.netlist)
        if arguments.top not in modules:
            raise GradeError('no module %s' % arguments.top)
        cells = read_liberty(arguments.liberty)
        arguments.hold = [setting for setting in arguments.hold if setting.split('=')[0] in modules[arguments.top].ports]
        arguments.clock = [port for port in arguments.clock if port in modules[arguments.top].ports]
        frame = Frame(modules, cells, arguments)
        frame.build()
        masked = read_masked(arguments.masked, frame) if transition else set()
        groups = power_groups(frame, arguments)
        order = chain_order(frame)
    except (GradeError, NetlistError, scan_chains.ChainError) as error:
        say('FAIL: %s' % error)
        return 1
    model = frame.model
    say('capture frame of %s: %d gates, %d flops, %d controllable inputs, %d observed nets, %d unknown sources '
        '(%d memory outputs, %d pins), held %s' %
        (arguments.top, len(model.gates), len(frame.flops), len(model.inputs), len(model.observed),
         len(model.unknowns), sum(1 for kind in model.unknowns.values() if kind == 1),
         sum(1 for kind in model.unknowns.values() if kind == 2), ', '.join(arguments.hold) or 'nothing'))
    say('pin rules: unknown %s; not observed %s' % (', '.join(sorted(frame.unknown_pins)) or 'none',
                                                     ', '.join(sorted(frame.unobserved)) or 'none'))
    say('spare cells: %d in %d kinds, %d of them flops on no chain with their state unknown, %d driving logic and '
        'graded with it' % (sum(frame.spares.values()), len(frame.spares), len(frame.spare_flops),
                            frame.spares_in_use))
    say('left out: %d fill, tap and decap cells, %d tie cells, %d spare ties and %d revision ties; %d floating '
        'pins, %d undriven nets' %
        (frame.skipped['physical'], frame.skipped['tie'], frame.skipped['spare tie'], frame.skipped['revision tie'],
         frame.skipped['floating'], frame.skipped['undriven']))
    say('%d faults on modelled pins, %d stuck-at faults after collapsing, %d transition faults after collapsing '
        'across single loads, %d more on clock, shift and lockup pins' %
        (frame.uncollapsed, len(frame.fault_list), len(frame.transition_list), 2 * len(frame.unmodelled)))
    for name, (toggles, opened, enabled), flops, gates, memories, _ in groups:
        say('power bound of %s: %.1f flop toggles of %d flops, %.1f open of %d clock gates, %.2f enabled of %d '
            'memories a cycle in the workload' % (name, toggles, flops, opened, gates, enabled, memories))

    # Write the model
    model_path = os.path.join(arguments.work, 'model.txt')
    if transition:
        pair, second = pair_model(frame, arguments.free_inputs, masked)
        add_power(pair, groups)
        add_dumps(frame, pair, order, True, second, masked, arguments.free_inputs)
        offset = len(model.gates)
        fault_list = frame.transition_list
        faults = [(gate + offset, pin, value, kind, weight, frame.fault_name(gate, pin),
                   (frame.site_net(gate, pin), value)) for gate, pin, value, kind, weight in fault_list]
        write_model(model_path, pair, faults)
        say('launch and capture frames: %d gates, %d controllable inputs, %d held inputs shared by both frames, '
            '%d masked registers; inputs %s, outputs %s' %
            (len(pair.gates), len(pair.inputs), len(pair.aliases), len(masked),
             'free in each frame' if arguments.free_inputs else 'held through both frames',
             'observed in the capture frame' if arguments.free_inputs else 'not observed'))
    else:
        fault_list = frame.fault_list
        add_power(model, groups)
        add_dumps(frame, model, order, False)
        frame.write(model_path)

    # Grade
    try:
        # Give the solver no transition fault whose stuck-at fault is redundant
        redundant_sites = set()
        if transition:
            stuck_at = read_stuck_at(arguments.stuck_at, frame)
            for number, (gate, pin, value, kind, weight) in enumerate(fault_list):
                if stuck_at[frame.stuck_at_of[frame.site_index[(gate, pin, value)]]] == 'redundant':
                    redundant_sites.add(number)
        figures, statuses = run_engine(arguments, model_path, '', shadow=not transition, dump=True,
                                       only=[number for number in range(len(fault_list))
                                             if number not in redundant_sites] if transition else None)
        if len(statuses) != len(fault_list):
            raise GradeError('the engine gave %d results for %d faults' % (len(statuses), len(fault_list)))
        statuses = ['redundant' if number in redundant_sites else 'none' if status == 'redundant' else status
                    for number, status in enumerate(statuses)]

        # Sort the faults without a test by cause, each pass relaxing one more rule
        has_pins = bool(frame.unknown_pins or frame.unobserved or (transition and not arguments.free_inputs))
        has_memories = any(kind == 1 for kind in model.unknowns.values())
        if transition:
            passes = [(['pins'], 'untestable:pin', has_pins), (['masked'], 'untestable:masked', bool(masked)),
                      (['memories'], 'shadow', has_memories), (['launch'], 'untestable:launch', True)]
        else:
            passes = [(['pins', 'memories'] if has_memories else ['pins'], 'untestable:pin', has_pins)]
        opening = []
        for names, label, useful in passes:
            opening = opening + names
            if not useful:
                continue
            pending = [number for number, status in enumerate(statuses)
                       if status == 'none' and fault_list[number][3] == GRADED]
            if not pending:
                break
            say('%d faults without a test, tried again with %s opened' % (len(pending), ', '.join(opening)))
            # Every transition fault here is proven untestable under the
            # protocol already, so its cause is only a label: the first rule
            # whose opening lets a random pattern detect it
            _, again = run_engine(arguments, model_path, 'open_' + '_'.join(opening), only=pending, opening=opening,
                                  shadow=False, random_only=transition)
            for number in pending:
                if again[number] in ('random', 'sat'):
                    statuses[number] = label
                elif again[number] == 'undecided':
                    statuses[number] = 'undecided'
        left = 'untestable:other' if transition else 'redundant'
        statuses = [left if status == 'none' else status for status in statuses]
    except GradeError as error:
        say('FAIL: %s' % error)
        return 1

    # Keep each stuck-at fault's class for the transition grade
    if not transition:
        with open(os.path.join(arguments.work, 'faults.txt'), 'w') as output:
            for (gate, pin, value, kind, weight), status in zip(fault_list, statuses):
                output.write('%s %s %d\n' % (status, frame.fault_name(gate, pin), value))

    # List every graded fault without a detection
    with open(os.path.join(arguments.work, 'undetected.txt'), 'w') as output:
        for (gate, pin, value, kind, weight), status in zip(fault_list, statuses):
            if kind == GRADED and status not in ('random', 'sat'):
                key, _, _, label = model.gates[gate]
                fault = ('slow-to-%s' % ('rise' if value == 0 else 'fall')) if transition else 'stuck-at-%d' % value
                output.write('%-17s %s/%s %s (%s, %d equivalent)\n' %
                             (status, label, frame.pin_names[gate][pin], fault, key.split(':')[0], weight))

    # Report each class
    counts = tally(frame, statuses, fault_list)

    def count(kind, status, uncollapsed=False):
        return counts.get((kind, status), (0, 0))[1 if uncollapsed else 0]

    def untestable(uncollapsed=False):
        return sum(count(GRADED, 'untestable:' + cause, uncollapsed) for cause, _ in CAUSES)

    total = count(GRADED, 'all')
    detected = count(GRADED, 'random') + count(GRADED, 'sat')
    redundant = count(GRADED, 'redundant')
    undecided = count(GRADED, 'undecided') + count(GRADED, 'open')
    coverage = 100.0 * detected / (total - redundant) if total > redundant else 0.0
    total_all = count(GRADED, 'all', True)
    detected_all = count(GRADED, 'random', True) + count(GRADED, 'sat', True)
    coverage_all = 100.0 * detected_all / (total_all - count(GRADED, 'redundant', True)) \
        if total_all > count(GRADED, 'redundant', True) else 0.0
    patterns = int(figures['random_kept'] + figures['sat_patterns'])
    rows = [('Graded faults', total, total_all),
            ('Detected by random patterns', count(GRADED, 'random'), count(GRADED, 'random', True)),
            ('Detected by the solver\'s tests', count(GRADED, 'sat'), count(GRADED, 'sat', True)),
            ('Proven redundant', redundant, count(GRADED, 'redundant', True)),
            ('Untestable under the protocol', untestable(), untestable(True))]
    for cause, name in CAUSES:
        if counts.get((GRADED, 'untestable:' + cause)):
            rows.append(('  %s' % name, count(GRADED, 'untestable:' + cause),
                         count(GRADED, 'untestable:' + cause, True)))
    rows += [('Test over the power bound, dropped', count(GRADED, 'power'), count(GRADED, 'power', True)),
             ('Memory shadow', count(GRADED, 'shadow'), count(GRADED, 'shadow', True)),
             ('Undecided', undecided, count(GRADED, 'undecided', True) + count(GRADED, 'open', True))]
    for kind in (CLOCK, SCAN, SPARE):
        name = {CLOCK: 'Clock network', SCAN: 'Scan shift path', SPARE: 'Unused spare cells'}[kind]
        modelled = count(kind, 'all')
        caught = count(kind, 'random') + count(kind, 'sat')
        rows.append(('%s, outside the coverage' % name, modelled + count(kind, 'pins'),
                     count(kind, 'all', True) + count(kind, 'pins', True)))
        rows.append(('  of which detected by the capture tests', caught,
                     count(kind, 'random', True) + count(kind, 'sat', True)))
    say('%-48s %10s %12s' % ('%s faults of %s' % (title, arguments.top), 'collapsed', 'uncollapsed'))
    for name, collapsed, uncollapsed in rows:
        say('%-48s %10d %12d' % (name, collapsed, uncollapsed))
    say('patterns: %d (%d random of %d simulated, %d from the solver in %d calls), %d before compaction' %
        (patterns, figures['random_kept'], figures['random_patterns'], figures['sat_patterns'], figures['sat_calls'],
         figures.get('before_compaction', patterns)))
    say('test coverage %.2f%% collapsed, %.2f%% uncollapsed, target %g%%; engine %.0f s' %
        (coverage, coverage_all, arguments.target, figures['seconds']))
    report = {'level': arguments.top, 'fault_model': arguments.fault_model, 'faults': total,
              'faults_uncollapsed': total_all,
              'detected_random': count(GRADED, 'random'), 'detected_sat': count(GRADED, 'sat'),
              'redundant': redundant, 'untestable': untestable(),
              'untestable_causes': {cause: count(GRADED, 'untestable:' + cause) for cause, _ in CAUSES},
              'memory_shadow': count(GRADED, 'shadow'), 'undecided': undecided, 'over_power': count(GRADED, 'power'),
              'clock_class': count(CLOCK, 'all') + count(CLOCK, 'pins'),
              'scan_class': count(SCAN, 'all') + count(SCAN, 'pins'),
              'spare_class': count(SPARE, 'all') + count(SPARE, 'pins'),
              'spare_cells': sum(frame.spares.values()), 'spare_flops': len(frame.spare_flops),
              'spares_in_use': frame.spares_in_use,
              'clock_scan_detected': count(CLOCK, 'random') + count(CLOCK, 'sat') + count(SCAN, 'random') +
              count(SCAN, 'sat'),
              'patterns': patterns, 'patterns_before_compaction': int(figures.get('before_compaction', patterns)),
              'coverage': round(coverage, 3), 'coverage_uncollapsed': round(coverage_all, 3),
              'target': arguments.target, 'masked': len(masked), 'unknown_pins': sorted(frame.unknown_pins),
              'unobserved': sorted(frame.unobserved)}
    failures = []

    # Patterns and their switching at the pulse
    try:
        body_path = os.path.join(arguments.work, 'patterns.body')
        if arguments.patterns_out:
            written = write_patterns(arguments.patterns_out, body_path, arguments, arguments.fault_model, order,
                                     masked)
            if written != patterns:
                failures.append('%d patterns written for %d kept' % (written, patterns))
            say('%d patterns written to %s' % (written, arguments.patterns_out))
        groups_figures, whole = switching_figures(os.path.join(arguments.work, 'power.txt'), groups)
    except (GradeError, OSError) as error:
        say('FAIL: %s' % error)
        return 1
    pulse = 'launch' if transition else 'capture'
    say('%s pulse switching per pattern, worst and mean against the workload a cycle (%d patterns refilled, '
        '%d dropped, %d solver tests brought under by loading their free flops with their captures, flops filled '
        'at level %d at the end):' %
        (pulse, figures['power_refilled'], figures['power_dropped'], figures['power_capture_filled'],
         figures['fill_level']))
    say('%-10s %22s %22s %22s' % ('group', 'flop toggles', 'open clock gates', 'memory enables'))
    report['switching'] = {}
    for (name, worst, mean, over), group in zip(groups_figures, groups):
        bound = group[1]
        say('%-10s %6d %6.1f / %6.1f %6d %6.1f / %6.1f %6d %6.1f / %6.2f' %
            (name, worst[0], mean[0], bound[0], worst[1], mean[1], bound[1], worst[2], mean[2], bound[2]))
        report['switching'][name] = {'worst': worst, 'mean': [round(value, 2) for value in mean],
                                     'bound': [round(value, 2) for value in bound]}
        if over:
            failures.append('%d patterns over the power bound of %s' % (over, name))
    say('%-10s %6d %6.1f          %6d %6.1f          %6d %6.1f' %
        ('level', whole[0][0], whole[1][0], whole[0][1], whole[1][1], whole[0][2], whole[1][2]))
    report['switching']['level'] = {'worst': whole[0], 'mean': [round(value, 2) for value in whole[1]]}

    # Compare the stuck-at tests with the simulator
    if transition:
        pass
    elif arguments.simulator:
        tests_path = os.path.join(arguments.work, 'tests.txt')
        bench_path = os.path.abspath(os.path.join(arguments.work, 'bench_patterns.txt'))
        try:
            tests, flops = cross_check_file(frame, tests_path, bench_path)
        except (GradeError, scan_chains.ChainError) as error:
            say('FAIL: %s' % error)
            return 1
        if tests < arguments.cross_check:
            failures.append('%d tests for the simulator, %d asked for' % (tests, arguments.cross_check))
        say('comparing %d tests over %d flops with the simulator' % (tests, flops))
        process = subprocess.run('%s +patterns=%s' % (arguments.simulator, bench_path), shell=True,
                                 stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lines = process.stdout.splitlines()
        for line in lines:
            if 'scan_capture' in line and ('test' in line or 'FAIL' in line or 'PASS' in line):
                print(line, flush=True)
        agreed = [line for line in lines if 'scan_capture: PASS' in line]
        if process.returncode != 0 or not agreed:
            tail = [line for line in lines if 'FAIL' in line or 'rror' in line][-3:]
            failures.append('the simulator does not agree with the grade (%s)' %
                            ('; '.join(line.strip() for line in tail) or 'exit status %d' % process.returncode))
        report['cross_check_tests'] = tests
    else:
        failures.append('no simulator given for the comparison')

    report['seconds'] = round(time.time() - start, 1)
    with open(os.path.join(arguments.work, 'report.json'), 'w') as output:
        json.dump(report, output, indent=1)

    # Verdict
    if undecided:
        failures.append('%d faults undecided' % undecided)
    if coverage < arguments.target:
        failures.append('%s coverage %.2f%% is under the %g%% target' % (title, coverage, arguments.target))
    summary = '%s %s coverage %.2f%% of %d collapsed faults (%d detected, %d redundant, %d untestable under the ' \
        'protocol, %d memory shadow), %d spare cell faults apart, %d patterns, %.0f s' % \
        (arguments.top, title, coverage, total, detected, redundant, untestable(), count(GRADED, 'shadow'),
         report['spare_class'], patterns, time.time() - start)
    if failures:
        say('FAIL: %s; %s' % ('; '.join(failures), summary))
        return 1
    say('PASS: %s, target %g%%' % (summary, arguments.target))
    return 0


def read_stuck_at(folder, frame):
    """Each collapsed stuck-at fault's class from the stuck-at grade of the same netlist and pin rules."""
    if not folder:
        raise GradeError('the transition grade needs the stuck-at grade (--stuck-at)')
    path = os.path.join(folder, 'faults.txt')
    if not os.path.isfile(path):
        raise GradeError('the stuck-at grade has left no %s' % path)
    statuses = []
    with open(path) as source:
        for number, line in enumerate(source):
            words = line.split()
            if number >= len(frame.fault_list) or len(words) != 3:
                raise GradeError('%s does not match this netlist at line %d' % (path, number + 1))
            gate, pin, value, _, _ = frame.fault_list[number]
            if words[1] != frame.fault_name(gate, pin) or int(words[2]) != value:
                raise GradeError('%s does not match this netlist at line %d (%s)' % (path, number + 1, words[1]))
            statuses.append(words[0])
    if len(statuses) != len(frame.fault_list):
        raise GradeError('%s has %d faults, the netlist %d' % (path, len(statuses), len(frame.fault_list)))
    return statuses


if __name__ == '__main__':
    sys.exit(main())
