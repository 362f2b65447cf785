#!/usr/bin/env python3
# Timing model with one slow load-bus output

import argparse
import os
import re

parser = argparse.ArgumentParser(description='Copies a timing model with the clock-to-output arcs of one '
                                             'load-bus output made slower.')
parser.add_argument('--model', required=True)
parser.add_argument('--output', required=True)
parser.add_argument('--pin', default='ld_out_data[0]')
parser.add_argument('--shift', type=float, default=889.0)
arguments = parser.parse_args()

with open(arguments.model) as model:
    text = model.read()

# Add the shift to every delay value of the pin's arcs, and leave the
# transitions as they are
start = text.index('pin("%s")' % arguments.pin)
end = text.index('\n    pin(', start)


def slower(match):
    values = re.sub(r'-?\d+(\.\d+)?', lambda number: '%g' % (float(number.group()) + arguments.shift),
                    match.group(2))
    return match.group(1) + values


block = re.sub(r'((?:cell_rise|cell_fall)\([^)]*\)\s*\{\s*values)(\([^;]*\))', slower, text[start:end])
if block == text[start:end]:
    raise SystemExit('row_slow_model: %s has no delay tables in %s' % (arguments.pin, arguments.model))

os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
with open(arguments.output, 'w') as output:
    output.write(text[:start] + block + text[end:])
print('row_slow_model: clock-to-output of %s slowed by %+g ps in %s' % (arguments.pin, arguments.shift,
                                                                       arguments.output))
