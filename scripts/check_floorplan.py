#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import spare_kind  # noqa: E402

# Targets of the specification for each level
TARGETS = {
    'vsma_tile': {
        'utilization': 0.62,
        'utilization_tolerance': 0.005,
        'pin_sides': {'*': 'south'},
        'pin_layers': {'*': {'M3', 'M5'}},
        'clock_pin': 'core_clk',
        'clock_edge': 'south',
        'clock_offset_um': 1.0,
        'top_layer': 'M6',
        'macros': {},
        'blockages': 0,
        'tile_channel_max_um': 10.0,
        'macro_aspect': 1.2,
        'slvt_share_max': 0.25,
        'scan_enable': 'scan_en',
    },
    'vsma': {
        'pin_sides': {'ld_in_': 'west', 'ld_out_': 'east', 'res_': 'north', 'chs_credit': 'north', '*': 'south'},
        'pin_layers': {'ld_in_': {'M4'}, 'ld_out_': {'M4'}, '*': {'M7'}},
        'clock_pin': 'core_clk',
        'clock_edge': 'south',
        'clock_offset_um': 1.0,
        'top_layer': 'M7',
        'top_supply_layer': 'M9',
        'macros': {'fakeram_256x128': {'FN', 'N'}, 'fakeram7_256x32': {'FN', 'N'}},
        'tiles': {'vsma_tile': {'upper': 'N', 'lower': 'FS'}},
        'activation_macros': 4,
        'activation_distance_um': 32.0,
        'halo_um': 1.0,
        'tile_channel_max_um': 10.0,
        'macro_aspect': 1.2,
        'aspect_tolerance': 0.005,
        'slvt_share_max': 0.25,
        'scan_enable': 'scan_en',
    },
}
PLAIN_FLOP = re.compile(r'^(DFF|DHL|DLL)')
SCAN_FLOP = re.compile(r'^SDFH')
BUFFER = re.compile(r'^BUF')
INVERTER = re.compile(r'^(CK)?INV')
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
    design = {'components': {}, 'pins': {}, 'nets': {}, 'wire_layers': set(), 'supply_layers': set(),
              'blockages': 0, 'rows': [], 'die': []}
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
        design['supply_layers'].update(re.findall(r'(?:ROUTED|NEW) (\S+)', statement))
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
    if arguments.level == 'vsma_tile':
        pin_layers = set(settings.get('PIN_LAYERS', '').split())
    else:
        pin_layers = {settings.get('LOAD_PIN_LAYER', ''), settings.get('EDGE_PIN_LAYER', '')}
    allowed_layers = set().union(*target['pin_layers'].values())
    report.judge('pin_layers', bool(pin_layers) and pin_layers <= allowed_layers,
                 'pins set on %s, target %s' % (' '.join(sorted(pin_layers)), ' '.join(sorted(allowed_layers))))
    if 'utilization' in target:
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
    if arguments.level == 'vsma_tile':
        # The macro takes the narrowest channel of whole tile steps that
        # lets the band's SRAM row fit, where the SRAMs' views are given
        step = float(settings.get('TILE_STEP', 0)) or 1.0
        edge = float(settings.get('EDGE_MARGIN', 0))
        macro_channel = step * math.ceil(channel / step - 1e-6)
        if 'fakeram_256x128' in cells and 'fakeram7_256x32' in cells:
            large = cells['fakeram_256x128']['size'][0]
            small = cells['fakeram7_256x32']['size'][0]
            logic = float(settings.get('LOGIC_COLUMN', 0))
            row = (2 * float(settings.get('PORT_COLUMN', 0)) + 3 * (2 * large + logic) + large + logic + small
                   + 3 * float(settings.get('PAIR_SPACE', 0)))
            macro_channel = step * math.ceil(max(channel, (row - 4 * width - 2 * edge) / 3) / step - 1e-6)
        macro_width = 4 * width + 3 * macro_channel + 2 * edge
        band = aspect * macro_width - 2 * height
        least_band = float(settings.get('BAND_HEIGHT', 0))
        report.judge('band', band >= least_band and macro_channel <= target['tile_channel_max_um'],
                     'a macro of %.1f x %.1f um with %.3f um channels leaves a band of %.1f um, at least %g, '
                     'channels at most %g' % (macro_width, aspect * macro_width, macro_channel, band, least_band,
                                              target['tile_channel_max_um']))
    else:
        measured = height / width if width else 0.0
        report.judge('aspect_die', abs(measured - target['macro_aspect']) <= target['aspect_tolerance'],
                     'height %.4f times the width, target %g within %g' %
                     (measured, target['macro_aspect'], target['aspect_tolerance']))

    # Utilization of the synthesized logic after the scan swap
    core_area = sum(columns * rows * sites[site][0] * sites[site][1]
                    for site, _, _, columns, rows, _ in design['rows'] if site in sites)
    standard = [component for component in design['components'].values()
                if cells.get(component['master'], {}).get('class', '').startswith('CORE')
                and 'WELLTAP' not in cells[component['master']]['class']]
    placed_area = sum(cells[component['master']]['size'][0] * cells[component['master']]['size'][1]
                      for component in standard)
    if 'utilization' in target:
        logic_area = 0.0
        missing = set()
        spare_area = 0.0
        for name, master in instances.items():
            if not spare_kind(name):
                master = re.sub(r'^DFFHQN', 'SDFH', master)
            if master not in cells:
                missing.add(master)
                continue
            size = cells[master]['size']
            if spare_kind(name):
                spare_area += size[0] * size[1]
            else:
                logic_area += size[0] * size[1]
        growth = float(settings.get('LAYOUT_GROWTH', 0))
        utilization = logic_area * growth / core_area if core_area else 0.0
        report.judge('utilization', not missing and abs(utilization - target['utilization']) <=
                     target['utilization_tolerance'],
                     '%.1f um2 of synthesized logic after the scan swap, grown by %g, fills %.1f%% of %.1f um2, '
                     'target %.0f%%' % (logic_area, growth, 100 * utilization, core_area, 100 * target['utilization']) +
                     (', cells without a LEF: %s' % ' '.join(sorted(missing)) if missing else '') +
                     (', beside %.1f um2 of spare cells' % spare_area if spare_area else ''))
    if core_area:
        print('      %-12s %.1f%% of the rows with the port and repair buffers of layout' %
              ('', 100 * placed_area / core_area))

    # Pins, by edge and layer
    def pin_rule(rules, name):
        for prefix, value in rules.items():
            if prefix != '*' and name.startswith(prefix):
                return value
        return rules['*']

    def edge_of(box):
        edges = []
        if box[0] == die[0][0]:
            edges.append('west')
        if box[2] == die[1][0]:
            edges.append('east')
        if box[1] == die[0][1]:
            edges.append('south')
        if box[3] == die[1][1]:
            edges.append('north')
        return edges

    wrong_side = []
    wrong_layer = []
    signal_pins = 0
    for name, pin in design['pins'].items():
        if pin['use'] in ('POWER', 'GROUND'):
            continue
        signal_pins += 1
        if pin['box'] is None:
            wrong_side.append(name)
            continue
        if pin_rule(target['pin_sides'], name) not in edge_of(pin['box']):
            wrong_side.append(name)
        if pin['layer'] not in pin_rule(target['pin_layers'], name):
            wrong_layer.append(name)
    report.judge('pin_side', not wrong_side, '%d of %d signal pins on their edges%s' %
                 (signal_pins - len(wrong_side), signal_pins,
                  ', not: ' + ' '.join(sorted(wrong_side)[:5]) if wrong_side else ''))
    report.judge('pin_layer', not wrong_layer, '%d of %d signal pins on their layers%s' %
                 (signal_pins - len(wrong_layer), signal_pins,
                  ', not: ' + ' '.join(sorted(wrong_layer)[:5]) if wrong_layer else ''))
    clock = design['pins'].get(target['clock_pin'])
    if clock and clock['box'] and target['clock_edge'] in edge_of(clock['box']):
        offset = ((clock['box'][0] + clock['box'][2]) / 2 - (die[0][0] + die[1][0]) / 2) / dbu
        report.judge('clock_pin', abs(offset) <= target['clock_offset_um'],
                     '%s %.3f um from the centre of the %s edge' % (target['clock_pin'], offset, target['clock_edge']))
    else:
        report.judge('clock_pin', False, '%s is not placed on the %s edge' % (target['clock_pin'], target['clock_edge']))

    # Layers of signal wires and pins, and of supplies
    used = design['wire_layers'] | {pin['layer'] for name, pin in design['pins'].items()
                                    if pin['layer'] and pin['use'] not in ('POWER', 'GROUND')}
    used = {layer for layer in used if layer in layer_order}
    highest = max(used, key=layer_order.index) if used else ''
    report.judge('top_layer', not used or layer_order.index(highest) <= layer_order.index(target['top_layer']),
                 'signal pins and wires up to %s, target up to %s' % (highest, target['top_layer']))
    supply_top = target.get('top_supply_layer', target['top_layer'])
    supplies = {layer for layer in design['supply_layers'] if layer in layer_order}
    highest = max(supplies, key=layer_order.index) if supplies else ''
    report.judge('supply_layer', bool(supplies) and layer_order.index(highest) <= layer_order.index(supply_top),
                 'supply wires up to %s, target up to %s' % (highest or 'none', supply_top))

    # Macros, their orientation and their keep-outs
    macros = {name: component for name, component in design['components'].items()
              if cells.get(component['master'], {}).get('class', '').startswith('BLOCK')}
    srams = {name: component for name, component in macros.items() if component['master'] in target['macros']}
    tiles = {name: component for name, component in macros.items() if component['master'] in target.get('tiles', {})}
    unknown = sorted(set(macros) - set(srams) - set(tiles))
    wrong_orient = [name for name, component in srams.items()
                    if component['orient'] not in target['macros'][component['master']]]
    report.judge('macros', not unknown and not wrong_orient and all(c['placed'] for c in macros.values()),
                 '%d SRAMs and %d tiles%s%s' % (len(srams), len(tiles),
                                                ', unexpected: ' + ' '.join(unknown) if unknown else '',
                                                ', wrongly turned: ' + ' '.join(wrong_orient) if wrong_orient else ''))
    if 'blockages' in target:
        report.judge('keepouts', design['blockages'] == target['blockages'],
                     '%d placement or routing blockages, target %d' % (design['blockages'], target['blockages']))
    if target.get('tiles'):
        def box(component):
            size = cells[component['master']]['size']
            x, y = component['location']
            if component['orient'] in ('E', 'W', 'FE', 'FW'):
                size = (size[1], size[0])
            return (x / dbu, y / dbu, x / dbu + size[0], y / dbu + size[1])

        # Tile rows: the upper row upright, the lower one mirrored, channels at most the limit
        rows = {}
        for name, component in tiles.items():
            rows.setdefault(component['location'][1], []).append((box(component), name, component['orient']))
        levels = sorted(rows)
        expected = target['tiles']['vsma_tile']
        turned = [name for level, row in rows.items() for _, name, orient in row
                  if orient != (expected['upper'] if level == levels[-1] else expected['lower'])]
        gaps = [right[0][0] - left[0][2] for row in rows.values()
                for left, right in zip(sorted(row), sorted(row)[1:])]
        report.judge('tile_rows', len(tiles) == 8 and len(levels) == 2 and not turned,
                     '%d tiles in %d rows%s' % (len(tiles), len(levels),
                                                ', wrongly turned: ' + ' '.join(sorted(turned)) if turned else ''))
        report.judge('tile_channel', bool(gaps) and max(gaps) <= target['tile_channel_max_um'] and min(gaps) >= 0,
                     'channels of %.3f to %.3f um, at most %g' % (min(gaps or [0]), max(gaps or [0]),
                                                                 target['tile_channel_max_um']))

        # Activation macro c beside tile column c
        far = []
        for column in range(target['activation_macros']):
            sram = next((c for n, c in srams.items() if n.endswith('u_act_mem_%d.u_macro' % column)
                         or n.endswith('u_act_mem_%d/u_macro' % column)), None)
            tile = tiles.get('u_tile_%d' % column)
            if sram is None or tile is None:
                far.append('column %d: macro or tile not found' % column)
                continue
            sram_box, tile_box = box(sram), box(tile)
            distance = abs((sram_box[0] + sram_box[2]) / 2 - (tile_box[0] + tile_box[2]) / 2)
            if distance > target['activation_distance_um']:
                far.append('column %d: %.1f um' % (column, distance))
        report.judge('act_columns', not far, 'activation macros within %g um of their tile columns%s' %
                     (target['activation_distance_um'], ': ' + '; '.join(far) if far else ''))

        # No standard cell inside a macro's keep-out
        halo = target['halo_um']
        zones = [box(component) for component in srams.values()]
        zones = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in zones]
        intruders = []
        standard_ids = {id(component) for component in standard}
        for name, component in design['components'].items():
            if id(component) not in standard_ids or not component['placed']:
                continue
            size = cells[component['master']]['size']
            x, y = component['location'][0] / dbu, component['location'][1] / dbu
            for zone in zones:
                if x < zone[2] and x + size[0] > zone[0] and y < zone[3] and y + size[1] > zone[1]:
                    intruders.append(name)
                    break
        report.judge('keepouts', not intruders, '%d standard cells inside the %g um SRAM keep-outs%s' %
                     (len(intruders), halo, ': ' + ' '.join(sorted(intruders)[:5]) if intruders else ''))

    # Threshold flavours of the function's cells, the spares apart
    spares = {name for name in design['components'] if spare_kind(name)}
    spare_ids = {id(design['components'][name]) for name in spares}
    function = [component for component in standard if id(component) not in spare_ids]
    slvt = sum(1 for component in function if SLVT.search(component['master']))
    share = slvt / len(function) if function else 0.0
    report.judge('slvt', share <= target['slvt_share_max'],
                 '%d of %d cells SLVT (%.1f%%), at most %.0f%%, beside %d spare cells' %
                 (slvt, len(function), 100 * share, 100 * target['slvt_share_max'], len(spares)))

    # Scan flops. Spare flops stay plain and off the chains.
    plain = sorted(name for name, component in design['components'].items()
                   if PLAIN_FLOP.match(component['master']) and name not in spares)
    spare_flops = sum(1 for name in spares if PLAIN_FLOP.match(design['components'][name]['master']))
    scan = {name for name, component in design['components'].items() if SCAN_FLOP.match(component['master'])}
    flops = {name for name, master in instances.items()
             if (PLAIN_FLOP.match(master) or SCAN_FLOP.match(master)) and not spare_kind(name)}
    report.judge('scan_swap', not plain and flops <= scan,
                 '%d scan flops for %d flops of the netlist, %d plain flops%s, beside %d spare flops' %
                 (len(scan), len(flops), len(plain), ': ' + ' '.join(plain[:5]) if plain else '', spare_flops))

    # Scan enables on the scan_en tree, through its buffers and through
    # inverters in pairs, since repair may rebuffer a net with two inverters
    driven = {}
    for net, connections in design['nets'].items():
        for inst, pin in connections:
            driven.setdefault((inst, pin), net)
    tree = {}
    frontier = [(net, 0) for net, connections in design['nets'].items()
                if ('PIN', target['scan_enable']) in connections]
    while frontier:
        net, inverted = frontier.pop()
        tree[net] = inverted
        for inst, pin in design['nets'][net]:
            component = design['components'].get(inst)
            if not component or pin != 'A':
                continue
            if BUFFER.match(component['master']):
                polarity = inverted
            elif INVERTER.match(component['master']):
                polarity = 1 - inverted
            else:
                continue
            output = driven.get((inst, 'Y'))
            if output and output not in tree:
                frontier.append((output, polarity))
    loose = sorted(name for name in scan if tree.get(driven.get((name, 'SE'))) != 0)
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
