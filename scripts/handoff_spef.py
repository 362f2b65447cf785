#!/usr/bin/env python3
# Hand-off copy of a SPEF file

import argparse
import os
import shutil
import sys
import time

# Keywords that end the header
BODY = (b'*NAME_MAP', b'*POWER_NETS', b'*GROUND_NETS', b'*PORTS', b'*PHYSICAL_PORTS', b'*DEFINE', b'*D_NET',
        b'*R_NET')


def fail(message, output):
    print('handoff_spef: FAIL: %s' % message)
    if os.path.exists(output):
        os.remove(output)
    return 1


def main():
    parser = argparse.ArgumentParser(description="Copies a SPEF file with a fixed time in its header's *DATE.")
    parser.add_argument('--spef', required=True)
    parser.add_argument('--time', type=int, required=True, help='seconds since 1970, written as UTC')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    # The extractor's own format, in UTC
    date = time.strftime('%H:%M:%S %A %B %d, %Y', time.gmtime(arguments.time))

    # Replace the one *DATE line of the header, then copy the body unchanged
    dates = 0
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.spef, 'rb') as source, open(arguments.output, 'wb') as target:
        first = source.readline()
        if not first.startswith(b'*SPEF'):
            return fail('%s does not begin with *SPEF' % arguments.spef, arguments.output)
        target.write(first)
        line = source.readline()
        while line and not line.startswith(BODY):
            if line.startswith(b'*DATE'):
                dates += 1
                line = b'*DATE "%s"\n' % date.encode()
            target.write(line)
            line = source.readline()
        target.write(line)
        shutil.copyfileobj(source, target, 1 << 20)
    if dates != 1:
        return fail('%s has %d *DATE lines in its header, not one' % (arguments.spef, dates), arguments.output)

    print('handoff_spef: wrote %s with *DATE "%s"' % (arguments.output, date))
    return 0


if __name__ == '__main__':
    sys.exit(main())
