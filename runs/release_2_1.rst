Release 2.1: channel-scale pushes during the memory self-test
==============================================================

Release 2.0's load port decoded no local beat while the memory self-test
was busy, so a channel-scale push sampled during a test was dropped,
counted in MBIST_STATUS.DROPS and returned no credit. A loader that kept
the loader rule and pushed during a test lost those sets, and the next
pass that needed one waited until a core reset. The push is now decoded
from every local beat, and only buffer writes and unused targets are
gated by the test and counted in MBIST_STATUS.DROPS
(``rtl/vsma_load_port.sv``).

Bench
-----

The self-test run (``+test=mbist``) now ends with a test taken while the
loader holds its four credits and no sets: after both resets the loader
fills the queue by its own credit count, four one-entry passes empty it,
four pushes are sampled at edges T to T + 3 of the test, and the runs after
the test must use those sets. A lost set ends the bench with a bounded
wait instead of a hang. On the previous load port the test fails::

  ERROR: MBIST_STATUS.DROPS reads 4 after a test that only pushes met, expected 0
  ERROR: CHS_FILL reads 0 after the test, expected the 4 sets pushed during it
  ERROR: the run of one pass after the test did not finish within 400 cycles: STATUS 00010001, CHS_FILL 0, 4 of the bench's 8 sets popped, loader count 0
  BENCH FAIL: 5 errors

The scoreboard keeps pushes sampled during a test in the queue, and the
row of four sends two pushes to its tested copy. Each half of the RTL
change reverted alone (pushes gated by BUSY, or counted in DROPS) fails the
bench. Sign-off's mutant draw put no mutant on the changed lines.

Release run
-----------

The release run is ``make signoff`` from a clean checkout of ``9e7b244``,
started at 22:23 UTC. It built both products from the sources, held each
tile's GDS to release 1.5's digest, laid out both tops again, signed off
all four levels, wrote the hand-off views and ran the own checks. Both
macros' sign-offs passed every check but ``record``, which held release
2.0's figures. The figures were recorded in ``9e1e905``, the release
commit, which differs from ``9e7b244`` in the record, the documents and a
comment in ``flow/vsma_1250/eco_tune.tcl``. The grade's ECO stage, run
again at ``034cf66`` with that comment, wrote a byte-identical database.
``signoff run --release`` of all four levels then ran at ``9e1e905`` on the
run's layouts.

Before the release run, an early sign-off of the grade's first layout
(slack and electrical) failed twice:

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause
     - Fix
   * - Slew 0.335 ns against 0.32 ns at the five loads of one BUFx2 in the
       scan-enable tree (SS, every mode)
     - Every timed mode holds ``scan_en`` and ``scan_mode`` constant, so
       the flow's timer gave their nets no slew at all (0 ps at the
       driver), and no repair saw them. Sign-off reads each net's slew.
     - The grade's ECO frees both inputs, raises the driver of the worst
       pin one buffer size at a time until every slew is 10% under the
       limit, and holds them again. It raised that one BUFx2 to BUFx3.
   * - Atspeed setup -0.3 ps at SS from ``s_axi_wdata[0]`` to the start
       request's clock-gate enable
     - The START bit's path through the START check, lengthened by the
       self-test's state, as the write valids' was in release 2.0
     - The grade's atspeed constraints leave that input's setup untimed,
       with a static crossing, since the protocol holds every input from
       the load through the capture

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run at ``9e7b244`` (in ``make signoff``)
     - ``--release`` at ``9e1e905``
   * - ``vsma_tile``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - ``vsma``
     - SIGNOFF FAIL, 29 of 30: ``record`` (setup 0.061326 ns against
       release 2.0's 0.033266)
     - SIGNOFF PASS, 30 checks
   * - ``vsma_tile_1250``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - ``vsma_1250``
     - SIGNOFF FAIL, 29 of 30: ``record`` (setup 0.023516 ns against
       0.063631, 102 excepted endpoints against 95)
     - SIGNOFF PASS, 30 checks

The sign-off excerpts are in ``signoff/reports``. On the same tile GDS as
release 2.0, this machine's sign-off gives the 1.125 GHz tile's cell area
as 1,736.6 um2 against the 1,732.8 recorded (within the record's 2%), and
its shift setup as +861.3 ps where release 2.0's tables gave +1,323.8 ps.
The macros' shift and capture setup, +624 ps, is set by the AXI
handshake's port-to-port paths, which take 40% of the shift period at each
end; release 2.0's tables gave +1,650.6 ps. The tables here give this
run's figures.

Layouts and hand-off::

  base_check: PASS: build/vsma_tile/final.gds gives the digest of vsma_tile.gds in the base release 0336c4eb6f47
  base_check: PASS: build/vsma_tile_1250/final.gds gives the digest of vsma_tile_1250.gds in the base release 0336c4eb6f47
  manifest_compare: PASS: vsma_tile_SS.spef vsma_tile_TT.spef vsma_tile_FF.spef equal, 8 of 15 files differ as expected   (both products)
  lef_compare: PASS: outline and 764 pins of vsma equal the reference                                                     (both products)

Release 2.1's manifests were written by ``make handoff`` and ``make
grade-handoff`` at ``9e1e905`` from the run's sign-off layouts and
extractions, and are committed as ``releases/release_2_1_manifest.txt``
and ``releases/release_2_1_grade_manifest.txt``.

Timing
------

Sign-off, WNS / hold in ps (TNS 0 everywhere)::

  | Product, mode            | SS              | TT             | FF             |
  | 1.125 GHz, func          | +128.9 / +13.6  | +219.9 / +8.8  | +241.9 / +5.1  |
  | 1.125 GHz, shift, capture| +624.4 / +13.6  | +664.6 / +8.8  | +686.3 / +5.1  |
  | 1.125 GHz, atspeed       | +61.3 / +13.6   | +191.4 / +8.8  | +262.5 / +5.1  |
  | 1.25 GHz, func           | +77.5 / +26.3   | +167.5 / +15.2 | +205.4 / +8.0  |
  | 1.25 GHz, shift, capture | +623.6 / +26.3  | +663.6 / +15.2 | +685.4 / +8.0  |
  | 1.25 GHz, atspeed        | +23.5 / +26.3   | +164.1 / +15.2 | +218.9 / +8.0  |

Flat over both levels (own checks): 1.125 GHz setup +37.7 ps at SS, hold
+5.1 ps at FF, atspeed +37.7 ps; grade +36.8 / +6.4 ps, atspeed +9.2 ps.

The grade's ECO padded 13 of 273 load-bus inputs (98 in release 2.0). Its
log now lists each input's estimated hold at FF. Timed on sign-off's
extraction of the final layout, the inputs left unpadded read at most
4.9 ps worse than that estimate (2.4 ps on average), and the worst input
keeps 17.4 ps.

Own checks
----------

The own checks of both products ran three at a time in each product, beside
the ``--release`` runs for part of the time. The target tables are in
``signoff/reports/own_checks.txt`` and ``own_checks_1250.txt``.

.. list-table::
   :header-rows: 1

   * - Product
     - Result
     - Misses and checks that did not run
   * - 1.125 GHz
     - 51 of 57 pass, five of them run by hand
     - ``flat_timing_func_SS``, ``_shift_SS``, ``_capture_SS``,
       ``_atspeed_SS`` (band-to-tile offset +29.1 ps against 25 ps),
       ``transition_grade_vsma`` (82.75% against 90%);
       ``transition_repeat_vsma`` did not run
   * - 1.25 GHz
     - 48 of 57 pass, one of them run by hand
     - ``fault_grade_vsma`` (96.99% against 98%), ``repair_buffers``
       (6,009 against 6,000); ``transition_grade_vsma``, ``test_views``,
       ``pattern_parallel_vsma_transition``, ``pattern_serial_vsma_stuck_at``,
       ``pattern_serial_vsma_transition``, ``pattern_mbist_vsma`` and
       ``transition_repeat_vsma`` did not run, since they wait for the
       failed stuck-at grade

The 1.125 GHz product's test views and the four simulations that read
them wait for its transition grade, which failed. They ran by hand after
the run, in a checkout of the release commit on the run's build, with the
grades' checks left as they stood (``make -o own-fault_grade_vsma -o
own-transition_grade_vsma``), and pass:

.. list-table::
   :header-rows: 1

   * - Check (1.125 GHz, by hand)
     - Result
   * - ``test_views``
     - PASS, 16 files, manifest ``releases/release_2_1_test_views_manifest.txt``
   * - ``pattern_serial_vsma_stuck_at``
     - PASS, 8,002 vectors, 84,640 outputs, none wrong
   * - ``pattern_serial_vsma_transition``
     - PASS, 8,004 vectors, 82,836 outputs, none wrong
   * - ``pattern_mbist_vsma``
     - PASS, 20,773 vectors, 148 outputs, none wrong
   * - ``pattern_parallel_vsma_transition``
     - PASS, 23,517 patterns, 977.1 million bits, none wrong

``pattern_parallel_vsma_stuck_at`` of the grade also waits for the
stuck-at grade. It ran by hand after the run, in the same checkout, with
the grade's check left as it stood (``make -o own-fault_grade_vsma``), and
passes: 16,290 patterns, 343.8 million bits compared, none wrong.

The 1.125 GHz product's band-to-tile offset misses at SS in all four modes::

  flat: u_tile_3    589 pairs, block registers clocked  +10.0 to  +29.1 ps after their launch
  flat: u_tile_6    589 pairs, block registers clocked   +2.1 to  +21.1 ps after their launch
  flat_timing func SS: FAIL: 348 register pairs clocked over 25 ps apart, worst +29.1 ps from u_wgt_buffer.g_column[3].wgt_register[348]$_DFF_P_ to u_tile_3/weights_e3[348]$_DFF_P_

The ECO's tile-clock sizing (``8_eco_tile_clocks.rpt``) left the middle of
``u_tile_3``'s registers +12.7 ps after the middle of the band registers
that launch into it, on two BUFx6f, with ``u_tile_6`` at +12.8 ps and the
other tiles at +0.5 to +9.1 ps. Tile 3's pairs spread from +10.0 to
+29.1 ps. The sizing adds a delay buffer to a tile that clocks early, but
can speed a late tile only as far as its buffers' sizes allow. Flat setup
(+37.7 ps at SS) and hold (+5.1 ps at FF) are met, and the offset at FF is
+19.0 ps.

Fault grades (collapsed faults)::

  | Product, level | Set | Coverage | Faults | Detected | Redundant | Untestable | Memory shadow | Patterns |
  | 1.125 GHz, vsma_tile | stuck-at | 100.00% | 48,682 | 47,179 | 1,503 | 0 | 0 | 796 |
  | 1.125 GHz, vsma_tile | transition | 98.24% | 59,028 | 56,505 | 1,513 | 995 | 0 | 1,443 |
  | 1.125 GHz, vsma | stuck-at | 98.34% | 467,481 | 443,483 | 16,506 | 1,191 | 6,172 | 15,098 |
  | 1.125 GHz, vsma | transition | 82.75% | 580,014 | 466,161 | 16,692 | 33,165 | 21,711 | 23,517 |
  | 1.25 GHz, vsma_tile | stuck-at | 99.89% | 44,240 | 43,071 | 1,121 | 0 | 0 | 1,062 |
  | 1.25 GHz, vsma_tile | transition | 96.27% | 55,836 | 52,673 | 1,121 | 997 | 0 | 1,936 |
  | 1.25 GHz, vsma | stuck-at | 96.99% | 432,065 | 406,112 | 13,371 | 1,178 | 6,170 | 16,290 |
  | 1.25 GHz, vsma | transition | not run |

The 1.125 GHz macro's transition grade ended in 4,874 s of its 90-minute
limit with 82.75% against 90% (88.68% in release 2.0). The tests of 42,285
faults were dropped over the launch-switching bound, against 8,342 in
release 2.0, although the workload's bound is the same (1,454.1 flop
toggles in the top's group, 403.1 in a tile)::

  fault_grade: Test over the power bound, dropped                    42285        62944
  fault_grade: test coverage 82.75% collapsed, 82.31% uncollapsed, target 90%; engine 4706 s

Why the new netlist's tests exceed the bound five times as often was not
found in this release. The grade macro's stuck-at tests are dropped more
often too (5,234 faults against 4,666), and the 1.125 GHz macro's
stuck-at grade drops 129 against 3.

Memory self-test: ``mbist_rtl`` and ``mbist_netlist`` pass in both products
(six runs, 45 of 45 pairs of SRAM and fault class, on the RTL and on the
final flat netlists, the grade's at 800 ps); these runs now include the
pushes during a test. ``mbist_power``: 67.01 mW against the workload's
122.91 mW, and 74.40 mW against 135.59 mW in the grade.

Other figures, 1.125 GHz / 1.25 GHz: core_clk insertion 424.7 / 439.1 ps
and skew 75.9 / 91.9 ps at SS; IR drop 0.33 + 1.70 = 2.03% and 0.35 +
1.73 = 2.07%; SLVT 5.2 / 3.0% of the macro; repair and port buffers
4,853 / 6,009; Liberty models within +5.8 / +1.0 ps; 273 of 273 east-west
pin pairs; the row of four: setup +392.7 / +279.7 ps at SS and hold
+72.6 / +72.8 ps at FF across each abutment, function PASS.

CI
--

``bash .ci/run`` passed from a clean clone of ``fdc5b4d`` with an empty
HOME in 1,570 s, while the release run's own checks and sign-off runs ran
beside it. It passed again in 1,071 s at ``3227b36``. The commits after
it are records and documents, and one change of
``scripts/integration_figures.py``, whose bad case still fails as it must.

Not checked
-----------

- The second transition grade (``transition_repeat_vsma``) did not run in
  either product.
- The grade has no test views in this release, as in release 2.0.
- Sign-off's mutant draw put no mutant on the changed load-port lines.
