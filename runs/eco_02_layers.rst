eco-02: mask layers of release 1.3.1 against release 1.3
========================================================

Release 1.3.1 is release 1.3's macro with a metal-only change
(``eco_01_stalled.rst``). Its records said that every metal and via mask
may differ from release 1.3's, without a measurement. Run eco-02 compares
the two releases' hand-off GDS layer by layer, so that the masks that the
change touched are known.

Each GDS layer and datatype that either file holds is compared over the
whole macro, flattened from the top cell ``vsma`` with its eight tiles and
nine SRAM cells. ``scripts/gds_layers.py`` takes the merged shapes of the
layer in each file and measures the area of their XOR. It also compares
the text labels of the layer by string and position. A layer differs when
the XOR has any area or a label is in one file only. Layer names come from
the kit's KLayout technology file and its layer properties, read at run
time.

Inputs
------

The files are the hand-offs of the two release runs, on this machine:

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - ``vsma.gds`` sha256
     - Manifest
   * - 1.3 (top-35)
     - ``dd39a4c``
     - ``799c1d032bc3...``
     - equal to ``eco/base_manifest.txt`` in all 15 lines
   * - 1.3.1 (eco-01)
     - ``0a5254e``
     - ``6950dda2be63...``
     - the digests of ``release_1_3_1.rst``

Each file of both hand-offs gives the digest that its ``MANIFEST.txt``
lists (15 of 15 each), and the GDS, LEF and netlist digests equal those in
``release_1_3.rst`` and ``release_1_3_1.rst``. Those records quote only
these three digests, so the other twelve were checked against the
manifests alone. The release 1.3.1 build also holds the base that it
rebuilt (``build/vsma/final.gds``) and the changed macro
(``build/eco/vsma/final.gds``), whose digests equal the two hand-off
files. The defaults of ``make gds-layers`` therefore compare the same
pair in a release 1.3.1 build.

Commands
--------

With ``REL13`` and ``REL131`` the build folders of the two release runs::

  make gds-layers GDS_LAYERS_BEFORE=$REL13/handoff/vsma.gds GDS_LAYERS_AFTER=$REL131/handoff/vsma.gds
  make gds-layers GDS_LAYERS_BEFORE=$REL13/vsma_tile/final.gds GDS_LAYERS_AFTER=$REL131/vsma_tile/final.gds \
    GDS_LAYERS_TOP=vsma_tile

The tables are written to ``build/gds_layers/vsma.txt`` and
``build/gds_layers/vsma_tile.txt``.

Result
------

Twelve of the macro's 53 layers differ, the drawn metal M2 to M7 and the
vias V1 to V6::

  gds_layers: 12 of 53 layers differ: 20/0 M2 drawing, 21/0 V1 drawing, 25/0 V2 drawing,
    30/0 M3 drawing, 35/0 V3 drawing, 40/0 M4 drawing, 45/0 V4 drawing, 50/0 M5 drawing,
    55/0 V5 drawing, 60/0 M6 drawing, 65/0 V6 drawing, 70/0 M7 drawing

The routing layers from the table (every other layer is the same)::

  layer    name                   before        after   XOR area um2  labels  result
  18/0     V0 drawing            7019404      7019404        0.00000       0  same
  19/0     M1 drawing            2255237      2255241        0.00000       0  same
  19/251   M1 pin                 815907       815907        0.00000       0  same
  20/0     M2 drawing            1467385      1467548        1.46948       0  differs
  21/0     V1 drawing            3983656      3983660        0.01296       0  differs
  25/0     V2 drawing             532003       532103        0.04990       0  differs
  30/0     M3 drawing            1056898      1057084        1.59471       0  differs
  35/0     V3 drawing             198162       198185        0.02462       0  differs
  40/0     M4 drawing             442608       442649        1.45565       0  differs
  45/0     V4 drawing             150335       150337        0.01267       0  differs
  50/0     M5 drawing             288191       288200        0.92777       0  differs
  55/0     V5 drawing              56835        56837        0.00614       0  differs
  60/0     M6 drawing             128378       128379        0.28144       0  differs
  65/0     V6 drawing              68561        68559        0.00205       0  differs
  70/0     M7 drawing              49784        49781        0.25978       0  differs
  75/0     V7 drawing              97264        97264        0.00000       0  same
  80/0     M8 drawing               2448         2448        0.00000       0  same
  85/0     V8 drawing              77616        77616        0.00000       0  same
  90/0     M9 drawing                414          414        0.00000       0  same

.. list-table::
   :header-rows: 1

   * - Masks
     - Release 1.3.1 against release 1.3
   * - Base layers (well, fin, gate, gate cut, active, N and P select,
       LIG, LISD, V0, SDT, SLVT, LVT, boundary)
     - the same
   * - M1
     - the same
   * - V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
     - differ, by an XOR of 5.99 um2 of metal and 0.11 um2 of via in all
   * - V7, M8, V8, M9 (power grid)
     - the same
   * - Pin and label shapes of every layer
     - the same

M1 holds four more shapes but the same merged area. They are the lower
landings of the four added V1 vias, which lie inside the cells' own M1
pins. The via counts change by +4 on V1, +100 on V2, +23 on V3, +2 on V4,
+2 on V5 and -2 on V6. Layer 31/0 is in neither of the kit's maps. It
holds two boxes at the macro's west and east edges, the same in both.

The tile's GDS is the same file in both builds (sha256
``e4d4ac135c1d...``), and the comparison gives ``0 of 38 layers differ``.

The macro's comparison took 190 s and 743 MB. The XOR runs on the deep
(hierarchical) shapes with 4 threads, but used one core (102% CPU). M2
alone took 13.6 s with 4 threads and 14.3 s with one. The tile took 13 s.

Cause
-----

The change rewired 14 nets, and sign-off counted 16 nets rerouted
(``eco_01_stalled.rst``). The wiring of each net was compared by net and
layer between sign-off's two DEF copies of the frozen check
(``build/signoff/vsma/frozen/start.def`` and ``final.def`` of the release
1.3.1 run). The wiring of 16 nets differs, which matches sign-off's count:

- 13 of the 14 changed nets. The fourteenth, ``_15822_``, is the open net
  that REV bit 0's tie-low takes over. Only its connection changed, and it
  has no wire.
- Three neighbours that the router moved: ``_09506_`` (a weight broadcast
  net into tiles 1 and 5) on M3 to M5, ``net3702`` on M2 to M4 and
  ``net945`` (a scan enable net of the control registers) on M2 to M4.
  None is a clock net.

The change stage takes the wires off every changed net before it routes
them, including existing nets that only gain or lose a pin. Those nets are
routed again from end to end on any signal layer. ``_07456_``, the
``credit_ok`` register's output, gained the input of ``spare_5_nand2``.
It ran up to M7 in release 1.3 and now stops at M5. It is the only net
whose M7 wiring changed, and its two V6 vias (0.032 x 0.032 um each) are
the whole V6 XOR of 0.00205 um2. ``_07444_``, the AXI reset register's
output, gained an input of ``spare_4_nor2`` and now reaches M6. The
neighbours account for no layer that the changed nets do not also touch.

Sign-off's frozen layers
------------------------

Sign-off's ``[frozen]`` table can hold named layers against the base, and
release 1.3.1's configuration holds none. Two frozen checks were run on
the release 1.3.1 run's layouts, each with a copy of
``signoff/vsma_eco.toml`` that adds a ``layers`` entry
(``signoff run ... --only frozen``, not committed)::

  layers = ["M1", "V7", "M8", "V8", "M9"]
  FAIL  frozen       9 of 10 items passed, 64 s
        fail layer/M1: 13 changes: _07444_ (VIA12 new at 62.073 71.361), _07446_ (VIA12 new at 76.005 71.775), ...

  layers = ["M1", "V7", "M7", "M8", "V8", "M9"]
  FAIL  frozen       9 of 11 items passed, 59 s
        fail layer/M1: 13 changes: ...
        fail layer/M7: 1 changes: _07456_ (VIA67 gone from 85.712 81.488)

Sign-off takes the LEF's layer names and held V7, M8, V8 and M9, as the
GDS comparison found. It counts a via on the metal layers that it joins,
so the 13 new V1 vias of the change (``VIA12``) change ``M1`` in its
terms, although the M1 mask is the same, and the removed ``VIA67`` of
``_07456_`` changes ``M7``. A change that reaches a cell pin therefore
cannot hold M1 in sign-off, and the lowest layer that a change can hold
is the via above its highest routing layer.

Open
----

- The held-layer flow is not implemented, and no change has been routed on
  a subset of layers. The metal-change guide describes how it would be done.
- The net-by-layer comparison of the DEF copies was made once for this
  record and is not a make target.
- The XOR is not parallel in this KLayout version, so the 4 threads give
  no gain.
