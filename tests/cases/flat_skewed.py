#!/usr/bin/env python3
# Two-level design whose block clocks its register late

import os
import sys

# A top register launches into a register of one block copy, whose clock
# passes a chain of buffers inside the block. The chain is long enough to
# break the insertion, skew and offset bounds and the hold check.
BUFFERS = 40
BUFFER = 'BUFx2_ASAP7_75t_L'
FLOP = 'DFFHQNx1_ASAP7_75t_L'
NET_CAP_PF = 0.0005
NET_RES_OHM = 10

TOP = '''// Top of the skewed case
module skew_top (clk,
    din,
    dout);
 input clk;
 input din;
 output dout;

 wire launched;

 %s launch (.CLK(clk),
    .D(din),
    .QN(launched));
 skew_block u_block_0 (.clk(clk),
    .data_in(launched),
    .data_out(dout));
endmodule
''' % FLOP

SDC = '''# Skewed case, one clock
create_clock -name clk -period 889 [get_ports clk]
set_input_delay -clock clk 0 [get_ports din]
set_output_delay -clock clk 0 [get_ports dout]
'''

SLEW_LIMIT = '''
# A clock slew limit that no clock pin meets
set_max_transition 1 -clock_path [all_clocks]
'''


def block():
    lines = ['// Block of the skewed case', 'module skew_block (clk,', '    data_in,', '    data_out);',
             ' input clk;', ' input data_in;', ' output data_out;', '']
    lines += [' wire clock_%d;' % index for index in range(1, BUFFERS + 1)]
    lines.append('')
    for index in range(1, BUFFERS + 1):
        source = 'clk' if index == 1 else 'clock_%d' % (index - 1)
        lines.append(' %s clock_buffer_%d (.A(%s),\n    .Y(clock_%d));' % (BUFFER, index, source, index))
    lines.append(' %s capture (.CLK(clock_%d),\n    .D(data_in),\n    .QN(data_out));' % (FLOP, BUFFERS))
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def spef(design, ports, nets):
    """A SPEF with one capacitance on each net, at its first pin, and a small
    resistance from there to each other pin."""
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "%s"' % design, '*DATE ""', '*VENDOR ""', '*PROGRAM "flat_skewed"',
             '*VERSION ""', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', '*DIVIDER /', '*DELIMITER :',
             '*BUS_DELIMITER []', '*T_UNIT 1 NS', '*C_UNIT 1 PF', '*R_UNIT 1 OHM', '*L_UNIT 1 HENRY', '', '*PORTS']
    lines += ['%s %s' % (name, direction) for name, direction in ports]
    for net, pins in nets.items():
        lines += ['', '*D_NET %s %g' % (net, NET_CAP_PF), '*CONN']
        for pin, kind, direction in pins:
            lines.append('*%s %s %s' % (kind, pin, direction))
        lines += ['*CAP', '1 %s %g' % (pins[0][0], NET_CAP_PF), '*RES']
        lines += ['%d %s %s %g' % (index, pins[0][0], pin, NET_RES_OHM) for index, (pin, _, _) in
                  enumerate(pins[1:], 1)]
        lines.append('*END')
    return '\n'.join(lines) + '\n'


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)

    # Netlists
    with open(os.path.join(folder, 'top.v'), 'w') as output:
        output.write(TOP)
    with open(os.path.join(folder, 'block.v'), 'w') as output:
        output.write(block())

    # Parasitics of each level
    top_nets = {
        'clk': [('clk', 'P', 'I'), ('launch:CLK', 'I', 'I'), ('u_block_0:clk', 'I', 'I')],
        'din': [('din', 'P', 'I'), ('launch:D', 'I', 'I')],
        'launched': [('launch:QN', 'I', 'O'), ('u_block_0:data_in', 'I', 'I')],
        'dout': [('u_block_0:data_out', 'I', 'O'), ('dout', 'P', 'O')],
    }
    block_nets = {'clk': [('clk', 'P', 'I'), ('clock_buffer_1:A', 'I', 'I')],
                  'data_in': [('data_in', 'P', 'I'), ('capture:D', 'I', 'I')],
                  'data_out': [('capture:QN', 'I', 'O'), ('data_out', 'P', 'O')]}
    for index in range(1, BUFFERS + 1):
        load = 'clock_buffer_%d:A' % (index + 1) if index < BUFFERS else 'capture:CLK'
        block_nets['clock_%d' % index] = [('clock_buffer_%d:Y' % index, 'I', 'O'), (load, 'I', 'I')]
    with open(os.path.join(folder, 'top.spef'), 'w') as output:
        output.write(spef('skew_top', [('clk', 'I'), ('din', 'I'), ('dout', 'O')], top_nets))
    with open(os.path.join(folder, 'block.spef'), 'w') as output:
        output.write(spef('skew_block', [('clk', 'I'), ('data_in', 'I'), ('data_out', 'O')], block_nets))

    # Constraints, alone and with a clock slew limit
    with open(os.path.join(folder, 'case.sdc'), 'w') as output:
        output.write(SDC)
    with open(os.path.join(folder, 'slew.sdc'), 'w') as output:
        output.write(SDC + SLEW_LIMIT)
    print('flat_skewed: case written to %s' % folder)


if __name__ == '__main__':
    main()
