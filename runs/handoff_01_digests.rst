handoff-01: hand-off digests that repeat
========================================

Two hand-offs of one layout gave different sha256 digests in
``MANIFEST.txt`` for the GDS and for all six SPEF files, so a manifest could
not show that a delivered file was the signed-off one. Run handoff-01 wrote
the GDS of both levels twice with the old writer and twice with the fixed
one, extracted both levels twice, and built a hand-off from each write.

The layouts are those of a build of commit ``7864068`` (the design of
``e68b0ff``) by ``make signoff-build``, copied into this run's build
folder. The hand-offs ran at commit ``13e3b85``.

Cause
-----

Both writers put the time of writing into their headers. The GDS writer
fills the modification and access times of the library header and of every
cell header. Read record by record, two writes of the same layout differ
in the library header and in 114 cell headers of the tile and 163 of the
macro, and in nothing else. Sign-off's extraction writes the time into the
SPEF header, and two extractions of the macro differ in that line alone::

  3c3
  < *DATE "07:23:44 Saturday December 26, 2026"
  ---
  > *DATE "07:30:24 Saturday December 26, 2026"

The LEF, Liberty, netlist and SDC files hold no time, and no path of the
build folder. Their digests in this run equal those in the release 1.1
record (``vsma.lef`` ``000894074da0...``, ``vsma_SS.lib``
``c0fd5ef32bc6...``, ``vsma.v`` ``50cbbde5e152...``), which came from a
separate build of the same layout.

Fix
---

The GDS step writes every time field of the library and cell headers as
zero. The top's GDS step reads the tile's GDS and writes all of its cells
again, so the tile's cells inside the macro get zero times as well. The GDS that sign-off reads and the
hand-off copies is therefore the same file for the same layout.

Sign-off's SPEF files cannot be written differently, because the sign-off
command writes them. The hand-off copies each one with its ``*DATE`` line
replaced by the commit's time in UTC and every other byte unchanged, and
refuses a file whose header has no date or more than one. The manifest
states that time on its ``time`` line. ``make handoff-compare`` compares two
manifests file by file and fails on a missing file or a changed digest.

Commands
--------

Each write of the GDS, from the writer onward, was run as::

  make tile-gds
  make -f flow/common/flow.mk DESIGN_CONFIG=flow/vsma/config.mk gds -o build/vsma/final.def

and the first write's two files were kept in ``build/gds_1`` before the
second. Each extraction, for ``N`` of 1 and 2, was run as::

  signoff run signoff/vsma_tile.toml --only parasitics -j 4 --out build/signoff_N/vsma_tile
  signoff run signoff/vsma.toml --only parasitics -j 4 --out build/signoff_N/vsma

Each hand-off was built from its own GDS and extraction, and the second was
compared with the first::

  make handoff RUN=handoff-01 HANDOFF=build/handoff_1 HANDOFF_GDS=build/gds_1/vsma.gds \
    HANDOFF_LAYOUT=build/signoff_1/vsma/layout HANDOFF_PARASITICS=build/signoff_1/vsma/parasitics \
    HANDOFF_TILE_LAYOUT=build/signoff_1/vsma_tile/layout HANDOFF_TILE_PARASITICS=build/signoff_1/vsma_tile/parasitics
  make handoff RUN=handoff-01 HANDOFF=build/handoff_2 \
    HANDOFF_LAYOUT=build/signoff_2/vsma/layout HANDOFF_PARASITICS=build/signoff_2/vsma/parasitics \
    HANDOFF_TILE_LAYOUT=build/signoff_2/vsma_tile/layout HANDOFF_TILE_PARASITICS=build/signoff_2/vsma_tile/parasitics
  make handoff-compare HANDOFF=build/handoff_2 HANDOFF_REFERENCE=build/handoff_1

The top's GDS step was run with ``-o build/vsma/final.def`` because the
top's stage stamps in the copied folder hold the absolute paths of the
tile's abstract in the checkout that built it. A plain ``make top-gds`` in
another checkout would have redone every stage of the top.

The old writers' hand-offs were built in the same way, with the GDS writer
and the hand-off rules of commit ``7864068``.

Results
-------

Digests are cut to their first 12 characters. The tile's GDS is not a
hand-off file, but the macro's GDS contains it.

.. list-table::
   :header-rows: 1

   * - File
     - Old writers, 1
     - Old writers, 2
     - Fixed, 1
     - Fixed, 2
   * - ``vsma_tile`` GDS
     - ``62e94e22607b``
     - ``8d08e9c0ea04``
     - ``08fb27f4cb41``
     - ``08fb27f4cb41``
   * - ``vsma.gds``
     - ``e4aa1b65f882``
     - ``8c077770b9af``
     - ``363bf8f345be``
     - ``363bf8f345be``
   * - ``vsma_SS.spef`` (TT and FF the same)
     - ``68e43f9ee987``
     - ``a3cdd4c32b0c``
     - ``79bc3a4d91c9``
     - ``79bc3a4d91c9``
   * - ``vsma_tile_SS.spef`` (TT and FF the same)
     - ``84f045b07cc6``
     - ``b530823f52a5``
     - ``42013436f583``
     - ``42013436f583``
   * - Files with equal digests
     - 8 of 15
     -
     - 15 of 15
     -

The fixed GDS of each level differs from the old writer's only in the same
header records, so the layout inside is unchanged. The two fixed manifests
begin::

  # vsma hand-off views
  commit 13e3b850272fcbdb567538f0ea944822976c0aae
  run handoff-01
  time 2026-12-26T07:23:57Z in the SPEF headers, 0 in the GDS
  # file corner sha256
  vsma.gds - 363bf8f345be6aa0b837093ef7302bb350b82f0e346f6ab5e9d78737dd7254a9
  vsma.lef - 000894074da00ad1fb97073330897308ef452623347a672c8eecafb1c51bba70
  vsma.v - 50cbbde5e15284bc0cfc4eb3be0acc65340d6db8f468a7d4a4c43479532ccd63
  vsma_SS.spef SS 79bc3a4d91c9c1a5d3f79eda14c18406363183e872875a00f162bfdca5968880
  vsma_tile_SS.spef SS 42013436f5836572e6d4a826e4d3988d619ed71c8688142bc5e8a3eb6670db66

and the comparison ends::

  manifest_compare: vsma_tile_TT.spef same, 42013436f5836572
  manifest_compare: PASS: all 15 files have equal digests

On the old writers' hand-offs the same comparison gives::

  manifest_compare: FAIL: 7 of 15 files differ: vsma.gds vsma_FF.spef vsma_SS.spef vsma_TT.spef vsma_tile_FF.spef vsma_tile_SS.spef vsma_tile_TT.spef

The comparison also refuses the bad case ``handoff_manifest_dated`` in CI,
where one SPEF digest differs, and the SPEF copy refuses
``handoff_spef_undated``, whose header has no date.

Not checked
-----------

- No full sign-off ran on the fixed GDS. Sign-off's DRC and LVS passed on
  the fixed GDS of both levels (``--only drc,lvs``, 3 of 3 and 7 of 7 items
  at each level, the macro's DRC on 96 of its 480 windows). The level
  checks and the rest did not run on it, and the next ``make signoff`` runs
  them.
- The LEF and Liberty views were built once in this run. That they repeat
  rests on their equal digests in the release 1.1 record.
- A hand-off of the same layout at another commit gets the same GDS but
  other SPEF digests, because the ``*DATE`` line holds the commit's time.
- The flow's own extraction (``final.spef`` of each level) still holds the
  time of writing. It is not handed over.
