tile-12 and top-35: spare clusters and the revision ties
========================================================

Release 1.2 has no spare cells, so a late fix would need a full mask set,
and INFO has no field that a metal change could set. Release 1.3 places
spare clusters at both levels and four pairs of revision ties beside the
control registers (specification, Spare cells). The function is release
1.2's, so the RTL of both levels is unchanged but for the revision ties.

Fix
---

``flow/common/spares.tcl`` runs in the placement stage before global
placement. It lays a grid over the level's placeable area, leaves out the
points that fall on an SRAM or its keep-out, and places one cluster at each
point, fixed, in one row: two INVx2, two BUFx2, a NAND2x1, a NOR2x1, an
AO21x1, an OA21x2, an XOR2x2 and a DFFHQNx1, with a TIELOx1 that holds
every input and the flop's D pin and a TIEHIx1 left open. The tile has a
4 x 4 grid. The top has a 14 x 8 grid over the band between the tile rows,
of which 70 points are clear of the SRAMs, and the five clusters nearest
the control registers hold a second flop on the AXI clock. The revision
ties are fixed at (79.33, 71.82) um, beside the register block. Spare
combinational cells and ties are dont_touch, the flops hang on the clock
net of their region and are left off the scan chains, and the stitch stage
keeps every spare and revision tie.

The own checks learned the spare names (``scripts/netlist.py``): spare
flops are counted apart from the chains, graded as not controllable, and a
spare flop that a chain loads fails the grade (case ``fault_spare_loaded``).
A plain flop off the chains still fails the trace (case ``scan_off_chain``).

Cluster positions
-----------------

The lower-left corner of each cluster's first cell in the release 1.3
layouts (``reports/spares.rpt`` of each build), in um. A star marks the
five clusters with a second flop on the AXI clock. The top's middle rows
hold only the points in the channels between and beside the SRAMs::

  vsma_tile
    y   7.83: x 3.24 14.04 24.84 35.64
    y  23.76: x 3.24 14.04 25.11 35.64
    y  39.69: x 3.24 14.04 24.84 35.64
    y  55.62: x 3.24 14.04 25.11 35.64
  vsma
    y  71.28: x 4.86 18.95 32.99 47.09 60.64* 88.78* 102.82* 117.45 131.49 145.58 159.68 187.81
    y  71.55: x 74.68* 173.72
    y  84.78: x 3.29 32.02 74.68* 121.66 126.95 160.76 189.49
    y  98.01, 111.24, 124.74, 137.97, 151.20: x 3.29 32.02 75.22 121.66 126.95 160.76 189.49
    y 164.43: x 75.22 173.72
    y 164.70: x 4.86 18.95 32.99 47.09 61.18 89.32 103.36 117.45 131.49 145.58 159.68 187.81

The revision ties stand at (79.33, 71.82).

Judged at placement and global route
------------------------------------

Both columns are rebuilt here from clean checkouts: release 1.2 from
``b8b6bd7``, whose macro GDS gave release 1.2's digest again
(``ecb85ce5...``), and release 1.3 from ``dd39a4c``. Area and utilization
are the flow's own report, slack the flow's own timing, worst over the
modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (tile-11, top-32)
     - Release 1.3 (tile-12, top-35)
   * - Tile placement: cells, area, utilization
     - 10,916, 1,657.9 um2, 60%
     - 11,110, 1,679.2 um2, 61%
   * - Tile after the clock tree: cells, area
     - 11,596, 1,728.3 um2
     - 11,781, 1,744.3 um2
   * - Tile global route, func SS setup and FF hold (ps)
     - +26.8, +6.3
     - +27.5, +7.2
   * - Top placement: cells, area with the macros
     - 22,686, 36,340.1 um2
     - 23,563, 36,412.4 um2
   * - Top global route, func SS setup and FF hold (ps)
     - +105.4, +8.0
     - +113.3, +7.2
   * - Top global route, edges over the adjusted capacity
     - 680 (684 tracks), all with free tracks
     - 557 (562 tracks), all with free tracks

The clusters cost the tile one point of placement utilization and neither
level any slack at global route. Both routed with no router or antenna
violation.

Result
------

Sign-off figures of the release runs of ``b8b6bd7`` and ``dd39a4c``.
Cells and area are sign-off's size check (placed cells without taps and
fill).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Spare cells, tile
     - none
     - 16 clusters, 192 cells, 18.7 um2 (1.07% of the tile's cell area)
   * - Spare cells, top
     - none
     - 70 clusters, 845 cells, 83.1 um2 (2.03% of the top's cell area), and 8 revision ties
   * - Largest register-to-cluster distance
     -
     - 9.5 um in the tile, 9.8 um at the top
   * - Tile placed cells, cell area, utilization
     - 11,304, 1,732.8 um2, 63.58%
     - 11,341, 1,736.6 um2, 63.71%
   * - Top placed cells, cell area
     - 22,530, 4,074.8 um2
     - 22,736, 4,096.2 um2
   * - Tile setup func SS, hold func FF (ps)
     - +38.2, +6.7
     - +37.7, +5.5
   * - Macro setup func SS, hold func FF (ps)
     - +129.6, +8.2
     - +122.7, +5.3
   * - Top repair buffers and inverters
     - 4,758 and 1,121
     - 4,125 and 1,114
   * - Power at the TT workload (mW)
     - 120.8
     - 121.06, of which spares 0.10 at the top and 0.02 in each tile

The spare area is more than the cell area grew: the function's cells took
about 15 um2 less in the tile and 62 um2 less at the top, mostly in repair
buffers, because the fixed clusters moved the placement. The tile and the
macro each give up about a ps of hold at FF (tile 1.2 ps, macro 2.9 ps), and
the macro 6.9 ps of setup at SS. The worst hold path of each level is a
scan shift path (``g_lane[0].u_lane.acc[28]`` to ``hold[29]`` in the tile,
``tile_rst_n[3]`` to a weight scale column register at the top), which
sign-off times in every mode since scan_en is free in func, and neither
runs through a spare cell.

Open
----

- The spare flops' clock pins draw 0.02 mW in each tile and part of the
  top's 0.10 mW, since they hang on the tree and toggle with it.
- A change that needs a register on a clock other than core_clk can only
  use the five AXI-clock flops beside the register block.
