top-02 to top-04: reaching the tiles' pins
==========================================

Each tile's inputs and outputs lie on its band-facing edge, alternately on
M3 (0.018 x 0.037 um) and M5 (0.024 x 0.084 um). The top reads the tile as
its LEF abstract, written with every used layer blocked over the die.

Symptom
-------

Global routing of top-02 met the tracks, with 15 gcell edges over the
adjusted capacity and free tracks on all of them. Detailed routing stopped
before its first pass::

  [ERROR DRT-0073] No access point for u_tile_0/out_data[0] (vsma_tile).
  2825 pins have none ... Fixed metal, fill, blockages, neighbours or the
  die's edge shut them in.

The 2825 are 354 tile pins in two orientations at four copies each. Every
one of them is on M3, and every M5 pin had access. The abstract's
obstructions ran from y = -0.023 to 45.923 um on a die of 45.9 um, so the
strip just outside the pin edge was blocked on M3 too, and an M3 pin that
ends on the edge could be reached neither from the band nor from above.

Fix
---

Three abstracts were tried, each with the same floorplan and tree:

* blocked only 1 um into the die from each edge, with the shapes near the
  edge merged: 52 markers;
* blocked by the tile's own shapes near the edge: 369 markers, as the
  router then entered the tile between them;
* blocked over the die as before, with the obstructions cut back to the
  die: 25 markers.

The last one is now written by the abstract step for every level: it clips
the obstructions to the die after writing the LEF. Its 25 markers all sat
at the lower tile row's pins, where the band's M5 straps and the via stacks
from its rails ran to the band's edge, over the tiles' M5 pins. The band's
rows and grid now stop 1.08 um (four rows) short of each tile row's pin
edge, with the tiles' grid given the same halo. That left one marker, a
pin at the corner where the two scale SRAMs abutted, and the stacked
SRAMs now keep one 2.16 um grid step apart.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-02
     - top-03
     - top-04
   * - Tile pins without access
     - 354
     - 0
     - 0
   * - Router markers after detailed routing
     - stopped
     - 25
     - 0
   * - Setup WNS, global routes (ps)
     - 85.5
     -
     - 89.5
   * - Hold WNS, global routes (ps)
     - 8.5
     -
     - 8.7

The run between top-03 and top-04 with the keep-out alone left the single
SRAM marker. The tile was then resized by its own flow (to 55.296 x
50.760 um), and the macro, rebuilt on that tile, routed with no marker
again.
