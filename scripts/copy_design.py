#!/usr/bin/env python3
# usage: scripts/copy_design.py DESIGN.json SOURCE_DIR OUT.json [TEST]
# The design description of a copy of the sources (an ECO's patched copy, or a
# bench's bad case): every RTL, model and bench file is taken from SOURCE_DIR,
# which holds the copy, and the rest is as given. With TEST, the bench keeps
# only the run whose +test argument is TEST, or else the run that chains TEST
# with others (as in +test=stall+clip), cut to TEST alone.

import json
import sys

design_file, source_dir, out_file = sys.argv[1:4]
design = json.load(open(design_file))

if len(sys.argv) > 4:
    test = sys.argv[4]
    runs = design['bench']['plusargs']
    kept = [run for run in runs if run.split()[0] == f'+test={test}']
    if not kept:
        chained = [run for run in runs if test in run.split()[0].removeprefix('+test=').split('+')]
        kept = [run.replace(run.split()[0], f'+test={test}', 1) for run in chained]
    if len(kept) != 1:
        sys.exit(f'copy_design: {len(kept)} runs of the bench have +test={test}')
    design['bench']['plusargs'] = kept


def moved(path):
    return f'{source_dir}/{path}'


design['files'] = [moved(path) for path in design['files']]
design['bench']['files'] = [moved(path) for path in design['bench']['files']]
design['model'] = moved(design['model'])
with open(out_file, 'w') as out:
    json.dump(design, out, indent=2)
    out.write('\n')
