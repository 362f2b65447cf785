tile-09, top-09 and top-10: band columns from their tracks, and an edge strip
=============================================================================

Runs top-01 to top-08 built the macro at 236.736 x 284.040 um (67,242 um2).
Its width came from the band's SRAM row, built from stock column widths of
20 um between facing SRAMs and 10 um at each end, and at 1.2 times the width
the band was 182.5 um tall against the 105 um that it needs. The layout
picture of top-08 showed the empty band.

Cause
-----

The column widths were never derived. A logic column must hold the vertical
tracks of the nets that leave it and the registers beside its SRAMs, and the
placement of top-08 put almost no cells in the 20 um columns::

  placed.png, top-08: cells in the strips above and below the SRAM row and
  beside the load pins; the logic columns nearly empty

Fix
---

The specification (Floorplan, Band columns) now sizes each column: 12 um
for a logic column and 6.5 um for a load-port column. The SRAM row then
needs 192.4 um, under the 192.7 um that the tile area gives with a 105 um
band, so the tile bound sets the width. The tile is sized with a layout
growth of 1.08 for 62% utilization. The router's noise repair was turned
off in the same step (see ``top_06_repair_buffers.rst``).

top-09 tried the new columns with the tile rows reaching the west and east
edges. It routed with no violation and met timing with margin at the flow's
own extraction. top-10 then kept the rows one tile step (1.728 um) off those
edges and kept a 1 um strip along each free of rows and of every routing
layer but the load-bus pins' M4, so that abutted copies meet only at the
load-bus pins and the M8 straps. The abstract leaves that strip open, and
the M9 pitch divides the width.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-08
     - top-09
     - top-10
   * - Macro (um)
     - 236.736 x 284.040
     - 195.264 x 234.360
     - 198.720 x 238.680
   * - Area (um2)
     - 67,242
     - 45,762
     - 47,430
   * - Tile (um), run
     - 55.296 x 50.760, tile-08
     - 44.928 x 61.020, tile-09
     - 44.928 x 61.020, tile-09
   * - Top cells placed, with taps
     - 50,138
     - 30,943
     - 31,834
   * - Top cell area (um2)
     - 6,478
     - 4,365
     - 4,413
   * - Router violations
     - 0
     - 0
     - 0
   * - Setup func SS, flow (ps)
     - 76.7 (sign-off)
     - 104.6
     - 110.2
   * - Hold func FF, flow (ps)
     - 4.0 (sign-off)
     - 7.3
     - 8.1

The tile of tile-09 passed sign-off on its own (setup +32.5 ps at SS, hold
+6.8 ps at FF, 62.7% utilization by the own check), and top-10 passed every
sign-off check but crossings, which had no entries for the new capture mode
(setup +113.1 ps at SS, hold +7.9 ps at FF, IR drop 1.34%, 127.0 mW).

Open after these runs
---------------------

The project's flat timing of top-10 at SS failed: 48 tile registers clocked
up to 37.0 ps after the band registers that launch into them, against 25 ps
(see ``top_07_tile_clocks.rst``). A design review of the new floorplan then
found a smaller outline, with 43.2 um tiles and 6.912 um channels, which
tile-10 and the later top runs use.
