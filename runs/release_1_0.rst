Release 1.0: tile-11 and top-16
===============================

The release run is ``make signoff`` from a clean checkout of commit
``b511845`` beside the locked limits, with ``SIGNOFF="signoff run
--record"`` so that it wrote the figures that ``runs/signoff.csv`` holds.
It rebuilt both levels to GDS (tile-11 and top-16), signed off the tile and
then the macro, built the hand-off views and ran the own checks, in 36
minutes on four threads. ``signoff run --release`` then ran on each level
on that run's layouts, and the row checks ran on its hand-off views.

top-16 is top-14's configuration with the output buffers beside the pins
held out of repair. In top-14 repair had sized them down to BUFx2, and the
macro's Liberty models then read the north outputs up to 22.7 ps early at
SS against the layout.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - vsma_tile
     - vsma
   * - ``make signoff`` (whole run)
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
   * - ``signoff run --release``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
   * - Own checks
     - 29 of 30 pass
     -

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - vsma_tile
     - vsma
   * - Outline (um)
     - 43.200 x 63.720
     - 196.992 x 236.520
   * - Setup func SS, TT, FF (ps)
     - +38.2, +120.4, +141.1
     - +114.5, +208.0, +243.1
   * - Hold func SS, TT, FF (ps)
     - +24.9, +13.3, +6.7
     - +22.8, +12.9, +6.5
   * - Setup shift and capture SS (ps)
     - +861.7
     - +627.6
   * - Hold shift and capture FF (ps)
     - +6.7
     - +6.5
   * - TNS, every mode and corner
     - 0
     - 0
   * - Cells, synthesized and placed with taps
     - 9,634 and 11,895
     - 15,145 and 32,277, with 9,784 repair buffers
   * - Static IR drop
     - 0.28%
     - 1.82% (2.10% with the tile's)
   * - Power, TT workload (mW)
     - 6.43
     - 128.9: tiles 51.4, SRAMs 51.5, clock tree 3.6, logic 22.4

The own checks on the release layouts:

::

  flat_timing_func_SS   PASS  setup 38.1 ps, hold 22.9 ps, offset between the levels -19.4 ps (at most 25)
  flat_timing_func_FF   PASS  setup 216.7 ps, hold 6.5 ps, offset between the levels +14.6 ps (at most 25)
  clock_tree_func_SS    PASS  core_clk insertion 410.0 ps, skew 91.4 ps; axi_clk insertion 402.8 ps, skew 15.6 ps
  scan_shift_vsma_axi0  PASS  16 chains of 1306 to 1308 flops shift exactly their length, axi_clk held at 0
  ir_share              PASS  2.099% in all levels together, at most 3%
  tile_utilization      PASS  62.95% utilization, target 61 to 64%
  liberty_models        FAIL  SS -11.1 ps (res_valid), TT -10.3 ps (res_last), FF -9.9 ps (res_last)
  row_geometry          PASS  273 load-bus pairs meet at each abutment, no other pin or obstruction at the edge
  row_timing            PASS  setup +384.9 ps at SS, hold +59.4 ps at FF across each abutment
  row_function          PASS  ROW PASS

The hand-off views were gathered again from the same layouts with the
checkout clean, since the recorded figures had left it changed
(``make handoff RUN=release-1.0``)::

  # vsma hand-off views
  commit b511845b79186369d729b82dae9e7108c8100a74
  run release-1.0
  vsma.gds - dd6372d97ac2d06c68f5a1057e732db8125c25f53b036765085133d18c39c24e
  vsma.lef - 000894074da00ad1fb97073330897308ef452623347a672c8eecafb1c51bba70
  vsma_SS.lib SS 97fd2783b8b74556cd750dfea866b99542d66a4765f9c8149c9d5a6a1849dd1b
  (16 files)

Open
----

The Liberty models of the macro are over their 10 ps at SS (five
clock-to-output delays of north outputs) and at TT (one), and stand in
``signoff/pending``. The layout reads these outputs later than the model,
along the 64 um M7 wire from each output buffer at the band's edge to its
pin across the upper tile row. A trial with that wire five times as wide
still read -10.6 ps at SS and broke the router's M7 rules at the pins, so the
cause is not settled. Release 1.0 is therefore not signed off on this item.
