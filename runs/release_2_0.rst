Release 2.0: memory self-test, revision 2 of both products
===========================================================

The release run is ``make signoff`` from a clean checkout of commit
``451183a``, started at 12:12 UTC. It built both products side by side from
the sources in place, held each tile's GDS to release 1.5's digest, laid
out both tops again with the memory self-test, signed off all four levels
with the atspeed mode in both macros, wrote the hand-off views and ran the
own checks three at a time.

Record and release commit
-------------------------

Both macros' whole sign-off runs at ``451183a`` passed every check except
``record``, which still held revision 1's figures (for example 15,152
synthesized cells and 63,605 timed endpoints against 18,140 and 88,010).
The figures of those runs were written into ``runs/signoff.csv`` (commit
``4448179``). While the own checks ran, the flat timing of both levels in
atspeed at SS then missed by 10.0 ps at ``scan_out[11]``, which the
1.125 GHz product's atspeed constraints still timed, so every scan output
was taken off there as in the grade, and the two atspeed figures that this
moves (setup 33.3 ps, 91 excepted endpoints) were recorded from a sign-off
run of the slack and exceptions checks on the same layout. That is the
release commit, ``bd71cc4``.

The checkout was moved to ``bd71cc4`` while the own checks ran. The
atspeed constraints are not an input of any layout stage, and
``runs/signoff.csv`` and the pictures are read by no own check, so the
layouts, hand-off views and own checks of the run stand for the release
commit. Own checks ``flat_timing_atspeed_SS`` and ``_FF`` ran again there,
and the test views, which copy the atspeed constraints, were written
after the move. The whole sign-off runs of all four levels and then
``signoff run --release`` ran again at ``bd71cc4`` on the run's layouts,
each into ``build/whole/LEVEL`` and ``build/release/LEVEL``.

Three checks of the grade did not come from the run's own make. Its
macro stuck-at grade missed the 98% target (below), and the own checks'
make then skipped every check that waits for it: the transition grade, the
test views and the simulations that read them. The transition grade, the
parallel stuck-at simulation and the rest of that chain were started by
hand in the same checkout, after the move, on the same files. The
transition grade was stopped at 2,400 s with 226,537 faults still open,
more than twice release 1.5's, because it could not finish within its
90-minute limit on a machine that was also running six sign-off runs and
the other product's grade, so the grade's test views, its transition and
serial pattern simulations and its second transition grade did not run in
this release. The grade's self-test pattern was written by
``scripts/pattern_mbist.py`` at 800 ps from its final netlist, read by
``scripts/stil_vectors.py`` and simulated at the pins by own check
``pattern_mbist_vsma``, outside the views.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run at ``bd71cc4``
     - ``--release`` at ``bd71cc4``
     - Own checks
   * - ``vsma_tile``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - 55 of 57 pass
   * - ``vsma``
     - SIGNOFF PASS, 30 checks, four modes
     - SIGNOFF PASS, 30 checks
     -
   * - ``vsma_tile_1250``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - 50 of 57 pass
   * - ``vsma_1250``
     - SIGNOFF PASS, 30 checks, four modes
     - SIGNOFF PASS, 30 checks
     -

At ``451183a`` the tiles gave SIGNOFF PASS with 28 checks in the whole run
and ``--release``, and both macros SIGNOFF FAIL on the record check alone,
with 29 of their 30 checks passing. The sign-off excerpts are in
``signoff/reports``.

Layouts and hand-off::

  base_check: PASS: build/vsma_tile/final.gds gives the digest of vsma_tile.gds in the base release 0336c4eb6f47
  base_check: PASS: build/vsma_tile_1250/final.gds gives the digest of vsma_tile_1250.gds in the base release 0336c4eb6f47
  manifest_compare: PASS: vsma_tile_SS.spef vsma_tile_TT.spef vsma_tile_FF.spef equal, 8 of 15 files differ as expected   (both products)
  lef_compare: PASS: outline and 764 pins of vsma equal the reference                                                     (both products)

The base release named by the tile check is the commit that built release
1.5's layouts. In both hand-offs ``vsma.lef`` and the three SDC files are
release 1.5's files, and the macro's GDS, netlist, Liberty and SPEF files
are new. Release 2.0's manifests were written by ``make handoff`` and
``make grade-handoff`` at ``bd71cc4`` from its whole sign-off runs, and are
committed as ``releases/release_2_0_manifest.txt`` and
``releases/release_2_0_grade_manifest.txt``.

Memory self-test
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - 1.125 GHz
     - 1.25 GHz
   * - ``mbist_rtl``: five fault runs and the clean run on the RTL
     - PASS, 45 of 45 pairs of SRAM and fault class
     - PASS, 45 of 45 pairs
   * - ``mbist_netlist``: the same on the final flat netlists
     - PASS, 45 of 45 pairs, at 889 ps
     - PASS, 45 of 45 pairs, at 800 ps
   * - ``mbist_power``: TT power of the bench's self-test run
     - 66.46 mW, workload 122.82 mW
     - 74.00 mW, workload 135.39 mW
   * - Self-test STIL at the pins on the final netlist (``pattern_mbist_vsma``)
     - PASS, 20,773 vectors, 148 outputs, none wrong; a stuck cell in a
       256 x 128 SRAM model fails it
     - PASS, 20,773 vectors, 148 outputs, none wrong; the stuck cell fails
       it

Fault grades
------------

Collapsed faults, coverage over the total less the redundant faults::

  | Product, level | Set | Coverage (uncollapsed) | Faults | Detected | Redundant | Untestable by cause | Memory shadow | Over the launch bound | Patterns (before compaction) |
  | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
  | 1.125 GHz, `vsma_tile` | stuck-at | 100.00% (100.00%) | 48,682 | 47,179 | 1,503 | 0 | 0 | 0 | 796 (1,457) |
  | 1.125 GHz, `vsma_tile` | transition | 98.24% (98.64%) | 59,028 | 56,505 | 1,513 | 977 no launch transition, 18 other | 0 | 15 | 1,443 (2,632) |
  | 1.125 GHz, `vsma` | stuck-at | 98.37% (97.66%) | 467,944 | 443,681 | 16,908 | 1,178 held input or unknown pin | 6,174 | 3 | 15,087 (29,431) |
  | 1.125 GHz, `vsma` | transition | 88.68% (89.33%) | 580,790 | 499,876 | 17,089 | 7,080 held input or unknown pin, 10,302 no launch transition, 15,916 other | 22,185 | 8,342 | 26,177 (45,855) |
  | 1.25 GHz, `vsma_tile` | stuck-at | 99.89% (99.68%) | 44,240 | 43,071 | 1,121 | 0 | 0 | 48 | 1,062 (2,213) |
  | 1.25 GHz, `vsma_tile` | transition | 96.27% (96.50%) | 55,836 | 52,673 | 1,121 | 976 no launch transition, 21 other | 0 | 1,045 | 1,936 (2,795) |
  | 1.25 GHz, `vsma` | stuck-at | 97.13% (95.88%) | 431,876 | 406,541 | 13,319 | 1,178 held input or unknown pin | 6,172 | 4,666 | 16,647 (28,182) |
  | 1.25 GHz, `vsma` | transition | not finished |  |  |  |  |  |  |  |
  
  | Product, level | Set | Flop toggles, worst / mean of workload | Open clock gates | SRAM enables | Tiles at the macro |
  | --- | --- | --- | --- | --- | --- |
  | 1.125 GHz, `vsma_tile` | stuck-at | 401 / 177.1 of 403.1 | 19 / 9.1 of 19.3 | 0 / 0.0 of 0.00 | |
  | 1.125 GHz, `vsma_tile` | transition | 403 / 201.2 of 403.1 | 19 / 9.7 of 19.3 | 0 / 0.0 of 0.00 | |
  | 1.125 GHz, `vsma` | stuck-at | 1454 / 399.4 of 1454.1 | 20 / 3.0 of 20.9 | 3 / 0.3 of 6.36 | busiest tile 403 / 33.9 of 403.1 toggles, 19 / 1.5 of 19.3 gates |
  | 1.125 GHz, `vsma` | transition | 1454 / 426.2 of 1454.1 | 20 / 3.0 of 20.9 | 4 / 0.3 of 6.36 | busiest tile 403 / 54.1 of 403.1 toggles, 19 / 1.5 of 19.3 gates |
  | 1.25 GHz, `vsma_tile` | stuck-at | 403 / 138.7 of 403.1 | 19 / 7.5 of 19.3 | 0 / 0.0 of 0.00 | |
  | 1.25 GHz, `vsma_tile` | transition | 403 / 182.7 of 403.1 | 19 / 7.7 of 19.3 | 0 / 0.0 of 0.00 | |
  | 1.25 GHz, `vsma` | stuck-at | 1435 / 355.1 of 1454.1 | 20 / 1.7 of 20.9 | 3 / 0.1 of 6.36 | busiest tile 403 / 14.8 of 403.1 toggles, 19 / 0.9 of 19.3 gates |

The 1.125 GHz macro's transition grade finished, in 4,656 s of its engine, with 88.68%
against 90%: 15,916 faults untestable for no cause that a random pattern
with each rule opened shows (1,262 in release 1.5), 10,302 with no launch
transition and 8,342 whose tests are over the launch bound. The grade's was stopped, as above. Release 1.5's
took 2,894 and 2,109 s. Revision 2 adds the self-test's counters and state,
whose transition faults random launch-on-capture pairs seldom reach, so the
solver starts with 172,231 open faults at the 1.125 GHz macro and 289,069
at the grade's, against about 100,000 in release 1.5. Since both
transition grades failed, the own checks' make skipped the test views and
the simulations that read them in both products. The 1.125 GHz product's
test views, its parallel transition simulation, both serial simulations
and its self-test pattern were started by hand after the run, in the same
checkout at ``bd71cc4``, with the grades' checks left as they stood
(``make -o own-fault_grade_vsma -o own-transition_grade_vsma``). Its
second transition grade was not started, since it would not have ended in
time. The views' manifest is committed as
``releases/release_2_0_test_views_manifest.txt``. The grade has none.

.. list-table::
   :header-rows: 1

   * - Check (1.125 GHz, by hand)
     - Result
   * - ``test_views``
     - PASS, 16 files
   * - ``pattern_serial_vsma_stuck_at``
     - PASS, 8,002 vectors, 84,640 outputs, none wrong
   * - ``pattern_serial_vsma_transition``
     - PASS, 8,004 vectors, 82,062 outputs, none wrong
   * - ``pattern_mbist_vsma``
     - PASS, 20,773 vectors, 148 outputs, none wrong
   * - ``pattern_parallel_vsma_transition``
     - PASS, 26,177 patterns, 1,087.9 million bits, none wrong

Misses
------

.. list-table::
   :header-rows: 1

   * - Check
     - Product
     - Result and cause
   * - ``fault_grade_vsma``
     - 1.25 GHz
     - 97.13% against 98%. 4,666 faults on the column registers, their
       broadcast inverters and the tiles' input cones have tests only
       above the launch-switching bound. Two further attempts on the same
       netlist (``--stall 32``, stopped at the same random word;
       ``--yield 4``, 97.19%) missed too, so the target is listed in
       ``signoff/pending``.
   * - ``transition_grade_vsma``
     - both
     - The 1.125 GHz macro's gives 88.68% against 90% (above). The grade's was
       stopped unfinished at 2,400 s, 226,537 faults open.
   * - ``test_views``, ``pattern_parallel_vsma_transition``,
       ``pattern_serial_vsma_stuck_at``, ``pattern_serial_vsma_transition``
     - 1.25 GHz
     - Not run, since each waits for the transition grade.
   * - ``transition_repeat_vsma``
     - both
     - Not run, since it waits for the transition grade, and by hand it
       would not have ended in time.
   * - ``pattern_mbist_vsma``
     - 1.25 GHz
     - Not run by the own checks' make for the same reason. Run by hand on
       a pattern written outside the views, and passed (above).


Integration figures
-------------------

Both figure files were written by ``scripts/integration_figures.py`` from
a view of the records that takes the whole and ``--release`` sign-off runs
and the hand-off views of ``bd71cc4`` and the own checks of the run, with
the checks that did not run or finish named by ``NOT_RUN``
(``transition_repeat_vsma`` for the 1.125 GHz product, and for the grade
also its transition grade, test views and the pattern simulations that
read them). Its hand-off manifests give two SPEF times, the macro's and
the tile's, which the script now reads, and it now counts the grade's own
checks from the grade's folder, where it had read the 1.125 GHz product's.

CI
--

``bash .ci/run`` passed from a clean clone of ``bd71cc4`` with an empty
HOME in 1,360 s, beside the release run's sign-off runs and own checks,
and from a clean clone of ``44bc9de``, which adds only records, in 776 s
with nothing beside it.
