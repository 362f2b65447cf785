#!/usr/bin/env python3
# Two runs' pattern files

import argparse
import gzip
import hashlib
import itertools
import os
import sys
import time


class CompareError(Exception):
    pass


def open_lines(path):
    if not os.path.isfile(path):
        raise CompareError('%s is missing' % path)
    return gzip.open(path, 'rb') if path.endswith('.gz') else open(path, 'rb')


def summary(path):
    """Digest, size, lines and pattern count of a complete pattern file."""
    digest = hashlib.sha256()
    lines = 0
    patterns = 0
    last = b''
    with open_lines(path) as source:
        for line in source:
            digest.update(line)
            lines += 1
            if line.startswith(b'pattern '):
                patterns += 1
            if line.strip():
                last = line
    words = last.split()
    if len(words) != 2 or words[0] != b'total' or not words[1].isdigit():
        raise CompareError('%s ends without its total line, after %d patterns' % (path, patterns))
    if int(words[1]) != patterns:
        raise CompareError('%s holds %d patterns, its total line gives %s' % (path, patterns, words[1].decode()))
    return digest.hexdigest(), lines, patterns


def first_difference(first, second):
    """Line, pattern and line kind of the first difference, and how many lines differ where the files align."""
    found = None
    differ = 0
    pattern = -1
    with open_lines(first) as one, open_lines(second) as other:
        for number, (left, right) in enumerate(itertools.zip_longest(one, other), 1):
            line = left if left is not None else right
            if line.startswith(b'pattern '):
                pattern += 1
            if left == right:
                continue
            differ += 1
            if found is None:
                kind = (line.split() or [b'(empty)'])[0].decode(errors='replace')
                found = (number, pattern, kind)
    return found, differ


def main():
    parser = argparse.ArgumentParser(description='Compares the pattern files of two runs of a fault grade and '
                                     'reports whether they are equal, or where they first differ.')
    parser.add_argument('first', help='pattern file of the first run')
    parser.add_argument('second', help='pattern file of the second run')
    arguments = parser.parse_args()

    started = time.time()
    try:
        results = []
        for path in (arguments.first, arguments.second):
            digest, lines, patterns = summary(path)
            print('pattern_compare: %s: %d patterns, %d lines, %d bytes, sha256 %s' %
                  (path, patterns, lines, os.path.getsize(path), digest))
            results.append((digest, lines, patterns))
        if results[0][0] == results[1][0]:
            print('pattern_compare: PASS: the two pattern files are equal, %d patterns, %.0f s' %
                  (results[0][2], time.time() - started))
            return 0

        # Find where the runs part
        (line, pattern, kind), differ = first_difference(arguments.first, arguments.second)
        where = 'pattern %d' % pattern if pattern >= 0 else 'the header'
        print('pattern_compare: FAIL: the two pattern files differ: first at line %d (%s, a %s line), %d of %d '
              'lines differ; %d and %d patterns' %
              (line, where, kind, differ, max(results[0][1], results[1][1]), results[0][2], results[1][2]))
    except (CompareError, OSError, EOFError) as error:
        print('pattern_compare: FAIL: %s' % error)
    return 1


if __name__ == '__main__':
    sys.exit(main())
