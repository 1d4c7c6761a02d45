import argparse
import json
import os

COPIED = ('rtl/', 'tb/', 'model/', 'doc/', 'tests/cases')

parser = argparse.ArgumentParser()
parser.add_argument('copy')
parser.add_argument('--runs', nargs='*')
arguments = parser.parse_args()

with open(os.path.join(arguments.copy, 'design.json')) as handle:
    design = json.load(handle)


# Signoff reads every path from the project's root, so paths into the copy take its folder.
def moved(path):
    return os.path.join(arguments.copy, path) if path.startswith(COPIED) else path


def moved_list(table, key):
    if table.get(key) is not None:
        table[key] = [moved(path) for path in table[key]]


bench = design['bench']
for table, key in ((design, 'files'), (design, 'inc'), (bench, 'files'), (bench, 'inc'), (bench, 'data'),
                   (design['lineage'], 'documents')):
    moved_list(table, key)
for key in ('spec', 'model'):
    if design.get(key):
        design[key] = moved(design[key])

# The testbench opens its cases by a path from the root.
defines = bench.get('defines') or {}
defines['MDS_CASES'] = os.path.join(arguments.copy, 'tests/cases')
bench['defines'] = defines

if arguments.runs:
    bench['plusargs'] = ['+test=%s' % name for name in arguments.runs]

print(json.dumps(design, indent=2))
