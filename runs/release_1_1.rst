Release 1.1: tile-11 and top-24
===============================

The release run is ``make signoff`` from a clean checkout of commit
``e68b0ff`` beside the locked limits. It rebuilt both levels to GDS,
signed off the tile and then the macro, built the hand-off views and ran
the own checks, in 60 minutes on four threads. ``signoff run --release``
then ran on each level on that run's layouts.

The tile's flow did not change since release 1.0, and its rebuilt netlist
and layout are those of tile-11. The top's are those of top-24
(``top_08_gate_clocks.rst``), whose configuration the commit holds.

Since release 1.0:

- The Liberty models' check read each output's table at the port's load
  alone. The model states the level's own wire to the pin as the pin's
  capacitance (8.5 fF on ``res_valid``), its load axis starts there, and
  the timing tool adds it to the port's load; a small netlist around the
  SS model, timed with 10 fF on ``res_valid``, read 548.4 ps from the table
  at 18.5 fF, where the check had read 537.5 ps at 10 fF. Read at the same
  load as the tool, the release 1.0 models agree with their layout within
  0.8 ps at every corner. The open item of release 1.0 was the check's, and
  the wide-wire trial of that release had rightly found no wire at fault.
- The band's clock branches that launch into the tiles are balanced after
  the tree, and the SRAM clocks sized again on the routed wires
  (``top_08_gate_clocks.rst``).
- A scan capture simulation and a stuck-at fault grade of both final
  netlists joined the own checks.
- The tile got a bench at its own ports. The sign-off mutant check had
  left one survivor in the tile's control logic (number 107, the
  channel-scale gate's enable with ``in_last`` stuck at 1), which the macro
  bench cannot reach because the band changes the set only with a last
  entry. The new bench drives junk on ``in_chs`` on every other cycle and
  catches it.
- The bench of four copies avoids a Verilator fault with arrays of queues,
  and now gives the same lines in both simulators.

Earlier runs of the same layouts
--------------------------------

Commit ``5ee84ee`` holds the same RTL, constraints and layout scripts.
Its ``make signoff`` ran twice. The first run, with ``SIGNOFF="signoff
run --record"``, wrote the figures that ``runs/signoff.csv`` holds, and
``signoff run --release`` passed on its tile, but the machine stopped
during the macro's release run. The second run, on the replacing machine,
gave the same figures at both levels (macro setup at SS 0.13906 ns, hold at
FF 0.006771 ns). Its macro verdict was SIGNOFF FAIL on the record check
alone, because that commit's ``runs/signoff.csv`` still held release 1.0's
setup slack (0.1145 ns). The record was committed later, which is why the
release is the later commit.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - vsma_tile
     - vsma
   * - ``make signoff`` (whole run)
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
   * - ``signoff run --release``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
   * - Own checks
     - 35 of 35 pass
     -

The release run counts the macro bench alone for the mutants, as the
command does for every extra bench, so the tile's mutant 107 shows there as
a survivor (19 of 20 control mutants caught, 95% against 70%). In the whole
run the tile's own bench catches it (30 of 30 and 20 of 20).

Figures
-------

Slacks are sign-off's, the worst of register and port paths. Clock and
offset figures come from the project's flat timing over both levels on
sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - vsma_tile
     - vsma
   * - Outline (um)
     - 43.200 x 63.720 (2,753 um2)
     - 196.992 x 236.520 (46,593 um2)
   * - Setup func SS, TT, FF (ps)
     - +38.2, +120.4, +141.1
     - +139.1, +220.6, +242.4
   * - Hold func SS, TT, FF (ps)
     - +24.9, +13.3, +6.7
     - +21.0, +12.8, +6.8
   * - Setup shift and capture SS (ps)
     - +861.5
     - +599.8
   * - Hold shift and capture FF (ps)
     - +6.7
     - +7.2
   * - TNS, every mode and corner
     - 0
     - 0
   * - Tile registers from the band registers that launch into them (ps)
     -
     - -11.4 to +6.8 at SS, -9.7 to +8.4 at FF
   * - core_clk insertion and skew at SS, TT, FF (ps)
     - 182.0 and 9.0 at SS
     - 419.3 and 89.7, 306.5 and 66.2, 243.2 and 54.0
   * - Liberty models against the layout, worst (ps)
     -
     - +0.9 at SS, +0.6 at TT, +0.8 at FF
   * - Stuck-at test coverage of the capture cycle
     - 100.00% of 48,706 faults
     - 98.58% of 445,064 faults
   * - Cells, synthesized and placed with taps
     - 9,634 and 11,895
     - 15,145 and 32,052, with 10,222 repair buffers
   * - Static IR drop
     - 0.28%
     - 1.68% (1.96% with the tile's)
   * - Power, TT workload (mW)
     - 6.43
     - 129.0: tiles 51.4, SRAMs 51.5, clock tree 3.6, logic 22.5
   * - Row of four, across each abutment
     -
     - setup +429.5 ps at SS, hold +64.9 ps at FF

The top holds 438 more repair buffers than release 1.0 (10,222 against
9,784), and 30 clock delay buffers. Setup at SS rose from +114.5 to
+139.1 ps and hold at FF from +6.5 to +6.8 ps.

The own checks on the release layouts (``signoff/reports/own_checks.txt``):

::

  flat_timing_func_SS     PASS  setup 38.1 ps, hold 21.5 ps, offset between the levels -11.4 ps (at most 25)
  flat_timing_func_FF     PASS  setup 215.9 ps, hold 7.2 ps, offset between the levels -9.7 ps (at most 25)
  clock_tree_func_SS      PASS  core_clk insertion 419.3 ps, skew 89.7 ps; axi_clk insertion 401.4 ps, skew 15.0 ps
  scan_capture_vsma_axi1  PASS  20905 flops in 16 chains capture their data or hold, 11606 clocked, 9299 held, axi_clk at 1
  fault_grade_vsma_tile   PASS  vsma_tile test coverage 100.00% of 48706 collapsed faults (47205 detected, 1501 redundant, 0 memory shadow), 978 patterns, 36 s, target 98%
  fault_grade_vsma        PASS  vsma test coverage 98.58% of 445064 collapsed faults (424568 detected, 14370 redundant, 6126 memory shadow), 6771 patterns, 252 s, target 98%
  ir_share                PASS  1.961% in all levels together, at most 3%
  targets: PASS: all 35 checks passed

and from the Liberty models' log::

  model_check: SS: worst difference +0.9 ps, clock_to_output_max of ld_out_addr[4] from core_clk (model 553.9 ps, layout 553.0 ps), over 1464 figures, limit 10 ps
  model_check: TT: worst difference +0.6 ps, clock_to_output_max of ld_out_addr[4] from core_clk (model 403.2 ps, layout 402.6 ps), over 1464 figures, limit 10 ps
  model_check: FF: worst difference +0.8 ps, latency_max of core_clk (model 224.5 ps, layout 223.7 ps), over 1464 figures, limit 10 ps

The hand-off views of the run (``make handoff``, from the clean
checkout)::

  # vsma hand-off views
  commit e68b0ff6d7a3db606879ce160f8d940096a4d73b
  run signoff-e68b0ff
  vsma.gds - 0cf80359ec590f971040c6a31e817a4168fb77b5b680888d20de02f8f234c5db
  vsma.lef - 000894074da00ad1fb97073330897308ef452623347a672c8eecafb1c51bba70
  vsma.v - 50cbbde5e15284bc0cfc4eb3be0acc65340d6db8f468a7d4a4c43479532ccd63
  vsma_SS.lib SS c0fd5ef32bc6dc3d7e93d0d70d68b4402b823544f471ec860158a4986ae21203
  (15 files)

The LEF and the SS Liberty view have the same digests as in the first run
of commit ``5ee84ee``, and every view but the GDS and the SPEF files the
same as in the second. Those hold the time at which they were written:
against the second run, the SPEF files differ only in their ``*DATE``
line, and the GDS, read record by record, only in the time fields of the
library's header and of 163 cells' headers.

The bad inputs of the own checks (``make own-checks-cases``) ran in CI on
the release commit, and each failed as expected, the capture and fault
grade cases included.

Open
----

- The fault grade covers stuck-at faults of the capture cycle only, and
  writes no tester patterns. The macro's 98.58% is 0.58 points over the
  project's target, and 1.4 points are lost behind the SRAMs, which have no
  memory test. The grade's tests are compared with the simulator at four
  tests on the tile and one on the macro.
- The offset margin at SS is 13.6 ps. The branches are balanced by their
  mean, and a channel-scale branch spreads over about 9 ps of its own.
- The GDS and SPEF files carry the time they were written, so their
  digests change each time the same layout is written out.
- The tile's own bench takes the output latency from its first result, and
  does not catch a lost reset on the valid pipeline, because the reset
  lasts longer than the pipeline.
