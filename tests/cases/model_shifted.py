#!/usr/bin/env python3
# Timing model with one arc moved

import argparse
import os
import re

parser = argparse.ArgumentParser(description='Copies a timing model with its first arc of one type 15 ps later.')
parser.add_argument('--model', required=True)
parser.add_argument('--output', required=True)
parser.add_argument('--shift', type=float, default=15.0)
parser.add_argument('--type', default='setup_rising', help='timing_type of the arc to move')
arguments = parser.parse_args()

with open(arguments.model) as model:
    text = model.read()

# Move every value of the first such arc's tables
start = text.index('timing_type : %s;' % arguments.type)
end = text.index('timing()', start) if 'timing()' in text[start:] else len(text)
end = min(end, text.index('\n    }', start))
arc = re.sub(r'-?\d+(\.\d+)?', lambda number: '%g' % (float(number.group()) + arguments.shift),
             re.sub(r'\(template_\d+\)', '(TEMPLATE)', text[start:end]))
templates = re.findall(r'\(template_\d+\)', text[start:end])
for template in templates:
    arc = arc.replace('(TEMPLATE)', template, 1)
pin = re.findall(r'pin\("([^"]+)"\)', text[:start])[-1]

os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
with open(arguments.output, 'w') as output:
    output.write(text[:start] + arc + text[end:])
print('model_shifted: %s arc of %s moved by %+g ps in %s' % (arguments.type, pin, arguments.shift, arguments.output))
