#!/usr/bin/env python3
# usage: scripts/power_groups.py MACRO_MW NAME=INSTANCES.tsv [NAME=INSTANCES.tsv ...]
# Sums sign-off's per-instance power (power/instances.tsv) into the groups of
# the power record, one column for each file, in mW, and prints an RST table.
# MACRO_MW is the specification's figure that sign-off adds for all macros.
# A macro's internal power is its clock pins' energy and a little of its other
# pins'. Exits 1 on a file that is missing or holds a row it can't read.

import csv
import re
import sys

GROUPS = (
    ('timer memories, internal', r'fakeregfile_64x64', r'\.u_timer\.'),
    ('QP-state memories, internal', r'fakeregfile_128x64', r''),
    ('template memories, internal', r'fakeram_256x64', r''),
    ('CCT memories, internal', r'fakeram7_128x64', r''),
    ('skid buffers, internal', r'fakeregfile_64x64', r'\.u_skid_'),
)

macro_mw = float(sys.argv[1])
columns = []
for argument in sys.argv[2:]:
    name, path = argument.split('=', 1)
    sums = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter='\t'):
            try:
                cell, instance = row['cell'], row['instance']
                internal, switching, leakage = (float(row[key]) * 1e3 for key in ('internal_w', 'switching_w', 'leakage_w'))
            except (KeyError, TypeError, ValueError):
                sys.exit(f'power_groups: {path}: unread row {row}')
            if cell.startswith('fake'):
                for label, master, pattern in GROUPS:
                    if cell == master and re.search(pattern, instance):
                        sums[label] = sums.get(label, 0.0) + internal + switching
                        break
                else:
                    sys.exit(f'power_groups: {path}: macro {instance} in no group')
                sums['macro leakage'] = sums.get('macro leakage', 0.0) + leakage
                continue
            if cell.startswith(('SDFH', 'DFF')):
                label = 'registers'
            elif cell.startswith('ICG') and re.search(r'u_(read_|write_)?gate\.u_icg', instance):
                label = 'macro clock gates'
            elif cell.startswith('ICG'):
                label = 'register clock gates'
            elif re.search(r'clkbuf|clkload|_offset|ring_tree_delay|_port_buffer|clock_mux', instance):
                label = 'clock tree buffers and muxes'
            else:
                label = 'other standard cells'
            sums[label] = sums.get(label, 0.0) + internal + switching
            sums['standard-cell leakage'] = sums.get('standard-cell leakage', 0.0) + leakage
    sums['macro figure of the specification'] = macro_mw
    columns.append((name, sums))

labels = [group[0] for group in GROUPS] + ['macro leakage', 'macro figure of the specification', 'registers',
                                           'register clock gates', 'macro clock gates', 'clock tree buffers and muxes',
                                           'other standard cells', 'standard-cell leakage']
width = max(len(label) for label in labels)
rule = '=' * width + ''.join(' ' + '=' * 12 for _ in columns)
print(rule)
print(f'{"Group":{width}}' + ''.join(f' {name:>12}' for name, _ in columns))
print(rule)
for label in labels:
    print(f'{label:{width}}' + ''.join(f' {sums.get(label, 0.0):12.2f}' for _, sums in columns))
print(f'{"total":{width}}' + ''.join(f' {sum(sums.values()):12.2f}' for _, sums in columns))
print(rule)
