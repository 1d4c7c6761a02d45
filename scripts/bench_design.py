import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument('period_ns', type=float)
arguments = parser.parse_args()

with open('design.json') as handle:
    design = json.load(handle)

# The core clock alone moves, and the design's files stay where they are.
core = design['clocks'][0]
if core['port'] != 'core_clk':
    raise SystemExit('bench_design: the first clock is %s, not core_clk' % core['port'])
core['period_ns'] = arguments.period_ns
core['target_ns'] = arguments.period_ns

print(json.dumps(design, indent=2))
