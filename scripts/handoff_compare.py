import re
import sys
from pathlib import Path

# usage: handoff_compare.py REPORT INTEGRATION.sdc CLOCKS_DIR CORNER BLOCK MODEL [CORNER BLOCK MODEL ...]
# BLOCK and MODEL are the figures of scripts/handoff_check.tcl. CLOCKS_DIR
# holds the mean clock arrivals measured with the views, which the
# integration constraints must carry. Exits 1 on any difference over the
# limit, and on any figure that is missing or timed on one side only.
LIMIT = 5.0
FIGURES = {'in': (('setup slack', 2), ('hold slack', 3)),
           'out': (('clock to output, late', 4), ('clock to output, early', 5))}


def read_figures(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith('# '):
        raise ValueError(f'{path} has no header')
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


report_path, sdc_path, clocks_dir = sys.argv[1:4]
runs = sys.argv[4:]
if not runs or len(runs) % 3:
    sys.exit('handoff_compare: give CORNER BLOCK MODEL for each corner')

failures = []
report = []

for corner, block_path, model_path in zip(runs[0::3], runs[1::3], runs[2::3]):
    try:
        block_title, block = read_figures(block_path)
        model_title, model = read_figures(model_path)
    except (OSError, ValueError) as error:
        failures.append(f'{corner}: {error}')
        continue
    report.append(f'{corner}: {model_title} against {block_title}, in ps; difference is model minus block')
    report.append('')
    report.append(f'{"port":20} {"pins":>4}  {"figure":24} {"block":>9} {"model":>9} {"largest difference":>19}  at')
    for port in sorted(set(block) ^ set(model)):
        failures.append(f'{corner} {port}: in one figure file only')
    rows = {}
    compared = 0
    for port in sorted(set(block) & set(model)):
        if block[port][0] != model[port][0]:
            failures.append(f'{corner} {port}: direction {block[port][0]} against {model[port][0]}')
            continue
        for figure, column in FIGURES[block[port][0]]:
            left, right = block[port][column - 1], model[port][column - 1]
            key = (group_of(port), figure)
            row = rows.setdefault(key, {'pins': set(), 'block': None, 'model': None, 'worst': None, 'at': '', 'untimed': 0})
            row['pins'].add(port)
            if left == '-' and right == '-':
                row['untimed'] += 1
                continue
            if '-' in (left, right):
                failures.append(f'{corner} {port} {figure}: block {left}, model {right} (timed on one side only)')
                continue
            left, right = float(left), float(right)
            compared += 1
            smaller = figure != 'clock to output, late'
            for side, value in (('block', left), ('model', right)):
                if row[side] is None or (value < row[side] if smaller else value > row[side]):
                    row[side] = value
            difference = right - left
            if row['worst'] is None or abs(difference) > abs(row['worst']):
                row['worst'] = difference
                row['at'] = port
            if abs(difference) > LIMIT:
                failures.append(f'{corner} {port} {figure}: block {left:.2f}, model {right:.2f}, '
                                f'{difference:+.2f} ps apart')
    for (group, figure), row in sorted(rows.items()):
        if row['worst'] is None:
            report.append(f'{group:20} {len(row["pins"]):4d}  {figure:24} {"untimed":>9} {"untimed":>9} {"-":>19}')
            continue
        report.append(f'{group:20} {len(row["pins"]):4d}  {figure:24} {row["block"]:9.2f} {row["model"]:9.2f} '
                      f'{row["worst"]:+19.2f}  {row["at"]}')
    report.append('')
    report.append(f'{corner}: {compared} figures compared; block and model columns give the worst pin of each row')
    report.append('')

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

shown = failures[:20]
report.extend(f'FAIL {failure}' for failure in shown)
if len(failures) > len(shown):
    report.append(f'FAIL and {len(failures) - len(shown)} more')
report.append(f'view check: {len(failures)} checks failed, limit {LIMIT:.0f} ps' if failures
              else f'view check: all passed, limit {LIMIT:.0f} ps')
Path(report_path).write_text('\n'.join(report) + '\n')
print('\n'.join(report))
sys.exit(1 if failures else 0)
