#!/usr/bin/env python3
# Netlist port removal

import re
import sys

ports = set(sys.argv[1:])
text = sys.stdin.read()

# Take the ports out of the module header
opening = re.search(r'\bmodule\s+\S+\s*\(', text).end()
closing = text.index(');', opening)
names = [name.strip() for name in text[opening:closing].split(',')]
kept = [name for name in names if name not in ports]
header = text[:opening] + ',\n    '.join(kept)
body = text[closing:]

# Keep their drivers as plain wires
for port in ports:
    body = re.sub(r'^(\s*)output(\s.*\b%s;)' % re.escape(port), r'\1wire\2', body, count=1, flags=re.M)

sys.stdout.write(header + body)
