#!/usr/bin/env python3
# usage: scripts/run_list.py DESIGN_JSON
# Prints the bench's run list of DESIGN_JSON as lines of
# scripts/bench_relations.sh (test, core period, ring period, first ring edge,
# further plusargs), with the core period that sign-off appends to each run.

import json
import sys

design = json.load(open(sys.argv[1]))
period = [clock for clock in design['clocks'] if clock['port'] == 'core_clk'][0]['period_ns']
for run in design['bench']['plusargs']:
    words = run.split()
    if not words[0].startswith('+test='):
        sys.exit(f'run_list: run "{run}" does not start with +test=')
    figures = {'+core_ns': '-', '+ring_ns': '-', '+ring_phase_ns': '-'}
    extra = []
    for word in words[1:]:
        key = word.split('=', 1)[0]
        if key in figures:
            figures[key] = word.split('=', 1)[1]
        else:
            extra.append(word)
    extra.append(f'+period_ns={period}')
    print(' '.join([words[0][len('+test='):], *figures.values(), *extra]))
