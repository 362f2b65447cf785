#!/usr/bin/env python3
# Timing model against the routed layout

import argparse
import bisect
import os
import re
import sys

TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    return TOKEN.findall(text)


def parse(words, start=0):
    """Liberty groups as (name, arguments, attributes, children), from a token list."""
    attributes = {}
    children = []
    position = start
    while position < len(words) and words[position] != '}':
        name = words[position]
        if words[position + 1] == ':':
            end = words.index(';', position)
            attributes[name] = ' '.join(word.strip('"') for word in words[position + 2:end])
            position = end + 1
            continue
        if words[position + 1] != '(':
            position += 1
            continue
        end = words.index(')', position)
        arguments = [word.strip('"') for word in words[position + 2:end] if word != ',']
        position = end + 1
        if position < len(words) and words[position] == '{':
            group_attributes, group_children, position = parse(words, position + 1)
            children.append((name, arguments, group_attributes, group_children))
            position += 1
        else:
            attributes.setdefault(name, []).append(arguments)
            if position < len(words) and words[position] == ';':
                position += 1
    return attributes, children, position


def numbers(text):
    return [float(value) for value in re.split(r'[,\s]+', text.strip()) if value]


def interpolate(axis, value):
    """Index and weight of a value on a table axis, held to the axis's ends."""
    if len(axis) == 1 or value <= axis[0]:
        return 0, 0.0
    if value >= axis[-1]:
        return len(axis) - 2, 1.0
    index = bisect.bisect_right(axis, value) - 1
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


class Table:
    def __init__(self, group, templates):
        name, arguments, attributes, _ = group
        template = templates.get(arguments[0] if arguments else 'scalar', {})
        self.variables = [template.get('variable_1'), template.get('variable_2')]
        self.axes = []
        for number in (1, 2):
            key = 'index_%d' % number
            source = attributes.get(key) or template.get(key)
            if source:
                self.axes.append(numbers(source[0][0]))
        self.rows = [numbers(row) for row in attributes.get('values', [[]])[0]]

    def value(self, conditions):
        points = [conditions.get(variable, 0.0) for variable in self.variables[:len(self.axes)]]
        if not self.axes:
            return self.rows[0][0]
        row, row_weight = interpolate(self.axes[0], points[0])
        if len(self.axes) == 1:
            line = self.rows[0] if len(self.rows) == 1 else [row[0] for row in self.rows]
            if len(line) == 1:
                return line[0]
            return line[row] + row_weight * (line[row + 1] - line[row])
        column, column_weight = interpolate(self.axes[1], points[1])

        def at(i, j):
            return self.rows[min(i, len(self.rows) - 1)][min(j, len(self.rows[0]) - 1)]
        low = at(row, column) + column_weight * (at(row, column + 1) - at(row, column))
        high = at(row + 1, column) + column_weight * (at(row + 1, column + 1) - at(row + 1, column))
        return low + row_weight * (high - low)


def read_model(path, cell_name):
    with open(path) as library_file:
        attributes, children, _ = parse(tokens(library_file.read()))
    library = children[0]
    templates = {'scalar': {}}
    cell = None
    for name, arguments, group_attributes, group_children in library[3]:
        if name == 'lu_table_template':
            templates[arguments[0]] = dict(group_attributes)
            for key in ('index_1', 'index_2'):
                if key in group_attributes:
                    templates[arguments[0]][key] = group_attributes[key]
        elif name == 'cell' and arguments[0] == cell_name:
            cell = group_children
    if cell is None:
        raise SystemExit('model_check: %s has no cell %s' % (path, cell_name))
    pins = []
    for group in cell:
        if group[0] == 'pin':
            pins.append(group)
        elif group[0] == 'bus':
            pins += [child for child in group[3] if child[0] == 'pin']
    arcs = []
    for name, arguments, pin_attributes, pin_children in pins:
        # An output's own capacitance is that of the level's wire to its pin.
        # A timing tool adds it to the load on the port, and the model's load
        # axis starts there.
        capacitance = float(pin_attributes.get('capacitance', '0') or 0)
        if pin_attributes.get('direction') != 'output':
            capacitance = 0.0
        for group in pin_children:
            if group[0] != 'timing':
                continue
            tables = {child[0]: Table(child, templates) for child in group[3]}
            arcs.append({'pin': arguments[0], 'related': group[2].get('related_pin', ''),
                         'type': group[2].get('timing_type', ''), 'early': 'sdf_cond' in group[2],
                         'tables': tables, 'capacitance': capacitance})
    return arcs


def model_value(arcs, kind, port, related, conditions, derates):
    """The model's figure of one kind for a port and its clock or input, with
    the edge it is launched on, or None. Delays take the derates that the
    level above times them with; constraints stand as they are."""
    def values(types, tables, early=None, pin=port):
        found = []
        for arc in arcs:
            if arc['type'] not in types or arc['pin'] != pin or (early is not None and arc['early'] != early):
                continue
            if not kind.startswith('latency') and arc['related'] != related:
                continue
            # The load on an output is the port's load and the pin's own
            # capacitance together, as a timing tool sums them
            arc_conditions = dict(conditions)
            arc_conditions['total_output_net_capacitance'] = \
                conditions.get('total_output_net_capacitance', 0.0) + arc['capacitance']
            found += [(arc['tables'][table].value(arc_conditions), arc['type']) for table in tables
                      if table in arc['tables']]
        return found

    def pick(found, choose, factor):
        if not found:
            return None
        value, kind_of_arc = choose(found)
        return value * factor, 'fall' if kind_of_arc == 'falling_edge' else 'rise'

    late, early = derates
    edges = {'rising_edge', 'falling_edge'}
    if kind == 'setup':
        return pick(values({'setup_rising'}, ('rise_constraint', 'fall_constraint')), max, 1.0)
    if kind == 'hold':
        return pick(values({'hold_rising'}, ('rise_constraint', 'fall_constraint')), max, 1.0)
    if kind == 'clock_to_output_max':
        return pick(values(edges, ('cell_rise', 'cell_fall'), early=False), max, late)
    if kind == 'clock_to_output_min':
        return pick(values(edges, ('cell_rise', 'cell_fall'), early=True) or
                    values(edges, ('cell_rise', 'cell_fall')), min, early)
    if kind == 'combinational_max':
        return pick(values({'combinational'}, ('cell_rise', 'cell_fall'), early=False), max, late)
    if kind == 'combinational_min':
        return pick(values({'combinational'}, ('cell_rise', 'cell_fall'), early=True) or
                    values({'combinational'}, ('cell_rise', 'cell_fall')), min, early)
    if kind == 'latency_max':
        return pick(values({'max_clock_tree_path'}, ('cell_rise',), pin=related), max, late)
    if kind == 'latency_min':
        return pick(values({'min_clock_tree_path'}, ('cell_rise',), pin=related), min, early)
    raise SystemExit('model_check: unknown kind %s' % kind)


def main():
    parser = argparse.ArgumentParser(description='Compares a timing model with the port timing of its layout.')
    parser.add_argument('--model', required=True, help='Liberty view of the level at one corner')
    parser.add_argument('--cell', required=True)
    parser.add_argument('--timing', required=True, help="the layout's port timing, from scripts/port_timing.tcl")
    parser.add_argument('--load', type=float, default=10.0, help='output load in fF, as the SDC sets it')
    parser.add_argument('--limit', type=float, default=10.0, help='largest difference in ps')
    parser.add_argument('--corner', help="the corner's name in the report, by default from the timing file")
    parser.add_argument('--derates', type=float, nargs=2, default=[1.05, 0.95], metavar=('LATE', 'EARLY'),
                        help="the level above's derates on the model's delays, as the level's own SDC sets them")
    arguments = parser.parse_args()

    print('model_check: reading %s' % arguments.model)
    arcs = read_model(arguments.model, arguments.cell)
    conditions = {'total_output_net_capacitance': arguments.load}
    print('model_check: %d timing groups in %s, compared at ideal slew and %g fF on each output beside the '
          "pin's own capacitance, delays derated by %g and %g" %
          (len(arcs), arguments.cell, arguments.load, *arguments.derates))

    # Compare each figure of the layout with the model's
    checked = 0
    worst = (0.0, '', 0.0, 0.0)
    failures = []
    corner = arguments.corner
    with open(arguments.timing) as timing:
        for line in timing:
            header = re.match(r'#\s*\S+ at (\S+):', line)
            if header and not corner:
                corner = header.group(1)
            if line.startswith('#') or not line.strip():
                continue
            kind, port, related, layout, period = line.split()
            layout = float(layout)
            if port == '-':
                label = '%s of %s' % (kind, related)
            elif kind.startswith(('setup', 'hold')):
                label = '%s of %s to %s' % (kind, port, related)
            else:
                label = '%s of %s from %s' % (kind, port, related)
            found = model_value(arcs, kind, port, related, conditions, arguments.derates)
            if found is None:
                failures.append('%s: the model has no arc, the layout %.1f ps' % (label, layout))
                continue
            model, edge = found
            if edge == 'fall':
                layout -= float(period) / 2
            difference = model - layout
            checked += 1
            if abs(difference) > abs(worst[0]) or not worst[1]:
                worst = (difference, label, model, layout)
            if abs(difference) > arguments.limit:
                failures.append('%s: model %.1f ps, layout %.1f ps, %+.1f ps' % (label, model, layout, difference))

    if not corner:
        corner = re.sub(r'^.*_', '', os.path.splitext(os.path.basename(arguments.model))[0])
    if worst[1]:
        print('model_check: %s: worst difference %+.1f ps, %s (model %.1f ps, layout %.1f ps), over %d figures, '
              'limit %g ps' % (corner, worst[0], worst[1], worst[2], worst[3], checked, arguments.limit))
    else:
        print('model_check: %s: no figure compared' % corner)
    for failure in failures[:20]:
        print('model_check:   %s' % failure)
    if failures or not checked:
        print('model_check: FAIL: %d of %d figures differ by more than %g ps or have no arc' %
              (len(failures), checked + sum(1 for f in failures if 'no arc' in f), arguments.limit))
        return 1
    print('model_check: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
