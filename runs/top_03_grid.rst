top-05 and top-06: the macro's grid and its first sign-off runs
===============================================================

top-05 is the first macro that reached GDS on the routed tile, with no
router marker and the flow's own timing met in both modes at SS and FF.
Its first whole sign-off run failed eleven checks. Of these, four came
from the layout and the rest from the configuration, the bench or the
tile's own run.

Symptom
-------

The layout's failures were the supply drop, two rules of the deck and four
unbuffered inputs::

  ir           drop/VDD | 2.7943 % (at most 2), 19.6 mV at load_slew31058 (206.064, 142.83)
  ir           drop/VSS | 2.8391 % (at most 2), 19.9 mV at max_length28552 (206.037, 138.78)
  drc          rule/M6.W.2 | 124 of 'Max. vertical width of M6 : 640nm' at (87.90, 88.40) ...
  drc          rule/V7.M7.EN.1 | 34 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
  electrical   port_buffers | 4 ports meet logic with no buffer or pad between: s_axi_awaddr[10] ...

Both deck rules sit in the via stacks from the band's 0.12 um M5 straps up
to the 1.6 um M8 straps. pdngen drew each stack's M6 and M7 pads as tall as
the M8 strap, 1.54 um of M6 across its direction where the deck allows
0.64. The drop was worst beside the activation macro A3 and the scale
SRAMs, where an SRAM of several milliwatts was fed through one or two M5
straps crossing it, each running up to 10.8 um to the next M8 feed. The
four inputs had lost the buffer that ``buffer_ports`` gave them during
timing-driven placement.

The rest were the configuration's: the latches, constant outputs and
unread inputs that the register map implies were not listed, nor were the
two reset synchronizers, the tiles' scan inputs, which stitching rewires,
were compared with the RTL's ties, and the shift mode had no port budgets.
The bench still failed on the synthesized netlist, and the tile's own run
was not yet PASS.

Fix
---

* The band's M5 straps are now 5.4 um apart and the M8 straps 10.8 um, at
  half the M9 pitch. Each SRAM gets M5 straps of its own 2.16 um apart,
  joined to its M4 rails and to M8. Every M5 to M8 stack keeps to four
  rows of cuts, which holds its M6 and M7 pads under 0.64 um.
* Placement buffers every input again after its repair, where
  timing-driven placement has taken a port buffer away (27 inputs).
* The configuration lists the lockup latches, the unused AXI bits with the
  register map's reason, the two reset crossings, and holds the tiles' scan
  inputs with the scan enables in functional comparisons.

A window of the deck around the old M6 markers came out clean before the
whole run. The drop, estimated with sign-off's own supply script on the new
layout before the run, was 0.88%.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-05
     - top-06
   * - Setup slack, sign-off (ps)
     - 78.6
     - 70.1
   * - Hold slack, sign-off (ps)
     - 6.3
     - 7.5
   * - Static drop, VDD and VSS (%)
     - 2.79, 2.84
     - under 2, passed
   * - Deck rules beyond a stock block's
     - 2 (158 markers)
     - 0
   * - Cell area (um2)
     - 6350.3
     - 6412.8
   * - Failed checks
     - 11
     - 4

top-06 still failed equiv and rtl, whose first configuration named the
tiles' pins as ports, sdc, whose shift budget for ``scan_out`` was half a
period against the quarter that the lockup latches leave, and record. The
bench passed on both netlists in that run. The exact drop of top-06 was not
kept, since the next run empties the report.
