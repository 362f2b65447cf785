#!/usr/bin/env python3
# Test views with one input changed at the launch pulse

import argparse
import gzip
import os
import re
import shutil
import sys

CALL = re.compile(r'Call "launch_capture" \{ "inputs" = ([01N]+); \}')
PROCEDURE = re.compile(r'(   "launch_capture" \{\n.*?\n   \}\n)', re.S)
LAUNCH = '      W "atspeed";\n      V { "core_clk" = P; }\n'


def read(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as source:
        return source.read()


def write(path, text):
    if path.endswith('.gz'):
        with open(path, 'wb') as raw, gzip.GzipFile(filename='', mode='wb', fileobj=raw, mtime=0) as stream:
            stream.write(text.encode())
    else:
        with open(path, 'w') as output:
            output.write(text)


def main():
    parser = argparse.ArgumentParser(description='Copies test views and changes one input of the first transition '
                                     'pattern at its launch pulse, which the protocol forbids.')
    parser.add_argument('--views', required=True, help='views folder of test_views.py')
    parser.add_argument('--top', required=True, help='module of the level')
    parser.add_argument('--output', required=True, help='folder of the changed copy, written afresh')
    arguments = parser.parse_args()

    # Find the files of the transition set
    names = os.listdir(arguments.views) if os.path.isdir(arguments.views) else []
    common = '%s_test.stil' % arguments.top
    data = [name for name in names if re.fullmatch(r'%s_transition_patterns\.stil(\.gz)?' % arguments.top, name)]
    if common not in names or len(data) != 1:
        print('stil_launch_change: FAIL: %s holds no %s and transition pattern data' % (arguments.views, common))
        return 1
    shutil.rmtree(arguments.output, ignore_errors=True)
    shutil.copytree(arguments.views, arguments.output)

    # Pick the first input that the first pattern holds at a known value
    patterns = read(os.path.join(arguments.views, data[0]))
    call = CALL.search(patterns)
    text = read(os.path.join(arguments.views, common))
    group = re.search(r'^   "inputs" = \'([^\']*)\';$', text, re.M)
    procedure = PROCEDURE.search(text)
    if not call or not group or not procedure or procedure.group(1).count(LAUNCH) != 1:
        print('stil_launch_change: FAIL: the views have no launch_capture procedure and call of the usual form')
        return 1
    inputs = [member.strip().strip('"') for member in group.group(1).split('+')]
    values = call.group(1)
    position = min(index for index, value in enumerate(values) if value in '01')
    changed = '1' if values[position] == '0' else '0'

    # Copy the procedure with that input changed at the launch pulse, and call it in the first pattern
    copy = procedure.group(1).replace('"launch_capture"', '"launch_capture_changed"').replace(
        LAUNCH, '      W "atspeed";\n      V { "core_clk" = P; "%s" = %s; }\n' % (inputs[position], changed))
    text = text[:procedure.end()] + copy + text[procedure.end():]
    write(os.path.join(arguments.output, common), text)
    patterns = patterns[:call.start()] + call.group(0).replace('launch_capture', 'launch_capture_changed') + \
        patterns[call.end():]
    write(os.path.join(arguments.output, data[0]), patterns)
    print('stil_launch_change: pattern 0 changes %s from %s to %s at the launch pulse, views written to %s' %
          (inputs[position], values[position], changed, arguments.output))
    return 0


if __name__ == '__main__':
    sys.exit(main())
