#!/usr/bin/env python3
# usage: scripts/grt_congestion.py [--image FILE.png --draw NAME...] LAYOUT...
# LAYOUT is NAME=DEF,USAGE[,SEGMENTS], with USAGE a CSV of scripts/grt_usage.tcl
# and SEGMENTS its global routes. Prints the gcell edges over the router's
# adjusted capacity by region and layer, one column a layout, and for each
# layout with SEGMENTS the wires that cross the template macros' column and
# those on the edges over capacity, as RST tables. --image draws the layouts
# named by --draw one above the other and needs KLayout's Python module.
# Exits 1 on a file that is missing or unread.

import argparse
import collections
import csv
import os
import re
import struct
import sys
import zlib
from pathlib import Path

LEF_DIR = Path(os.environ.get('FLOW_HOME', '/opt/orfs/flow')) / 'platforms/asap7/lef'
PICK = re.compile(r'^g_bank\[(\d+)\]\.u_bank\.u_pick\.')
COMPONENT = re.compile(r'^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)')
PIN = re.compile(r'\( (\S+) (\S+) \)')


def plain(name):
    return name.replace('\\', '')


def macro_size(master, sizes={}):
    if master not in sizes:
        path = LEF_DIR / f'{master}.lef'
        sizes[master] = None
        if path.exists():
            found = re.search(r'SIZE ([\d.]+) BY ([\d.]+)', path.read_text())
            if found:
                sizes[master] = (float(found.group(1)), float(found.group(2)))
    return sizes[master]


def macro_role(name):
    words = plain(name).split('.')
    owner = re.sub(r'g_(\w+)\[(\d+)\]', r'\1\2', words[0])
    part = words[-2]
    if part == 'u_ram':
        role = words[-3][2:]
    elif part.startswith('u_ram_'):
        role = words[-3][2:] + ' ' + part[6:]
    elif part.endswith('_ram'):
        role = part[2:-4]
    else:
        role = part[2:].replace('_', ' ')
    return owner, role


def read_def(path, with_nets):
    components, nets, macros = {}, {}, []
    section = None
    units = 1000
    net = None
    with open(path) as lines:
        for line in lines:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('DIEAREA'):
                numbers = [int(word) for word in re.findall(r'-?\d+', line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif line.startswith(('COMPONENTS', 'NETS')):
                section = line.split()[0]
            elif line.startswith('END '):
                if section == 'NETS' and not with_nets:
                    break
                section = None
            elif section == 'COMPONENTS':
                found = COMPONENT.match(line)
                if found:
                    name, master = found.group(1), found.group(2)
                    x, y = int(found.group(3)) / units, int(found.group(4)) / units
                    components[name] = (master, x, y)
                    size = macro_size(master)
                    if size:
                        macros.append((name, (x, y, x + size[0], y + size[1])))
            elif section == 'NETS' and with_nets:
                if line.lstrip().startswith('- '):
                    net = line.split()[1]
                    nets[net] = []
                if net is not None and '+ ROUTED' not in line and 'NEW ' not in line:
                    nets[net].extend(pin for pin in PIN.findall(line) if pin[0] != 'PIN')
    if not components or not macros:
        raise ValueError(f'{path} has no placed components or no macros')
    return die, units, components, nets, macros


def read_usage(path):
    over = []
    edges = 0
    pitch = None
    with open(path) as table:
        for row in csv.DictReader(table):
            edges += 1
            pitch = pitch or float(row['x1']) - float(row['x0'])
            if float(row['usage']) > float(row['capacity']):
                box = tuple(float(row[key]) for key in ('x0', 'y0', 'x1', 'y1'))
                over.append((row['layer'], box))
    if not edges:
        raise ValueError(f'{path} has no gcell edges')
    return over, pitch


def read_segments(path):
    routes = collections.defaultdict(list)
    net = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if len(words) == 1 and words[0] not in '()':
                net = words[0]
            elif len(words) == 6 and words[2] == words[5]:
                routes[net].append((words[2], int(words[0]), int(words[1]), int(words[3]), int(words[4])))
    if not routes:
        raise ValueError(f'{path} has no routes')
    return routes


def macro_boxes(macros):
    boxes = collections.defaultdict(list)
    for name, box in macros:
        boxes[macro_role(name)[1]].append(box)
    for role in boxes:
        boxes[role].sort(key=lambda box: box[1])
    return boxes


def inside(x, y, box):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def region(x, y, boxes):
    south, north = boxes['template']
    timers = boxes['timer']
    if inside(x, y, south) or inside(x, y, north):
        return 'over the template macros'
    for timer, template in zip(timers, (south, north)):
        if inside(x, y, (timer[2], timer[1], template[0], timer[3])):
            return 'timer to template pin channels'
    channel = south[0] - timers[0][2]
    if inside(x, y, (south[0] - channel, south[3], south[2] + channel, north[1])):
        return 'between the template macros'
    for even, odd in zip(boxes['state even'], boxes['state odd']):
        if inside(x, y, (even[0], even[1], odd[2], even[3])):
            return 'QP-state macros and their channels'
    return 'elsewhere'


SHORT = {'state even': 'even', 'state odd': 'odd', 'skid low': 'skid', 'skid high': 'skid', 'cct': 'CCT'}
REGIONS = ('over the template macros', 'timer to template pin channels', 'between the template macros',
           'QP-state macros and their channels', 'elsewhere')


def owners(components, nets):
    # registers keep their module's name, and the unnamed logic takes the
    # module of the nearest register through nets of up to 40 pins
    owner = {}
    for name in components:
        found = PICK.match(plain(name))
        owner[name] = f'bank{found.group(1)} pick' if found else ('named' if '.' in name else None)
    by_cell = collections.defaultdict(list)
    for net, pins in nets.items():
        if len(pins) <= 40:
            for cell, _ in pins:
                by_cell[cell].append(net)
    frontier = [name for name, kind in owner.items() if kind]
    for _ in range(6):
        reached = {}
        for cell in frontier:
            for net in by_cell[cell]:
                for other, _ in nets[net]:
                    if owner.get(other) is None and other not in reached:
                        reached[other] = owner[cell]
        owner.update(reached)
        frontier = list(reached)
    return owner


def net_kind(net, pins, components, owner):
    masters = [components[cell][0] for cell, _ in pins if cell in components]
    if net.startswith('clknet') or 'clock' in net or any(master.startswith('ICG') for master in masters):
        return 'clock nets'
    kinds = collections.Counter(owner.get(cell) for cell, _ in pins)
    kind = kinds.most_common(1)[0][0] if kinds else None
    return kind if kind and kind.endswith('pick') else 'other nets'


def crossings(routes, nets, components, boxes, over, units, pitch):
    # global routes run between gcell centres, and a wire from one gcell to
    # the next takes the capacity of the first one's edge
    south, north = boxes['template']
    line = round((south[0] + south[2]) / 2 * units)
    step = round(pitch * units)
    bands = (('across the south template', -1, south[3]), ('across the gap between them', south[3], north[1]),
             ('across the north template', north[1], 1e9))
    crowded = {(layer, round(box[0] * units) // step, round(box[1] * units) // step) for layer, box in over}
    owner = owners(components, nets)
    counts = collections.defaultdict(collections.Counter)
    for net, segments in routes.items():
        kind = net_kind(net, nets.get(net, []), components, owner)
        held = any(cell.startswith('hold') for cell, _ in nets.get(net, []))
        crossed = {(layer, y0) for layer, x0, y0, x1, y1 in segments if y0 == y1 and min(x0, x1) <= line < max(x0, x1)}
        for layer, y in crossed:
            for band, low, high in bands:
                if low * units <= y < high * units:
                    counts[band][kind] += 1
                    counts[band]['hold'] += held
        edges = set()
        for layer, x0, y0, x1, y1 in segments:
            if y0 == y1:
                edges.update((layer, x // step, y0 // step) for x in range(min(x0, x1), max(x0, x1), step))
            else:
                edges.update((layer, x0 // step, y // step) for y in range(min(y0, y1), max(y0, y1), step))
        on_crowded = len(edges & crowded)
        counts['on the edges over capacity'][kind] += on_crowded
        counts['on the edges over capacity']['hold'] += on_crowded * held
    return [band for band, _, _ in bands] + ['on the edges over capacity'], counts


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = ' '.join('=' * width for width in widths)
    lines = [rule, ' '.join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                            for column, (cell, width) in enumerate(zip(header, widths))), rule]
    for row in rows:
        lines.append(' '.join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                              for column, (cell, width) in enumerate(zip(row, widths))))
    lines.append(rule)
    return '\n'.join(lines)


def count(value):
    return f'{value:,}'


def with_comment(path, text):
    data = Path(path).read_bytes()
    body = b'Comment\x00' + text.encode()
    chunk = struct.pack('>I', len(body)) + b'tEXt' + body + struct.pack('>I', zlib.crc32(b'tEXt' + body) & 0xffffffff)
    Path(path).write_bytes(data[:33] + chunk + data[33:])


def draw(path, panels):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('grt_congestion')
    styles = (('die', 0xffffff, 0x000000), ('macro', 0xa0a0a0, 0x404040), ('bank0 pick', 0x3070e0, 0x3070e0),
              ('bank1 pick', 0x20a040, 0x20a040), ('M2 and M4', 0xf0a000, 0xf0a000), ('M6', 0xe00000, 0xe00000),
              ('other layers', 0xc000c0, 0xc000c0), ('text', 0x000000, 0x000000))
    layers = {name: layout.layer(number, 0) for number, (name, _, _) in enumerate(styles, 1)}
    gap = 22.0
    offset = 0.0
    width = 0.0
    for title, (die, components, macros, over) in reversed(panels):
        shift = db.DVector(0, offset - die[1])
        width = max(width, die[2] - die[0])
        top.shapes(layers['die']).insert(db.DBox(*die).moved(shift))
        for name, box in macros:
            top.shapes(layers['macro']).insert(db.DBox(*box).moved(shift))
            label = SHORT.get(macro_role(name)[1], macro_role(name)[1])
            text = db.DText(label, db.DTrans(db.DVector((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) + shift))
            text.halign = db.HAlign.HAlignCenter
            text.valign = db.VAlign.VAlignCenter
            top.shapes(layers['text']).insert(text)
        for name, (master, x, y) in components.items():
            found = PICK.match(plain(name))
            if found:
                top.shapes(layers[f'bank{found.group(1)} pick']).insert(db.DBox(x, y, x + 0.6, y + 0.27).moved(shift))
        for layer, box in over:
            kind = 'M6' if layer == 'M6' else 'M2 and M4' if layer in ('M2', 'M4') else 'other layers'
            top.shapes(layers[kind]).insert(db.DBox(*box).enlarged(0.15).moved(shift))
        top.shapes(layers['text']).insert(db.DText(title, db.DTrans(db.DVector(die[0], die[3] + 6) + shift)))
        offset += die[3] - die[1] + gap
    legend = (('macro', 'macro'), ('bank0 pick', 'bank0 pick registers'), ('bank1 pick', 'bank1 pick registers'),
              ('M6', 'over on M6'), ('M2 and M4', 'over on M2 or M4'), ('other layers', 'over on M3, M5 or M7'))
    for number, (name, label) in enumerate(legend):
        x = (number % 3) * width / 3
        y = -10 - 7 * (number // 3)
        top.shapes(layers[name]).insert(db.DBox(x, y - 2, x + 4, y + 2))
        top.shapes(layers['text']).insert(db.DText(label, db.DTrans(db.DVector(x + 6, y - 1.5))))

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('text-color', '#000000')
    view.set_config('grid-visible', 'false')
    view.set_config('grid-show-ruler', 'false')
    view.show_layout(layout, False)
    view.max_hier()
    for name, fill, frame in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f'{list(layers).index(name) + 1}/0@1'
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    area = db.DBox(-4, -28, width + 4, offset - gap + 12)
    scale = 4.0
    view.save_image_with_options(str(path), round(area.width() * scale), round(area.height() * scale), 0, 0, 0, area, False)
    with_comment(path, 'made by scripts/grt_congestion.py')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('layouts', nargs='+')
    parser.add_argument('--image')
    parser.add_argument('--draw', action='append', default=[])
    options = parser.parse_args()

    results = {}
    try:
        for spec in options.layouts:
            name, files = spec.split('=', 1)
            files = files.split(',')
            with_routes = len(files) > 2
            die, units, components, nets, macros = read_def(files[0], with_routes)
            over, pitch = read_usage(files[1])
            routes = read_segments(files[2]) if with_routes else None
            results[name] = (die, units, pitch, components, nets, macros, over, routes)
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f'grt_congestion: {error}')

    names = list(results)
    table = collections.defaultdict(collections.Counter)
    for name, (die, units, pitch, components, nets, macros, over, routes) in results.items():
        boxes = macro_boxes(macros)
        for layer, box in over:
            table[region((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, boxes)][name] += 1
            table[f'on {layer}' if layer in ('M2', 'M4', 'M6') else 'on M3, M5 and M7'][name] += 1
            table['all edges'][name] += 1
    rows = [[key] + [count(table[key][name]) for name in names]
            for key in REGIONS + ('on M2', 'on M4', 'on M6', 'on M3, M5 and M7', 'all edges')]
    print(rst_table(['Edges over capacity'] + names, rows))

    routed = [name for name in names if results[name][-1] is not None]
    counts = {}
    for name in routed:
        die, units, pitch, components, nets, macros, over, routes = results[name]
        bands, counts[name] = crossings(routes, nets, components, macro_boxes(macros), over, units, pitch)
    if routed:
        rows = []
        for band in bands:
            kinds = [('pick nets', ('bank0 pick', 'bank1 pick')), ('clock nets', ('clock nets',)),
                     ('with a hold buffer', ('hold',)), ('all', ('bank0 pick', 'bank1 pick', 'clock nets', 'other nets'))]
            if band != bands[-1]:
                kinds = [kinds[0], kinds[-1]]
            for label, keys in kinds:
                rows.append([f'{band}, {label}'] + [count(sum(counts[name][band][key] for key in keys)) for name in routed])
        print()
        print(rst_table(['Global-route wires'] + routed, rows))

    if options.image:
        missing = [name for name in options.draw if name not in results]
        if missing or not options.draw:
            sys.exit(f'grt_congestion: nothing to draw, or no layout named {" ".join(missing)}')
        panels = []
        for name in options.draw:
            die, units, pitch, components, nets, macros, over, routes = results[name]
            panels.append((f'{name} layout: {count(len(over))} gcell edges over the adjusted capacity',
                           (die, components, macros, over)))
        draw(options.image, panels)


if __name__ == '__main__':
    main()
