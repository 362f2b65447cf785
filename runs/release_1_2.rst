Release 1.2: tile-11 and top-32
===============================

The release run is ``make signoff`` from a clean checkout of commit
``b8b6bd7``. It rebuilt both levels to GDS, signed off the tile and then
the macro, built the hand-off views and ran the own checks, in about two
hours on four threads. ``signoff run --release`` then ran on each level on
that run's layouts, into folders of its own.

The tile's flow and RTL did not change since release 1.1, and its rebuilt
netlist and layout are those of tile-11. The top's are those of top-32
(``top_10_repair_recovery.rst``): the layout of the run whose sign-off
figures ``runs/signoff.csv`` records (``signoff run --record`` on top-32,
with the tiles' power added as a whole run counts it), rebuilt to the same
4,758 repair buffers and the same figures.

Since release 1.1:

- Each SRAM is clocked through its own clock gate, opened by its enable
  (``power_02_sram_gates.rst``).
- The top's scan segments are ordered on the built tree, the gated branches
  into the column registers and into the SRAMs are balanced with the band,
  each SRAM's clock is bounded to 62 ps before the band's target and padded
  again on routed wires, and the broadcast drivers are sized before
  placement (``top_10_repair_recovery.rst``).
- The GDS and the hand-off's SPEF copies carry fixed time fields
  (``handoff_01_digests.rst``).
- The tile bench checks each result against the specified latency and
  fails on a valid stage without its reset.
- The capture bench fills the memories again once the chains are loaded.
  On the layout of top-28, the fault grade's test read unknown data into
  102 read registers of one weight SRAM, because the load had written
  unknown write data into the SRAM wherever its write enable was set first,
  and the fault grade failed on that (run of commit ``f58728a``). With the
  fill, the same test agreed with the simulation.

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

The release run of the macro caught 30 of 30 mutants and 20 of 20 control
mutants with the macro bench alone, two of each set aside by the command's
rule (changes to an SRAM's idle pins, unused reads or scan mode).

Figures
-------

Slacks are sign-off's, the worst of register and port paths. No mode or
corner has a negative slack, so every TNS is 0. Clock and offset figures
come from the project's flat timing over both levels on sign-off's
parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - vsma_tile
     - vsma
   * - Setup func SS, TT, FF (ps)
     - +38.2, +120.4, +141.1
     - +129.6, +221.0, +242.9
   * - Hold func SS, TT, FF (ps)
     - +24.9, +13.3, +6.7
     - +22.2, +15.0, +8.2
   * - Setup shift and capture SS, TT, FF (ps)
     - +861.5, +898.2, +918.8
     - +625.6, +665.4, +687.3
   * - Hold shift and capture SS, TT, FF (ps)
     - +24.9, +13.3, +6.7
     - +27.1, +15.0, +9.0
   * - Flat over both levels, func (ps)
     -
     - setup +38.1 at SS, hold +8.4 at FF
   * - Tile registers from the band registers that launch into them (ps)
     -
     - -10.4 to +11.7 at SS, -5.0 to +19.1 at FF
   * - core_clk insertion and skew at SS, TT, FF (ps)
     - 182.0 and 9.0 at SS
     - 433.3 and 84.8, 320.4 and 72.8, 255.7 and 65.6
   * - axi_clk insertion and skew at SS (ps)
     -
     - 392.4 and 13.8
   * - Liberty models against the layout, worst (ps)
     -
     - +0.9 at SS, +0.6 at TT, +0.6 at FF
   * - Stuck-at test coverage of the capture cycle
     - 100.00% of 48,706 faults
     - 98.58% of 445,888 faults
   * - Cells, synthesized and placed with taps
     - 9,634 and 11,895
     - 15,152 and 26,816
   * - Cell area (um2)
     - 1,732.8
     - 4,074.8
   * - Static IR drop
     - 0.28%
     - 1.74% (2.02% with the tile's)
   * - SLVT share
     - 1.9%
     - 4.5% (2.4% over the macro)
   * - Power, TT workload (mW)
     - 6.43
     - 120.8: tiles 51.4, SRAMs 43.6, clock tree 3.8, logic 22.0
   * - Row of four, across each abutment
     -
     - setup +439.3 ps at SS, hold +66.3 ps at FF

The top's repair cells by cause and class (``make top-buffer-classes``),
release 1.1 (top-25, its layout rebuilt) against release 1.2 (top-32)::

  release 1.1
  cause      scan  SRAM  register  broadcast  load bus  result  control  mixed  unloaded   total  inverters
  hold      4,766   301     1,087          -       406      66        -    161         -   6,787          -
  slew         10     -        77         25        99       6        5      8         -     230          -
  rebuffer      8     -     1,112      2,209       297     123      180    195        88   4,212      1,708
  total     4,784   301     2,276      2,234       802     195      185    364        88  11,229      1,708

  release 1.2
  cause     scan  SRAM  register  broadcast  load bus  result  control  mixed  unloaded  total  inverters
  hold       727   897     1,029          -       316     128       11     33         -  3,141          -
  slew         9     -       108          5       118       -        2      1         -    243          -
  rebuffer     4     2     1,063        609       358     113      167    168        11  2,495      1,121
  total      740   899     2,200        614       792     241      180    202        11  5,879      1,121

That is 4,758 repair buffers and 1,121 repair inverters, against 9,521 and
1,708, with the 701 port buffers counted apart in both.

The hand-off views of the run (``make handoff``, from the clean
checkout)::

  # vsma hand-off views
  commit b8b6bd7d151609d3f8b76515d6cc23a1ccec4574
  run signoff-b8b6bd7
  time 2026-12-26T10:24:56Z in the SPEF headers, 0 in the GDS
  vsma.gds - ecb85ce54e39b028298cf4f4e7ab92ae4480564cc83957ec11b068aae3b3b9a1
  vsma.lef - 000894074da00ad1fb97073330897308ef452623347a672c8eecafb1c51bba70
  vsma.v - 02c892bcd892f6083be6758e4a90f0c52bde0e6b34c522f5d985a03b0d34e44c
  (15 files)

The LEF has the same digest as in release 1.1, since the outline and pins
did not change.

The release layout's own checks are in ``signoff/reports/own_checks.txt``
and the sign-off excerpts in ``signoff/reports/vsma.txt`` and
``signoff/reports/vsma_tile.txt``.

Open
----

- The core_clk skew of 84.8 ps at SS keeps 15.2 ps under the 100 ps limit,
  against the project's target of 20 ps (``signoff/pending``).
- The tile registers' offset at FF reaches +19.1 ps, 5.9 ps inside the
  plan's 25 ps, where release 1.1 kept 16.6 ps. The offset at SS keeps
  13.3 ps. The tile pins are tuned on arrivals at SS.
- SRAM input hold takes 897 hold cells, about one for each write data bit.
- The fault grade covers stuck-at faults of the capture cycle only, and
  writes no tester patterns. 1.4 points of the macro's coverage are lost
  behind the SRAMs, which have no memory test.
