test-04: solver tests over the launch bound on release 2.1's netlists
=====================================================================

Release 2.1 changed a few gates of the top's load port, and the tops were
laid out again. On the same workload bounds (1,454.1 flop toggles in the
top's group, 403.1 in a tile) the 1.125 GHz macro's stuck-at grade dropped
the tests of 129 faults over the bound (3 in release 2.0), its transition
grade 42,285 (8,342), and the 1.25 GHz macro's stuck-at grade 5,234 (4,666).
These runs found the cause in the grade's fill and changed it.

Release 2.0's top was built again from ``451183a`` to its final netlist for
the comparison, with release 1.5's tile, whose netlist equals release
2.1's. Release 2.0's sign-off outputs are gone, so both netlists were
graded against release 2.1's workload activity, which gives the same
bounds. The rebuilt netlist gives release 2.0's stuck-at grade exactly:
98.37% of 467,944 faults, 3 dropped, 15,087 patterns (29,431 before
compaction).

Cause
-----

The quiet state is one solver model: every clock gate and SRAM enable
closed and every flop with a known capture holding. A flop behind a closed
gate holds whatever it is loaded with, so the solver is free to choose both
it and its source, and nothing keeps them alike. In both netlists the model
loads all 1,536 column registers of the weight buffer
(``u_wgt_buffer.g_column[*].wgt_register``) with ones, while the read
registers that feed them (``g_macro[*].read_register``, whose captures are
the unknown SRAM outputs) come out mostly zeros:

.. list-table::
   :header-rows: 1

   * - Quiet state
     - Release 2.0
     - Release 2.1
   * - Read registers loaded with 0, of 384
     - 279
     - 342
   * - Column weight registers unlike their source, of 1,536
     - 1,116
     - 1,368
   * - Column scale registers unlike their source, of 96
     - 64
     - 88

A test of a column register or its broadcast needs ``valid_e1``, which
opens all four column gates. The solver leaves the column and read
registers free, the fill takes them from the quiet state, and every column
bit unlike its source switches, on top of the 273 load-bus flops that
capture the unknown ``ld_in_*`` pins. With only the solver's test on the
quiet state, the tests of the 188 scale register faults
(``wgt_scale_register[*]/D``) switch this many flops in the top's group,
with four gates open::

  release 2.0:  1454 (26 tests), 1456 (20), 1458 (4), 1460 (15), 1462 (20), ...
  release 2.1:  1730 (71 tests), 1732 (78), 1733 (7), 1734 (14), 1736 (8), ...

Release 2.0's tests straddled the bound, so most random patterns that
opened the gates were kept and detected these faults (180 of the 188 in a
run of those faults alone, none dropped). Release 2.1's netlist gave the
solver another model with 63 more zeros, and every such test is 276 toggles
over. Relaxing the solver's own bits cannot help: the solver assigns six
inputs, and all but three of the 1,730 switching flops are filled from the
quiet state::

  fault_engine: u_wgt_buffer.g_column[3].wgt_scale_register[9]$_DFF_P_/D stuck-at-1: its test is over a power bound (1730 toggles, 4 gates, 0 memories in the busiest group) and is dropped

The transition grade's drops have the same mark: 30,422 of the 42,285 at
1,7xx toggles with four gates open, and 11,262 more at 1,7xx and 1,8xx with
five or eight. In the 1.25 GHz grade 1,338 drops have it too. Another 3,882
are dropped at 434 to 437 toggles in a tile. These tests set
``column_valid``, which opens the input gate of the two tiles of a column,
and the quiet state loads those tiles' input registers with zeros against
the column registers' ones: 372 of the 384 ``weights_e3`` bits, 43
``activations_e3`` and 17 ``weight_scales_e3`` bits in each tile, in every
one of a sample of 98 such tests.

Fill
----

A solver test over a bound now loads each flop that it leaves free with the
value that the flop captures, so that the flop holds at the pulse, and
repeats this for up to eight rounds, since each round moves the switching
one register further down a pipeline. The test keeps the round that
switches least under every bound, and only where it still detects its
fault. A test that no round brings under keeps its fill and is relaxed
toward the quiet state as before. No bound, group, workload figure or
coverage rule changed.

The switching of one test, summed over all groups, shows why the round is
chosen: 1,738 before the fill, then 2,089, 1,472, 950 and 819 after the
first four rounds, each under every bound, and 480 after the fifth, which
puts a tile over its bound. The test keeps the fourth round.

A first form of the fill also kept a round that was still over a bound
where it switched less. Its transition grade (release 2.1, four threads,
4,191 s) gave 89.79% with 2,655 tests dropped, 2,225 of them for faults
that the old fill had detected. Their fills opened all 36 lane gates of a
tile, and the relaxation that had brought the old fill under the gate bound
could no longer do so. Run alone, a tenth of those faults (223) lost 211
tests to the first form and 9 to the old fill and to the final form.

Run alone, the tests of the 129 faults dropped in release 2.1's stuck-at
grade and of a sample of 98 of the 1.25 GHz grade's tile drops are all kept
now, and 622 of a sample of 641 of the transition grade's dropped faults
get a test.

Results
-------

The changed engine ran on release 2.1's final netlists with the own
checks' settings, at one to five threads, on the grade's own models, so
these figures are the engine's (detected, dropped and patterns). The
coverage is detected over graded less redundant faults, the redundant count
being that of the same netlist's full grade. Every kept pattern is under
every bound in the engine's power file.

.. list-table::
   :header-rows: 1

   * - Grade
     - Dropped before
     - Coverage before
     - Dropped after
     - Coverage after
     - Patterns after
   * - 1.125 GHz, stuck-at
     - 129
     - 98.34%
     - 0
     - 98.37%
     - 14,769
   * - 1.25 GHz, stuck-at
     - 5,234
     - 96.99%
     - 11
     - 98.24%
     - 16,781
   * - 1.125 GHz, transition
     - 42,285
     - 82.75%
     - 514
     - 90.17%
     - 27,074

The first form's whole grades, through ``scripts/fault_grade.py`` with the
simulator cross-check, gave the same 1.25 GHz figures and passed (98.24%,
cross-check passes), 98.37% with none dropped and 14,769 patterns at
1.125 GHz (cross-check passes), and 98.37% with 1 dropped and 14,991
patterns on release 2.0's netlist (3 dropped with the old fill), whose
cross-check was stopped unfinished. The
transition grade's bad cases (``make transition-cases``) still fail as they
must.

The transition grade's engine took 3,808 s at five threads, against the
own check's 5,400 s limit.

Not run: the final form through ``scripts/fault_grade.py`` (its later
passes sort only undetected faults by cause) and its simulator
cross-checks, the tiles' grades, the 1.25 GHz transition grade, the pattern
simulations of the new sets and the whole own checks.
