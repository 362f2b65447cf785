#!/usr/bin/env python3
# Hand-off manifests compared

import argparse
import re
import sys

ENTRY = re.compile(r'^(\S+) (SS|TT|FF|-) ([0-9a-f]{64})$')
HEADER = ('commit', 'run', 'time')


def read_manifest(path, problems):
    header = {}
    digests = {}
    in_files = False
    with open(path) as manifest:
        for number, line in enumerate(manifest, 1):
            line = line.rstrip('\n')
            if line == '# file corner sha256':
                in_files = True
                continue
            if in_files:
                match = ENTRY.match(line)
                if not match:
                    problems.append('%s:%d: not a file entry: %s' % (path, number, line))
                elif match.group(1) in digests:
                    problems.append('%s:%d: %s is listed twice' % (path, number, match.group(1)))
                else:
                    digests[match.group(1)] = match.group(3)
            elif line.startswith('# '):
                continue
            elif line.split(' ', 1)[0] in HEADER:
                key, _, value = line.partition(' ')
                header[key] = value
            else:
                problems.append('%s:%d: not a header line: %s' % (path, number, line))
    if not in_files:
        problems.append('%s has no file list' % path)
    elif not digests:
        problems.append('%s lists no file' % path)
    return header, digests


def main():
    parser = argparse.ArgumentParser(description='Compares the digests of two hand-off manifests.')
    parser.add_argument('first')
    parser.add_argument('second')
    parser.add_argument('--equal', nargs='+', metavar='FILE',
                        help='only these files must be equal; the others are listed for information')
    arguments = parser.parse_args()

    problems = []
    manifests = []
    for path in (arguments.first, arguments.second):
        try:
            manifests.append(read_manifest(path, problems))
        except OSError as error:
            problems.append(str(error))
    if problems:
        for problem in problems[:10]:
            print('manifest_compare: %s' % problem)
        if len(problems) > 10:
            print('manifest_compare: and %d more lines' % (len(problems) - 10))
        print('manifest_compare: FAIL: the manifests could not be read')
        return 1
    (first_header, first), (second_header, second) = manifests

    # Show what the two builds state about themselves
    for key in HEADER:
        print('manifest_compare: %-6s %s | %s' % (key, first_header.get(key, '(none)'),
                                                  second_header.get(key, '(none)')))

    # Compare every file that either lists
    differ = []
    for name in sorted(set(first) | set(second)):
        if name not in first or name not in second:
            where = arguments.second if name not in second else arguments.first
            differ.append(name)
            print('manifest_compare: %s is missing from %s' % (name, where))
        elif first[name] != second[name]:
            differ.append(name)
            print('manifest_compare: %s differs, %s against %s' % (name, first[name], second[name]))
        else:
            print('manifest_compare: %s same, %s' % (name, first[name][:16]))

    total = len(set(first) | set(second))
    if arguments.equal:
        unequal = [name for name in arguments.equal if name in differ or name not in first]
        if unequal:
            print('manifest_compare: FAIL: %d of the %d files that must be equal differ or are missing: %s' %
                  (len(unequal), len(arguments.equal), ' '.join(unequal)))
            return 1
        print('manifest_compare: PASS: %s equal, %d of %d files differ as expected' %
              (' '.join(arguments.equal), len(differ), total))
        return 0
    if differ:
        print('manifest_compare: FAIL: %d of %d files differ: %s' % (len(differ), total, ' '.join(differ)))
        return 1
    print('manifest_compare: PASS: all %d files have equal digests' % total)
    return 0


if __name__ == '__main__':
    sys.exit(main())
