top-17 to top-24: the band's clock branches
==========================================

The release layout (top-16) kept each tile's registers within -19.4 to
+18.5 ps of the band registers that launch into them at SS, 5.6 ps inside
the plan's 25 ps (specification, Clock structure). The tile is centred on
the middle of its launching registers, so what was left was their spread.
On the release layout, for one tile at SS on sign-off's parasitics::

  u_tile_0  act column gate       68 registers  385.1..386.7 ps
            weight column gate   408 registers  386.0..390.4 ps
            channel-scale gate    96 registers  402.7..408.6 ps
            ungated (first, last, valid)         382.9..403.8 ps

The tree builder balances a clock gate's branch against the others only
coarsely. Each column's three gated branches sat up to 20 ps apart, in
either order from column to column, and the ungated column and tile reset
registers up to 30 ps from them.

Fix
---

After the tree is built, every branch that launches into a tile is brought
to one target: each gated branch by the mean of its launching registers,
and each ungated launching register on its own. A branch gets delay
buffers in front of its gate or register, and the gate's size
(``ICGx1`` to ``ICGx5``) is the fine step, since one buffer moves a branch
by 15 to 25 ps at SS. The same tuning runs again on the global routes and
in the ECO on the extracted wires, with the tile pins after it
(``flow/vsma/tile_clocks.tcl``). The runs below found the target and the
bounds, each on the flow's own extraction (figures from the project's flat
timing and clock checks, func mode).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Offsets at SS (ps)
     - Offsets at FF (ps)
     - core_clk skew at SS (ps)
   * - top-16
     - release 1.0, no balancing
     - -15.3 to +17.4
     -
     - 91.4
   * - top-17
     - gated branches to the latest
     - -35.5 to +30.2, FAIL
     -
     -
   * - top-18
     - and each ungated column register
     - up to +55.6, FAIL
     - up to +33.1, FAIL
     -
   * - top-19
     - and each tile reset register
     - -12.4 to +10.3
     - -10.8 to +8.6
     - 121.2, FAIL
   * - top-20
     - target from the arrivals without delays, SRAMs hung after
     - -12.2 to +18.1
     - -7.2 to +11.1
     - 95.4
   * - top-21
     - target 15 ps after the latest, SRAM clocks re-tuned
     - -11.4 to +9.7
     - -7.5 to +9.5
     - 100.4, FAIL
   * - top-22
     - target 10 ps after, no branch past it
     - -16.4 to +16.3
     - -9.1 to +10.0
     - 96.9
   * - top-23
     - target 5 ps after, gate sizes
     - -14.7 to +24.9
     - -11.1 to +16.0
     - 93.6
   * - top-24
     - target at the latest, gate sizes, no register over 10 ps past it
     - -12.7 to +7.7
     - -9.6 to +7.3
     - 90.4

The top-16 row is the release layout on the flow's extraction, for
comparison (-19.4 to +18.5 ps on sign-off's parasitics). Each run rebuilt
the top from the tree step in one working folder, so the flow's slack
reports of top-17 to top-23 were overwritten by the next run and only the
figures above were kept. Every one of them routed with no router
violation.

- top-17 left the ungated ``column_first``, ``column_last`` and
  ``column_valid`` registers 40 to 50 ps ahead of the delayed branches,
  and the tile, centred on the middle of all of them, split the gap.
- top-18 left the tile reset registers behind in the same way.
- top-19 met the offsets, but its target rose at each stage, since the
  delays added at one stage counted as the latest branch at the next. The
  band ended near 435 ps while the SRAMs, hung before the balancing, stayed
  60 ps ahead of the old arrivals, and the skew went over 100 ps. The
  project's clock check counts the SRAM clock pins, which lead their
  registers by 60 ps by design.
- top-20 takes the target from each branch's arrival without its delays,
  and hangs the SRAMs after the balancing. With the target at the latest
  branch, a branch just early of it could only take a whole buffer or none,
  and several stayed 10 to 20 ps early.
- top-21 put the target 15 ps past the latest, so that every branch had a
  delay to size, and sized the SRAM clock buffers again on the routed wires.
  The branches met within 2 ps, but delays that overshot left two
  channel-scale branches late, and with their own spread of 9 ps their last
  registers set the skew at 100.4 ps.
- top-22 and top-23 kept every branch's mean from passing the target. Single
  registers for which a buffer overshot by a few ps then stayed 15 to 20 ps
  early, and the offsets widened again.
- top-24 bounds the latest register of a branch instead of its mean, at
  10 ps past the target, which is about where the widest gated branch's
  own spread puts the band's last register anyway. A single register may
  then end a few ps late rather than a buffer early, the gate's size gives
  the fine step, and the target sits at the latest branch without delays.

top-24 added 30 delay buffers and resized 12 gates. Its flow timing on
extraction was setup +130.6 ps (func SS) and hold +6.5 ps (func FF), and
its ECO changed 47 cells with no timing repair. top-24's configuration is
the one in the repository; its sign-off figures are in
``release_1_1.rst``.
