Release 1.3: tile-12 and top-35
===============================

The release run is ``make signoff`` from a clean checkout of commit
``dd39a4c``. It rebuilt both levels to GDS, signed off the tile and then
the macro, built the hand-off views and ran the own checks, in 75 minutes
on four threads. ``signoff run --release`` then ran on each level on that
run's layouts, into folders of its own. The clean checkout had no lock
folder beside it, so the whole run's lock check is N/A; the ``--release``
runs compared the lock and passed it.

Since release 1.2:

- Spare clusters at both levels, placed before global placement, and
  four pairs of revision ties beside the control registers
  (``spares_01_clusters.rst``).
- INFO bits 19:16 give REV, which reads 0. The function is otherwise
  release 1.2's, and the locked bench runs on it unchanged.
- The own checks know the spare cells: the chain trace counts spare flops
  apart, the fault grade takes them as not controllable and reports their
  faults in a class of their own, and the power split, the utilization,
  SLVT and repair-buffer counts give them apart.

The layout of release 1.2 was rebuilt from a clean checkout of ``b8b6bd7``
on the same machine for the comparison, and its macro GDS gave release
1.2's digest (``ecb85ce5...``) again.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - vsma_tile
     - vsma
   * - ``make signoff`` (whole run)
     - SIGNOFF PASS, 27 checks (lock N/A)
     - SIGNOFF PASS, 29 checks (lock N/A)
   * - ``signoff run --release``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
   * - Own checks
     - 35 of 35 pass
     -

The whole run of the macro caught 30 of 30 mutants and 20 of 20 control
mutants, two of each set aside by the command's rule.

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
     - +37.7, +121.0, +140.7
     - +122.7, +213.9, +238.9
   * - Hold func SS, TT, FF (ps)
     - +21.0, +11.3, +5.5
     - +20.1, +11.5, +5.3
   * - Setup shift SS, TT, FF (ps)
     - +861.3, +898.9, +918.5
     - +614.3, +658.3, +683.3
   * - Setup capture SS, TT, FF (ps)
     - +861.1, +898.7, +918.4
     - +614.3, +658.3, +683.3
   * - Hold shift and capture SS, TT, FF (ps)
     - +21.0, +11.3, +5.5
     - +20.1, +11.5, +5.3
   * - Flat over both levels, func (ps)
     -
     - setup +37.6 at SS, hold +5.3 at FF
   * - Tile registers from the band registers that launch into them (ps)
     -
     - -11.8 to +19.6 at SS, -12.4 to +18.6 at FF
   * - core_clk insertion and skew at SS, TT, FF (ps)
     - 179.2 and 9.0 at SS
     - 378.7 and 74.9, 279.9 and 60.4, 224.1 and 52.7
   * - axi_clk insertion and skew at SS (ps)
     -
     - 357.7 and 12.7
   * - Liberty models against the layout, worst (ps)
     -
     - -0.6 at SS, +1.3 at TT, +2.9 at FF
   * - Stuck-at test coverage of the capture cycle
     - 100.00% of 48,682 faults, 640 spare-cell faults apart
     - 98.58% of 445,517 faults, 7,940 spare-cell faults apart
   * - Cells, synthesized and placed (sign-off's size check)
     - 9,634 and 11,341
     - 15,154 and 22,736
   * - Cell area (um2), spares within it
     - 1,736.6, spares 18.7
     - 4,096.2, spares 83.1
   * - Utilization (own check, 61 to 64%)
     - 63.09%, spares 0.68 points
     -
   * - Static IR drop
     - 0.33%
     - 1.61% (1.94% with the tile's)
   * - SLVT share, spares apart
     - 6.3%
     - 4.4% (5.9% over the macro)
   * - Power, TT workload (mW)
     - 6.484
     - 121.06: tiles 51.87, SRAMs 43.60, clock tree 3.79, logic 21.69, spares 0.10
   * - Row of four, across each abutment
     -
     - setup +442.7 ps at SS, hold +68.0 ps at FF
   * - Scan chains
     - 2 of 836 flops, 16 spare flops apart
     - 16 of 1,306 to 1,308 flops, 203 spare flops apart over the macro

The top's repair cells by cause and class (``make top-buffer-classes``)::

  cause     scan  SRAM  register  broadcast  load bus  result  control  mixed  unloaded  total  inverters
  hold       598   980       632          -       250      73        -      9         -  2,542          -
  slew         8     -        83          1       100       -        2      3         -    197          -
  rebuffer     5     -     1,098        624       338     123      169    140         3  2,500      1,114
  total      611   980     1,813        625       688     196      171    152         3  5,239      1,114

That is 4,125 repair buffers and 1,114 repair inverters, with 700 port
buffers counted apart, against 4,758 and 1,121 in release 1.2. The 845
spare cells and 8 revision ties are counted apart and none is a repair
cell.

The hand-off views of the run (``make handoff``, from the clean
checkout)::

  # vsma hand-off views
  commit dd39a4c4c0f6d462d94eb26af35f7e75fc5fa8ea
  run signoff-dd39a4c
  time 2026-12-26T15:55:10Z in the SPEF headers, 0 in the GDS
  vsma.gds - 799c1d032bc31fd10711136c6796f25fa2bce03cca241d9f468a9a3a649278a0
  vsma.lef - 000894074da00ad1fb97073330897308ef452623347a672c8eecafb1c51bba70
  vsma.v - c4c0b8b1b256be252fb2f5646864dd0e9375a2afbb5ef020b3389b68c3862384
  (15 files)

The manifest is committed as ``eco/base_manifest.txt``, the base that
release 1.3.1's metal change must start from. The LEF has release 1.2's
digest, since the outline and pins did not change.

Margins given up
----------------

Against release 1.2, the macro gives up 6.9 ps of setup at SS (+129.6 to
+122.7 ps) and 2.9 ps of hold at FF (+8.2 to +5.3 ps), and the tile 0.5 ps
of setup and 1.2 ps of hold at FF. The tile registers' largest offset from
the band registers at SS rises from +11.7 to +19.6 ps, 5.4 ps inside the
plan's 25 ps. Every figure keeps its limit.

The core_clk skew at SS falls from 84.8 to 74.9 ps and the insertion from
433.3 to 378.7 ps, which meets the project's own target of 80 ps of skew
(20 ps of margin under the limit), open since release 1.0. The same
check on the rebuilt release 1.2 layout gives 433.3 and 84.8 ps again, so
the change is the layout's. At the tree stage the tile clock pins are
reached at 180.8 ps against 209.8 ps, and the top's registers from 307.1
ps against 338.4 ps at SS (``reports/6_cts_clock.rpt``): the tree builder
made a shorter trunk on the placement around the fixed clusters, and the
latest sinks moved from the collector's words to the tile reset
registers. The cause inside the tree builder was not traced further, so
the margin is a property of this layout and not of a setting.

Open
----

- The fault grade covers stuck-at faults of the capture cycle only, and
  writes no tester patterns. 1.4 points of the macro's coverage are lost
  behind the SRAMs, which have no memory test.
- SRAM input hold takes 980 hold cells, about one for each write data bit.
