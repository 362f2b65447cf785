tile-01: scan_out budget against the lockup latches
===================================================

Each of the tile's two scan chains ends on a DLLx1 lockup latch, which is
transparent while core_clk is low, so that the top's registers beyond the
pin sample the last bit half a period after it changes. This run built the
clock tree and repaired timing with the port budgets as committed, which
give scan_out the same 60% outside share as the data outputs.

Cause
-----

The latch opens at the falling edge, so its output leaves at 50% of the
period at the earliest. With 60% of the period outside, the pin must be
reached by 40%, before the latch has opened. No repair can meet that. The
worst path, from ``reports/6_cts_setup_shift_SS.rpt``::

  Startpoint: scan_lockup_0 (negative level-sensitive latch clocked by core_clk)
  Endpoint: scan_out[0] (output port clocked by core_clk)
                       2000.0 2000.0   clock core_clk (fall edge)
                          55.3 2252.1 v scan_lockup_0/Q (DLLx1_ASAP7_75t_L)
                       -2400.0 1752.4   output external delay
                              -546.2   slack (VIOLATED)

The repair did not stop at the two ports. Chasing them, it resized 5,844
cells, 5,074 of them to another threshold voltage, and the SLVT share rose
from 7.7% to 17.0% (the repair's lines are in ``tools/logs/tile_back_end.txt``).

Fix
---

scan_out needs a budget of its own that counts from the falling edge. With
an output delay of 25% of the period, the tile keeps the first half of the
half period after the latch opens, and the top the second half. The minimum
delay stays at 0, since the latch holds its bit until the next falling edge.
This is a change to the tile's port constraints, and the sign-off
configuration's port entry for ``scan_out*`` must read
``output_pct = [0.0, 25.0]`` with it. Runs tile-02 onwards use the changed
constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-01, 60% outside
     - tile-02, 25% outside
   * - Setup WNS, func SS (ps)
     - -236.4
     - 36.9
   * - Setup WNS, shift SS (ps)
     - -546.2
     - 826.7
   * - Hold WNS, FF (ps)
     - 10.0
     - 10.0
   * - SLVT share of the cells
     - 17.0%
     - 7.7%
   * - Cell area with taps (um2)
     - 1782
     - 1783

Both runs used a hold margin of 10 ps. The committed constraints still hold
the 60% share for scan_out, so until they change, a build from a clean
checkout repeats tile-01.
