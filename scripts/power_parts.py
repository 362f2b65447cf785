#!/usr/bin/env python3
# Power by part of the macro and by unit of the tile

import argparse
import collections
import csv
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, read_liberty, read_netlists, revision_tie, spare_kind  # noqa: E402

COLUMNS = ('instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w')
PARTS = ('tiles', 'SRAMs', 'clock tree', 'logic', 'spare cells', 'fill, decap and taps')

# Tile units, in the order printed
MULTIPLY = 'multipliers and adder trees'
SCALE = 'scale multiply'
ACCUMULATE = 'accumulators'
REQUANTIZE = 'requantizer'
INPUT = 'input registers'
FLAGS = 'stage flags'
GATES = 'clock gates'
TREE = 'clock tree'
SCAN = 'scan chains'
SCAN_ENABLE = 'scan enable'
SPARE = 'spare cells'
FILL = 'fill, decap and taps'
LEAKAGE = 'leakage'
UNITS = (MULTIPLY, SCALE, ACCUMULATE, REQUANTIZE, INPUT, FLAGS, GATES, TREE, SCAN, SCAN_ENABLE, SPARE, FILL, LEAKAGE)

# Registers and tile ports by the names that synthesis keeps. Combinational
# cells take the unit of the registers that they feed.
NAMED_UNITS = (
    (MULTIPLY, r'^g_lane\[\d+\]\.u_lane\.(group_sums_e4|dot_e5)\['),
    (SCALE, r'^g_lane\[\d+\]\.u_lane\.(weight_scale_e4|activation_scale_e4|scale_product_e5|scaled_e6)\['),
    (ACCUMULATE, r'^g_lane\[\d+\]\.u_lane\.(acc|hold)\['),
    (REQUANTIZE, r'^(u_requant\.|drain_scales\[|drain_select\[|out_data\b|out_valid\b)'),
    (INPUT, r'^(weights_e3|weight_scales_e3|activations_e3|activation_scale_e3|channel_scales_e3)\['),
    (INPUT, r'^(valid|first|last)_e3\$'),
    (FLAGS, r'^(valid|first|last)_e[456]\$'),
    (SCAN, r'^(scan_lockup_\d+$|scan_out\b)'),
)

# Flop groups of the top that are printed, the largest first
TOP_GROUPS = 25

# Pins that end a cone on the scan path, scan enable and a gate's enable
SCAN_PINS = ('SI',)
SCAN_ENABLE_PINS = ('SE',)
GATE_ENABLE_PINS = ('ENA',)


class InputError(Exception):
    pass


def require(path):
    if not os.path.isfile(path):
        raise InputError('%s is missing' % path)


def read_table(path):
    """Rows of sign-off's per-instance power, with the powers as floats."""
    require(path)
    with open(path) as table:
        reader = csv.DictReader(table, delimiter='\t')
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise InputError('%s has no %s column' % (path, ', '.join(missing)))
        rows = []
        for number, row in enumerate(reader, start=2):
            try:
                for column in COLUMNS[2:]:
                    row[column] = float(row[column])
            except (TypeError, ValueError):
                raise InputError('%s line %d: cannot read the powers of %s' % (path, number, row.get('instance')))
            if not row['instance'] or not row['cell']:
                raise InputError('%s line %d: no instance or cell' % (path, number))
            parts = row['internal_w'] + row['switching_w'] + row['leakage_w']
            if abs(parts - row['total_w']) > 1e-6 * max(abs(row['total_w']), 1e-9):
                raise InputError('%s line %d: %s has parts that do not add to its total' %
                                 (path, number, row['instance']))
            rows.append(row)
    if not rows:
        raise InputError('%s has no instances' % path)
    return rows


def read_report(path):
    """Sign-off's power figures of one level."""
    require(path)
    with open(path) as report:
        figures = json.load(report).get('figures', {})
    for figure in ('power_mw', 'workload_ns'):
        if figure not in figures:
            raise InputError('%s has no %s figure' % (path, figure))
    return figures


def read_activity(path):
    """Toggles a second and share of time high of each pin and port that the workload annotates."""
    require(path)
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as source:
        for number, line in enumerate(source, start=1):
            line = line.strip()
            if not line.startswith('set "::so::activity('):
                continue
            found = pattern.match(line)
            if not found:
                raise InputError('%s line %d: cannot read %s' % (path, number, line[:60]))
            activity[found.group(1).replace('\\', '')] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        raise InputError('%s gives no activity' % path)
    return activity


def clock_frequency(activity, port):
    """Cycles a second of a clock port, from its toggles in the workload."""
    if not activity.get(port, (0, 0))[0]:
        raise InputError('the workload gives no activity on %s' % port)
    return activity[port][0] / 2


def clock_pin_energy(path):
    """Energy of one rise and one fall at the clock pin of a Liberty macro, in pJ."""
    require(path)
    with open(path) as library:
        text = library.read()
    found = re.search(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*clock\s*:\s*true\s*;[^{}]*internal_power\s*\(\s*\)\s*\{'
                      r'\s*rise_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*"([^"]+)"\s*\)[^}]*\}'
                      r'\s*fall_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*"([^"]+)"\s*\)', text)
    if not found:
        raise InputError('%s: no internal power on a clock pin' % path)
    if not re.search(r'capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)', text) or \
            not re.search(r'voltage_unit\s*:\s*"1V"', text):
        raise InputError('%s: energy units other than pF and V are not read' % path)

    # Take the largest entry of each table, since the tables are flat in slew
    rise = max(float(value) for value in found.group(2).split(','))
    fall = max(float(value) for value in found.group(3).split(','))
    return found.group(1), rise + fall


def connections(module, library):
    """Cells by instance, and the drivers and sinks of every net bit."""
    alias = dict(module.assigns)

    def net(bit):
        seen = set()
        while bit in alias and bit not in seen:
            seen.add(bit)
            bit = alias[bit]
        return bit

    cells = {}
    drivers = {}
    sinks = collections.defaultdict(list)
    pins_of = {}
    for port, direction in module.ports.items():
        for bit in module.bits(port):
            if direction == 'input':
                drivers[net(bit)] = (None, bit)
            else:
                sinks[net(bit)].append((None, bit))
    for cell, name, pins in module.instances:
        if cell not in library:
            raise InputError('no Liberty view of %s (%s)' % (cell, name))
        cells[name] = cell
        pins_of[name] = {}
        for pin, bits in pins.items():
            direction = library[cell].pins.get(pin)
            if direction is None:
                raise InputError('%s has no pin %s in its Liberty view (%s)' % (cell, pin, name))
            for bit in bits:
                if bit.startswith('<constant'):
                    continue
                pins_of[name].setdefault(pin, []).append(net(bit))
                if direction == 'output':
                    drivers[net(bit)] = (name, pin)
                else:
                    sinks[net(bit)].append((name, pin))
    return cells, drivers, sinks, pins_of


def physical(row, library):
    """A fill, decap or tap cell: no signal pins and no dynamic power."""
    view = library.get(row['cell'])
    signal = view is not None and any(direction in ('input', 'output') for direction in view.pins.values())
    return not signal and not row['internal_w'] and not row['switching_w']


def clock_network(cells, sinks, pins_of, library, clock_ports):
    """Buffers, inverters, muxes and gates that carry a clock from the ports to the clock pins."""
    network = set()
    pending = []
    for port in clock_ports:
        pending.extend(sinks.get(port, []))
    if not pending:
        raise InputError('no clock port of %s drives a cell' % ', '.join(clock_ports))
    while pending:
        name, pin = pending.pop()
        if name is None or name in network:
            continue
        cell = library[cells[name]]

        # Stop at registers, latches and macros, and enter a gate at its clock pin only
        if cell.state is not None or not cell.functions and not cell.gating:
            continue
        if cell.gating and pin not in cell.clocks:
            continue
        network.add(name)
        for output, bits in pins_of[name].items():
            if cell.pins.get(output) == 'output':
                for bit in bits:
                    pending.extend(sinks.get(bit, []))
    return network


def unit_of_name(name):
    for unit, pattern in NAMED_UNITS:
        if re.search(pattern, name):
            return unit
    return None


def tile_units(rows, module, library, clock_ports):
    """Dynamic power of each unit of the tile in W, as registers and logic, with leakage apart."""
    cells, drivers, sinks, pins_of = connections(module, library)
    listed = set(row['instance'] for row in rows)
    unlisted = sorted(name for name in cells if name not in listed)
    if unlisted:
        raise InputError('%d netlist cells have no power, such as %s' % (len(unlisted), unlisted[0]))
    network = clock_network(cells, sinks, pins_of, library, clock_ports)

    def is_state(name):
        cell = library[cells[name]]
        return cell.state is not None or cell.gating

    # Give every register and gate its unit
    fixed = {}
    for name in cells:
        cell = library[cells[name]]
        if spare_kind(name):
            fixed[name] = SPARE
        elif cell.gating:
            fixed[name] = GATES
        elif name in network:
            fixed[name] = TREE
        elif cell.state is not None:
            unit = unit_of_name(name)
            if unit is None:
                raise InputError('register %s (%s) belongs to no unit' % (name, cells[name]))
            fixed[name] = unit

    def endpoint_unit(name, pin):
        if name is None:
            unit = unit_of_name(pin)
            if unit is None:
                raise InputError('output %s belongs to no unit' % pin)
            return unit
        if pin in SCAN_PINS:
            return SCAN
        if pin in SCAN_ENABLE_PINS:
            return SCAN_ENABLE
        if library[cells[name]].gating:
            return GATES if pin in GATE_ENABLE_PINS else TREE
        if pin in library[cells[name]].clocks:
            return TREE
        return fixed[name]

    # Walk forward from each logic cell to the register pins and outputs
    # that it reaches, which is the union of the cones that hold it
    reached = {}

    def reach(name):
        if name in reached:
            return reached[name]
        reached[name] = frozenset()
        found = set()
        cell = library[cells[name]]
        for output, bits in pins_of[name].items():
            if cell.pins.get(output) != 'output':
                continue
            for bit in bits:
                for sink, pin in sinks.get(bit, []):
                    if sink is None or is_state(sink) or sink in network:
                        found.add((sink, pin))
                    else:
                        found |= reach(sink)
        reached[name] = frozenset(found)
        return reached[name]

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20 * len(cells) + 1000))
    units = collections.OrderedDict((unit, [0.0, 0.0, 0]) for unit in UNITS)
    shared = collections.OrderedDict((unit, 0.0) for unit in UNITS)
    shared_cells = 0
    unloaded = []
    for row in rows:
        name = row['instance']
        dynamic = row['internal_w'] + row['switching_w']
        units[LEAKAGE][1] += row['leakage_w']

        # Fill, decap and tap cells are not in the netlist and draw no dynamic power
        if name not in cells:
            if not physical(row, library):
                raise InputError('%s (%s) is not in the netlist' % (name, row['cell']))
            units[FILL][2] += 1
            continue
        if row['cell'] != cells[name]:
            raise InputError('%s is %s in the power table and %s in the netlist' % (name, row['cell'], cells[name]))
        if name in fixed:
            unit = fixed[name]
            units[unit][0 if is_state(name) else 1] += dynamic
            units[unit][2] += 1
            continue

        # Split a logic cell over the units of the endpoints that it reaches.
        # A cell that drives nothing, which repair can leave, takes the
        # endpoints of the cells that drive it.
        endpoints = reach(name)
        if not endpoints:
            unloaded.append(name)
            for bits in pins_of[name].values():
                for bit in bits:
                    driver = drivers.get(bit, (None, None))[0]
                    if driver is not None and driver != name and not is_state(driver) and driver not in network:
                        endpoints = endpoints | reach(driver)
                    elif driver is not None and driver != name:
                        endpoints = endpoints | {(driver, 'D')}
        votes = collections.Counter(endpoint_unit(sink, pin) for sink, pin in endpoints)
        if not votes:
            raise InputError('logic cell %s (%s) reaches no register or output' % (name, row['cell']))
        count = sum(votes.values())
        if len(votes) > 1:
            shared_cells += 1
        for unit, share in votes.items():
            units[unit][1] += dynamic * share / count
            if len(votes) > 1:
                shared[unit] += dynamic * share / count
        units[max(votes, key=lambda unit: (votes[unit], unit))][2] += 1
    return units, shared, shared_cells, unloaded


def register_loads(rows, library, activity, frequency):
    """Loads and changes of each group of flops, from the activity at their pins. Spare flops are left out,
    since their data pins are tied."""
    groups = collections.OrderedDict()
    for row in rows:
        cell = library.get(row['cell'])
        if cell is None or cell.state != 'ff' or spare_kind(row['instance']):
            continue
        name = row['instance']
        outputs = [pin for pin, direction in cell.pins.items() if direction == 'output']
        clocks = sorted(cell.clocks)
        if len(outputs) != 1 or len(clocks) != 1:
            raise InputError('%s (%s) has no single clock and output' % (name, row['cell']))
        for pin in clocks + outputs:
            if '%s.%s' % (name, pin) not in activity:
                raise InputError('the workload gives no activity on %s.%s' % (name, pin))
        group = re.sub(r'\[\d+\]', '[]', name.split('$')[0])
        entry = groups.setdefault(group, [0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += row['internal_w'] + row['switching_w']
        entry[2] += activity['%s.%s' % (name, clocks[0])][0] / 2 / frequency
        entry[3] += activity['%s.%s' % (name, outputs[0])][0] / frequency
    return groups


def macro_parts(rows, module, library, clock_ports, tile_cell, stated):
    """Power of the tiles, SRAMs, clock tree and logic of the macro in W, with instance counts."""
    cells, drivers, sinks, pins_of = connections(module, library)
    network = clock_network(cells, sinks, pins_of, library, clock_ports)
    parts = collections.OrderedDict((part, [0.0, 0]) for part in PARTS)
    srams = collections.OrderedDict()
    revision = [0.0, 0]
    for row in rows:
        name, cell = row['instance'], row['cell']
        if name not in cells:
            if not physical(row, library):
                raise InputError('%s (%s) is not in the netlist' % (name, cell))
            part = 'fill, decap and taps'
        elif cells[name] != cell:
            raise InputError('%s is %s in the power table and %s in the netlist' % (name, cell, cells[name]))
        elif cell == tile_cell:
            part = 'tiles'
        elif spare_kind(name):
            part = 'spare cells'
        elif cell in stated:
            part = 'SRAMs'
            srams[name] = row
        elif name in network or library[cell].gating:
            part = 'clock tree'
        else:
            part = 'logic'
        parts[part][0] += row['total_w'] + (stated[cell] / 1e3 if part == 'SRAMs' else 0.0)
        parts[part][1] += 1
        if revision_tie(name):
            revision[0] += row['total_w']
            revision[1] += 1
    if not parts['tiles'][1]:
        raise InputError('the macro holds no instance of %s' % tile_cell)
    return parts, srams, revision


def check_sum(level, watts, figures):
    """The rows must add to sign-off's own figure within 0.1%."""
    if abs(1e3 * watts - figures['power_mw']) > 1e-3 * figures['power_mw']:
        raise InputError('the %s rows add to %.4f mW, sign-off gives %.4f mW' % (level, 1e3 * watts, figures['power_mw']))


def main():
    parser = argparse.ArgumentParser(description="Adds up sign-off's per-instance power by part of the macro "
                                     'and by unit of the tile, with the SRAMs\' clock pins apart.')
    parser.add_argument('--macro', required=True, help="sign-off's output folder of the macro")
    parser.add_argument('--tile', required=True, help="sign-off's output folder of the tile")
    parser.add_argument('--tile-cell', default='vsma_tile')
    parser.add_argument('--clocks', nargs='+', default=['core_clk', 'axi_clk'], help='clock ports')
    parser.add_argument('--liberty', nargs='+', required=True,
                        help="typical cell libraries, the SRAMs' and the tile's typical model")
    parser.add_argument('--limits', required=True, help="the macro's limits, for the SRAMs' stated power")
    parser.add_argument('--gate', default='ICGx1_ASAP7_75t_L', help='the gate that an SRAM clock would take')
    parser.add_argument('--limit', type=float, help="the macro's own power target at the workload, mW")
    arguments = parser.parse_args()

    try:
        # Read both levels' tables, figures and netlists
        tables = {}
        for level, folder in (('tile', arguments.tile), ('macro', arguments.macro)):
            print('power_parts: reading %s' % folder)
            tables[level] = (read_table(os.path.join(folder, 'power', 'instances.tsv')),
                             read_report(os.path.join(folder, 'report.json')))
            path = os.path.join(folder, 'layout', 'final.v')
            require(path)
            tables[level] += (read_netlists([path]),)
        tile_rows, tile_figures, tile_modules = tables['tile']
        macro_rows, macro_figures, macro_modules = tables['macro']
        require(arguments.limits)
        with open(arguments.limits, 'rb') as limits:
            stated = tomllib.load(limits).get('power', {}).get('macro_mw', {})
        if not stated:
            raise InputError('%s has no [power.macro_mw] table' % arguments.limits)
        for path in arguments.liberty:
            require(path)
        library = read_liberty(arguments.liberty)
        for name in (arguments.tile_cell, arguments.gate):
            if name not in library:
                raise InputError('no Liberty view of %s' % name)

        # Check the tile's table against its sign-off total
        tile_watts = sum(row['total_w'] for row in tile_rows)
        check_sum('tile', tile_watts, tile_figures)

        # Add up the tile by unit
        if arguments.tile_cell not in tile_modules:
            raise InputError("the tile's netlist holds no module %s" % arguments.tile_cell)
        tile = tile_modules[arguments.tile_cell]
        print('power_parts: tracing the cones of %s' % arguments.tile_cell)
        units, shared, shared_cells, unloaded = tile_units(tile_rows, tile, library,
                                                           [port for port in arguments.clocks if port in tile.ports])

        # Count the loads of the tile's flops
        tile_activity = read_activity(os.path.join(arguments.tile, 'activity', 'activity.tcl'))
        frequency = clock_frequency(tile_activity, arguments.clocks[0])
        loads = register_loads(tile_rows, library, tile_activity, frequency)

        # Add up the macro by part
        top = [name for name in macro_modules if name != arguments.tile_cell]
        if len(top) != 1:
            raise InputError("the macro's netlist holds %d modules besides the tile" % len(top))
        print('power_parts: tracing the clock tree of %s' % top[0])
        parts, srams, revision = macro_parts(macro_rows, macro_modules[top[0]], library, arguments.clocks,
                                   arguments.tile_cell, stated)

        # Sign-off adds the SRAMs' stated power, and the tiles' own when the
        # tile has had a whole run, to its figure but not to the rows
        for row in macro_rows:
            if row['cell'] == arguments.tile_cell and row['total_w']:
                raise InputError('%s has %.4f mW in the macro\'s table, where the tile\'s own rows are counted' %
                                 (row['instance'], 1e3 * row['total_w']))
        tiles = parts['tiles'][1]
        rows_watts = sum(row['total_w'] for row in macro_rows)
        stated_watts = sum(stated[row['cell']] for row in srams.values()) / 1e3
        if abs(1e3 * (rows_watts + stated_watts) - macro_figures['power_mw']) < 1e-3 * macro_figures['power_mw']:
            signed = 'without the tiles'
        else:
            check_sum('macro', rows_watts + stated_watts + tiles * tile_watts, macro_figures)
            signed = 'with the tiles'
        parts['tiles'][0] = tiles * tile_watts
        macro_watts = sum(watts for watts, _ in parts.values())

        # Count the loads of the top's flops
        activity = read_activity(os.path.join(arguments.macro, 'activity', 'activity.tcl'))
        frequency = clock_frequency(activity, arguments.clocks[0])
        top_loads = register_loads(macro_rows, library, activity, frequency)

        # Read each SRAM's clock energy and enable
        cycles = macro_figures['workload_ns'] * frequency / 1e9
        energies = {}
        for path in arguments.liberty:
            cell = os.path.basename(path).rsplit('.', 1)[0]
            if cell in stated:
                energies[cell] = clock_pin_energy(path)
        memory = []
        for name, row in srams.items():
            if row['cell'] not in energies:
                raise InputError('no Liberty file of %s among the libraries' % row['cell'])
            clock, energy = energies[row['cell']]
            pins = ['%s.%s' % (name.replace('/', '.'), pin) for pin in (clock, 'ce_in')]
            for pin in pins:
                if pin not in activity:
                    raise InputError('the workload gives no activity on %s' % pin)
            clock_watts = energy * 1e-12 * activity[pins[0]][0] / 2
            memory.append((name, row, clock_watts, activity[pins[1]][1]))

        # Cost a gate at the internal power of the tile's least used one,
        # which is nearly all its clock pin's
        gates = [row for row in tile_rows if row['cell'] == arguments.gate]
        if not gates:
            raise InputError('the tile holds no %s' % arguments.gate)
        cheapest = min(gates, key=lambda row: row['internal_w'])
    except (InputError, NetlistError) as error:
        print('power_parts: FAIL: %s' % error)
        return 1

    # Print the macro by part
    print('power_parts: macro by part, %.1f ns of workload, %.0f cycles' % (macro_figures['workload_ns'], cycles))
    print('power_parts:   %-28s %9s %9s' % ('part', 'instances', 'mW'))
    for part, (watts, count) in parts.items():
        print('power_parts:   %-28s %9d %9.2f' % (part, count, 1e3 * watts))
    print('power_parts:   %-28s %9s %9.2f' % ('total', '', 1e3 * macro_watts))
    print('power_parts:   tiles are %d x %.3f mW from the tile\'s table, SRAMs add the stated %s mW each' %
          (tiles, 1e3 * tile_watts, ', '.join('%s %g' % item for item in stated.items())))
    print('power_parts:   sign-off gives the macro %.2f mW, %s' % (macro_figures['power_mw'], signed))
    print('power_parts:   spare cells: %d at the top, %.4f mW, and %d in each tile, %.4f mW without leakage; '
          '%d revision ties in the logic, %.4f mW' %
          (parts['spare cells'][1], 1e3 * parts['spare cells'][0], units[SPARE][2], 1e3 * sum(units[SPARE][:2]),
           revision[1], 1e3 * revision[0]))

    # Print the tile by unit
    print('power_parts: tile by unit, dynamic power with leakage apart')
    print('power_parts:   %-28s %9s %9s %9s %9s %6s' % ('unit', 'instances', 'registers', 'logic', 'mW', '%'))
    for unit, (registers, logic, count) in units.items():
        watts = registers + logic
        print('power_parts:   %-28s %9s %9.3f %9.3f %9.3f %6.1f' %
              (unit, count if unit != LEAKAGE else '', 1e3 * registers, 1e3 * logic, 1e3 * watts,
               100.0 * watts / tile_watts))
    print('power_parts:   %-28s %9d %9s %9s %9.3f' % ('total', len(tile_rows), '', '', 1e3 * tile_watts))
    print('power_parts:   %d logic cells (%.3f mW) feed more than one unit and are split by the register pins '
          'and outputs that they reach in each: %s' %
          (shared_cells, 1e3 * sum(shared.values()),
           ', '.join('%s %.3f' % (unit, 1e3 * watts) for unit, watts in shared.items() if watts)))

    if unloaded:
        print('power_parts:   logic cells that drive nothing, counted with their drivers: %s' % ', '.join(unloaded))

    # Print the flops' loads, every group of the tile and the largest of the top
    for level, groups, shown in (('tile', loads, len(loads)), ('macro', top_loads, TOP_GROUPS)):
        print('power_parts: %s flops by group, loads a cycle and the share of loads that change the bit' % level)
        print('power_parts:   %-52s %6s %9s %7s %7s' % ('group', 'flops', 'mW', 'loads', 'change'))
        ranked = sorted(groups.items(), key=lambda item: -item[1][1])
        for group, (count, watts, loaded, changed) in ranked[:shown]:
            print('power_parts:   %-52s %6d %9.4f %7.3f %6.1f%%' %
                  (group, count, 1e3 * watts, loaded / count, 100.0 * changed / loaded if loaded else 0.0))
        if ranked[shown:]:
            print('power_parts:   %d more groups, %d flops, %.4f mW' %
                  (len(ranked) - shown, sum(entry[0] for _, entry in ranked[shown:]),
                   1e3 * sum(entry[1] for _, entry in ranked[shown:])))

    # Print the SRAMs' clock pins, enables and what gating would save
    gate_watts = cheapest['internal_w']
    print('power_parts: SRAMs, clock pin at %s pJ a cycle, %.1f ns of workload' %
          (', '.join('%s %.3f' % (cell, energy) for cell, (_, energy) in energies.items()),
           macro_figures['workload_ns']))
    print('power_parts:   %-38s %-16s %8s %8s %8s %9s %8s %8s' %
          ('instance', 'cell', 'Liberty', 'stated', 'clock', 'enabled', 'cycles', 'saved'))
    saved_total = 0.0
    clock_total = 0.0
    for name, row, clock_watts, enabled in memory:
        saved = clock_watts * (1.0 - enabled) - gate_watts
        saved_total += saved
        clock_total += clock_watts
        print('power_parts:   %-38s %-16s %8.3f %8.3f %8.3f %8.1f%% %8.0f %8.3f' %
              (name, row['cell'], 1e3 * row['total_w'], stated[row['cell']], 1e3 * clock_watts, 100.0 * enabled,
               enabled * cycles, 1e3 * saved))
    sram_watts = parts['SRAMs'][0]
    print('power_parts:   clock pins %.2f of %.2f mW (%.1f%%), %.1f%% of what the Liberty views give' %
          (1e3 * clock_total, 1e3 * sram_watts, 100.0 * clock_total / sram_watts,
           100.0 * clock_total / (sram_watts - stated_watts)))
    print('power_parts:   gating each SRAM clock by its enable saves %.2f mW, counting %.4f mW for each gate '
          '(%s in the tile)' % (1e3 * saved_total, 1e3 * gate_watts, cheapest['instance']))

    # The units must add up to the tile
    added = sum(registers + logic for registers, logic, _ in units.values())
    if abs(added - tile_watts) > 1e-6 * tile_watts:
        print('power_parts: FAIL: the units add to %.6f mW, the tile to %.6f mW' % (1e3 * added, 1e3 * tile_watts))
        return 1

    # The macro against its target
    if arguments.limit is not None and 1e3 * macro_watts > arguments.limit:
        print('power_parts: FAIL: macro %.2f mW over the %g mW target' % (1e3 * macro_watts, arguments.limit))
        return 1
    target = ' within the %g mW target' % arguments.limit if arguments.limit is not None else ''
    print('power_parts: PASS: macro %.2f mW%s, tile %.3f mW' % (1e3 * macro_watts, target, 1e3 * tile_watts))
    return 0


if __name__ == '__main__':
    sys.exit(main())
