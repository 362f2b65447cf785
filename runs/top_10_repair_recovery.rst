top-26 to top-33: the top's repair buffers and the skew
=======================================================

Release 1.1's top (top-25, its layout rebuilt at ``7864068``) holds 9,521
repair buffers and 1,708 repair inverters, and its core_clk skew is 90.4 ps
at SS on the flow's own extraction (89.7 ps on sign-off's). Run top-09's
table (``top_09_buffer_classes.rst``) put most of the buffers into four
groups. Each group was traced to its cause on the layouts below, and each
fix was judged on the flow's final layout before the release run.

Every run below is the top through ``make signoff-build`` on the tile of
release 1.1, which did not change. The buffer counts come from
``make top-buffer-classes`` on each final netlist, and the skew from the
project's clock check (``scripts/clock_tree.tcl``) on the flow's own final
netlists and extraction, func mode at SS. WNS and hold are the flow's
final figures, the worst over the modes at SS and at FF.

Causes
------

Scan shift hold (4,766 cells). The chains are stitched by place after a
first global placement, before the clock tree stands. Neighbours in a chain
then hang on different branches, often on different clock gates, and a
flop that shifts into one clocked 15 to 30 ps later misses hold at FF,
where the SI hold (6 ps), the clock-to-QN of about 30 ps and the 8 ps
uncertainty leave about 10 ps. The fix orders each top segment again once
the tree is built (``flow/vsma/scan_order.tcl``): the flops of one clock
net stay together, and the nets follow one another from the latest arrival
at SS to the earliest, the nearest first among those within 6 ps of the
latest left. Each segment keeps its flops, its length, its parity and its
ends, so the 16 chains stay at 1,306 to 1,308 flops, and the tile chains
are not touched. The ordered segments are 885 to 1,493 um long against 957
to 1,462 um stitched by place. What is left on the shift path (about 750
cells) is mainly the collector's words, whose clock gates sit up to 20 ps
apart.

Functional hold into the column registers. The branches that launch into
the tiles, the column registers among them, are delayed after the tree is
built to one target (``top_08_gate_clocks.rst``). The read registers in
front of the activation and weight column registers and the pass registers
in front of the channel-scale column registers were not, and launched up to
35 ps before the delayed column registers captured at FF. Every broadcast
bit needed a hold buffer. Those gated branches now follow the column
registers to the target without setting it (``GATE_CLOCK_FEEDERS``), and
so do the branches that write into the SRAMs.

SRAM input hold. The SRAM's input hold is 50 ps in its typical-only model,
55 ps with the late derate, so its clock pin is hung ahead of its
registers. Release 1.1 clocked it 60 ps ahead of their mean at SS, about
29 ps at FF. Each SRAM's clock now passes through a clock gate (see
``power_02_sram_gates.rst``), which adds a cell to the SRAM's branch below
the point where it leaves the register tree. On that branch the 5% OCV
acts on both sides and only the common part of the tree gets its
pessimism back, so a write data bit (clock-to-QN and one inverter, about
34 ps at FF) lacks a few ps at FF and takes one hold buffer. The group is
set by the SRAM's hold time against the lead that the skew leaves room
for. A larger lead moves the SRAM pins, which set the skew, further from
the tiles' latest registers, and a later write branch (top-33) did not
help.

Broadcast rebuffering (2,209 cells). Each of the 1,536 weight nets, and the
channel-scale and weight-scale nets, runs from one column register through
a single-drive inverter to the pins of the two tiles of its column, one up
and one down. Timing-driven placement split most of them with buffers and
inverter pairs of its own. The drivers are now sized before placement
(``flow/vsma/broadcast.tcl``, ``INVx8`` for the 2,560 inverters), which
plans each net as one driver for the two wires. Placement then left 518
broadcast repair cells instead of 2,100, and 609 remain in the final
layout, mostly weight-scale nets and nets that placement rebuilt around the
column register's output.

Skew. The SRAM pins set the earliest arrival of core_clk and the tiles' or
the band's latest registers the latest. With the write branches balanced,
each SRAM is hung 60 ps ahead of its registers' mean but no more than 62 ps
ahead of the band's target (``SRAM_CLOCK_FLOOR``), and on the global routes
and in the ECO each SRAM pin is padded again where buffer sizes alone leave
it early (``SRAM_CLOCK_TOLERANCE``). On placement wires the pads had landed
several SRAMs 10 ps early once routed.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Repair buffers
     - Repair inverters
     - Hold cells: scan, SRAM, register, load bus
     - Broadcast rebuffers
     - Skew (ps)
     - WNS / hold (ps)
   * - top-25
     - release 1.1, rebuilt
     - 9,521
     - 1,708
     - 4,766, 301, 1,087, 406
     - 2,209
     - 90.4
     - +130.6 / +6.5
   * - top-26
     - SRAM clock gates, scan order on the tree
     - 9,400
     - 2,062
     - 720, 1,007, 3,492, 1,254
     - 2,244
     - not kept
     - not kept
   * - top-27
     - SRAM clock gates sized to ``ICGx5``
     - 7,006
     - 2,017
     - 783, 1,153, 1,720, 667
     - 2,225
     - 92.9
     - +110.3 / +5.6
   * - top-28
     - read and pass branches follow the column registers
     - 5,961
     - 2,024
     - 753, 1,167, 947, 376
     - 2,227
     - 89.0
     - +120.1 / +5.1
   * - top-29
     - SRAM write branches follow too
     - 6,066
     - 2,025
     - 779, 1,060, 1,012, 533
     - 2,222
     - 83.2
     - +119.6 / +5.5
   * - top-30
     - SRAM clock bound to 62 ps before the band
     - 6,066
     - 2,025
     - as top-29
     - 2,222
     - 83.2
     - +119.6 / +5.5
   * - top-31
     - SRAM pins padded again on routed wires
     - 6,307
     - 2,025
     - 824, 1,206, 1,060, 534
     - 2,222
     - 76.1
     - +119.7 / +10.9
   * - top-32
     - broadcast drivers sized before placement
     - 4,758
     - 1,121
     - 727, 897, 1,029, 316
     - 609
     - 84.7
     - +131.6 / +8.3
   * - top-33
     - write branches 18 ps after the band, SRAMs 50 ps before it
     - 5,334
     - 1,132
     - 754, 955, 1,218, 573
     - 614
     - 82.0
     - +97.3 / +3.4
   * - top-34
     - top-32, with late gated branches hung earlier
     - 4,885
     - 1,117
     - 731, 982, 1,033, 326
     - 611
     - 84.3
     - +115.6 / -0.3

top-26 hung each SRAM's new clock gate on a tap chosen for the delay that
the gate then gave, which at its synthesized size (``ICGx1``, 150 ps and a
235 ps slew into the SRAM's 25 fF clock pin) was the level-1 net of the
tree. Nine long branches on that net slowed half the tree by up to 45 ps,
and the column registers' hold rose to 3,492 cells. top-27 sizes the SRAM
gates to ``ICGx5`` before the tree is built. top-30 changed nothing because
the bound never applied: the SRAMs sat early because the tree step's pads
were set on placement wires, which top-31 corrects.

top-32 is the release layout. Its skew of 84.7 ps comes from a few of the
collector's word branches, which the tree builder left up to 20 ps after
the band's target (427 to 437 ps at SS, against 401 to 415 ps in top-31).
top-33 and top-34 were two attempts at the skew on top of it. top-33 moved
the write branches later and the SRAM pins with them, and the whole band's
insertion rose by 20 ps. top-34 hung the late collector gates from earlier
nets at the tree step, but the ECO's delays on the write branches then
ended 25 ps later on the extracted wires than the ECO had timed them, and
the flow's final hold missed by 0.3 ps at FF. Neither went further.

Result
------

The release layout has 4,758 repair buffers and 1,121 repair inverters,
5,879 repair cells in all, against 9,521 and 1,708 in release 1.1 (target:
6,000 repair buffers). The skew target of at least 20 ps of margin at SS is
not met: top-31 reached 76.1 ps, but the release layout gives 84.7 ps on
the flow's extraction and 84.8 ps on sign-off's parasitics in the release
run. It is listed as open in ``signoff/pending`` with the attempts top-29,
top-33 and top-34. The tiles' offset from the band registers stays inside
the plan's 25 ps, at -10.4 to +11.7 ps at SS and -5.0 to +19.1 ps at FF in
the release run.
