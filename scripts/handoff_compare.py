import re
import sys
from pathlib import Path

# usage: handoff_compare.py REPORT INTEGRATION.sdc CLOCKS_DIR MODE CORNER BLOCK MODEL [MODE CORNER BLOCK MODEL ...]
# BLOCK and MODEL are the figures of scripts/handoff_check.tcl. CLOCKS_DIR
# holds the mean clock arrivals measured with the views, which the
# integration constraints must carry. Exits 1 on any difference over the
# limit, and on any figure that is missing or timed on one side only.
LIMIT = 5.0
FIGURES = {'in': (('setup slack', 2), ('hold slack', 3)),
           'out': (('clock to output, late', 4), ('clock to output, early', 5))}
DATA_PORTS = r'(east|west)\d_\w+|ring_(in|out)_\w+'
RESETS = r'(core|ring)_rst_n'

# Figures compared in each mode, by port name. In shift only the scan ports
# carry budgets, and the resets keep the bound that counts the clock latency.
# The functional ports are bounded without the clock latency there, which a
# view can't do because its arcs hold the insertion, so their figures stand
# about one insertion apart and are listed without being compared.
COMPARED = {'func': ((r'.*', None),),
            'shift': ((r'scan_(in|out)\[\d+\]', None), (RESETS, ('setup slack',)))}

# Figures that the integration constraints time, so an untimed one is missing:
# each figure on at least one pin of a group, and on every scan port in shift.
EXPECTED = {'func': ((DATA_PORTS, 'group'), (RESETS, 'group', 'setup slack'),
                     (r'scan_in\[\d+\]', 'group', 'setup slack')),
            'shift': ((r'scan_(in|out)\[\d+\]', 'pin'), (RESETS, 'group', 'setup slack'))}


def read_figures(path, mode, corner):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith('# '):
        raise ValueError(f'{path} has no header')
    header = lines[0][2:].split()
    if len(header) != 5 or header[1:3] != [mode, corner]:
        raise ValueError(f'{path} holds "{lines[0][2:]}", not {mode} at {corner}')
    ports = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 6 or words[1] not in FIGURES:
            raise ValueError(f'{path} line {number} is not a figure line: {line}')
        ports[words[0]] = words[1:]
    if not ports:
        raise ValueError(f'{path} has no ports')
    return lines[0][2:], ports


def group_of(port):
    return re.sub(r'\[\d+\]$', '', port)


def compared(mode, port, figure):
    return any(re.fullmatch(pattern, port) and (figures is None or figure in figures)
               for pattern, figures in COMPARED[mode])


def expected(mode, port, figure):
    for pattern, scope, *figures in EXPECTED[mode]:
        if re.fullmatch(pattern, port) and (not figures or figure in figures):
            return scope
    return None


report_path, sdc_path, clocks_dir = sys.argv[1:4]
runs = sys.argv[4:]
if not runs or len(runs) % 4:
    sys.exit('handoff_compare: give MODE CORNER BLOCK MODEL for each run')

failures = []
report = []
summary = []

for mode, corner, block_path, model_path in zip(runs[0::4], runs[1::4], runs[2::4], runs[3::4]):
    run = f'{mode} {corner}'
    if mode not in COMPARED:
        failures.append(f'{run}: no mode {mode}')
        summary.append((mode, corner, None))
        continue
    try:
        block_title, block = read_figures(block_path, mode, corner)
        model_title, model = read_figures(model_path, mode, corner)
    except (OSError, ValueError) as error:
        failures.append(f'{run}: {error}')
        summary.append((mode, corner, None))
        continue
    failed_before = len(failures)
    report.append(f'{run}: {model_title} against {block_title}, in ps; difference is model minus block')
    report.append('')
    report.append(f'{"port":20} {"pins":>4}  {"figure":24} {"block":>9} {"model":>9} {"largest difference":>19}  at')
    for port in sorted(set(block) ^ set(model)):
        failures.append(f'{run} {port}: in one figure file only')
    rows = {}
    ports_compared = set()
    figures_compared = 0
    largest = None
    for port in sorted(set(block) & set(model)):
        if block[port][0] != model[port][0]:
            failures.append(f'{run} {port}: direction {block[port][0]} against {model[port][0]}')
            continue
        for figure, column in FIGURES[block[port][0]]:
            left, right = block[port][column - 1], model[port][column - 1]
            key = (group_of(port), figure)
            row = rows.setdefault(key, {'pins': set(), 'block': None, 'model': None, 'worst': None, 'at': '',
                                        'compared': compared(mode, port, figure), 'scope': None, 'timed': 0})
            row['pins'].add(port)
            scope = expected(mode, port, figure)
            row['scope'] = row['scope'] or scope
            if left == '-' and right == '-':
                if scope == 'pin':
                    failures.append(f'{run} {port} {figure}: untimed on both sides')
                continue
            row['timed'] += 1
            if not row['compared']:
                smaller = figure != 'clock to output, late'
                for side, value in (('block', left), ('model', right)):
                    if value != '-' and (row[side] is None or (float(value) < row[side] if smaller
                                                               else float(value) > row[side])):
                        row[side] = float(value)
                continue
            if '-' in (left, right):
                failures.append(f'{run} {port} {figure}: block {left}, model {right} (timed on one side only)')
                continue
            left, right = float(left), float(right)
            figures_compared += 1
            ports_compared.add(port)
            smaller = figure != 'clock to output, late'
            for side, value in (('block', left), ('model', right)):
                if row[side] is None or (value < row[side] if smaller else value > row[side]):
                    row[side] = value
            difference = right - left
            if row['worst'] is None or abs(difference) > abs(row['worst']):
                row['worst'] = difference
                row['at'] = port
            if largest is None or abs(difference) > abs(largest[0]):
                largest = (difference, port, figure)
            if abs(difference) > LIMIT:
                failures.append(f'{run} {port} {figure}: block {left:.2f}, model {right:.2f}, '
                                f'{difference:+.2f} ps apart')
    for (group, figure), row in sorted(rows.items()):
        if row['scope'] == 'group' and not row['timed']:
            failures.append(f'{run} {group} {figure}: untimed on every pin')
        block_value = 'untimed' if row['block'] is None else f'{row["block"]:.2f}'
        model_value = 'untimed' if row['model'] is None else f'{row["model"]:.2f}'
        if not row['compared'] and row['timed']:
            difference, at = 'not compared', ''
        elif row['worst'] is None:
            difference, at = '-', ''
        else:
            difference, at = f'{row["worst"]:+.2f}', row['at']
        report.append(f'{group:20} {len(row["pins"]):4d}  {figure:24} {block_value:>9} {model_value:>9} '
                      f'{difference:>19}  {at}'.rstrip())
    report.append('')
    report.append(f'{run}: {figures_compared} figures compared on {len(ports_compared)} ports; '
                  'block and model columns give the worst pin of each row')
    report.append('')
    summary.append((mode, corner, (len(ports_compared), figures_compared, largest, len(failures) - failed_before)))

# the clock arrivals that the integration constraints count the budgets from
measured = {}
for path in sorted(Path(clocks_dir).glob('clocks_*.txt')):
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 4:
            failures.append(f'{path}: unread line {line}')
            continue
        measured[(words[0], words[2])] = (words[1], float(words[3]))
written = {}
for corner, body in re.findall(r'^\s*(SS|TT|FF)\s*\{([^}]*)\}', Path(sdc_path).read_text(), re.M):
    words = body.split()
    for clock, value in zip(words[0::2], words[1::2]):
        written[(corner, clock)] = float(value)
if not measured:
    failures.append(f'no clock arrivals in {clocks_dir}')
for corner, clock in sorted(set(written) - set(measured)):
    failures.append(f'{clocks_dir} holds no measured arrival for {clock} at {corner}')
report.append(f'mean clock arrival at the registers, in ps: measured with the views, and in {sdc_path}')
report.append('')
report.append(f'{"corner":6} {"mode":5} {"clock":9} {"measured":>9} {"written":>9}')
for (corner, clock), (mode, value) in sorted(measured.items()):
    if (corner, clock) not in written:
        failures.append(f'{sdc_path} gives no arrival for {clock} at {corner}')
        report.append(f'{corner:6} {mode:5} {clock:9} {value:9.1f} {"-":>9}')
        continue
    report.append(f'{corner:6} {mode:5} {clock:9} {value:9.1f} {written[(corner, clock)]:9.1f}')
    if abs(value - written[(corner, clock)]) > LIMIT:
        failures.append(f'{sdc_path}: {clock} at {corner} written as {written[(corner, clock)]:.1f} ps, '
                        f'measured {value:.1f} ps')
report.append('')

report.append('views against the block, by mode and corner')
report.append('')
report.append(f'{"mode":5} {"corner":6} {"ports":>5} {"figures":>7} {"largest difference":>18}  {"at":36} verdict')
for mode, corner, result in summary:
    if result is None:
        report.append(f'{mode:5} {corner:6} {"-":>5} {"-":>7} {"-":>18}  {"":36} not read')
        continue
    ports, figures, largest, failed = result
    difference = '-' if largest is None else f'{largest[0]:+.2f} ps'
    at = '' if largest is None else f'{largest[1]} {largest[2]}'
    verdict = f'{failed} failed' if failed else ('nothing compared' if not figures else 'passed')
    if not figures and not failed:
        failures.append(f'{mode} {corner}: no figure compared')
    report.append(f'{mode:5} {corner:6} {ports:5d} {figures:7d} {difference:>18}  {at:36} {verdict}')
report.append('')

shown = failures[:20]
report.extend(f'FAIL {failure}' for failure in shown)
if len(failures) > len(shown):
    report.append(f'FAIL and {len(failures) - len(shown)} more')
report.append(f'view check: {len(failures)} checks failed, limit {LIMIT:.0f} ps' if failures
              else f'view check: all passed, limit {LIMIT:.0f} ps')
Path(report_path).write_text('\n'.join(report) + '\n')
print('\n'.join(report))
sys.exit(1 if failures else 0)
