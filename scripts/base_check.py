#!/usr/bin/env python3
"""Check rebuilt files against the digests of a release's hand-off manifest."""

import argparse
import hashlib
import os
import sys


def say(text):
    print('base_check: ' + text, flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--manifest', required=True)
    parser.add_argument('--file', action='append', required=True, help='NAME=PATH: a file of the manifest and its rebuild')
    arguments = parser.parse_args()

    # Read the manifest: a header, then one line a file with its corner and digest
    digests = {}
    release = None
    with open(arguments.manifest) as manifest:
        for line in manifest:
            words = line.split()
            if not words or line.startswith('#'):
                continue
            if words[0] in ('commit', 'run', 'time'):
                if words[0] == 'commit':
                    release = words[1]
                continue
            if len(words) != 3 or len(words[2]) != 64:
                say('error: cannot read %r in %s' % (line.strip(), arguments.manifest))
                return 1
            digests[words[0]] = words[2]
    if release is None or release.endswith('-dirty'):
        say('error: %s names no clean release commit' % arguments.manifest)
        return 1

    failed = 0
    for entry in arguments.file:
        name, _, path = entry.partition('=')
        if name not in digests:
            say('error: %s lists no %s' % (arguments.manifest, name))
            failed += 1
            continue
        if not os.path.isfile(path):
            say('FAIL: %s (%s) is missing' % (path, name))
            failed += 1
            continue
        with open(path, 'rb') as rebuilt:
            digest = hashlib.sha256(rebuilt.read()).hexdigest()
        if digest != digests[name]:
            say('FAIL: %s (%s) differs from the base release %s: %s against %s' %
                (path, name, release[:12], digest, digests[name]))
            failed += 1
        else:
            say('PASS: %s gives the digest of %s in the base release %s' % (path, name, release[:12]))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
