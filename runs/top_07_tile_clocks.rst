top-10 to top-15: tile registers against the band registers that launch into them
================================================================================

The plan keeps every tile register within 25 ps of the band register that
launches into it, at SS and FF (specification, Clock structure). top-08 met
it with 2.2 ps to spare. On the new floorplan the project's flat timing of
top-10 failed::

  flat_timing func SS: FAIL: 48 register pairs clocked over 25 ps apart,
  worst +37.0 ps from tile_rst_n[7]$_DFF_P_ to u_tile_7/valid_e3$_SDFF_PP0_

Cause
-----

Two things moved the tiles. The tree step placed each tile's pin from an
estimate of the tile's delay behind it: the middle of its model's clock tree
paths at a fixed 20 ps slew, with the late derate, less 3 ps. The taller
tile's input registers sat near the top of that range, and the slew at the
pin was larger than 20 ps, so flat timing read the tiles about 15 to 20 ps
later than planned (tile latency 176 to 187 ps against 161 estimated).
Second, the band registers that launch into one tile spread over up to
42 ps at the top's skew bound of 30 ps. A clock-gated column of 96
channel-scale registers arrived about 20 ps apart from the rest of its
column::

  u_tile_2 launch: wgt_register 369.0..375.7, act_register 378.5..383.1,
                   chs_register 394.6..403.9 ps (top-10, SS)

Fixes, one run each
-------------------

- top-11 (tile-10, the 43.2 um tile): the tile's views carry the measured
  latency of the registers that its inputs reach, the top adds the cost of
  the slew at the pin from the model's tree paths, and the top's skew bound
  is 15 ps. The pin buffers are sized again on the global routes. The tiles
  came out early by up to 27 ps once routed, since the global routes read
  the band's tree shorter than extraction did.
- top-12: the ECO sizes the same buffers once more on the extracted wires,
  and may add one in front. Only those buffers change, and their nets are
  routed again. The ECO's route shorted two edge pins to the tiles that they
  stand beside (M6 at x = 95.04 um, the corner of tiles 1 and 5).
- top-13 (tile-11): the tile's skew bound is 10 ps, which brings the tile
  registers that rst_n reaches from 153.7 to 170.2 ps to 163.0 to 167.6 ps,
  and the edge pins keep half a micron off the tiles' corners. The ECO then
  routed clean, and the spread came from the band side alone.
- top-14: each tile is centred on the middle of its launching registers'
  arrivals instead of their mean, so that the clock-gated column sits as far
  on one side as the earliest register does on the other.
- top-15: a top skew bound of 8 ps. It added 170 clock buffers and read
  -22.8 ps at SS, so the bound stays at 15 ps.
- top-16: top-14 with the output buffers held out of repair (see
  ``release_1_0.rst``), the release layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Offsets at SS (ps)
     - Offsets at FF (ps)
     - Flat check
   * - top-10
     - up to +37.0
     - up to +21.3
     - FAIL at SS
   * - top-11
     - -27.3 to +17.9
     - -16.6 to +13.4
     - FAIL at SS
   * - top-12
     - -19.6 to +12.5
     - -13.6 to +10.5
     - PASS, 2 router shorts
   * - top-13
     - -23.0 to +18.6
     - -14.8 to +20.7
     - PASS
   * - top-14
     - -19.5 to +16.7
     - -15.2 to +16.9
     - PASS
   * - top-15
     - -22.8 to +13.1
     - -19.1 to +12.5
     - PASS
   * - top-16, sign-off parasitics
     - -19.4 to +18.5
     - -13.6 to +14.6
     - PASS

The figures are from the project's flat timing on each run's own extraction,
and for top-16 on sign-off's parasitics in the release run.

Open
----

The release layout keeps 5.6 ps of the 25 ps at SS and 10.4 ps at FF. A
rebuild centres each tile again on its own extracted wires, so the margin
does not drift with the centring, although the flow's extraction and
sign-off's differ by about 3 ps here. What is left is the spread of the launching registers,
about 30 ps for the worst tile, which comes from the clock-gated column of
channel-scale registers. Balancing that gated branch against the rest of
its column would widen the margin, and is not done.
