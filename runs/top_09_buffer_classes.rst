top-25: the top's repair buffers by cause and by what they drive
================================================================

Release 1.1's figures count 10,222 repair buffers at the top, and the
record of top-10 split them only roughly by the cells that hold chains end
on. top-25 is release 1.1's layout rebuilt with ``make signoff-build`` from
commit ``7864068``, which holds the same design, constraints and layout
scripts as the release commit ``e68b0ff`` and differs only in the sign-off
limits. Its top has the figures of top-24: 32,052 placed cells with taps,
10,222 timing repair buffers in the router's cell report and 4,375.9 um2 of
cell area without taps (sign-off gave 4,375.94 for top-24).
``scripts/repair_buffers.py`` (``make top-buffer-classes``) counted its
final netlist and DEF.

How the repair cells are named
------------------------------

The layout tool names each cell after the repair that inserts it. The stage
is the first stage whose DEF holds the name, counted once outside the
script over ``4_place.def`` to ``final.def``. The script itself reads only
the final netlist and DEF.

.. list-table::
   :header-rows: 1

   * - Name
     - Inserted by
     - Stage
     - Cells in the final layout
   * - ``hold*``
     - hold repair (delay cells and buffers)
     - clock tree 3,676, global routes 3,111
     - 6,787
   * - ``rebuffer*``
     - timing-driven global placement, and setup repair
     - placement 3,951, clock tree 261
     - 4,212, of which 1,708 inverters
   * - ``load_slew*``
     - slew repair
     - placement 133, stitching 26, clock tree 15, global routes 56
     - 230
   * - ``remap*``
     - setup repair, logic gates remapped
     - clock tree
     - 2 (not buffers)
   * - ``input*``, ``output*``, ``held_input*``
     - port buffering
     - placement
     - 701
   * - ``clkbuf_*``
     - tree builder
     - clock tree
     - 832
   * - ``macro_clock*``, ``tile_clock_delay*``, ``gate_clock_delay*``, ``axi_clock_delay*``
     - the flow's own clock taps and delays
     - clock tree, global routes, ECO
     - 67
   * - ``scan_in_buffer_*``
     - scan stitching
     - stitching
     - 16

No ``max_cap*``, ``fanout*``, ``split*``, ``wire*``, ``clone*`` or ``gain*``
cell is left in this layout. The script counts ``hold*`` as hold repair,
``load_slew*`` as slew repair and ``rebuffer*`` as rebuffering. The clock
tree, the flow's own cells, the port buffers and the synthesized cells are
counted apart.

The router's cell report counts the port buffers among its timing repair
buffers and the repair inverters on a line of their own::

  final_cells.rpt: Timing Repair Buffer   10222   887.85
  final_cells.rpt: Timing Repair inverter  1708    87.10

The release's 10,222 is therefore 9,521 repair buffers and 701 port
buffers. With the 1,708 inverters of the rebuffered nets, the top holds
11,229 repair cells.

Repair cells by class
---------------------

A repair cell's class is that of the sinks of its own tree, followed
through buffers and inverters, and through logic gates to the next register,
macro or port. A cell whose sinks fall in several classes counts once, as
mixed. The script's ``--help`` gives the rules.

.. list-table::
   :header-rows: 1

   * - Cause
     - Scan
     - SRAM
     - Register D
     - Broadcast
     - Load bus
     - Result
     - Control
     - Mixed
     - Unloaded
     - Total
   * - hold
     - 4,766
     - 301
     - 1,087
     -
     - 406
     - 66
     -
     - 161
     -
     - 6,787
   * - slew
     - 10
     -
     - 77
     - 25
     - 99
     - 6
     - 5
     - 8
     -
     - 230
   * - rebuffer
     - 8
     -
     - 1,112
     - 2,209
     - 297
     - 123
     - 180
     - 195
     - 88
     - 4,212
   * - total
     - 4,784
     - 301
     - 2,276
     - 2,234
     - 802
     - 195
     - 185
     - 364
     - 88
     - 11,229

Of the broadcast, the rebuffered cells drive ``in_wgt`` (1,618), ``in_chs``
(444), ``in_wgt_scale`` (129), ``in_act`` (14) and ``in_act_scale`` (4),
and slew repair adds 14 on ``in_chs`` and 11 on ``in_wgt``. The mixed hold
cells are mainly scan and register (117) and scan and SRAM (37), on nets
that feed a scan input as well as a register or an SRAM. The mixed
rebuffered cells are mainly register and load bus (125).

By stage, counted the same way:

.. list-table::
   :header-rows: 1

   * - Cause and stage
     - Scan
     - SRAM
     - Register D
     - Broadcast
     - Load bus
     - Result
     - Control
     - Mixed
     - Unloaded
   * - hold, clock tree
     - 2,724
     - 139
     - 371
     -
     - 348
     - 5
     -
     - 89
     -
   * - hold, global routes
     - 2,042
     - 162
     - 716
     -
     - 58
     - 61
     -
     - 72
     -
   * - rebuffer, placement
     - 1
     -
     - 938
     - 2,161
     - 288
     - 113
     - 54
     - 308
     - 88
   * - rebuffer, clock tree
     - 7
     -
     - 174
     - 48
     - 14
     - 12
     -
     - 6
     -

What it shows
-------------

Hold repair holds 6,787 of the 9,521 repair buffers, and 4,766 of those sit
on the scan shift path, flop to flop along the chains at FF. Nearly half of
the hold buffers (3,111) came from the repair on the global routes, after
the clock tree stage had already placed 3,676 on placement estimates.

The broadcast's 2,234 cells are rebuffering by timing-driven placement,
not slew repair, which adds only 25 there and 230 in all.

Control is mainly the scan-enable tree, whose sinks are the flops' and
clock gates' scan enables. 233 repair cells reach part of their sinks
through logic gates and are classed by the registers and ports behind them.

Eighty-eight rebuffered inverters from placement drive nothing, all
``INVx1`` and about 3.8 um2 in all. ``rebuffer1646``, for one, hangs on a
net with two other rebuffered cells, and its output net has no load. The
tile's final netlist holds one such inverter (``rebuffer625``). The script
lists them and counts them as unloaded.

Not checked
-----------

Sign-off did not run on this rebuild. The netlist of top-24 was not kept,
so its identity with top-25 rests on the counts above. Its final timing on
the flow's own extraction is +130.6 ps setup at SS and +6.5 ps hold at FF,
with no router violations. The stages come from names in the stage DEFs,
which assumes that no name is removed and used again.
