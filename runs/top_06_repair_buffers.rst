top-08 and top-10: the router's noise repair
============================================

The macro of top-08 held 34,625 timing repair buffers (3,140 um2), 2.3 times
its own logic. Its placement log shows where they came from::

  4_place: [INFO GPL-0107] Timing-driven: repair_design delta area: 1864.461 um^2 (+62.20%)
  4_place_cells.rpt: Timing Repair Buffer  19845  1983.30

Cause
-----

Timing-driven placement added about 19,800 buffers before any timing was
missed. The layout tool repairs nets that switching neighbours may disturb,
and without a sign-off aim it still does so for block inputs and for wires
over hardened blocks. The band's column-register nets are both: each fans
out to a tile's inputs, and many cross the SRAMs and the tiles. Sign-off
times without a crosstalk term and no limit bounds noise, so these buffers
bought nothing.

Fix
---

The layout tool settings in ``tools/`` turn that repair off in every stage
(``set_signoff_parts -noise_cures 0``, with its reason). The band of top-10
is also 60% shorter, which shortens the column-register nets.

The buffers left are of three kinds, counted on top-10's clock-tree stage by
the cell that each chain of hold buffers ends on: about 2,300 hold buffers
on scan inputs (flop to flop along the chains, at FF), about 530 on
functional data inputs, and about 610 on SRAM inputs; the rest are slew and
load repair on the long broadcast nets (placement added 441 um2, where
top-08 added 1,864 um2).

Power is sign-off's, on the TT workload of the bench. Tiles are 8 times the
tile's own sign-off figure, SRAMs their Liberty power plus the 3.0 and 0.8 mW
that the limits state for each, the clock tree the top's clock buffers and
gates, and logic the rest of the top (``scripts/power_parts.py`` on
sign-off's per-instance power). top-08's figures come from its layout
rebuilt at commit 1e30e86 with ``signoff run --only power``.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-08
     - top-10
   * - Timing repair buffers at the top
     - 34,625
     - 9,483
   * - Top cell area, with taps (um2)
     - 6,478
     - 4,413
   * - Top cells placed, with taps
     - 50,138
     - 31,834
   * - Power, tiles (mW)
     - 50.4
     - 50.6
   * - Power, SRAMs (mW)
     - 51.4
     - 51.7
   * - Power, the top's clock tree (mW)
     - 3.6
     - 3.3
   * - Power, the top's logic (mW)
     - 32.4
     - 21.4
   * - Power, macro (mW)
     - 137.8
     - 127.0
   * - Setup func SS, sign-off (ps)
     - +76.7
     - +113.1
   * - Hold func FF, sign-off (ps)
     - +4.0
     - +7.9

Sign-off of top-10 passed every check that its configuration then held,
apart from the crossing entries of the new capture mode. The hold buffers on
scan inputs would shrink further if the chains were stitched in the clock
tree's leaf order, which the flow does not do.
