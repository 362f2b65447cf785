#!/usr/bin/env python3
# Memory self-test pattern at the macro pins

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, read_netlists  # noqa: E402

CORE_CLOCK = 'core_clk'
AXI_CLOCK = 'axi_clk'
SCAN_ENABLE = 'scan_en'
STRAP = 'macro_id'
RESETS = ('core_rst_n', 'axi_rst_n')

# Control registers and fields of the memory self-test
MBIST_CTRL = 0x028
MBIST_STATUS = 0x02C
MBIST_FAIL = 0x030
START = 1
BUSY = 1 << 0
DONE = 1 << 1

# Core cycles from the take of a test to DONE, and the margin on each side
# of it in core cycles, which covers the crossing of the start request and
# the read's own latency
TEST_CYCLES = 20486
MARGIN = 128

# Cycles in axi_clk periods: each is a vector with axi_clk rising and one
# with it falling, both with a core_clk pulse. Inputs change at the start of
# the falling vector, half a core period after the axi_clk edge, and outputs
# are strobed in the rising vector, before its edge.
RESET_CYCLES = 32
SETTLE_CYCLES = 16
HOLD_CYCLES = 8
RESPONSE_CYCLES = 4
STROBE = 0.475


class PatternError(Exception):
    pass


def quoted(name):
    return '"%s"' % name


def time_text(picoseconds):
    return "'%sps'" % ('%g' % round(picoseconds, 3))


class Writer:
    """The pattern block's text, with the count of vectors that it expands to."""

    def __init__(self):
        self.lines = []
        self.vectors = 0

    def cycle(self, strobes=(), drives='', label=None):
        # The rising vector strobes, and the falling vector drives and takes the strobed outputs back to X
        prefix = '"%s": ' % label if label else ''
        observed = ''.join('%s = %s; ' % (quoted(name), value) for name, value in strobes)
        unobserved = ''.join('%s = %s; ' % (quoted(name), 'X' * len(value)) for name, value in strobes)
        self.lines.append('   %sV { %s = R; %s}\n' % (prefix, quoted(AXI_CLOCK), observed))
        self.lines.append('   V { %s = F; %s%s}\n' % (quoted(AXI_CLOCK), unobserved, drives))
        self.vectors += 2

    def wait(self, cycles, label=None):
        if cycles <= 0:
            return
        prefix = '"%s": ' % label if label else ''
        self.lines.append('   %sLoop %d { V { %s = R; } V { %s = F; } }\n' %
                          (prefix, cycles, quoted(AXI_CLOCK), quoted(AXI_CLOCK)))
        self.vectors += 2 * cycles


def bits(value, width):
    return format(value, '0%db' % width)


def write_mbist(path, netlist, top, period, strap):
    modules = read_netlists([netlist])
    if top not in modules:
        raise PatternError('%s holds no module %s' % (netlist, top))
    module = modules[top]
    ports = {name: (module.ports[name], module.bits(name)) for name in module.order}
    width = {name: len(port_bits) for name, (_, port_bits) in ports.items()}
    required = [CORE_CLOCK, AXI_CLOCK, SCAN_ENABLE, 'scan_mode', STRAP] + list(RESETS) + \
        ['s_axi_awvalid', 's_axi_awaddr', 's_axi_wvalid', 's_axi_wdata', 's_axi_wstrb', 's_axi_bready',
         's_axi_arvalid', 's_axi_araddr', 's_axi_rready', 's_axi_bvalid', 's_axi_bresp', 's_axi_rvalid',
         's_axi_rdata', 's_axi_rresp']
    missing = [name for name in required if name not in ports]
    if missing:
        raise PatternError('%s of %s has no port %s' % (top, netlist, ', '.join(missing)))
    if not 0 <= strap < 2 ** width[STRAP]:
        raise PatternError('strap value %d does not fit %s' % (strap, STRAP))
    inputs = [bit for name, (direction, port_bits) in ports.items() if direction == 'input' and
              name not in (CORE_CLOCK, AXI_CLOCK, SCAN_ENABLE, STRAP) for bit in port_bits]
    outputs = [bit for name, (direction, port_bits) in ports.items() if direction == 'output' for bit in port_bits]
    buses = [name for name, (_, port_bits) in ports.items() if len(port_bits) > 1]

    def group(name, members):
        return '   "%s" = \'%s\';\n' % (name, ' + '.join(quoted(bit) for bit in members))

    def assign(name, value):
        text = bits(value, width[name]) if isinstance(value, int) else value
        return '%s = %s; ' % (quoted(name), text)

    # Reset both domains, with every input but the resets and the clocks held
    pattern = Writer()
    setup = [assign(CORE_CLOCK, '0'), assign(AXI_CLOCK, '0'), assign(SCAN_ENABLE, '0'),
             '"inputs" = %s; ' % ('0' * len(inputs)), assign(STRAP, strap), '"outputs" = %s; ' % ('X' * len(outputs))]
    pattern.lines.append('   "setup": V { %s}\n' % ''.join(setup))
    pattern.vectors += 1
    pattern.lines.append('   "reset": Loop %d { V { %s = P; %s = R; } V { %s = F; } }\n' %
                         (RESET_CYCLES, quoted(CORE_CLOCK), quoted(AXI_CLOCK), quoted(AXI_CLOCK)))
    pattern.vectors += 2 * RESET_CYCLES
    pattern.cycle(drives=''.join(assign(name, '1') for name in RESETS), label='release')
    pattern.wait(SETTLE_CYCLES)

    # Each request is held for several edges with its response not yet taken. The port accepts no second
    # request while a response waits, so the request is taken once, whatever the latency of its ready.
    def write(address, data, label):
        pattern.cycle(drives=assign('s_axi_awvalid', '1') + assign('s_axi_awaddr', address) +
                      assign('s_axi_wvalid', '1') + assign('s_axi_wdata', data) +
                      assign('s_axi_wstrb', 2 ** width['s_axi_wstrb'] - 1), label=label)
        pattern.wait(HOLD_CYCLES - 1)
        pattern.cycle(drives=assign('s_axi_awvalid', '0') + assign('s_axi_wvalid', '0'))
        pattern.wait(RESPONSE_CYCLES - 1)
        pattern.cycle(strobes=[('s_axi_bvalid', 'H'), ('s_axi_bresp', 'LL')], drives=assign('s_axi_bready', '1'))
        pattern.cycle(drives=assign('s_axi_bready', '0'))
        pattern.cycle(strobes=[('s_axi_bvalid', 'L')])
        return 2 * (HOLD_CYCLES + RESPONSE_CYCLES + 3)

    def read(address, expected, label):
        data = bits(expected, width['s_axi_rdata']).translate(str.maketrans('01', 'LH'))
        pattern.cycle(drives=assign('s_axi_arvalid', '1') + assign('s_axi_araddr', address), label=label)
        pattern.wait(HOLD_CYCLES - 1)
        pattern.cycle(drives=assign('s_axi_arvalid', '0'))
        pattern.wait(RESPONSE_CYCLES - 1)
        pattern.cycle(strobes=[('s_axi_rvalid', 'H'), ('s_axi_rdata', data), ('s_axi_rresp', 'LL')],
                      drives=assign('s_axi_rready', '1'))
        pattern.cycle(drives=assign('s_axi_rready', '0'))
        pattern.cycle(strobes=[('s_axi_rvalid', 'L')])
        return 2 * (HOLD_CYCLES + RESPONSE_CYCLES + 3)

    # Start the test, see it busy soon after and shortly before its end, then done with no failure. The start
    # is accepted within its hold, and the core takes it within a few cycles more.
    spent = write(MBIST_CTRL, START, 'start')
    spent += read(MBIST_STATUS, BUSY, 'busy after the start')
    late = TEST_CYCLES - MARGIN - spent
    pattern.wait(late // 2, label='test')
    spent += 2 * (late // 2)
    spent += read(MBIST_STATUS, BUSY, 'busy before the end')
    pattern.wait((TEST_CYCLES + MARGIN - spent + 1) // 2, label='end of the test')
    read(MBIST_STATUS, DONE, 'done')
    read(MBIST_FAIL, 0, 'no failure')

    # One file with its own signals and timing, since no scan structure takes part
    half = period / 2
    with open(path, 'w') as stil:
        stil.write('STIL 1.0;\n\n')
        stil.write('Header {\n')
        stil.write('   Title "%s memory self-test, %s %d";\n' % (top, STRAP, strap))
        stil.write('   Source "scripts/pattern_mbist.py";\n')
        stil.write('   Ann {* vectors %d *}\n' % pattern.vectors)
        stil.write('}\n\n')
        stil.write('Signals {\n')
        for name, (direction, port_bits) in ports.items():
            for bit in port_bits:
                stil.write('   %s %s;\n' % (quoted(bit), 'In' if direction == 'input' else 'Out'))
        stil.write('}\n\n')
        stil.write('SignalGroups {\n')
        stil.write(group('inputs', inputs))
        stil.write(group('outputs', outputs))
        for name in buses:
            stil.write(group(name, ports[name][1]))
        stil.write('}\n\n')

        # Both clocks at their functional periods, axi_clk rising with every second core_clk edge
        stil.write('Timing {\n')
        stil.write('   WaveformTable "functional" {\n')
        stil.write('      Period %s;\n' % time_text(period))
        stil.write('      Waveforms {\n')
        stil.write('         %s { 0 { %s D; } P { %s D; %s U; } }\n' %
                   (quoted(CORE_CLOCK), time_text(0), time_text(0), time_text(half)))
        stil.write('         %s { 0 { %s D; } R { %s D; %s U; } F { %s U; %s D; } }\n' %
                   (quoted(AXI_CLOCK), time_text(0), time_text(0), time_text(half), time_text(0), time_text(half)))
        stil.write('         %s { 0 { %s D; } }\n' % (quoted(SCAN_ENABLE), time_text(0)))
        for name in ('inputs', STRAP):
            stil.write('         %s { 0 { %s D; } 1 { %s U; } }\n' % (quoted(name), time_text(0), time_text(0)))
        stil.write('         "outputs" { X { %s X; } L { %s X; %s L; } H { %s X; %s H; } }\n' %
                   (time_text(0), time_text(0), time_text(STROBE * period), time_text(0),
                    time_text(STROBE * period)))
        stil.write('      }\n')
        stil.write('   }\n')
        stil.write('}\n\n')
        stil.write('PatternBurst "mbist_burst" {\n   PatList { "mbist"; }\n}\n\n')
        stil.write('PatternExec {\n   PatternBurst "mbist_burst";\n}\n\n')
        stil.write('Pattern "mbist" {\n   W "functional";\n')
        stil.writelines(pattern.lines)
        stil.write('}\n')
    return pattern.vectors


def main():
    parser = argparse.ArgumentParser(description="Writes the STIL of the memory self-test at the macro's pins: "
                                     'both resets, MBIST_CTRL.START over the control port, and MBIST_STATUS '
                                     'and MBIST_FAIL read back and compared.')
    parser.add_argument('--top', default='vsma', help='module of the macro')
    parser.add_argument('--netlist', required=True, help="a netlist of the macro, for its ports")
    parser.add_argument('--period', type=float, required=True, help='functional core_clk period in ps')
    parser.add_argument('--strap', type=int, default=0, help='macro_id value')
    parser.add_argument('--output', required=True, help='STIL file')
    arguments = parser.parse_args()

    try:
        if not os.path.isfile(arguments.netlist):
            raise PatternError('%s is missing' % arguments.netlist)
        vectors = write_mbist(arguments.output, arguments.netlist, arguments.top, arguments.period, arguments.strap)
    except (PatternError, NetlistError, OSError) as error:
        print('pattern_mbist: FAIL: %s' % error)
        return 1
    print('pattern_mbist: %d vectors at %g ps, %s %d, written to %s' %
          (vectors, arguments.period, STRAP, arguments.strap, arguments.output))
    return 0


if __name__ == '__main__':
    sys.exit(main())
