Release 2.3: M3 spacing at the tiles' pin edges
=================================================

Both macros of release 2.2 broke the kit's least M3 spacing of 18 nm
(M3.S.1) at the tiles' pin edges, where sign-off's drc passed them: three
places in the 1.125 GHz macro and two in the grade. Release 2.3 changes no
RTL, constraint, bound, target or tile layout. It makes the tile's abstract
show the grid metal that the tile draws beyond its outline, lays out both
tops again, and adds own checks that measure every metal gap of each level's
GDS over the whole die.

Cause
-----

The tile's power grid lands its M5 straps on the edge rails at the tile's
north and south edges. The via stacks there reach past the outline: the M3
pads by 17 nm, M4 by 12 nm and M5 by 23 nm, every 5.4 um. The abstract
clipped its obstructions to the die, so that pins on the edge stay
reachable, and the clipping took these shapes out too. The top's router
never saw them, and ran M3 line ends into the band up to 14 nm from them,
below the pin edge of ``u_tile_1`` and ``u_tile_7`` and above that of
``u_tile_4``. In release 2.2's 1.125 GHz macro, at (57.507, 172.776) um::

  30 vsma        (57.492,169.875;57.51,172.764)   top wire, ending on a V2 at 172.769
  30 vsma_tile   (57.495,172.783;57.585,172.817)  the tile's M3 pad under an M5 strap

Sign-off's drc did not report them for two reasons. On a die of this size
its deck runs on 96 of 480 windows of 10 um, drawn by ``--seed``. The deck
that it runs on ASAP7 also leaves out M1 to M3 spacing for any shape that
has an edge of 36 nm or less, and a line end of an 18 nm wire is such an
edge. A case of the same geometry, a top line end 14 nm from a mirrored
block's pad, gives no marker under that rule's text.

Both release 2.2 layouts were built again at ``cdf05e8`` on this machine
and gave release 2.2's GDS digests (``d9031a66...`` and ``7193941f...``).
The new check found the places of the report on them::

  release 2.2, 1.125 GHz:  M3  1124099 shapes  6 edge pairs  3 places  smallest 14.0 nm
    14.0 nm at (57.507, 172.776), (84.567, 172.776), (157.791, 63.744) um
  release 2.2, 1.25 GHz:   M3  1056221 shapes  3 edge pairs  2 places  smallest 14.0 nm
    14.0 nm at (12.795, 63.744), (39.825, 63.744) um

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Effect
   * - The tile's abstract carries the parts of its special wires and vias
       beyond the die as obstructions (2,641 lines on M1 to M5 and V1 to V4)
     - ``flow/common/abstract.tcl``, ``ABSTRACT_OUTSIDE_SHAPES`` in the
       tile's settings
     - Both tops route with no gap under any layer's least spacing. Both
       tiles' GDS keep release 1.5's digests, and both ``vsma.lef`` files
       are byte for byte release 1.5's, since the macro's abstract does not
       take the option.
   * - Own checks ``metal_spacing_vsma_tile`` and ``metal_spacing_vsma``
     - ``scripts/metal_spacing.py``, ``flow/spacing.mk``
     - Every gap on M1 to M9 over the whole die, line ends and corners
       included, against each layer's least spacing (18, 24, 32 and 40 nm).
       CI runs the check on the 14 nm case, which must fail, on an 18 nm
       one, which must pass, and on a missing file.
   * - The grade's ECO times the atspeed mode's setup at SS, and runs each
       repair only for what misses
     - ``flow/common/eco.tcl``, ``ECO_SETUP_MODES`` in the grade's settings
     - See below.

The grade's atspeed setup
-------------------------

The new grade layout from ``a86d145`` passed sign-off, with atspeed setup
at SS down from +23.6 to +14.3 ps, and failed its own flat check by 0.3 ps
on the same path, from ``u_axi_regs.passes_low[0]`` to
``u_axi_regs.queued_last_pass[15]``. In the atspeed mode the AXI registers
run on ``core_clk``, and no stage of the flow times that mode, so the path
was never repaired. Flat timing reads its AO332 end gate 14.7 ps slower than
sign-off does, on the same load and slew.

The grade's ECO now reads the atspeed mode at SS for setup. With setup
failing, the ECO also ran its hold repair at the margins, which added 46
buffers on paths that sign-off passes and took the grade to 5,996 repair and
port buffers against 6,000. Each repair now runs only for what misses. No
other level repaired anything in its ECO before, so none changes: the
1.125 GHz top's ECO gave the same database and GDS again. On the flow's
extraction the path went from -13.9 to +10.3 ps with one cell resized::

  ECO: mending atspeed_SS setup -13.9 ps, 118 tuned by the level
  final |  0 |  1 |  0 |  0 |  0 | +0.0% | 10.319 | 0.0 | 0 | u_axi_regs.queued_last_pass\[15\]$_DFF_P_/D
  ECO: 76 cells new or resized

Release run
-----------

``make signoff`` ran from a clean checkout of ``a86d145`` from 15:56 to
18:31 UTC. All four levels gave SIGNOFF PASS in their whole runs, with
release 2.2's record within its tolerance, and every own check of the
1.125 GHz product passed (59 of 59). The grade's flat atspeed check failed
as above, and its macro transition grade missed 90% again, so the six
checks that read that grade's patterns did not run.

The grade's top was then laid out again from its routed database at
``a38651b``, whose ECO is the only change for it. Its tile GDS gave release
1.5's digest, and its macro's whole sign-off run, hand-off and own checks
ran again on that layout. The grade's tile keeps its whole run from
``a86d145``, since its layout and settings are the same.

While the own checks ran, ``make top-image`` in a second checkout laid out
both tops again, because each stage's stamp holds the checkout's absolute
paths. The new databases streamed to GDS files equal to the run's, byte for
byte, so the checks and ``--release`` runs read the same layouts.

The macros' figures were recorded at ``60273ba`` and ``f3b9e33``.
``signoff run --release`` ran on the run's layouts at ``60273ba`` for
``vsma_tile``, ``vsma`` and ``vsma_tile_1250``, whose configurations and
records are the same at the release commit, and at ``f3b9e33`` for
``vsma_1250``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run
     - ``--release``
   * - ``vsma_tile``
     - SIGNOFF PASS, 28 checks (``a86d145``)
     - SIGNOFF PASS, 28 checks (``60273ba``)
   * - ``vsma``
     - SIGNOFF PASS, 30 checks (``a86d145``)
     - SIGNOFF PASS, 30 checks (``60273ba``)
   * - ``vsma_tile_1250``
     - SIGNOFF PASS, 28 checks (``a86d145``)
     - SIGNOFF PASS, 28 checks (``60273ba``)
   * - ``vsma_1250``
     - SIGNOFF PASS, 30 checks (``a38651b``; also at ``a86d145``)
     - SIGNOFF PASS, 30 checks (``f3b9e33``)

Layouts and hand-off::

  base_check: PASS: build/vsma_tile/final.gds gives the digest of vsma_tile.gds in the base release 0336c4eb6f47
  base_check: PASS: build/vsma_tile_1250/final.gds gives the digest of vsma_tile_1250.gds in the base release 0336c4eb6f47
  manifest_compare: PASS: vsma_tile_SS.spef vsma_tile_TT.spef vsma_tile_FF.spef equal, 8 of 15 files differ as expected   (both products)
  lef_compare: PASS: outline and 764 pins of vsma equal the reference                                                     (both products)

Release 2.3's manifests are ``releases/release_2_3_manifest.txt`` (``make
handoff`` at ``a86d145``) and ``releases/release_2_3_grade_manifest.txt``
(``make grade-handoff`` at ``a38651b``). Each macro's GDS, netlist, Liberty
and SPEF files are new.

Metal spacing
-------------

On the release layouts::

  vsma (1.125 GHz)   M1 2809892  M2 1538196  M3 1120513  M4 484170  M5 355712  M6 185510  M7 75938  M8 2448  M9 414 shapes
  metal_spacing: PASS: no gap under the least spacing on M1 M2 M3 M4 M5 M6 M7 M8 M9
  vsma (1.25 GHz)    M3 1056152 shapes, and every other layer
  metal_spacing: PASS: no gap under the least spacing on M1 M2 M3 M4 M5 M6 M7 M8 M9
  vsma_tile, vsma_tile_1250
  metal_spacing: PASS: no gap under the least spacing on M1 M2 M3 M4 M5 M6

The measurement takes about 100 s a macro at four threads, most of it on
M1 to M3.

Timing
------

Sign-off, WNS / hold in ps (TNS 0 everywhere)::

  | Product, mode            | SS              | TT             | FF             |
  | 1.125 GHz, func          | +124.5 / +11.0  | +219.1 / +11.6 | +241.1 / +5.3  |
  | 1.125 GHz, shift, capture| +622.6 / +10.7  | +663.5 / +11.9 | +685.5 / +5.3  |
  | 1.125 GHz, atspeed       | +62.4 / +10.7   | +191.8 / +11.9 | +262.4 / +5.3  |
  | 1.25 GHz, func           | +79.1 / +25.6   | +169.2 / +14.1 | +205.7 / +7.7  |
  | 1.25 GHz, shift, capture | +624.0 / +25.6  | +663.9 / +14.1 | +685.7 / +7.7  |
  | 1.25 GHz, atspeed        | +25.0 / +25.6   | +167.1 / +14.1 | +221.7 / +7.7  |

Flat over both levels (own checks): 1.125 GHz setup +37.7 ps at SS, hold
+5.3 ps at FF, atspeed +37.7 ps; grade +36.8 / +6.4 ps, atspeed +25.0 ps
(+9.3 ps in release 2.2, -0.3 ps on the layout of ``a86d145``).

1.25 GHz grade, own checks at ``a38651b`` (``signoff/reports/own_checks_1250.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.2
     - Release 2.3
     - Target
   * - Flat atspeed setup at SS
     - +9.3 ps
     - +25.0 ps
     - 0 ps
   * - Band-to-tile offset, SS / FF
     - +17.4 / +18.1 ps
     - +17.8 / +19.1 ps
     - 25 ps
   * - core_clk skew at SS
     - 73.7 ps
     - 74.1 ps
     - 80 ps
   * - Repair and port buffers
     - 5,948
     - 5,950 (5,252 and 698)
     - 6,000
   * - Macro stuck-at coverage
     - 98.24%
     - 98.24% (16,831 patterns)
     - 98%
   * - Macro transition coverage
     - 88.34%
     - 88.34% (28,632 patterns, 7,396 dropped over the bound), missed
     - 90%
   * - Power at TT, workload / self-test
     - 135.6 / 74.38 mW
     - 135.54 / 74.37 mW
     - 139 mW / the workload's
   * - IR drop, tile + top
     - 0.35 + 1.73%
     - 0.35 + 1.73% = 2.07%
     - 3%

The grade's macro transition grade misses its target again::

  fault_grade: Test over the power bound, dropped                     7396         9183
  fault_grade: FAIL: transition coverage 88.34% is under the 90% target; vsma transition coverage 88.34% of 554798 collapsed faults (478213 detected, 13465 redundant, 32851 untestable under the protocol, 22873 memory shadow), 10712 spare cell faults apart, 28632 patterns, 2555 s

Its test views and the four simulations that read them wait for it, so
they ran by hand after it on the same build (``make -o
own-fault_grade_vsma -o own-transition_grade_vsma`` with the grade's
settings), and pass: the test views (16 files), the serial stuck-at and
transition sets (8,002 and 8,004 vectors), the self-test's 20,773 vectors
at the pins and the parallel transition set (28,632 patterns, 1,193.8
million bits), none wrong. With them the grade passes 57 of its 59 own
checks. The second transition grade did not run. The row of
four at 800 ps: setup +303.2 ps at SS and hold +72.6 ps at FF across each
abutment. Liberty models within +4.5 ps.

1.125 GHz product, own checks (59 of 59 pass, ``signoff/reports/own_checks.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.2
     - Release 2.3
     - Target
   * - Flat setup at SS / hold at FF
     - +37.7 / +5.1 ps
     - +37.7 / +5.3 ps
     - 0 ps
   * - Band-to-tile offset, SS / FF
     - +20.3 / +19.0 ps
     - +22.4 / +17.2 ps
     - 25 ps
   * - core_clk skew at SS
     - 68.0 ps
     - 67.3 ps
     - 80 ps
   * - Repair and port buffers
     - 4,853
     - 4,817
     - 6,000
   * - Macro stuck-at / transition coverage
     - 98.37% / 90.17%
     - 98.37% / 90.17% (27,020 patterns)
     - 98% / 90%
   * - Power at TT, workload / self-test
     - 122.9 / 67.01 mW
     - 122.93 / 66.97 mW
     - 125 mW / the workload's
   * - IR drop, tile + top
     - 0.33 + 1.70%
     - 0.33 + 1.71% = 2.04%
     - 3%

The second transition grade ran for the first time since release 1.5 and
gave a pattern file equal to the first (``transition_repeat_vsma``, 27,020
patterns). The row of four: setup +387.6 ps at SS and hold +70.1 ps at FF
across each abutment. Liberty models within +1.0 ps.

CI
--

``bash .ci/run`` passed from a clean clone of ``0a05b0f`` with an empty
HOME in 797 s, while the grade's pattern simulations ran beside it, and in
885 s at ``e349d1f``, beside the release run's layouts. The commits after
``0a05b0f`` are records and documents.

Not checked
-----------

- The kit's larger spacings between short edges (25 to 31 nm on M1 to M3)
  are not measured. The metal spacing checks hold every gap to each layer's
  least spacing.
- The tiles' grid metal reaches beyond the macro's north and south edges,
  and ``vsma.lef``, held to release 1.5's, does not show it. The
  integration notes ask the chip to keep its wires 50 nm from those edges.

Integration figures
-------------------

``make integration-figures`` and ``make grade-integration-figures``
(``RUN=release-2.3``, the grade's with ``NOT_RUN=transition_repeat_vsma``)
wrote both figure pages from this run's records. The grade's page names
``a38651b`` as the commit of its run, from its hand-off manifest.
