Release 1.4: the 1.125 GHz product and the 1.25 GHz grade
=========================================================

The release run is ``make signoff`` from a clean checkout of commit
``9500808``. It built and signed off both products side by side, four
threads each, and finished in 5,043 s (84 minutes), exit 0:

- The 1.125 GHz product rebuilt release 1.3's base of both levels from the
  frozen sources, checked the base macro's GDS against release 1.3's
  digest, patched a copy of the sources, made the metal change, signed off
  the tile (``signoff/vsma_tile.toml``) and the changed macro
  (``signoff/vsma_eco.toml``), built the hand-off views, compared them with
  release 1.3.1's manifest file by file, and ran the own checks.
- The 1.25 GHz grade built its sources (the frozen ones with the metal
  change's patches), its tile in release 1.3's outline and pins and its
  macro on that tile, signed off both (``signoff/vsma_tile_1250.toml``,
  ``signoff/vsma_1250.toml``), built its hand-off views in
  ``build/handoff_1250``, compared its LEF with release 1.3.1's, and ran the
  own checks at its clocks and targets.

``signoff run --release`` then ran on each of the four levels on that run's
layouts, each into ``build/release/LEVEL``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run
     - ``--release``
     - Own checks
   * - ``vsma_tile``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - 37 of 37 pass
   * - ``vsma-eco``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
     -
   * - ``vsma_tile_1250``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - 37 of 37 pass
   * - ``vsma_1250``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     -

The own checks are 37 from this release on: power by part against the
target (125 mW, 139 mW for the grade) and the top's repair and port buffers
against 6,000 joined the 35 of release 1.3.1.
``make own-checks-cases`` then ran on the run's records, and every case
failed as it must, the two new ones among them (``power_over``, the
product's macro against a 1 mW target, and ``repair_buffers_over``, its
top against 100 buffers).

The 1.125 GHz product::

  base_check: PASS: build/vsma/final.gds gives the digest of vsma.gds in the base release dd39a4c4c0f6
  PASS  frozen       5 of 5 items passed, 127 s
  manifest_compare: PASS: all 15 files have equal digests
  targets: PASS: all 37 checks passed

The frozen comparison gives 0 cells added, removed, resized and moved, and
16 nets rerouted, as in release 1.3.1. The hand-off carries release
1.3.1's time in its SPEF headers, so every file, the SPEF files too, has
the digest of ``eco/release_1_3_1_manifest.txt``.

The 1.25 GHz grade::

  manifest_compare: PASS: vsma.lef equal, 12 of 15 files differ as expected
  targets: PASS: all 37 checks passed

The grade's bench runs all 12 runs at 800 and 1,600 ps (bench, 16 of 16
items), and the workload gives 768 MACs per cycle. The tile bench runs at
its released latency in the tile's extra bench. Mutants: 100% of all and
95% of the control set caught at the tile, as for the released tile, and
the macro's two sets passed with four draws set aside by the command's
rule.

Figures
-------

WNS, TNS and hold in ps, from sign-off's reports of the whole run. TNS is 0
in every level, mode and corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz (release 1.3.1)
     - 1.25 GHz grade
   * - Tile setup, func SS, TT, FF
     - +37.7, +121.0, +140.7
     - +37.1, +104.0, +122.7
   * - Tile setup, shift SS, TT, FF
     - +861.3, +898.9, +918.5
     - +870.1, +904.1, +922.8
   * - Tile setup, capture SS, TT, FF
     - +861.1, +898.7, +918.4
     - +869.9, +904.0, +922.7
   * - Tile hold, every mode, SS, TT, FF
     - +21.0, +11.3, +5.5
     - +23.4, +12.2, +6.4
   * - Macro setup, func SS, TT, FF
     - +122.9, +213.9, +238.9
     - +71.8, +170.5, +206.8
   * - Macro setup, shift and capture SS, TT, FF
     - +614.3, +658.3, +683.3
     - +624.7, +665.0, +686.8
   * - Macro hold, every mode, SS, TT, FF
     - +20.1, +11.5, +5.3
     - +28.5, +16.8, +10.4
   * - Flat over both levels, func: setup at SS, hold at FF
     - +37.6, +5.3
     - +36.8, +6.4
   * - Tile registers from the band registers, SS and FF
     - -11.8 to +19.6, -12.4 to +18.6
     - -8.0 to +18.0, -2.6 to +18.7
   * - ``core_clk`` insertion and skew, SS, TT, FF
     - 378.7/74.9, 279.9/60.4, 224.1/52.7
     - 398.9/76.4, 296.1/64.7, 236.7/57.4
   * - ``axi_clk`` insertion and skew, SS, TT, FF
     - 357.7/12.7, 260.9/10.4, 204.3/8.8
     - 366.6/11.9, 266.3/8.6, 208.1/6.7
   * - SLVT: tile, top, macro
     - 6.3%, 4.4%, 5.9%
     - 2.9%, 1.0%, 2.5%
   * - Tile utilization
     - 63.09%
     - 63.10%
   * - Power at the TT workload
     - 121.06 mW
     - 132.99 mW
   * - Power by part: tiles, SRAMs, top clock tree, top logic, spares (mW)
     - 51.87, 43.60, 3.79, 21.69, 0.10
     - 56.26, 48.30, 4.26, 24.06, 0.11
   * - IR drop: tile, top, together
     - 0.33%, 1.61%, 1.94%
     - 0.35%, 1.95%, 2.30%
   * - Repair and port buffers at the top, repair inverters
     - 4,125 + 700 = 4,825, 1,114
     - 4,838 + 701 = 5,539, 1,759
   * - Stuck-at coverage: tile, macro
     - 100.00%, 98.58%
     - 100.00%, 98.46%
   * - Liberty models against the layout, SS, TT, FF
     - -0.6, +1.3, +2.9
     - +0.9, -0.6, +0.6
   * - Row of four: setup at SS, hold at FF
     - +442.7, +68.0
     - +307.5, +93.3

The grade's power is 9.9% above the product's, against a clock 11.1%
faster, so its energy per cycle is about 1% lower. Its top IR drop is
1.95% against the top's 2%, with the SRAMs at 3.34 and 0.89 mW in the
analysis, and its core_clk skew at SS, 76.4 ps, is inside the project's
80 ps. Both are the grade's thinnest margins.

Both of the grade's levels place their spare cells where release 1.3
does, 192 in the tile and 845 at the top, with the revision ties, and
every register lies within 9.5 um of a cluster in the tile and 9.7 um at
the top. The tile LEF is release 1.3's file.

Hand-off comparison
-------------------

``make grade-handoff-compare`` of the grade's hand-off against release
1.3.1's manifest, by file:

.. list-table::
   :header-rows: 1

   * - File
     - Against release 1.3.1
   * - ``vsma.lef``
     - the same (``000894074da0...``)
   * - ``vsma_shift.sdc``, ``vsma_capture.sdc``
     - the same
   * - ``vsma_func.sdc``
     - differs: the grade's clocks and budgets
   * - ``vsma.gds``, ``vsma.v``
     - differ: the grade's own synthesis and layout
   * - ``vsma_SS.lib``, ``vsma_TT.lib``, ``vsma_FF.lib``
     - differ: the grade's timing
   * - ``vsma_SS.spef``, ``vsma_TT.spef``, ``vsma_FF.spef``, and the same
       for ``vsma_tile``
     - differ: the grade's wires

The picture of the grade's macro in the README was drawn from a build of
the same commit whose final DEF is byte for byte this run's. Not run: a
rebuild of release 1.4 on another machine.
