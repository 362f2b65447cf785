Release 2.2: release 2.1's own-check misses mended
===================================================

Release 2.1 laid out both tops again for its load-port change, and the new
layouts missed own checks that release 2.0 had met: the 1.125 GHz macro's
band-to-tile offset (+29.1 ps against the plan's 25 ps), the grade's
core_clk skew (91.9 ps against the project's 80 ps) and its repair and
port buffers (6,009 against 6,000). The 1.125 GHz macro's transition
coverage fell from 88.68% to 82.75% and the grade's stuck-at coverage from
97.13% to 96.99%. Release 2.2 changes no RTL, constraint, bound or target.
It mends the ECO's clock tuning and the fault engine's fill, and lays out
both tops again.

Causes
------

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause
     - Fix
   * - Grade core_clk skew 91.9 ps at SS
     - The ECO resized the four SRAM delay buffers on
       ``clknet_3_3__f_core_clk`` for 1 to 3 ps of lead. Each resized
       buffer has the net that feeds it routed again, and the trunk came
       out 212 um long against 190 um. Its whole subtree clocked later,
       ``clkbuf_4_7_0_core_clk/A`` by 21 ps, so the weight scale request
       registers ended at 439 ps and the load port's output stage at
       428 ps (flow extraction: 411.6 ps before the ECO, 441.8 ps after).
     - In the ECO, a branch, SRAM pin or tile pin already within its
       tolerance is left as it is (``held`` in the ECO's reports). The
       tree and global-route stages are unchanged.
   * - 1.125 GHz band-to-tile offset +29.1 ps at SS (``u_tile_3``)
     - The ECO can only resize a late tile's pin buffer and the delay in
       front of it, and their fastest sizes (two BUFx6f) left ``u_tile_3``
       +12.7 ps after its band registers on the ECO's wires, and
       ``u_tile_6`` +12.8 ps.
     - In the ECO, a tile still late by more than its 5 ps tolerance
       behind a delay loses its pin buffer, and the delay drives the pin.
       Both tiles then read +0.2 ps on the ECO's wires.
   * - Grade repair and port buffers 6,009
     - Hold is repaired on the global routes, before the clocks are tuned
       again on extracted wires. On release 2.1's final layout 715 of the
       2,823 hold buffers kept 40 ps or more of hold at every corner, and
       139 kept 60 ps or more.
     - The grade's ECO takes out each hold buffer whose paths keep 60 ps
       of hold at every corner, the one with the most first, timing the
       rest again after each: 61 of 139.
   * - Transition and stuck-at tests dropped over the launch-switching
       bound (1.125 GHz transition 42,285 faults, grade stuck-at 5,234)
     - The fault engine's quiet state loads every column weight register
       with 1 and most of the read registers that feed them with 0, an
       arbitrary choice of the solver behind closed gates. A test that
       opens the four column gates then switches every column bit unlike
       its source. Release 2.0's model left such tests at 1,454 to 1,462
       toggles against the 1,454.1 bound, and release 2.1's netlist gave
       another model, at 1,730 to 1,736 (run test-04).
     - A solver test over a bound loads each flop that it leaves free with
       its capture, for up to eight rounds down the pipelines, and keeps
       the round that switches least under every bound while its fault is
       still detected (run test-04).

A removed buffer's joined net is now routed again by the ECO once its
incremental routing has started. Before, its wires were removed before
that point, where the router would not have seen the net.

Release run
-----------

The release run is ``make signoff`` from a clean checkout of ``9f61919``,
started at 03:47 UTC. It built both products from the sources, held each
tile's GDS to release 1.5's digest, laid out both tops again, signed off
all four levels, wrote the hand-off views and ran the own checks. Every
level gave SIGNOFF PASS in its whole run, the macros with release 2.1's
record, within its tolerance. Both tops' routed databases before the ECO
are byte for byte release 2.1's, and both final databases equal those of
the trial layouts run before it.

The fault engine's fill was changed after the run had started. The run's
own checks graded with the old fill, and gave release 2.1's figures again
(1.125 GHz stuck-at 98.34% with 15,098 patterns, grade stuck-at 96.99%).
The 1.125 GHz macro's transition grade with the old fill was stopped after
33 minutes. The grades and every check that reads their patterns then ran
again on the run's build, in a checkout of ``5f6ea39``, which holds the new
fill: both products' four grades, the test views, the six pattern
simulations of each product and the self-test's STIL at the pins.

The macros' figures were recorded in ``d61dd32``, the release commit,
which differs from ``5f6ea39`` only in ``runs/signoff.csv``. ``signoff run
--release`` of all four levels then ran at ``d61dd32`` on the run's
layouts, one level at a time. The grade's two were stopped at 07:16,
during the tile's, to leave the cores to the transition grades, and ran
again from the start once those had finished.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run at ``9f61919`` (in ``make signoff``)
     - ``--release`` at ``d61dd32``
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

Layouts and hand-off::

  base_check: PASS: build/vsma_tile/final.gds gives the digest of vsma_tile.gds in the base release 0336c4eb6f47
  base_check: PASS: build/vsma_tile_1250/final.gds gives the digest of vsma_tile_1250.gds in the base release 0336c4eb6f47
  manifest_compare: PASS: vsma_tile_SS.spef vsma_tile_TT.spef vsma_tile_FF.spef equal, 8 of 15 files differ as expected   (both products)
  lef_compare: PASS: outline and 764 pins of vsma equal the reference                                                     (both products)

The macros' GDS, netlist, Liberty and SPEF files are new. Release 2.2's
manifests were written by ``make handoff`` and ``make grade-handoff`` at
``d61dd32`` from the run's sign-off layouts and extractions, and are
committed as ``releases/release_2_2_manifest.txt`` and
``releases/release_2_2_grade_manifest.txt``.

Timing
------

Sign-off, WNS / hold in ps (TNS 0 everywhere)::

  | Product, mode            | SS              | TT             | FF             |
  | 1.125 GHz, func          | +128.9 / +13.5  | +220.2 / +8.6  | +241.9 / +5.1  |
  | 1.125 GHz, shift, capture| +624.4 / +13.5  | +664.6 / +8.6  | +686.3 / +5.1  |
  | 1.125 GHz, atspeed       | +60.2 / +13.5   | +191.6 / +8.6  | +262.8 / +5.1  |
  | 1.25 GHz, func           | +79.4 / +26.0   | +168.5 / +15.2 | +205.4 / +8.5  |
  | 1.25 GHz, shift, capture | +623.6 / +26.0  | +663.6 / +15.2 | +685.4 / +8.5  |
  | 1.25 GHz, atspeed        | +23.6 / +26.0   | +166.3 / +15.2 | +221.2 / +8.5  |

Flat over both levels (own checks): 1.125 GHz setup +37.7 ps at SS, hold
+5.1 ps at FF, atspeed +37.7 ps; grade +36.8 / +6.4 ps, atspeed +9.3 ps.

The own checks that release 2.1 missed, on this run's layouts and sign-off
extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.0
     - Release 2.1
     - Release 2.2
     - Target
   * - 1.125 GHz band-to-tile offset, SS / FF
     - +11.4 ps at most
     - +29.1 / +19.0 ps
     - +20.3 / +19.0 ps
     - 25 ps
   * - 1.25 GHz core_clk skew at SS
     - 74.8 ps
     - 91.9 ps
     - 73.7 ps
     - 80 ps
   * - 1.25 GHz repair and port buffers
     - 5,907
     - 6,009
     - 5,948 (5,250 and 698)
     - 6,000
   * - 1.125 GHz macro transition coverage
     - 88.68%
     - 82.75%
     - 90.17%
     - 90%
   * - 1.25 GHz macro stuck-at coverage
     - 97.13%
     - 96.99%
     - 98.24%
     - 98%

The band-to-tile offsets at SS, per tile::

  flat: u_tile_0    589 pairs, block registers clocked   +4.2 to  +20.3 ps after their launch
  flat: u_tile_1    589 pairs, block registers clocked   -0.1 to  +20.3 ps after their launch
  flat: u_tile_2    589 pairs, block registers clocked   -3.0 to  +15.3 ps after their launch
  flat: u_tile_3    589 pairs, block registers clocked   -1.5 to  +17.6 ps after their launch
  flat: u_tile_4    589 pairs, block registers clocked   -2.6 to  +15.0 ps after their launch
  flat: u_tile_5    589 pairs, block registers clocked   -7.2 to  +14.7 ps after their launch
  flat: u_tile_6    589 pairs, block registers clocked  -10.2 to   +8.8 ps after their launch
  flat: u_tile_7    589 pairs, block registers clocked   -0.8 to  +18.0 ps after their launch

The grade's top registers now clock from 346.6 to 417.5 ps at SS (347.2 to
439.1 ps in release 2.1); the SRAM pins still set the early end.

The grade's ECO padded 13 of 273 load-bus inputs, raised one scan-enable
buffer for slew and took out 61 hold buffers::

  ECO: 61 of 139 hold buffers with 60 ps of hold or more taken out

Fault grades
------------

Collapsed faults, graded at ``5f6ea39`` on the run's final netlists::

  | Product, level       | Set        | Coverage | Faults  | Detected | Redundant | Untestable | Memory shadow | Dropped over the bound | Patterns |
  | 1.125 GHz, vsma_tile | stuck-at   | 100.00%  | 48,682  | 47,179   | 1,503     | 0          | 0             | 0                      | 796      |
  | 1.125 GHz, vsma_tile | transition | 98.24%   | 59,028  | 56,505   | 1,513     | 995        | 0             | 15                     | 1,443    |
  | 1.125 GHz, vsma      | stuck-at   | 98.37%   | 467,481 | 443,612  | 16,506    | 1,191      | 6,172         | 0                      | 14,769   |
  | 1.125 GHz, vsma      | transition | 90.17%   | 580,014 | 507,932  | 16,692    | 33,165     | 21,711        | 514                    | 27,074   |
  | 1.25 GHz, vsma_tile  | stuck-at   | 100.00%  | 44,240  | 43,119   | 1,121     | 0          | 0             | 0                      | 1,107    |
  | 1.25 GHz, vsma_tile  | transition | 97.43%   | 55,836  | 53,310   | 1,121     | 997        | 0             | 408                    | 2,008    |
  | 1.25 GHz, vsma       | stuck-at   | 98.24%   | 432,063 | 411,333  | 13,371    | 1,178      | 6,170         | 11                     | 16,830   |
  | 1.25 GHz, vsma       | transition | 88.34%   | 554,792 | 478,211  | 13,465    | 32,851     | 22,873        | 7,392                  | 28,659   |

With the old fill, in the release run, the 1.125 GHz stuck-at grade dropped
the tests of 129 faults and the grade's 5,234. The 1.125 GHz macro's
transition grade took 3,589 s of its 90-minute limit::

  fault_grade: Test over the power bound, dropped                      514          628
  fault_grade: PASS: vsma transition coverage 90.17% of 580014 collapsed faults (507932 detected, 16692 redundant, 33165 untestable under the protocol, 21711 memory shadow), 10712 spare cell faults apart, 27074 patterns, 3589 s, target 90%

The grade macro's transition grade finished within its limit for the first
time (3,971 s; release 2.0 stopped it at 2,400 s and release 2.1 did not
run it), and misses the 90% target::

  fault_grade:   held input or unknown pin                            6751         9794
  fault_grade:   no launch transition                                10240        10338
  fault_grade:   other                                               15860        19840
  fault_grade: Test over the power bound, dropped                     7392         9180
  fault_grade: FAIL: transition coverage 88.34% is under the 90% target; vsma transition coverage 88.34% of 554792 collapsed faults (478211 detected, 13465 redundant, 32851 untestable under the protocol, 22873 memory shadow), 10712 spare cell faults apart, 28659 patterns, 3971 s

Of the 7,392 dropped tests, 3,249 are over the top group's 1,454.1 flop
toggles and 4,143 over a tile's 403.1. Detecting all of them would give
about 89.7%. The figure stands in ``signoff/pending``.

Own checks
----------

The own checks of both products ran three at a time in each product. The
target tables are in ``signoff/reports/own_checks.txt`` and
``own_checks_1250.txt``.

.. list-table::
   :header-rows: 1

   * - Product
     - Result
     - Misses and checks that did not run
   * - 1.125 GHz
     - 56 of 57 pass
     - ``transition_repeat_vsma`` did not run
   * - 1.25 GHz
     - 55 of 57 pass, five of them run by hand
     - ``transition_grade_vsma`` (88.34% against 90%);
       ``transition_repeat_vsma`` did not run

The grade's test views and the four simulations that read them wait for
its macro transition grade, which failed. They ran by hand after it, in the
checkout of ``5f6ea39`` on the run's build, with the grades' checks left as
they stood (``make -o own-fault_grade_vsma -o own-transition_grade_vsma``
with the grade's settings), and pass. The grade has test views for the
first time:

.. list-table::
   :header-rows: 1

   * - Check (1.25 GHz, by hand)
     - Result
   * - ``test_views``
     - PASS, 16 files in ``build/test_views_1250``
   * - ``pattern_serial_vsma_stuck_at``
     - PASS, 8,002 vectors, none wrong
   * - ``pattern_serial_vsma_transition``
     - PASS, 8,004 vectors, none wrong
   * - ``pattern_mbist_vsma``
     - PASS, 20,773 vectors, 148 outputs, none wrong
   * - ``pattern_parallel_vsma_transition``
     - PASS, 28,659 patterns, 1,194.9 million bits, none wrong

The 1.125 GHz product's pattern simulations all ran in the rerun: parallel
stuck-at 14,769 patterns (311.3 million bits), parallel transition 27,074
patterns (1,125.6 million bits), serial stuck-at 8,002 and transition 8,004
vectors and the self-test's 20,773 vectors, none wrong. The grade's
parallel stuck-at simulation compared 355.3 million bits of 16,830
patterns, none wrong.

Other figures, 1.125 GHz / 1.25 GHz: core_clk insertion 416.9 / 420.3 ps
and skew 68.0 / 73.7 ps at SS; IR drop 0.33 + 1.70 = 2.03% and 0.35 +
1.73 = 2.07%; SLVT 5.2 / 3.0% of the macro; repair and port buffers
4,853 / 5,948; Liberty models within +0.9 / +3.1 ps; 273 of 273 east-west
pin pairs; the row of four: setup +392.7 / +298.6 ps at SS and hold
+72.6 / +72.1 ps at FF across each abutment, function PASS; power at the
TT workload 122.9 / 135.6 mW; memory self-test 67.01 / 74.38 mW.

CI
--

``bash .ci/run`` passed from a clean clone of ``ea8ca82`` with an empty
HOME in 1,137 s, while the grade macro's ``--release`` run and its
parallel transition simulation ran beside it. The commits after it are
records and documents.

Not checked
-----------

- The second transition grade (``transition_repeat_vsma``) did not run in
  either product, since it waits for the first, which ran again after the
  release run.
- The ECO's hold-buffer recovery estimates each path's hold on the ECO's
  own extraction, with the joined nets' wires left out. Sign-off's hold at
  FF, +8.5 ps at the grade's macro and +6.4 ps flat, is the check.

Integration figures
-------------------

``make integration-figures`` and ``make grade-integration-figures``
(``RUN=release-2.2``, with the ``--release`` reports and
``NOT_RUN=transition_repeat_vsma``) wrote both figure pages from this
run's records in ``5f6ea39``'s checkout. The pages name ``d61dd32`` as the
commit of ``make signoff``, since they take it from the hand-off manifest,
which was written again at the release commit. The layouts and sign-off
runs are those of ``9f61919``.
