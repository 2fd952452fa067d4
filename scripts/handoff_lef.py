import re
import sys

# usage: handoff_lef.py TECH.lef CELLS.lef SITE TOOL.lef OUT.lef REPORT
# The layout tool's abstract covers every layer that holds metal with one
# rectangle over the whole block, pins included, and the router then finds
# no access to them. Each routing layer's obstruction is written again with
# every pin on that layer cut out, one track pitch wider all round. The
# abstract also gets the rows' site, and may be mirrored about the x axis
# only, which keeps the supply straps in place. The result must obstruct
# each of the kit's metal layers, leave no pin covered, and span whole
# sites.


def layer_pitches(path):
    pitches = {}
    kinds = {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == 'LAYER' and not line.startswith(' '):
            layer = words[1]
        elif layer and words[:1] == ['TYPE']:
            kinds[layer] = words[1]
        elif layer and words[:1] == ['PITCH'] and line.rstrip().endswith(';') and layer not in pitches:
            pitches[layer] = min(float(word) for word in words[1:-1])
        elif words[:1] == ['END'] and words[1:2] == [layer]:
            layer = None
    return {name: pitch for name, pitch in pitches.items() if kinds.get(name) == 'ROUTING'}


def site_size(path, name):
    found = re.search(rf'^SITE\s+{re.escape(name)}\s*\n(.*?)^END\s+{re.escape(name)}', open(path).read(), re.M | re.S)
    size = found and re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', found.group(1))
    if not size:
        sys.exit(f'handoff_lef: no site {name} in {path}')
    return float(size.group(1)), float(size.group(2))


def read_abstract(path):
    text = open(path).read()
    size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;', text, re.M)
    if not size:
        sys.exit(f'handoff_lef: no SIZE in {path}')
    pins = []
    for name, body in re.findall(r'^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$', text, re.M | re.S):
        use = re.search(r'^\s*USE\s+(\w+)', body, re.M)
        layer = None
        for line in body.splitlines():
            words = line.replace(';', ' ').split()
            if words[:1] == ['LAYER']:
                layer = words[1]
            elif words[:1] == ['RECT']:
                pins.append((name, use.group(1) if use else 'SIGNAL', layer, tuple(float(word) for word in words[1:5])))
    obs = re.search(r'^(\s*OBS\n)(.*?)^(\s*END\n)', text, re.M | re.S)
    if not obs:
        sys.exit(f'handoff_lef: no OBS in {path}')
    blocked = {}
    layer = None
    for line in obs.group(2).splitlines():
        words = line.replace(';', ' ').split()
        if words[:1] == ['LAYER']:
            layer = words[1]
            blocked.setdefault(layer, [])
        elif words[:1] == ['RECT']:
            blocked[layer].append(tuple(float(word) for word in words[1:5]))
    return text, (float(size.group(1)), float(size.group(2))), pins, obs, blocked


def subtract(bases, cuts):
    # vertical slabs between every x edge, the free y ranges in each, then
    # neighbouring slabs with the same ranges merged
    result = []
    for bx1, by1, bx2, by2 in bases:
        inside = [(max(x1, bx1), max(y1, by1), min(x2, bx2), min(y2, by2)) for x1, y1, x2, y2 in cuts]
        inside = [cut for cut in inside if cut[0] < cut[2] and cut[1] < cut[3]]
        edges = sorted({bx1, bx2} | {cut[0] for cut in inside} | {cut[2] for cut in inside})
        slabs = []
        for left, right in zip(edges, edges[1:]):
            spans = sorted((cut[1], cut[3]) for cut in inside if cut[0] <= left and cut[2] >= right)
            free = []
            low = by1
            for bottom, top in spans:
                if bottom > low:
                    free.append((low, bottom))
                low = max(low, top)
            if low < by2:
                free.append((low, by2))
            if slabs and slabs[-1][2] == free and slabs[-1][1] == left:
                slabs[-1][1] = right
            else:
                slabs.append([left, right, free])
        for left, right, free in slabs:
            result.extend((left, bottom, right, top) for bottom, top in free)
    return result


def area(rectangles):
    return sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in rectangles)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


tech_path, cells_path, site, tool_path, out_path, report_path = sys.argv[1:7]
pitches = layer_pitches(tech_path)
site_width, site_height = site_size(cells_path, site)
text, (width, height), pins, obs, blocked = read_abstract(tool_path)
metals = sorted((name for name in pitches if re.fullmatch(r'M\d+', name)), key=lambda name: int(name[1:]))

lines = []
for layer, rectangles in blocked.items():
    lines.append(f'    LAYER {layer} ;')
    if layer in pitches:
        grow = pitches[layer]
        cuts = [(x1 - grow, y1 - grow, x2 + grow, y2 + grow) for _, _, pin_layer, (x1, y1, x2, y2) in pins if pin_layer == layer]
        rectangles = subtract(rectangles, cuts)
        blocked[layer] = rectangles
    lines.extend(f'     RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;' for x1, y1, x2, y2 in rectangles)
out = text[:obs.start(2)] + '\n'.join(lines) + '\n' + text[obs.end(2):]
out = re.sub(r'^(\s*)(SIZE .*\n)', rf'\1ORIGIN 0 0 ;\n\1\2\1SYMMETRY X ;\n\1SITE {site} ;\n', out, count=1, flags=re.M)
open(out_path, 'w').write(out)

# report and verdict
failures = []
sites = (width / site_width, height / site_height)
if any(abs(count - round(count)) > 1e-6 for count in sites):
    failures.append(f'outline {width:.3f} x {height:.3f} um is no whole number of {site} sites')
report = [f'abstract {out_path}: {width:.3f} x {height:.3f} um, {round(sites[0])} x {round(sites[1])} sites of {site}, '
          f'{len({pin[0] for pin in pins})} pins', '',
          f'{"layer":6} {"rects":>6} {"obstructed":>11} {"pins":>5}   (share of the outline)']
for layer in metals:
    on_layer = [pin for pin in pins if pin[2] == layer]
    if layer not in blocked:
        failures.append(f'{layer} has no obstruction')
        report.append(f'{layer:6} {0:6d} {"none":>11} {len(on_layer):5d}')
        continue
    inside = [(max(x1, 0.0), max(y1, 0.0), min(x2, width), min(y2, height)) for x1, y1, x2, y2 in blocked[layer]]
    share = 100.0 * area([box for box in inside if box[0] < box[2] and box[1] < box[3]]) / (width * height)
    report.append(f'{layer:6} {len(blocked[layer]):6d} {share:10.2f}% {len(on_layer):5d}')
    covered = [pin[0] for pin in on_layer if any(overlaps(pin[3], rectangle) for rectangle in blocked[layer])]
    if covered:
        failures.append(f'{len(covered)} pins on {layer} under its obstruction, first {covered[0]}')

supply = [pin for pin in pins if pin[1] in ('POWER', 'GROUND')]
supply_layers = sorted({pin[2] for pin in supply})
if not supply:
    failures.append('no supply pins')
elif len(supply_layers) != 1:
    failures.append(f'supply pins on several layers: {" ".join(supply_layers)}')
report.append('')
report.append(f'supply pins: {len(supply)} shapes on {" ".join(supply_layers) or "no layer"}')
report.append(f'signal pins: {len([pin for pin in pins if pin[1] == "SIGNAL"])} shapes on '
              f'{" ".join(sorted({pin[2] for pin in pins if pin[1] == "SIGNAL"}))}')
report.append('')
report.extend(f'FAIL {failure}' for failure in failures)
report.append(f'abstract check: {len(failures)} checks failed' if failures else 'abstract check: all passed')
open(report_path, 'w').write('\n'.join(report) + '\n')
print('\n'.join(report))
sys.exit(1 if failures else 0)
