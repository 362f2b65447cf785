tile-07: tile sized for its final cells
=======================================

Run tile-06 placed the tile's logic at 62% of its outline, as synthesized,
but the routed tile filled 68.6% of it by sign-off's count. The difference
is the layout's own cells: 585 port buffers, 136 clock-tree buffers and
835 hold cells, most of them padding the input registers for the 25 ps
margin that the plan gives the band-to-tile paths. The requirements ask for
tiles at 62% utilization, which a chip team reads off the final layout.

The floorplan now sizes the tile for its final cells: the synthesized area
after the scan swap, 1,579.3 um2, grown by 1.10 (1,741 um2 over 1,579 um2
in tile-06), over 0.62. The width stays at 55.296 um, which the band's SRAM
row sets, so the tile grows from 45.900 to 50.760 um in height and the band
shrinks from 192.24 to 182.52 um. The macro outline does not change.

Sign-off ran whole on the committed configuration::

  PASS  slack        30 of 30 items passed, 263 s
  PASS  ir           2 of 2 items passed, 451 s
  PASS  drc          3 of 3 items passed, 555 s
  FAIL  gatesim      0 of 18 items passed, 502 s
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL vsma_tile (not signed off): 25 passed; failed: gatesim, record

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-06
     - tile-07
   * - Outline (um)
     - 55.296 x 45.900
     - 55.296 x 50.760
   * - Utilization, sign-off (%)
     - 69.4
     - 61.4
   * - Setup WNS, func SS (ps)
     - 49.3
     - 53.9
   * - Hold WNS, FF (ps)
     - 7.8
     - 5.7
   * - Cell area (um2)
     - 1741
     - 1707
   * - IR drop (%)
     - 0.28
     - 0.23

gatesim failed on the testbench, not the layout: from a random start state
the bench judged ``res_valid`` at the first clock edge, before the reset
had acted. record needs a whole run with ``--record`` on a clean
configuration. Both are taken up in the runs that follow.

Run tile-08 repeated the whole sign-off on the same layout, after the bench
stopped judging outputs before a reset had acted, and recorded its figures
in ``runs/signoff.csv``::

  PASS  gatesim      18 of 18 items passed, 508 s
  PASS  mutants      2 of 2 items passed, 536 s
  SIGNOFF PASS vsma_tile: 26 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, goals, faults, record

The excerpt of that run is ``signoff/reports/vsma_tile.txt``.
