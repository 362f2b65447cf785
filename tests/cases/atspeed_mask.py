#!/usr/bin/env python3
# Constraint copies with one register, a wrong name and a pattern in the at-speed masks

import argparse
import os
import re
import shutil
import sys

# Both products' atspeed constraints and the mask file that each reads
MASKS = ['vsma_atspeed_masked.txt', '1250/vsma_atspeed_masked.txt']
FLOP = re.compile(r'^\s*\w*DFF\w*\s+\\(u_axi_regs\.\S+)\s', re.M)


def main():
    parser = argparse.ArgumentParser(description='Copies the constraints three times, with masks that name one '
                                     'control register, a name that matches no register and a pattern that '
                                     'matches several.')
    parser.add_argument('--constraints', default='constraints', help='constraints folder of the repository')
    parser.add_argument('--netlist', required=True, help="the macro's synthesized netlist")
    parser.add_argument('--output', required=True, help='case folder, written afresh')
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.netlist):
        print('atspeed_mask: FAIL: %s is missing' % arguments.netlist)
        return 1
    with open(arguments.netlist) as netlist:
        found = FLOP.search(netlist.read())
    if not found:
        print('atspeed_mask: FAIL: %s has no control register flop under u_axi_regs' % arguments.netlist)
        return 1
    register = found.group(1)
    wrong = register.replace('.', '.missing_', 1)
    cases = {'named': register, 'wrong': wrong, 'several': 'u_axi_regs.*'}

    # Each case gets its own copy, since the constraints read their mask by a path from the repository's root
    shutil.rmtree(arguments.output, ignore_errors=True)
    for case, name in cases.items():
        folder = os.path.join(arguments.output, case, 'constraints')
        shutil.copytree(arguments.constraints, folder)
        for mask in MASKS:
            with open(os.path.join(folder, mask), 'a') as output:
                output.write('%s\n' % name)
        print('atspeed_mask: %s: both masks list %s' % (case, name))
    return 0


if __name__ == '__main__':
    sys.exit(main())
