Release 2.4: the macro abstract beyond the north and south edges
=================================================================

The tiles' grid metal reaches past the macro's north and south edges, as
it reaches past the tile's own: the edge rails by 9 nm on M1 and M2, and
the via stacks under the tiles' M5 straps by 17 nm on M3, 12 nm on M4 and
23 nm on M5, every 5.4 um along each tile. Release 2.3's ``vsma.lef``
ended its obstructions at the outline and did not show these shapes, so a
chip router that keeps each layer's least spacing from the abstract could
run its wires into them. Release 2.4 changes no RTL, constraint, bound,
target or layout. It changes each level's abstract, adds own checks of the
metal beyond each outline, and hands off the new ``vsma.lef`` in both
products.

Cause
-----

The abstract clipped its obstructions to the die, so that pins on the edge
stay reachable. Release 2.3 added the parts of the level's own special wires
and vias beyond the die, behind a setting that only the tile took. The
shapes beyond the macro's edges belong to the tile instances in its north
and south rows, which that setting did not read, so ``vsma.lef`` stayed
release 1.5's file. On release 2.3's layouts, 10,256 of the 10,292 metal
and cut parts of ``vsma.gds`` beyond its outline, on M1 to M5 and V1 to
V4, lie under no obstruction of release 2.3's ``vsma.lef``. The other 36
are parts of the M9 pins.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Effect
   * - Each level's abstract adds, as obstructions of their own shapes, the
       parts beyond the die of its special wires and vias and of its
       instances' pins and obstructions. A part within one of the level's
       own pins, such as the macro's M9 straps, is left out, and so is an
       instance's part within one already taken.
     - ``flow/common/abstract.tcl``; the tile's setting
       ``ABSTRACT_OUTSIDE_SHAPES`` is gone
     - Both ``vsma.lef`` files gain 10,320 rectangles beyond the north and
       south edges (M1 8, M2 8, M3 128, M4 64, M5 64, V1 9,600, V2 192, V3
       128, V4 128) and keep release 1.5's outline and 764 pins. Both
       tiles' abstracts are byte for byte release 2.3's, so neither level
       is laid out again.
   * - Own checks ``abstract_outside_vsma_tile`` and
       ``abstract_outside_vsma``
     - ``scripts/abstract_outside.py``, ``flow/abstract.mk``
     - On M1 to M9 and V1 to V9, every part of each level's GDS beyond its
       outline must lie under an obstruction or a pin of the same layer in
       its abstract. Layers below M1 are listed with their reach and not
       judged. CI runs ``make abstract-outside-cases``: a block whose grid
       reaches beyond its outline, with an abstract that shows each part
       (must pass), one clipped to the outline (must fail), one with a
       statement that the check cannot read and a missing GDS.
   * - The hand-off comparison holds each product's hand-off to release
       2.4's manifests, and without them holds every file but ``vsma.lef``
       to release 2.3's
     - ``flow/signoff.mk``, ``flow/grade.mk``
     - ``make signoff`` judges every hand-off file, ``vsma.lef`` included.

Release run
-----------

``make signoff`` ran from a clean checkout of ``9688fec`` on a new
machine, from 00:31 to 01:22 UTC, with both products side by side. It
built every level again from the sources, and every GDS gave release
2.3's digest: ``a7e4e1ee...`` and ``6300f644...`` for the two macros, and
release 1.5's for both tiles. Both ``vsma.lef`` files give ``23c6812b...``,
release 2.3's file (``00089407...``) plus 10,320 rectangles and the nine
layer lines that carry them, with no line of it changed or removed. All
four levels gave SIGNOFF PASS in their whole runs, with figures equal to
release 2.3's. ``signoff run --release`` ran on the run's layouts at
``9688fec``, whose configurations and records are the same at the release
commit, and gave SIGNOFF PASS at all four levels.

The machine had no SAT solver at first, so the fault grades that started
in the run could not call it: both tiles' stuck-at grades failed with
18,011 and 15,934 faults undecided, and the two macros' stuck-at grades,
which had begun without it, were stopped. The checks that read their patterns did not run.
With the solver installed (``.ci/run`` lists it among its packages), the
13 checks of that chain ran again by hand on the same build, each product
on two jobs: ``make -k -j 2 own-fault_grade_vsma own-transition_grade_vsma
...`` for the 1.125 GHz product, and the same with the grade's settings.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run (``9688fec``)
     - ``--release`` (``9688fec``)
   * - ``vsma_tile``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - ``vsma``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - ``vsma_tile_1250``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - ``vsma_1250``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks

Sign-off's timing is release 2.3's in every mode and corner; see the
README's table.

Layouts and hand-off::

  base_check: PASS: build/vsma_tile/final.gds gives the digest of vsma_tile.gds in the base release 0336c4eb6f47
  base_check: PASS: build/vsma_tile_1250/final.gds gives the digest of vsma_tile_1250.gds in the base release 0336c4eb6f47
  manifest_compare: PASS: vsma.gds vsma.v vsma_FF.lib ... vsma_tile_TT.spef equal, 1 of 15 files differ as expected   (both products, against release 2.3's manifests)
  lef_compare: pins: 764 of 764 pins in both have the same direction, use, layers and shapes
  lef_compare: obstructions: 0 shapes of the reference gone, 10320 new, on M1, M2, M3, M4, M5, V1, V2, V3 and 1 more
  lef_compare: PASS: outline and 764 pins of vsma equal the reference                                                  (both products)
  metal_spacing: PASS: no gap under the least spacing on M1 M2 M3 M4 M5 M6 M7 M8 M9                                  (both macros)

Release 2.4's manifests are ``releases/release_2_4_manifest.txt`` (``make
handoff`` at ``9688fec``) and ``releases/release_2_4_grade_manifest.txt``
(``make grade-handoff`` at ``9688fec``). They differ from release 2.3's in
``vsma.lef`` alone, besides the commit and run they name. With them
committed, ``make product-handoff-compare`` and ``make
grade-handoff-compare`` on the run's hand-offs give::

  manifest_compare: PASS: all 15 files have equal digests      (both products)

Metal beyond the outlines
-------------------------

Own checks ``abstract_outside_vsma_tile`` and ``abstract_outside_vsma``,
the same in both products::

  layer      beyond   reach_nm    covered  uncovered       (vsma)
  M1              8        9.0          8          0
  M2              8        9.0          8          0
  M3             64       17.0         64          0
  M4             64       12.0         64          0
  M5             64       23.0         64          0
  M9             36        9.0         36          0
  V1           9600        9.0       9600          0
  V2            192        9.0        192          0
  V3            128       12.0        128          0
  V4            128       12.0        128          0
  abstract_outside: note: layer 10/0, outside the routing layers, reaches 22.0 nm beyond the outline; not judged
  abstract_outside: PASS: all 10292 parts beyond the outline lie under obstructions or pins of the abstract
  abstract_outside: PASS: all 2564 parts beyond the outline lie under obstructions or pins of the abstract   (vsma_tile)

The M9 parts are the pins' own shapes. Layers 7/0, 10/0, 16/0 and 18/0,
below M1, reach 5, 22, 8 and 9 nm beyond the outline and are not judged.

Release 2.3's ``vsma.lef`` was written again from the same ``final.odb``
with the abstract script of ``4e375e4``, and gave its digest
(``00089407...``). Against it the macro check fails in both products::

  abstract_outside: FAIL: 10256 of 10292 parts beyond the outline lie under no obstruction or pin of the abstract, the first on M1 at (23.328, -0.005) um

Own checks
----------

Every own check's figure equals release 2.3's but for run times, and the
two new checks pass (``signoff/reports/own_checks.txt``,
``signoff/reports/own_checks_1250.txt``).

The 1.125 GHz product passes all 61. Its fault grades, run again by hand
as above::

  fault_grade: PASS: vsma stuck-at coverage 98.37% of 467477 collapsed faults ..., 14824 patterns, 501 s
  fault_grade: PASS: vsma transition coverage 90.17% of 579912 collapsed faults ..., 27020 patterns, 2031 s
  pattern_slices: PASS: 27020 patterns in 4 slices, 1123409665 bits compared, 1301 s
  pattern_compare: PASS: the two pattern files are equal, 27020 patterns, 7 s      (transition_repeat_vsma)

The 1.25 GHz grade passes 59 of 61. Its macro transition grade misses 90%
again, as in releases 2.2 and 2.3, and stays in ``signoff/pending``::

  fault_grade:   no launch transition                                10240        10338
  fault_grade:   other                                               15860        19840
  fault_grade: Test over the power bound, dropped                     7396         9183
  fault_grade: FAIL: transition coverage 88.34% is under the 90% target; vsma transition coverage 88.34% of 554798 collapsed faults (478213 detected, 13465 redundant, 32851 untestable under the protocol, 22873 memory shadow), 10712 spare cell faults apart, 28632 patterns, 2321 s

The checks that wait for that grade then ran by hand on the same build
(``make -k -j 2 -o own-fault_grade_vsma -o own-transition_grade_vsma
own-test_views own-pattern_serial_vsma_stuck_at ...`` with the grade's
settings). The test views (16 files), the serial stuck-at and transition
sets (8,002 and 8,004 vectors), the self-test's 20,773 vectors at the pins
and the parallel transition set (28,632 patterns, 1,193.8 million bits)
pass, none wrong. The second transition grade (``transition_repeat_vsma``)
ran for the first time in revision 2 and fails, since it grades again and
misses 90% as the first does. Its pattern file, compared by hand with
``scripts/pattern_compare.py``, equals the first (28,632 patterns,
``df83bd85...``).

The grade's parallel stuck-at simulation timed out at its one-hour limit in
its first run, which began beside the four fault grades of both products:
one slice of 5,604 patterns finished in 1,042 s and the other two had run
750 patterns each. Run again on its own, it crawled at the same rate on
the simulator's compile cache from that run, and with the cache removed
it passed in 588 s::

  pattern_slices: PASS: 16831 patterns in 4 slices, 355274788 bits compared, 588 s (0.09 process-seconds a pattern)

Why the cache slowed it is not known. Its link file was 3.5 GB against
1.2 GB for the 1.125 GHz product's.

CI
--

``bash .ci/run`` passed from a clean clone with an empty HOME in 612 s at
``f07db54``, with nothing beside it, and in 946 s at ``16fc6d7``, while the
fault grades and pattern simulations ran beside it. The commit after
``f07db54`` changes only the records of this figure.

Not checked
-----------

- Layers below M1: the cells of the north and south rows reach up to
  22 nm beyond the outline on them. No abstract shows them, and
  ``abstract_outside`` lists them without judging them. The integration
  notes ask for a placement halo.
- The kit's larger spacings between short edges (25 to 31 nm on M1 to M3)
  are not measured, as in release 2.3.
- No chip router was run against the new ``vsma.lef``: the check is that
  each shape beyond the outline lies under an obstruction of its layer.

Integration figures
-------------------

``make integration-figures`` and ``make grade-integration-figures``
(``RUN=release-2.4``, ``RECORDS`` naming the run's build folder) wrote
both figure pages from this run's records.
