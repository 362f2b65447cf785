tile-06: routed tile, ECO and sign-off
======================================

This run took the tile from synthesis to GDS and its views in about 40 s
of the flow (clock tree 8 s, routing 8 s, ECO 5 s), on the 55.296 x 45.9 um
outline that the band's width sets. It used the scan_out budget of tile-01,
the hold repair of tile-04 and the pin placement of tile-05.

ECO
---

After detailed routing the flow's own extraction read 3.4 ps of hold at FF,
under the flow's 5 ps margin, at input registers and lane registers whose
paths read faster on extracted wires than on the global routes. The ECO
stage repaired hold on that extraction, let only the new and resized cells
move, removed the wires of the 645 nets that touched them, and routed them
again. It reported::

  ECO: mending func_FF hold 3.4 ps, shift_FF hold 3.4 ps
  ECO: 325 cells new or resized
  ECO: 645 nets routed again
  ECO: 0 router violations, 0 antenna violations

.. list-table::
   :header-rows: 1

   * - Figure, flow's extraction
     - Routed
     - After the ECO
   * - Setup WNS, func SS (ps)
     - 46.0
     - 45.9
   * - Hold WNS, FF (ps)
     - 3.4
     - 8.2
   * - Cell area with taps (um2)
     - 1731
     - 1741

Sign-off
--------

Sign-off read the final DEF and GDS with the changed scan_out budget and the
tile's own design file, whose bench is the macro's testbench around
``u_tile_0``. The whole run took 10 minutes with four cores and ended::

  PASS  slack        30 of 30 items passed, 145 s
  PASS  clocks       10 of 10 items passed, 376 s
  PASS  ir           2 of 2 items passed, 444 s
  PASS  drc          3 of 3 items passed, 569 s
  SIGNOFF FAIL vsma_tile_full (not signed off): 25 passed; failed: gatesim, record

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func, SS
     - 49.3
     - 23.6
   * - func, FF
     - 135.6
     - 7.8
   * - shift, SS
     - 855.2
     - 23.6
   * - shift, FF
     - 913.4
     - 7.8

No path fails, so every TNS is 0. The clock's mean arrival at the registers
is 176.7 ps at SS, 127.3 ps at TT and 99.4 ps at FF, the skew 11.0 ps and
the clock pins' slew 24.0 ps at TT. The router left no marker, the deck no
marker beyond the 11,899 of the rules that stock blocks break too, and the
GDS traced to every pin. The workload's 6.38 mW drops 1.93 mV (0.28%) on
the tile's grid, fed over its M6 pins. The tile holds 11,266 cells without
fill and taps, 895 of them SLVT (7.9%), at 68.6% utilization by sign-off's
count.

Misses
------

- gatesim fails every run from the third random start and from all ones,
  on the synthesized netlist as on the final one, with
  ``ERROR at 0.889 ns: res_valid is 1 with no pass expected``. The
  testbench judges res_valid at the first edge, before the macro's reset
  has reached the collector, so the layout is not its cause.
- record fails until a whole run is made with ``--record`` from the
  committed configuration.
- The own utilization check, which holds the final tile to 61% to 64%,
  reads 68.0%. The synthesized logic fills 62.2% of the outline. The port
  buffers (585 cells, 496 of them made delay cells by hold repair), the
  tree (136 buffers) and 835 hold cells, 545 of them at input registers and
  258 on scan hops, add the rest.
- The committed constraints still give scan_out 60% outside, and this run
  read a copy with the change of tile-01. Built and signed off from the
  committed files, the tile repeats tile-01 and fails slack on scan_out.
