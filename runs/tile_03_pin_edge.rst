tile-05: pins on the supply straps at the band-facing edge
==========================================================

The tile's signal pins sit on M3 and M5 along its south edge, which faces
the band. Its grid runs M5 straps over the whole height, VSS first at
0.3 um and every 5.4 um, VDD 0.192 um to the east of each. The VSS straps
reach down to the bottom rail at the edge, and the via stacks from the M2
rail up to each strap put M3 and M4 landings at the edge too. The pins
were placed before the grid, with no knowledge of either.

Symptom
-------

Detailed routing of tile-05 ended with 24 markers, all within 0.1 um of the
south edge and all against VSS. The flow's summary line was::

  Route: 24 router violations, 0 antenna violations

Of the 24, 14 are shorts, 8 on M5 and 6 on M3 and M4, and the other 10
are spacing and end-of-line rules between a pin and the strap or landing
beside it. In each, an input pin (such as ``in_wgt[4]`` at x = 5.664 um on
M5) lies on the VSS strap at x = 5.7 um. The router's own account and the
first markers are kept in ``tools/logs/tile_back_end.txt``.

Fix
---

The pins now keep clear of every M5 strap of both supplies. The pin script
closes the edge from 0.16 um west to 0.16 um east of each strap's centre
(half the strap's width and 0.1 um of clearance), and it moves the clock
pin to the nearer end of a closed stretch if the edge's centre falls in
one. The strap pitch, widths and offset are settings of the tile, which the
grid script and the pin script both read, so the two cannot drift apart.
At 55.3 um of width the 22 closed stretches take 7.0 um of the edge, and the
591 pins still fit on the M3 and M5 tracks that remain.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-05
     - tile-06
   * - Router markers after detailed routing
     - 24
     - 0
   * - of which shorts to VSS
     - 14
     - 0
   * - Overflow after global routing
     - 0
     - 0
   * - Setup WNS, func SS, global routes (ps)
     - 25.2
     - 35.8
   * - Hold WNS, FF, global routes (ps)
     - 5.3
     - 5.9

tile-06 also carried the delay cells of tile-04, so its slack is not from
the pins alone. The floorplan check still passes with the pins moved, with
core_clk 0.012 um from the centre of its edge.
