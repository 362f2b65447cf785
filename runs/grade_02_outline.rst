grade-02: the released tile outline and pins in the grade
=========================================================

The grade's first layout (grade-01) took the released settings, and its
tile floorplan sized the tile from the grade's own synthesized area, as the
released flow does. At 800 ps synthesis gave 1,569.8 um2 after the scan
swap against 1,579.3 um2, and the floorplan chose a tile of
43.200 x 63.180 um in place of release 1.3's 43.200 x 63.720 um::

  Floorplan: 9762 cells, 1672 flops, 1569.8 um2 after the scan swap, tile 2734.5 um2
  Floorplan: tile 43.200 x 63.180 um, channels 6.912 um, macro 196.992 x 236.520 um (46593 um2), band 110.16 um

The macro kept its outline and pins, so its LEF was release 1.3.1's file,
but the band grew by 1.08 um and the tile was not the released one. The
tile's pins had moved too. The pin placer orders the pins inside each group
on the tile's south edge by the netlist's connections, and 564 of the 591
pins of the grade's first floorplan stood elsewhere than in release 1.3's
tile.

Fix
---

The grade's tile takes release 1.3's outline (``TILE_OUTLINE``), and each
pin's layer and box from a table (``flow/vsma_tile_1250/pins.txt``,
``PIN_TABLE``), which ``scripts/tile_pins.py`` writes from release 1.3's
tile floorplan as make rebuilds it from the frozen sources (``make
grade-tile-pin-table``). The floorplan places the pins from the table and
fails when a name is no port or a port has no pin. The released tile's
settings name neither, so it rebuilds as before: its GDS gives release
1.3's digest (``e4d4ac135c1d...``).

After the fix the grade's tile floorplan has the same PINS section as
release 1.3's, and the grade's tile abstract is the same file as release
1.3's ``vsma_tile.lef`` (``cmp`` of the two). The macro places its tiles,
SRAMs, 845 spare cells, 8 revision ties and 288 taps exactly where release
1.3 does (every position and orientation compared in the two final DEFs),
and its LEF is again release 1.3.1's file.

Results
-------

.. list-table::
   :header-rows: 1

   * - Grade tile at 800 ps
     - grade-01
     - grade-02
   * - Outline (um)
     - 43.200 x 63.180
     - 43.200 x 63.720
   * - Pins where release 1.3 has them
     - 27 of 591
     - 591 of 591
   * - Setup WNS at placement, SS (ps)
     - +65.1
     - +51.3
   * - Setup WNS, flow's final report, SS (ps)
     - +35.9
     - +32.0
   * - Sign-off setup, func SS, TT, FF (ps)
     - +40.4, +104.2, +123.1
     - +37.1, +104.0, +122.7
   * - Sign-off hold, func SS, TT, FF (ps)
     - +21.3, +11.7, +7.3
     - +23.4, +12.2, +6.4
   * - Utilization, own check (%)
     - 63.55
     - 63.10
   * - Clock insertion and skew in the tile (ps)
     - 178.8, 8.0
     - 180.5, 6.5
   * - IR drop (%)
     - 0.42
     - 0.35
   * - Power at the TT workload (mW)
     - 7.006
     - 7.032
   * - Sign-off verdict (``--record`` run)
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks

The worst path at SS is now the requantizer's multiply
(``drain_select[4]`` to ``u_requant.product_multiply[16]``, +37.1 ps),
whose launching register clocks 28 ps after its capturing one, which sits
behind the multiply's clock gate. The scale multiply follows it.

Not checked in this run: the macro's sign-off and the own checks on the
fixed layout, which release 1.4's run gives. The rtl check of the tile
notes that 384 of its 5,025 compare points, bits of the lanes' dot
products, rest on 20,000 random cycles rather than a proof, as 408 of the
released tile's do.
