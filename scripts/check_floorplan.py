#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import sys

# Targets of the specification for each level
TARGETS = {
    'vsma_tile': {
        'utilization': 0.62,
        'utilization_tolerance': 0.005,
        'pin_edge': 'south',
        'pin_layers': {'M3', 'M5'},
        'clock_pin': 'core_clk',
        'clock_offset_um': 1.0,
        'top_layer': 'M6',
        'macros': {},
        'blockages': 0,
        'tile_channel_max_um': 10.0,
        'macro_aspect': 1.2,
        'band_tolerance_um': 5.0,
        'slvt_share_max': 0.25,
        'scan_enable': 'scan_en',
    },
}
PLAIN_FLOP = re.compile(r'^(DFF|DHL|DLL)')
SCAN_FLOP = re.compile(r'^SDFH')
BUFFER = re.compile(r'^BUF')
SLVT = re.compile(r'_SL$')


def read_lefs(paths):
    """Cell sizes and classes, site sizes, and the routing layers in order."""
    cells = {}
    sites = {}
    layers = []
    for path in paths:
        cell = None
        layer = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'SITE' and cell is None and len(words) == 2:
                    site = words[1]
                elif site is not None and words[0] == 'SIZE':
                    sites[site] = (float(words[1]), float(words[3]))
                elif site is not None and words[0] == 'END':
                    site = None
                elif words[0] == 'MACRO':
                    cell = {'name': words[1], 'class': '', 'size': (0.0, 0.0)}
                    cells[words[1]] = cell
                elif words[0] == 'LAYER' and cell is None and len(words) == 2:
                    layer = {'name': words[1], 'routing': False, 'direction': ''}
                elif words[0] == 'TYPE' and layer is not None and not layer['routing']:
                    if words[1] == 'ROUTING':
                        layer['routing'] = True
                        layers.append(layer)
                elif words[0] == 'DIRECTION' and layer is not None:
                    layer['direction'] = words[1]
                elif words[0] == 'END' and layer is not None and len(words) > 1 and words[1] == layer['name']:
                    layer = None
                elif cell is not None and words[0] == 'CLASS':
                    cell['class'] = ' '.join(words[1:]).rstrip(' ;')
                elif cell is not None and words[0] == 'SIZE':
                    cell['size'] = (float(words[1]), float(words[3]))
                elif cell is not None and words[0] == 'END' and len(words) > 1 and words[1] == cell['name']:
                    cell = None
    return cells, sites, layers


def def_name(name):
    return name.replace('\\', '')


def read_def(path):
    """Outline, rows, components, pins, nets and the layers of wires."""
    design = {'components': {}, 'pins': {}, 'nets': {}, 'wire_layers': set(), 'blockages': 0,
              'rows': [], 'die': []}
    section = None
    statement = ''
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == 'UNITS':
                    design['dbu'] = float(words[3])
                elif words[0] == 'DIEAREA':
                    design['die'] = [(float(x), float(y)) for x, y in re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)]
                elif words[0] == 'ROW':
                    design['rows'].append((words[2], float(words[3]), float(words[4]), int(words[7]), int(words[9]),
                                           float(words[11])))
                elif words[0] in ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS', 'BLOCKAGES'):
                    section = words[0]
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += ' ' + line.strip()
            if not statement.rstrip().endswith(';'):
                continue
            read_statement(design, section, statement)
            statement = ''
    return design


def read_statement(design, section, statement):
    words = statement.split()
    if section == 'COMPONENTS':
        place = re.search(r'\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', statement)
        design['components'][def_name(words[1])] = {
            'master': words[2],
            'placed': place is not None,
            'location': (float(place.group(2)), float(place.group(3))) if place else None,
            'orient': place.group(4) if place else None,
        }
    elif section == 'PINS':
        use = re.search(r'\+ USE (\S+)', statement)
        layer = re.search(r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', statement)
        place = re.search(r'\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)', statement)
        pin = {'use': use.group(1) if use else 'SIGNAL', 'layer': None, 'box': None}
        if layer and place:
            x, y = float(place.group(2)), float(place.group(3))
            pin['layer'] = layer.group(1)
            pin['box'] = (x + float(layer.group(2)), y + float(layer.group(3)),
                          x + float(layer.group(4)), y + float(layer.group(5)))
        design['pins'][def_name(words[1])] = pin
    elif section == 'NETS':
        pins = re.findall(r'\( (\S+) (\S+) \)', statement)
        design['nets'][def_name(words[1])] = [(def_name(inst), pin) for inst, pin in pins]
        design['wire_layers'].update(re.findall(r'(?:ROUTED|NEW) (\S+)', statement))
    elif section == 'SPECIALNETS':
        design['wire_layers'].update(re.findall(r'(?:ROUTED|NEW) (\S+)', statement))
    elif section == 'BLOCKAGES':
        design['blockages'] += 1


def read_instances(path):
    """Instance names and cells of a gate netlist."""
    instances = {}
    pattern = re.compile(r'^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')
    with open(path) as netlist:
        for line in netlist:
            found = pattern.match(line)
            if found and found.group(1) not in ('module', 'input', 'output', 'wire', 'inout', 'assign'):
                instances[found.group(2).lstrip('\\')] = found.group(1)
    return instances


class Report:
    def __init__(self):
        self.failures = 0

    def judge(self, name, passed, detail):
        print('%s  %-12s %s' % ('PASS' if passed else 'FAIL', name, detail))
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description='Holds a placed level and its settings to the floorplan and scan targets.')
    parser.add_argument('--level', required=True, choices=sorted(TARGETS))
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    arguments = parser.parse_args()
    target = TARGETS[arguments.level]
    report = Report()

    print('check_floorplan: reading %s and %s' % (arguments.layout, arguments.netlist))
    cells, sites, layers = read_lefs(arguments.lef)
    design = read_def(arguments.layout)
    instances = read_instances(arguments.netlist)
    dbu = design['dbu']
    layer_order = [layer['name'] for layer in layers]
    direction = {layer['name']: layer['direction'] for layer in layers}
    settings = os.environ

    # Settings of the flow
    top_layer = settings.get('MAX_ROUTING_LAYER', '')
    report.judge('layers', top_layer == target['top_layer'] and settings.get('MIN_ROUTING_LAYER') in layer_order,
                 'routing layers %s to %s, target up to %s' % (settings.get('MIN_ROUTING_LAYER'), top_layer,
                                                              target['top_layer']))
    pin_layers = set(settings.get('PIN_LAYERS', '').split())
    report.judge('pin_layers', pin_layers and pin_layers <= target['pin_layers'] and
                 all(direction.get(layer) == 'VERTICAL' for layer in pin_layers),
                 'pins on %s, target vertical layers of %s' % (' '.join(sorted(pin_layers)),
                                                               ' '.join(sorted(target['pin_layers']))))
    utilization_setting = float(settings.get('CORE_UTILIZATION', 0))
    report.judge('util_set', abs(utilization_setting - target['utilization']) < 1e-9,
                 'CORE_UTILIZATION %g, target %g' % (utilization_setting, target['utilization']))
    channel = float(settings.get('TILE_CHANNEL', 0))
    report.judge('channel', 0 < channel <= target['tile_channel_max_um'],
                 'channels of %g um between tiles, at most %g' % (channel, target['tile_channel_max_um']))
    aspect = float(settings.get('MACRO_ASPECT', 0))
    report.judge('aspect', abs(aspect - target['macro_aspect']) < 1e-9,
                 'macro height %g times its width, target %g' % (aspect, target['macro_aspect']))

    # Outline
    die = design['die']
    rectangle = len(die) == 2
    die = [(min(x for x, _ in die), min(y for _, y in die)), (max(x for x, _ in die), max(y for _, y in die))]
    width = (die[1][0] - die[0][0]) / dbu
    height = (die[1][1] - die[0][1]) / dbu
    report.judge('outline', rectangle, 'a rectangle of %.3f x %.3f um' % (width, height) if rectangle
                 else 'a polygon of %d points, not a rectangle' % len(design['die']))
    macro_width = 4 * width + 3 * channel
    band = aspect * macro_width - 2 * height
    wanted_band = float(settings.get('BAND_HEIGHT', 0))
    report.judge('band', abs(band - wanted_band) <= target['band_tolerance_um'],
                 'a macro of %.1f x %.1f um leaves a band of %.1f um, planned %g' %
                 (macro_width, aspect * macro_width, band, wanted_band))

    # Utilization of the synthesized logic after the scan swap
    core_area = sum(columns * rows * sites[site][0] * sites[site][1]
                    for site, _, _, columns, rows, _ in design['rows'] if site in sites)
    logic_area = 0.0
    missing = set()
    for name, master in instances.items():
        master = re.sub(r'^DFFHQN', 'SDFH', master)
        if master not in cells:
            missing.add(master)
            continue
        size = cells[master]['size']
        logic_area += size[0] * size[1]
    utilization = logic_area / core_area if core_area else 0.0
    report.judge('utilization', not missing and abs(utilization - target['utilization']) <=
                 target['utilization_tolerance'],
                 '%.1f um2 of synthesized logic after the scan swap fills %.1f%% of %.1f um2, target %.0f%%' %
                 (logic_area, 100 * utilization, core_area, 100 * target['utilization']) +
                 (', cells without a LEF: %s' % ' '.join(sorted(missing)) if missing else ''))
    standard = [component for component in design['components'].values()
                if cells.get(component['master'], {}).get('class', '').startswith('CORE')
                and 'WELLTAP' not in cells[component['master']]['class']]
    placed_area = sum(cells[component['master']]['size'][0] * cells[component['master']]['size'][1]
                      for component in standard)
    print('      %-12s %.1f%% with the port and repair buffers of layout' % ('', 100 * placed_area / core_area))

    # Pins
    wrong_side = []
    wrong_layer = []
    for name, pin in design['pins'].items():
        if pin['use'] in ('POWER', 'GROUND'):
            continue
        if pin['box'] is None:
            wrong_side.append(name)
            continue
        if target['pin_edge'] == 'south' and pin['box'][1] != die[0][1]:
            wrong_side.append(name)
        if pin['layer'] not in target['pin_layers']:
            wrong_layer.append(name)
    signal_pins = sum(1 for pin in design['pins'].values() if pin['use'] not in ('POWER', 'GROUND'))
    report.judge('pin_side', not wrong_side, '%d of %d signal pins on the %s edge%s' %
                 (signal_pins - len(wrong_side), signal_pins, target['pin_edge'],
                  ', not: ' + ' '.join(sorted(wrong_side)[:5]) if wrong_side else ''))
    report.judge('pin_layer', not wrong_layer, '%d of %d signal pins on %s%s' %
                 (signal_pins - len(wrong_layer), signal_pins, ' or '.join(sorted(target['pin_layers'])),
                  ', not: ' + ' '.join(sorted(wrong_layer)[:5]) if wrong_layer else ''))
    clock = design['pins'].get(target['clock_pin'])
    if clock and clock['box']:
        offset = ((clock['box'][0] + clock['box'][2]) / 2 - (die[0][0] + die[1][0]) / 2) / dbu
        report.judge('clock_pin', abs(offset) <= target['clock_offset_um'],
                     '%s %.3f um from the centre of its edge' % (target['clock_pin'], offset))
    else:
        report.judge('clock_pin', False, '%s is not placed' % target['clock_pin'])

    # Layers of pins and wires
    used = design['wire_layers'] | {pin['layer'] for pin in design['pins'].values() if pin['layer']}
    used = {layer for layer in used if layer in layer_order}
    highest = max(used, key=layer_order.index) if used else ''
    report.judge('top_layer', not used or layer_order.index(highest) <= layer_order.index(target['top_layer']),
                 'pins and wires up to %s, target up to %s' % (highest, target['top_layer']))

    # Macros and keep-outs
    macros = {name: component for name, component in design['components'].items()
              if cells.get(component['master'], {}).get('class', '').startswith('BLOCK')}
    wrong_orient = [name for name, component in macros.items()
                    if component['orient'] != target['macros'].get(component['master'], component['orient'])]
    report.judge('macros', set(component['master'] for component in macros.values()) <= set(target['macros'])
                 and not wrong_orient,
                 '%d macros%s' % (len(macros), ', wrongly turned: ' + ' '.join(wrong_orient) if wrong_orient else ''))
    report.judge('keepouts', design['blockages'] == target['blockages'],
                 '%d placement or routing blockages, target %d' % (design['blockages'], target['blockages']))

    # Threshold flavours
    slvt = sum(1 for component in standard if SLVT.search(component['master']))
    share = slvt / len(standard) if standard else 0.0
    report.judge('slvt', share <= target['slvt_share_max'],
                 '%d of %d cells SLVT (%.1f%%), at most %.0f%%' %
                 (slvt, len(standard), 100 * share, 100 * target['slvt_share_max']))

    # Scan flops
    plain = sorted(name for name, component in design['components'].items() if PLAIN_FLOP.match(component['master']))
    scan = {name for name, component in design['components'].items() if SCAN_FLOP.match(component['master'])}
    flops = {name for name, master in instances.items() if PLAIN_FLOP.match(master) or SCAN_FLOP.match(master)}
    report.judge('scan_swap', not plain and flops <= scan,
                 '%d scan flops for %d flops of the netlist, %d plain flops%s' %
                 (len(scan), len(flops), len(plain), ': ' + ' '.join(plain[:5]) if plain else ''))

    # Scan enables on the scan_en tree, through its buffers
    driven = {}
    for net, connections in design['nets'].items():
        for inst, pin in connections:
            driven.setdefault((inst, pin), net)
    tree = set()
    frontier = [net for net, connections in design['nets'].items() if ('PIN', target['scan_enable']) in connections]
    while frontier:
        net = frontier.pop()
        tree.add(net)
        for inst, pin in design['nets'][net]:
            component = design['components'].get(inst)
            if component and BUFFER.match(component['master']) and pin == 'A':
                output = driven.get((inst, 'Y'))
                if output and output not in tree:
                    frontier.append(output)
    loose = sorted(name for name in scan if driven.get((name, 'SE')) not in tree)
    report.judge('scan_enable', bool(tree) and not loose,
                 '%d of %d scan enables on the %s tree%s' %
                 (len(scan) - len(loose), len(scan), target['scan_enable'],
                  ', not: ' + ' '.join(loose[:5]) if loose else ''))

    if report.failures:
        print('check_floorplan: %d checks failed' % report.failures)
        return 1
    print('check_floorplan: all checks passed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
