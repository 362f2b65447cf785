#!/usr/bin/env python3
# IR drop of the levels together

import argparse
import json
import os
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description="Adds the static IR drop of every level from the sign-off reports, "
                                     'since the drops of a block and of the top that feeds it add up.')
    parser.add_argument('--level', nargs=3, action='append', required=True, metavar=('NAME', 'REPORT', 'LIMITS'),
                        help="a level, its sign-off report.json, and the limits file that gives its share")
    parser.add_argument('--limit', type=float, required=True, help='limit of the levels together, in percent')
    arguments = parser.parse_args()

    # Read each level's figure, which sign-off judges against its share
    total = 0.0
    shares = 0.0
    for name, path, limits in arguments.level:
        for needed in (path, limits):
            if not os.path.isfile(needed):
                print('ir_share: FAIL: %s is missing' % needed)
                return 1
        with open(limits, 'rb') as settings:
            share = tomllib.load(settings).get('limits', {}).get('ir_drop_pct')
        if not isinstance(share, (int, float)):
            print('ir_share: FAIL: %s sets no ir_drop_pct' % limits)
            return 1
        with open(path) as report:
            try:
                figures = json.load(report).get('figures', {})
            except json.JSONDecodeError as error:
                print('ir_share: FAIL: %s cannot be read: %s' % (path, error))
                return 1
        drop = figures.get('ir_drop_pct')
        if not isinstance(drop, (int, float)):
            print('ir_share: FAIL: %s holds no ir_drop_pct, so the ir check of %s did not run' % (path, name))
            return 1
        print('ir_share: %-10s %.3f%% of the supply (its share %g%%), from %s' % (name, drop, share, path))
        total += drop
        shares += share

    # The shares must not exceed the limit, and nor may the drops together
    if shares > arguments.limit:
        print('ir_share: FAIL: the shares add up to %g%%, over the limit of %g%%' % (shares, arguments.limit))
        return 1
    verdict = 'PASS' if total <= arguments.limit else 'FAIL'
    print('ir_share: %s: %.3f%% in all levels together, at most %g%%' % (verdict, total, arguments.limit))
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
