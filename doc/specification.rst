Smolyan-VSMA specification
==========================

Smolyan-VSMA is a 4-bit inference MAC array built as one ASAP7 hard macro
running at 1.125 GHz. Each ``core_clk`` cycle it reads one entry of its
activation buffer and one entry of its weight buffer. The weight entry holds
six signed INT4 vectors, which are broadcast to all eight tiles, and the
activation entry holds one unsigned INT4 vector for each tile. Each of the 48
lanes forms a 16-element dot product, scales it by the product of the weight
and activation vector scales, and adds it into a 32-bit accumulator. At the
end of a pass each tile requantizes its six sums to INT8 with the pass's BF16
channel scales, and the 48 results leave on the north result stream as six
64-bit beats.

The chip places four copies in a row. Their load buses chain from west to
east by abutment, and each copy has its own result stream, control port,
clocks, resets and scan chains. A faster grade at 1.25 GHz has the same
function, outlines and pins (see The 1.25 GHz grade).

The ports, the load-bus targets, the buffer layout, the arithmetic, the
result order and the control registers are specified in the *Smolyan-VSMA
interface* document, which is the contract you verify against.

Operation
---------

You load the buffers over the load bus, write a run's configuration over
AXI4-Lite and then write START. A run is N passes of P entries. Each pass
reads P consecutive entries of each buffer, from a base address that moves by
a fixed step from one pass to the next. The sequencer issues one entry a
cycle. A lane clears its accumulator on the first entry of a pass, and on the
last entry the sum moves into the lane's hold register, so the next pass
starts in the following cycle. The tile's requantizer drains the six hold
registers, one a cycle, while the lanes accumulate the next pass.

One further run can be queued behind the running one, and it follows with no
lost cycle. You can load new data while a run is in progress, as long as you
do not rewrite entries that a queued or running pass reads. A write to a
buffer takes that cycle's read, so the pass in progress loses one cycle.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Module
     - Level
     - Contents
   * - ``vsma``
     - top
     - The macro. Eight tiles (``u_tile_0`` to ``u_tile_7``), nine SRAMs and
       the top logic below.
   * - ``vsma_tile``
     - tile
     - Input registers, LANES lanes, drain-scale register, requantizer,
       drain counter and output register. Hardened once and placed eight
       times.
   * - ``vsma_lane``
     - tile
     - Dot product, scale product, scale multiply, accumulator and hold
       register.
   * - ``vsma_requant``
     - tile
     - Hold select, 32-bit by BF16 multiply, rounding half to even and
       saturation to INT8, in two stages.
   * - ``vsma_load_port``
     - top
     - Two forwarding stages of the load bus, ID match and write decode.
   * - ``vsma_sequencer``
     - top
     - Run control, pass loop, read addresses, first and last flags, issue
       rules, result credits, the G count and the RUNS count.
   * - ``vsma_act_buffer``
     - top
     - Activation SRAM wrappers, read registers and column registers.
   * - ``vsma_wgt_buffer``
     - top
     - Weight SRAM wrappers, read registers and column registers.
   * - ``vsma_channel_scales``
     - top
     - Four-entry queue of channel-scale sets, its fill level, the DROPS
       count and the credit output.
   * - ``vsma_axi_regs``
     - top
     - AXI4-Lite slave, configuration registers, start request and STATUS,
       on ``axi_clk``.
   * - ``vsma_collector``
     - top
     - Assembly of one INT8 from each tile into a beat, result FIFO, output
       register and ``res_last``.
   * - ``vsma_sram_256x128``, ``vsma_sram_256x32``
     - top
     - SRAM wrappers.
   * - ``vsma_clock_gate``
     - both
     - Integrated clock gate wrapper.
   * - ``vsma_clock_mux``
     - top
     - Test clock select for the ``axi_clk`` registers.
   * - ``vsma_reset_sync``
     - top
     - Two-register reset synchronizer.
   * - ``vsma_revision``
     - top
     - The four bits of ``INFO.REV``, each taken from a tie-high or a
       tie-low cell of a pair placed side by side.
   * - ``vsma_mbist``
     - top
     - Memory self-test: March C- over eight backgrounds on all nine
       SRAMs, the compare against the first read registers and the fail
       bits.
   * - ``vsma_pkg``
     - both
     - LANES and the widths derived from it, load-bus targets and register
       offsets.

The wrappers are the only modules that name cells or macros of the kit.

LANES is set in ``vsma_pkg``, because a hardened block is instantiated
without parameter overrides. It is 6, and it may be set from 4 to 7 once
the trial synthesis gives the tile area. The weight buffer needs
``ceil(64*LANES/128)`` data macros, so LANES = 7 adds a fourth weight macro
beside W2, and the load-bus target map must then be extended for it.

Pipeline
--------

Edges are numbered from E0, the edge at which the SRAMs sample the read
address.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Edge
     - Where
     - Registered at this edge
   * - E-1
     - sequencer, beside each SRAM
     - Read address, valid, first and last. On a last entry the result
       credits are reserved and the pass's channel-scale set is taken from
       the queue.
   * - E0
     - SRAM
     - Address sampled. Clock to data is 218 ps (typical only, an estimate).
   * - E1
     - beside each SRAM
     - Read data.
   * - E2
     - band column registers
     - One register set per tile column: weights (384 bits), weight scales
       (24 bits), valid, first, last and the channel-scale set (96 bits),
       with the column's activation vectors and scales.
   * - E3
     - tile input registers
     - 408 weight bits, 68 activation bits, 96 channel-scale bits, valid,
       first and last.
   * - E4
     - lane
     - 16 signed by unsigned 4-bit products and the first adder levels.
   * - E5
     - lane
     - 12-bit dot product and the 8-bit scale product.
   * - E6
     - lane
     - 12 by 8 scale multiply, 20 bits signed.
   * - E7
     - lane
     - Accumulator, ``acc = (first ? 0 : acc) + scaled``. On last the sum
       goes to the hold register and the tile captures the pass's
       channel-scale set into its drain-scale register.
   * - E8 to E13
     - requantizer
     - Hold register ``l`` selected at E8 + ``l``, lane 0 first.

The requantizer's multiply stage registers hold register ``l`` at E8 + ``l``
and its shift stage at E9 + ``l``, and the tile's output register takes the
INT8 result at E10 + ``l``. At the tile's ports, channel ``l`` of a pass is
therefore on ``out_data`` with ``out_valid`` at 1 in the cycle after edge
E10 + ``l``, which is 7 + ``l`` edges after the edge that samples the pass's
last entry. The collector registers the eight tile outputs as one beat at
E11 + ``l``.

Buffer read to accumulator update is E0 to E7, which is 7 of the 9 cycles
that the requirements allow, so two edges are spare for timing. The
accumulate with its clear and the swap into the hold register must close in
one cycle, so E7 contains only the 32-bit adder and its multiplexers.

Last entries issue at least LANES cycles apart. The next pass's swap can
therefore happen at E13 at the earliest, which overwrites hold register
LANES-1 at the same edge at which it is selected. The select samples the old
value, because both are registers on the same edge.

The compute pipeline never stalls backwards. Each stage carries a valid
bit, and a lost cycle is a bubble inserted at E-1. The causes are listed in
the interface document (Issue rules).

Throughput
----------

Each cycle the array performs 8 tiles x LANES lanes x 16 elements = 768 MACs
at LANES = 6, and a row of four copies performs 3,072. A pass of P entries
covers K = 16 x P and gives 48 results in LANES beats.

The result stream carries one beat a cycle and each tile's requantizer gives
one result a cycle, so a pass must last at least LANES cycles. Passes of
P >= LANES therefore run with no stall, and shorter passes run at one pass per
LANES cycles, giving 768 x P / LANES MACs per cycle. The requirement of no
stall for K of 16 per lane or more is read as K >= 16 x LANES (96 at six
lanes). This is the tightest reading that the output bandwidth allows, and
it covers the looser reading K >= 256.

Full rate holds, apart from write cycles, when:

* the sink holds ``res_ready`` at 1;
* passes are at least LANES entries;
* the loader pushes channel-scale sets by the loader rule (interface
  document, Channel scales), fills the queue before the first run after a
  reset or an idle spell, and sends the next set whenever the count allows;
* where sets are broadcast, every copy that takes them runs the same passes
  with a ready sink;
* the round trip from a pop to the arrival of the next push in that copy's
  queue is at most CHS_DEPTH x LANES cycles, 24 at LANES = 6.

The round trip counts the credit register (1 cycle), the chip's delay of
``chs_credit``, the loader's reaction, two cycles for each copy that the push
crosses on the load bus before it reaches this one, and this copy's load port
(3 cycles from ``ld_in_*`` to the queue). Pops are at least LANES cycles
apart, so the set that the loader pushes on one pop's credit is needed no
earlier than CHS_DEPTH pops, and CHS_DEPTH x LANES cycles, later. The result
FIFO is sized so that result credits never stall a ready sink (see Sizes and
margins).

Each write to this copy's buffers costs one cycle, which is not counted as a
stall. The workload run of the testbench prints the figure as
``FIGURE macs_per_cycle``, the MACs performed divided by the cycles of its
steady-state window less this copy's write cycles, and it must print 768.

Channel scales
--------------

The channel-scale queue holds CHS_DEPTH = 4 sets, set in ``vsma_pkg``. The
set for a pass is chosen when the pass's last entry issues. It is copied out
of the queue at that point and travels with the entry through the read and
column registers to the tiles. Nothing reads the queue for that pass
afterwards, so the freed entry can take a push in the next cycle, and the
column registers can be clock-gated on valid entries without ever holding a
stale set.

A tile loads ``in_chs`` into its input register only with a valid last
entry, and holds it there until the swap. The field's value on any other
cycle has no effect, and neither do the weights, activations and scales of a
cycle without ``in_valid``.

The G count restarts with each run, and the last pass of a run always pops
its set. The first pass of a run therefore takes a new set whatever N and G
the previous run had.

The queue returns one credit per pop on ``chs_credit``, so that the loader
can count the free entries of each copy and never push into a full queue.
The pin is driven by a register in ``vsma_channel_scales`` that samples the
pop, with no logic after it, so the chip can retime it freely. The loader
rule and the outcome of a push into a full queue are given in the interface
document (Channel scales).

The depth follows from the round trip (see Throughput). For the fourth copy
in the row the fixed part of the round trip is 10 cycles: 1 for the credit
register, 6 along the load bus and 3 in the load port. Two entries (12
cycles) would leave the chip 2 cycles for its delay of ``chs_credit`` and the
loader's reaction together, and three entries 8. Four entries leave 14,
enough for a registered loader and retiming stages across the chip. Each
entry is written through its own clock gate, so only the entry at the tail
is clocked on a push.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 24 18 32

   * - Instance
     - Macro
     - Size (um)
     - Each entry holds
   * - ``u_act_mem_0`` to ``u_act_mem_3``
     - ``fakeram_256x128``
     - 16.72 x 84
     - Activation vectors of tiles ``c`` and ``c+4`` (macro ``c`` feeds
       tile column ``c``)
   * - ``u_act_scale_mem``
     - ``fakeram7_256x32``
     - 8.36 x 42
     - Eight activation scales
   * - ``u_wgt_mem_0`` to ``u_wgt_mem_2``
     - ``fakeram_256x128``
     - 16.72 x 84
     - Weight vectors of lanes ``2m`` and ``2m+1``
   * - ``u_wgt_scale_mem``
     - ``fakeram7_256x32``
     - 8.36 x 42
     - Six weight scales in 24 of 32 bits

The bit positions are given in the interface document (Buffer layout).

Both macros are single-ported and are read each cycle, so a write takes a
read cycle. Their pins are on the west edge only, on M4, and they block M1
to M4. Their input hold time is 50 ps. The kit gives them a typical Liberty
view only and no layout, so they are signed off with a 10% derate, and the
timing figures that involve them are estimates. For the IR analysis they
dissipate 3.0 mW (256x128) and 0.8 mW (256x32), 22.6 mW for the nine.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Clocks
   * - ``core_clk``
     - 889 ps
     - south
     - Datapath, load bus, result stream
   * - ``axi_clk``
     - 1,778 ps
     - south
     - Control registers

Both clocks come from one source and are phase-aligned at the pins. All
paths between them are timed as single-cycle paths, so there are no
synchronizers on data and no asynchronous clock groups. An event crosses as
a level that is held until the other side acknowledges it, because an
``axi_clk`` pulse is seen at two ``core_clk`` edges and a ``core_clk`` pulse
can fall between ``axi_clk`` edges. Uncertainty is 27 ps for setup and 8 ps
for hold, with 5% OCV. The period is met at SS 0.63 V 100 C, and setup and
hold are signed off at SS and FF.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``core_clk``
     - ``axi_clk`` registers clocked by
   * - func
     - 0
     - 0
     - 889 ps
     - ``axi_clk``
   * - shift
     - 1
     - 1
     - 4 ns
     - ``core_clk``
   * - capture
     - 1
     - 0
     - test clock
     - ``core_clk``
   * - atspeed
     - 1
     - 0
     - 889 ps
     - ``core_clk``

Each mode has its own constraint file, with both pins set by case
analysis. Capture times the stuck-at capture at the 4 ns scan period, and
atspeed times the launch and capture pulses of the transition test one
functional period apart, with ``axi_clk`` held low. The atspeed file sources
the functional mode's shared files unchanged, and the released hand-off
keeps the three other modes (Test protocol).

The ``axi_clk`` registers are clocked through ``vsma_clock_mux``, which
selects ``core_clk`` while ``scan_mode`` is 1, so all chains shift on one
clock and ``axi_clk`` may be stopped in test. The select is a separate pin and
not ``scan_en``, because ``scan_en`` falls for each capture. If ``core_clk``
is low and ``axi_clk`` rests high at that moment, the mux output rises and
gives the ``axi_clk`` registers a false edge. The mux is a plain multiplexer,
so ``scan_mode`` must change only while both clocks are low.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are active low and may assert asynchronously
at the pins. Each passes through a ``vsma_reset_sync`` in its own domain and
reaches the logic as a registered synchronous reset, because the ASAP7 scan
flops have no asynchronous reset. The ``axi_rst_n`` synchronizer is clocked
by the output of ``vsma_clock_mux``. Each domain sees the other's reset state,
so a pending start request is withdrawn when either side is reset. The
load-bus forwarding stages and the SRAM contents have no reset. What each
reset does alone, and when the first access after it is accepted, are given
in the interface document (Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Made up of
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - 2 synchronizer, 2 distribution (a top register and a register in
       each tile), 2 x 4 for the load-bus stages of a row of four copies,
       4 margin
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles
     - 2 synchronizer, 1 distribution, 2 for the start request to reach the
       core and its acknowledge to return, 3 margin

Each tile takes the distributed core reset at its ``rst_n`` pin as a
synchronous reset. An edge that samples ``rst_n`` low clears every valid bit
of the tile (``valid_e3`` to ``valid_e6``, the drain select, both requantizer
stages and ``out_valid``). ``out_valid`` is therefore 0 from the first such
edge, one cycle of reset clears the tile, and an entry sampled while
``rst_n`` is low has no effect. The first and last flags, the data
registers, the accumulators and the hold registers have no reset, because
only a valid entry moves them into a result.

The load-bus stages count because they have no reset. After the clocks
start, a copy sees known beats only once all copies west of it have filled
their two stages, which takes 8 cycles for the fourth copy in the row. A core
reset of that length keeps the local decode of each copy in reset until its
``ld_in_valid`` is known.

Floorplan
---------

The macro has two levels. ``vsma_tile`` is hardened once and placed eight
times, four in each of two rows. The upper row (``u_tile_0`` to
``u_tile_3``) is placed R0 with its pins facing south, and the lower row
(``u_tile_4`` to ``u_tile_7``) is mirrored MX with its pins facing north.
Tiles ``c`` and ``c+4`` form tile column ``c``. The plain channels between
tiles in a row are 5 to 10 um (6.912 um as built), and each row stops one
tile step (1.728 um) short of the west and east edges.

The band between the rows contains the SRAMs and the top logic. The SRAMs
are placed in facing pairs, the left one MY with its pins east and the right
one R0 with its pins west, so that each pair shares one logic column between
its pin edges. From west to east the pairs are A0 and A1 (``u_act_mem_0``,
``u_act_mem_1``), W0 and W1 (``u_wgt_mem_0``, ``u_wgt_mem_1``), W2 with
``u_wgt_scale_mem`` stacked on ``u_act_scale_mem``, and A2 and A3
(``u_act_mem_2``, ``u_act_mem_3``). A load-port column lies at each end of
the row. Activation macro ``c`` lies within about 30 um of tile column
``c``. The weight macros are at the centre, so that the weight broadcast
reaches the farthest column (about 100 um) from E1 to E2 and enters the
tiles from E2 to E3. The sequencer, control registers, collector and
channel-scale queue lie in the strips above and below the SRAM row.

Band columns
~~~~~~~~~~~~

Each column of the band is as wide as the tracks and cells that it must
hold. A data SRAM has 267 signal pins on M4 along its 84 um pin edge (128
write data, 128 read data, 8 address, clock, chip enable and write enable).
Every one of these nets leaves its logic column at the north or the south
end, toward the tiles, the load port or the sequencer in the strips. A
horizontal cut through the column is crossed by the nets whose pin lies on
the far side of the cut from their exit. The read data of an activation
macro leave toward the tile row that they feed, half north and half south,
and the write data and controls come from the strips. The worst cut of a
pair of data SRAMs then carries about 320 nets.

The column's vertical layers are M3 (0.036 um pitch), M5 (0.048 um) and M7
(0.064 um), which give 27.8 + 20.8 + 15.6 = 64.2 tracks per um. The band's
M5 straps (two 0.12 um straps every 5.4 um) take 7% of M5, and global
routing uses 75% of what is left (layer adjustment 0.25), so a column offers
47 tracks per um. The column's cells are the registers beside each macro
(E-1 and the read registers, about 280 flops for a pair) with their hold
and repair buffers, about 150 um2 in all, which fill 3 um of the 84 um
column at the placement density of 0.6.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Column
     - Tracks (um)
     - Cells (um)
     - Halos and keep-out (um)
     - Width (um)
   * - Logic column of a pair
     - 320 / 47 = 6.8
     - 3.0
     - 2 x 1.0
     - 12
   * - Load-port column
     - 227 / 47 = 4.8
     - in the fence
     - 1.0
     - 6.5
   * - Space between pairs
     - none
     - none
     - 2 x 1.0
     - 2

The load-port columns carry the 273 load-bus pins of each side on M4 tracks
(0.048 um), spread evenly over the band's height less 4 um at each end. The
227 of them that face the SRAM row in a band of 109 um turn north or south
in the column to reach the first load-port stage, which is fenced into the
column and the strips beside it. A strip of 1.0 um along the west and east
edges holds no cells and no wires other than the load-bus pins and the M8
straps, so that abutted copies meet only there.

The band's SRAM row therefore needs ``2 x 6.5 + 3 x 45.44 + 37.08 + 3 x 2
= 192.40`` um (two load-port columns, the four pairs and the spaces between
them). Where the outline makes the macro wider, the rest goes to the
load-port columns.

Band height
~~~~~~~~~~~

The band holds the 84 um SRAM row and a strip above and below it for the
column registers, the sequencer, the collector, the channel-scale queue and
the control registers. The top's cells take about 4,400 um2 after layout
with the router's noise repair turned off (runs top-09 to top-16; with that
repair, top-08 had 6,478 um2). A strip loses 1.08 um to the tiles' pin
keep-out and 1.0 um to the SRAM halo, so strips of 10.5 um give 2 x 8.4 x
197 = 3,310 um2, and the columns about 84 x 61 = 5,120 um2 less their halos,
about 7,300 um2 in all. A band of 84 + 2 x 10.5 = 105 um therefore holds the
top's cells at about 60%, the placement density, and 105 um is the band's
lower bound.

Outline
~~~~~~~

The macro is a rectangle of width W and height 1.2 x W. Four tiles, three
channels and the two edge margins span W, and the band of height B lies
between the two tile rows of height h:

* tile width ``w = (W - 3 x c - 2 x e) / 4``, with channels ``c`` of 5 to
  10 um and edge margins ``e`` of 1.728 um
* tile height ``h = A / w``, where A is the tile's final cell area over 0.62
* macro height ``1.2 x W = 2 x h + B``

The tile area with a band of at least 105 um gives ``1.2 x W^2 - (105 + 1.2
x (3c + 2e)) x W + 105 x (3c + 2e) - 8 x A = 0``. The synthesized tile is
1,579.3 um2 after the scan swap, and layout grows it by 1.08 with port,
clock-tree and hold buffers (1,707 um2 without taps in run tile-08), so A =
1,579.3 x 1.08 / 0.62 = 2,751 um2 and W = 192.7 um at c = 5 um. The band's
SRAM row needs 192.40 um.

Channels and tile widths are whole multiples of 1.728 um, the least common
multiple of the site width and of the M3, M5 and M7 pitches, so that every
copy of a tile keeps its pins on the top's tracks, and heights are whole
pairs of rows, so that a mirrored tile has the same rails at its edges. Of
the tile widths next to the solution, each with the narrowest channel that
lets the SRAM row fit, the floorplan takes the one that gives the smallest
macro with a band of at least 105 um:

.. list-table::
   :header-rows: 1

   * - Tile (um)
     - Channel (um)
     - Macro (um)
     - Area (um2)
     - Band (um)
   * - 41.472 x 66.420
     - 8.640
     - 195.264 x 234.360
     - 45,762
     - 101.52, too low
   * - 43.200 x 63.720
     - 6.912
     - 196.992 x 236.520
     - 46,593
     - 109.08
   * - 44.928 x 61.020
     - 5.184
     - 198.720 x 238.680
     - 47,430
     - 116.64
   * - 46.656 x 58.860
     - 5.184
     - 205.632 x 246.780
     - 50,746
     - 129.06

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Macro
     - 196.992
     - 236.520
     - 46,593
   * - Tile
     - 43.200
     - 63.720
     - 2,753
   * - Band
     - 196.992
     - 109.080
     -
   * - Channel
     - 6.912
     - 63.720
     -

Pins and layers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 30

   * - Edge
     - Ports
     - Pins
     - Placement
   * - west
     - ``ld_in_*``
     - 273
     - Within the band's height
   * - east
     - ``ld_out_*``
     - 273
     - Same offsets and layers as the west pins
   * - north
     - ``res_*``, ``chs_credit``
     - 68
     - On M7, crossing the upper row
   * - south
     - ``s_axi_*``, ``core_clk``, ``axi_clk``, ``core_rst_n``,
       ``axi_rst_n``, ``scan_*``, ``macro_id``
     - 148
     - On M7, crossing the lower row, ``core_clk`` at the centre

Each tile has about 590 pins, all on its band-facing edge on M3 and M5, with
its clock pin at the centre of that edge. On a 43.2 um edge they use about
a third of the two layers' tracks left between the strap clearances. The pins are grouped by function, each
group with its share of the edge by pin count, plus a few tracks so that the
strap clearances cannot take a small group's whole share.

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Power
   * - Tile
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps, pins on M6
   * - Top
     - M1 to M7
     - M8 and M9 straps, pins on M9

M7 is vertical, so the top crosses a tile only vertically, and all
horizontal top wires run in the band.

Clock structure
---------------

``core_clk`` enters at the south centre and rises on M7 to the band centre.
From there a balanced tree feeds the band registers and the eight tile clock
pins, and each tile's tree starts at its pin. The top tree matches the
tile's insertion, taken from its Liberty view. ``axi_clk`` has a small separate
tree, balanced to the insertion of ``core_clk``, because the paths between
the clocks are single-cycle paths. Insertion is at most 595 ps from each
clock pin, and skew at most 100 ps in each domain.

The 100 ps skew limit is not a budget between the levels. At FF a column
register to tile input path tolerates the tile's registers clocking late by
its clock to output (28 ps) plus a buffer (12 ps), less the tile register's
hold (4 ps) and the hold uncertainty (8 ps), which is 28 ps. There are about
4,600 such nets. The tile's registers are therefore clocked within 25 ps of
the band registers that launch into them, at both corners, and the tile's
constraints give its inputs a hold margin of 25 ps, so that any hold padding
sits inside the tile.

The top's tree is built with a skew bound of 15 ps and the tile's with
10 ps. The tree builder balances a clock gate's branch against the rest of
the tree only coarsely, and a column's gated branches (weights, activations,
channel scales) came out up to 20 ps apart, with the ungated column and
reset registers up to 30 ps from them. The branches that launch into the
tiles are therefore brought together after the tree is built. Each gated
branch counts as one, timed by the mean arrival of its launching registers,
and each ungated launching register as one of its own. Every branch gets
delay buffers in front of its gate or register, which bring it to the
latest branch's arrival without them. A buffer moves a branch by 15 to
25 ps at SS, and the gate's size (``ICGx1`` to ``ICGx5``) by a few ps, so
the two together set a gated branch within a few ps. No register of a
branch may end more than 10 ps past the target, about where the widest
gated branch's own spread puts the band's last register, because a later
one would widen the skew, while an early one only widens the spread around
a tile.

The tile's views give the latency of the registers that its inputs reach,
from an ideal edge at its pin, and its clock tree paths give what the slew
at the pin adds. Each tile's pin buffers are then sized so that the middle
of those latencies meets the middle of the arrivals of the band registers
that launch into the tile. The branches, the SRAM clock buffers and the
tile pins are tuned three times: on the tree's estimates, on the global
routes, and in the ECO on the extracted wires, so that a rebuild balances
them again on its own wires.

In the ECO, a branch, SRAM pin or tile pin that is already within its
tolerance (2, 4 and 5 ps) is left as it is. A resized buffer has the net
that feeds it routed again, and where that net is a shared trunk, the new
route can move every branch below it by more than the tolerance. A tile
that still clocks late by more than its tolerance behind a delay buffer
loses its own pin buffer, and the delay then drives the pin, because the
fastest sizes of both buffers can leave a tile over 10 ps late.

Each SRAM is clocked through its own clock gate, opened by the SRAM's
enable (``scan_en`` opens it in test), because the macro's clock pin draws
2.7 pJ on every edge whether or not the SRAM is enabled. The gate is sized
up to ``ICGx5`` in the layout. The gate's clock pin is hung on the register
tree once the band's branches are balanced, so that the SRAM's pin clocks
60 ps ahead of the mean arrival of the registers that drive and sample it,
but no more than 62 ps ahead of the band's target. The lead covers most of
the SRAM input hold (50 ps, 55 ps with the derate) and the 8 ps hold
uncertainty, and the bound limits the skew, which the SRAM pins and the
band's or the tiles' latest registers set. The SRAM read paths need no
lead. The gated branches that write into the SRAMs, and those that launch
into the column registers (read and pass registers), are balanced to the
band's target with the branches that launch into the tiles, but do not set
it. The SRAM inputs are driven from registers placed beside each macro
(E-1), so those paths are short and can give up the lead in setup.

The load-bus port registers at the band's west and east ends are clocked
within 10 ps of the tree's mean arrival. The port budgets hold ``ld_in_*``
and ``ld_out_*`` to a minimum delay of zero, so each copy pads its own side
of an abutment.

Power grid
----------

The top grid has M8 and M9 straps over the whole macro, with its pins on M9.
The M8 straps sit at the same offsets in each copy, so that they line up
across abutted copies. The tile grid joins the top grid through M7. The
SRAMs' M4 rails are crossed by M5 straps.

The tile's M5 straps land on its edge rails, whose via stacks reach up to
23 nm beyond the tile's outline on M3 to M5. Each level's abstract carries
the metal and cut shapes that it draws beyond its outline as obstructions,
its instances' shapes included: the tile's abstract those of its grid, so
that the top routes at least each layer's least spacing from them, and the
macro's abstract those of the tiles in its north and south rows, so that
the chip does the same. Every metal gap of both levels' GDS is measured
against that spacing over the whole die, and every metal and cut shape
beyond each level's outline is checked to lie under its abstract.

Static IR drop is limited to 3% per rail, divided between the levels because
their drops add. The tile is allowed 1% from its pins to its cells, and the
top 2% from the macro pins to the tile pins and the band's cells.

Test
----

Scan is full, with 16 chains. Each tile has two chains, and the top's flops
form 16 segments. Chain ``k`` runs from ``scan_in[k]`` through top segment
``k`` and then one tile chain (chain ``k mod 2`` of tile ``floor(k/2)``) to
``scan_out[k]``. The tile chains are identical and the top segments are
equal within a few flops, so the 16 chains are equal within 10%. A lockup
latch is placed wherever a chain enters or leaves a tile.

The chains are stitched by place before the clock tree is built. Once the
tree stands, each top segment is ordered again on it: the flops of one
clock net stay together, and the nets follow one another from the latest
arrival at SS to the earliest, the nearest first among those within 6 ps of
the latest left. No flop then shifts into one that clocks much later, so
the shift path needs little hold repair. Each segment keeps its flops, its
length and its ends, and the tile chains are not ordered again.

Clock gating covers every register group with an enable: lane stages,
accumulators, hold registers, drain-scale registers, requantizer stages,
read and column registers, FIFO words, load-port write registers,
channel-scale queue entries, configuration registers and each SRAM
macro. Each group has one
``vsma_clock_gate`` with its test enable tied to ``scan_en``, and its
registers have no further enable. Valid bits and counters run on the
free clock.

Test protocol
~~~~~~~~~~~~~

A chip tests the macro from its pins with the test views of its product
(Test views in the integration notes). Every pattern starts from the same
test setup and then loads the chains, pulses ``core_clk`` once or twice with
``scan_en`` low, and unloads the chains while the next pattern loads.

.. list-table::
   :header-rows: 1

   * - Pin
     - Test setup and every pattern
   * - ``scan_mode``
     - 1 throughout, set while both clocks are low
   * - ``axi_clk``
     - held at 0, so the clock mux gives the control registers ``core_clk``
   * - ``macro_id``
     - held at the copy's strap value
   * - ``core_rst_n``, ``axi_rst_n`` and the other functional inputs
     - the pattern's value, applied with the load and held to the end of
       the capture
   * - ``ld_in_*``
     - unknown in every capture frame (Pins in the row)
   * - ``scan_in``, ``scan_en``
     - as in the cycles below

Every cycle at the scan rate is 4 ns long (250 MHz at most). ``core_clk``
is low for the first 2 ns and high for the last 2 ns. ``scan_in`` and the
functional inputs change at 0 ns, ``scan_en`` changes at 1 ns, a quarter
period after the falling edge, and outputs are strobed at 1.9 ns, before
the rising edge. ``scan_out`` leaves through a lockup latch that opens at
the falling edge, so its bit is stable from the start of the cycle.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - ``scan_en``
     - ``core_clk``
   * - Load and unload
     - one a flop of the longest chain, 4 ns each (1,332 in revision 2;
       ``vsma_chains.txt`` of the test views gives every chain's length)
     - 1
     - one pulse a cycle
   * - Open the capture
     - one of 4 ns
     - falls at 1 ns
     - no pulse
   * - Stuck-at capture
     - one of 4 ns, outputs strobed at 1.9 ns
     - 0
     - one pulse
   * - At-speed pair
     - two of one functional period (889 ps, or 800 ps for the grade),
       each low for its first half
     - 0
     - launch and capture pulses, one period apart
   * - Close the capture
     - one of 4 ns
     - rises at 1 ns
     - no pulse

``scan_en`` is held constant in every mode that sign-off times, so its
edges are not timed. Moved a quarter period after a falling edge at the scan
rate, it settles at every flop and clock gate before the next rising edge at
any insertion delay within the tree's spread. In the at-speed pair every
clock gate's test enable is 0, so each gate follows its functional enable:
the launch pulse passes the gates that the loaded state opens, and the
capture pulse passes those that the launch state opens. The pair is timed by
sign-off in the atspeed mode, whose constraints set ``scan_mode`` to 1,
``scan_en`` to 0 and ``axi_clk`` to 0 and clock ``core_clk`` at the
functional period with the functional uncertainty and OCV.

The control registers get two core periods in function and one in the
at-speed pair. A control register that one of its own paths cannot reach
in one period at speed is masked in the transition set: its captured bit is
expected unknown, the atspeed constraints carry a setup false path to it
with a comment that names the mask, and its faults count as untestable
under the protocol. The masked registers of each product are listed in
``constraints/vsma_atspeed_masked.txt`` and
``constraints/1250/vsma_atspeed_masked.txt``. Both lists are empty:
every path into a control register meets one core period in sign-off's
atspeed mode without an exception.

Pins in the row
~~~~~~~~~~~~~~~

In the row of four the chip ties each copy's ``macro_id`` to its own strap
value, and the west copy's scan registers drive ``ld_in_*`` of copies 1 to
3 and change at the launch pulse. The pattern sets therefore follow these
rules at every level.

.. list-table::
   :header-rows: 1

   * - Pins
     - In the stuck-at set
     - In the transition set
   * - ``macro_id``
     - unknown to the grade, so one set serves every copy
     - unknown to the grade
   * - ``ld_in_*``
     - unknown
     - unknown in both frames
   * - ``ld_out_*``
     - never compared
     - never compared
   * - Other outputs
     - compared before the capture pulse
     - not compared
   * - Other inputs
     - held from the end of the load
     - held from the end of the load, equal in both frames

Because ``macro_id`` is unknown to the grade, the expected values are the
same for every strap value, and a chip can load all four copies from the
same scan inputs. The test views still give one top-level STIL file for
each strap value, which sets ``macro_id`` in its test setup. The ID logic's
faults that need a known strap value count as untestable under the
protocol.

Fault grade
~~~~~~~~~~~

The final netlist of each level is graded for stuck-at faults in the
capture at the scan rate and for transition faults in the at-speed pair,
under the protocol and the pins in the row (``make
own-fault_grade_vsma_tile``, ``own-fault_grade_vsma``,
``own-transition_grade_vsma_tile`` and ``own-transition_grade_vsma``).
``scan_mode`` is 1 and ``scan_en`` is 0, so the ``axi_clk`` registers take
``core_clk`` through the clock mux. A flop behind a clock gate takes its
data only at a pulse that the gate passes, and otherwise holds. The SRAMs
are black boxes: their read data is unknown in every frame and their inputs
cannot be seen. At the top, the eight tiles are read from the tile's netlist
and graded flat with the top logic, so every pattern tests all eight tiles.

The cell functions are read from the slow Liberty files. Faults sit on
every pin of every logic cell, on the data and output pins of each flop and
on the enable pin of each clock gate. Fill, tap, decap and tie cells carry
none. A stuck-at fault holds its pin at 0 or 1. A slow-to-rise or
slow-to-fall transition fault sits at every site of the stuck-at grade and
delays its pin's change past the capture pulse. Stuck-at faults are
collapsed across a net with one load and across an input that alone sets
its cell's output. Transition faults are collapsed across a net with one
load only, because a controlling input does not delay an output's change.
Every count below is collapsed.

.. list-table::
   :header-rows: 1

   * - Level
     - You can set
     - You can see
   * - ``vsma_tile``, stuck-at
     - every flop and every input pin
     - every flop and every output pin
   * - ``vsma_tile``, transition
     - every flop, and every input pin in each frame on its own, since
       the band registers that drive the tile change at the launch pulse
     - every flop, and every output pin after the capture pulse, since
       the band registers take them at speed
   * - ``vsma``, stuck-at
     - every flop, and the inputs held from the load (Pins in the row)
     - every flop, and the outputs before the capture pulse, except
       ``ld_out_*``
   * - ``vsma``, transition
     - every flop, and the inputs held from the load, the same in both
       frames
     - every flop after the capture pulse

The transition grade unrolls the capture frame into two copies. The first
runs from the loaded state to the launch pulse, and the second from the
launch state to the capture pulse. Each flop's state in the second frame is
what it took at the launch pulse, and each clock gate's latch takes its
enable in the frame before its pulse. A slow-to-rise fault is the site
stuck at 0 in the second frame, and a pattern detects it only if the first
frame gives the site 0. Unknown sources, the SRAM read data among them, are
independent in each frame.

Random patterns are simulated 64 at a time, and each fault left is written
as a CNF of its cone, both frames of it for a transition fault, and solved
by kissat. A solution is a test, which is simulated against every open
fault and must detect its own.

.. list-table::
   :header-rows: 1

   * - Class
     - Meaning
     - In the test coverage
   * - Detected
     - A pattern captures a wrong value at a flop, or, in the stuck-at
       set, at an output
     - Detected
   * - Proven redundant
     - Stuck-at: no pattern can show the fault, even with every pin
       opened. Transition: the same site's stuck-at fault is redundant.
     - Left out of the total
   * - Untestable under the protocol
     - No pattern under the protocol and the pins in the row shows the
       fault, but the logic allows one. Counted by cause: an input held or
       unknown, a register masked at speed, no transition at the launch,
       or another.
     - Not detected
   * - Memory shadow
     - Seen only at an SRAM input, or only through SRAM read data
     - Not detected
   * - Over the launch bound
     - Its only test breaks the launch switching bound
     - Not detected
   * - Undecided
     - The solver gave no answer within its time limit
     - Fails the check
   * - Clock and scan path
     - Clock tree, clock pins of flops and gates, SI and SE pins, test
       enable of the gates, ``scan_en`` and ``scan_mode`` trees, scan
       buffers and lockup latches
     - Outside the coverage, counted apart
   * - Unused spare cells
     - Spare cells that drive no logic, and spare flops, which no chain
       loads
     - Outside the coverage, counted apart

Test coverage is detected faults over all faults less the redundant ones.
The project's own production targets are a stuck-at coverage of at least
98% and a transition coverage of at least 90% at each level of both
products. Each check also fails on an undecided fault. The stuck-at check
loads its first tests into ``tests/scan_capture_tb.sv`` (four at the tile,
one at the macro), where every flop must capture what the grade computed,
and the pattern simulations run every pattern of both sets (Pattern
simulation). Every fault that is not detected is listed in
``undetected.txt`` in the check's folder.

Launch power
~~~~~~~~~~~~

Random fill toggles about half the flops at a pulse, against about a
quarter in the workload. Each pattern's switching at its launch pulse (the
capture pulse of the stuck-at set) is therefore bounded by the workload's
activity a cycle, as sign-off's power and IR analysis sees it (the
``activity`` folder of each level's run). Three counts are bounded, each on
its own: flops that change state, clock gates that pass the pulse, and
SRAMs whose clock enable is set. The bound holds for each level on its own.
At the tile it is the tile's workload, and at the macro the top's own cells
are held to the top's workload and each tile copy to the tile's.

.. list-table::
   :header-rows: 1

   * - Group
     - Flops that change
     - Clock gates open
     - SRAM enables
   * - Each tile (of 1,672 flops and 36 gates)
     - 403.1
     - 19.3
     - none
   * - The top's own cells (7,529 flops, 81 gates, 9 SRAMs)
     - 1,451.3
     - 20.9
     - 6.36

The grade fills every bit that a test leaves free from a quiet state, which
the solver finds once: every clock gate and SRAM enable closed, and every
flop with a known capture holding its value. Random patterns set a share of
the flops at random and take the rest from the quiet state, and the share
falls whenever a word of patterns goes over a bound. A pattern over a bound
is filled again closer to the quiet state. The quiet state leaves the
registers behind a closed clock gate at whatever values the solver chose,
often unlike their sources, so a solver test that opens the gate would
switch them all. A solver test over a bound therefore loads each flop that
it leaves free with the value that the flop captures, for up to eight rounds
down the pipelines, and keeps the round that switches least under every
bound while its fault is still detected. A test that no round brings under
is relaxed toward the quiet state as far as its own fault allows, and a
test that still breaks the bound is dropped and its fault counted in its
own class. The worst and mean pattern of each set are reported against the
workload.

Pattern simulation
~~~~~~~~~~~~~~~~~~

The pattern sets are simulated on the final flat netlist of the macro
(top and eight tiles) with the testbench's SRAM models, in four states and
without delays, since the pair's timing is sign-off's atspeed mode.

* Every pattern of both sets runs with its loaded state placed into the
  flops, ``macro_id`` and ``ld_in_*`` unknown, the SRAM words random, its
  pulses applied and every captured flop compared where the grade knows
  its value (``own-pattern_parallel_*``; the tile's own sets too).
* A chain flush and the first patterns of each set run at the macro pins
  through the STIL files, from the test setup through each load, capture
  and unload (``own-pattern_serial_*``).

Memory test
-----------

Scan reaches the SRAM pins but not the cells behind them, so revision 2
adds a memory built-in self-test. ``vsma_mbist`` runs on ``core_clk`` in the
SRAM band and tests all nine SRAMs in parallel with March C- over eight data
backgrounds. The registers, the refusal rules, the elements, the
backgrounds, the fail bits and the reset rules are given in the interface
document (Memory self-test), and only the structure is given here.

Each operation drives every SRAM's request registers through a mux in front
of them, so no stage is added and the SRAM inputs stay registered. The test
also drives the enable of each write-data register's clock gate, and its
reads open the gates of the first read registers (E1). The valid, first
and last bits that load the column registers and the tiles stay 0, so the
tiles stay idle. The weight-scale SRAM's E1 register holds all 32 bits of
its word, although the columns take only the low 24, so that every bit of
every SRAM is compared.

.. list-table::
   :header-rows: 1

   * - Edge
     - Operation ``i`` (0 to 20,479) of a test taken at edge T
   * - T + 2 + i
     - Request registers load the operation
   * - T + 3 + i
     - SRAM reads or writes
   * - T + 4 + i
     - E1 loads the word read
   * - T + 5 + i
     - One mismatch bit for each SRAM, from E1 against the expected word
   * - T + 6 + i
     - Sticky fail bits and the first failure

The expected word, the SRAM number, the address, the element and the
background travel beside the operation through registers, so the read path
from each SRAM into E1 runs at the functional period, as it does in a run.
DONE rises at edge T + 20,486, one edge after the last compare is kept.
That is 18.21 us at 889 ps and 16.39 us at 800 ps. The operation at edge
T + 1 is idle, so that a load beat decoded just before the take finishes
its write before the test's first request.

The start request crosses from ``axi_clk`` to ``core_clk`` as a toggle and
an acknowledge, as the run's START does. The two clocks are synchronous,
so the crossing needs no synchronizer, and the status fields are read
directly from the core domain. On the ``axi_clk`` side a START of either
kind that was accepted and not yet acknowledged counts as queued for both
rules, so a run and the test never reach the request registers together.

During the test all nine SRAMs are enabled every cycle, and the tiles and
the result path are idle. The IR analysis already takes every SRAM at its
stated figure in every cycle. The test's power at TT, from the bench's
self-test run, is 67.0 mW against the workload's 122.9 mW, and 74.4 against
135.6 mW in the 1.25 GHz grade (release 2.2 run), because the tiles are
idle.

What the test covers:

* every cell of the nine SRAMs for stuck-at and transition faults;
* the address decoders, as two addresses that reach one word;
* coupling between cells of two words, and between two bits of one word,
  which needs the seven backgrounds besides the solid one;
* the request registers, their clock gates and the wiring to each SRAM's
  inputs;
* the read path from each SRAM into E1, at the functional period.

What it does not cover:

* the path from E1 into the column registers and on to the tiles, which
  scan tests for stuck-at faults only;
* data retention, read disturb and pattern-sensitive faults that March C-
  does not reach;
* the SRAMs' timing beyond one functional period, since their views are
  typical only.

The scan grades still treat the SRAMs as black boxes. Their memory shadow
is reported beside this list in words, and no graded figure is claimed for
it.

Cells
-----

The cells are LVT, with SLVT on at most 25% of the cells. The requirements
estimate 26,000 cells per tile and 15,000 for the top logic, about 223,000
for the macro. Synthesis gives 9,634 cells per tile, and the routed tile
holds 11,895 placed cells with its taps (run tile-11). LANES stays at 6. Seven lanes would
bring a tile nearer the estimate, but would need a tenth SRAM and change the
408-bit weight broadcast and the 768 MACs per cycle that the requirements
fix, so the outline shrinks instead.

Spare cells
-----------

Both levels hold spare cells for changes in metal alone. They sit in
clusters on a grid over each level's placeable area, every cluster in one
row and with one fixed mix: two INVx2, two BUFx2, a NAND2x1, a NOR2x1, an
AO21x1, an OA21x2, an XOR2x2 and a DFFHQNx1, with a TIELOx1 that holds every
input and a TIEHIx1 left open. The clusters beside the control registers
hold a second DFFHQNx1 on the AXI clock. Spare flops are on their region's
clock tree with D tied low and are on no scan chain. The clusters are
fixed before global placement, and the combinational spares and ties are
kept through every later step.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 14 38

   * - Level
     - Grid
     - Clusters
     - Spare area
     - Share of the level's cell area
   * - Tile
     - 4 x 4
     - 16
     - 18.7 um2
     - 1.07% of 1,736.6 um2
   * - Top (band)
     - 14 x 8
     - 70
     - 83.1 um2
     - 2.03% of 4,096.2 um2

Grid points that fall on an SRAM are left out, so the top has 70 of its
112 points. Every register of a level must lie within 20 um of a
cluster. The positions and the largest register-to-cluster distance of a
layout are in ``reports/spares.rpt`` of its build. In the release 1.3 run
(``dd39a4c``) the largest distance is 9.5 um in the tile and 9.8 um at the
top, and the areas in the table are that run's, against sign-off's cell
area of each level. The spares count in utilization,
leakage, power and IR drop, and the fault grade reports their faults in a
class of their own. The size figures give them apart from the function's
cells. The procedure for a change in metal is in Smolyan-VSMA metal-only
changes.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Quantity
     - Value
     - Derivation
   * - Scaled product
     - 20 bits signed
     - 1,920 x 225 = 432,000, below 2^19
   * - Accumulator
     - 32 bits
     - 256 x 1,920 x 225 = 110,592,000, below 2^31
   * - Weight data macros
     - 3
     - ``ceil(64 x LANES / 128)`` at LANES = 6
   * - Channel-scale queue
     - 4 sets
     - The round trip from a pop to the next push in the queue must fit in
       CHS_DEPTH x LANES cycles for full rate. Four entries give 24 cycles,
       of which the fourth copy's load bus, load port and credit register
       take 10 (see Channel scales).
   * - Credit window R
     - 16 cycles
     - From the issue of a pass's last entry to the cycle from which its
       first beat's credit can be reserved again, with a ready sink: 4 to
       the tile inputs, the tile's 8, then one each in the collector's input
       register, the buffer word, the output register and the credit count
   * - Result FIFO depth RESULT_DEPTH
     - 21 beats
     - R + LANES - 1 = 16 + 6 - 1

Credits are reserved LANES at a time, when a pass's last entry issues, and
return one a cycle as beats are transferred. With passes every LANES cycles
and a ready sink, one credit comes back each cycle, so when a pass reserves,
the beats whose credits return in the next R - 1 cycles are still out. The
reservation needs LANES more, so the depth must be at least R - 1 + LANES.
With a depth of R alone, passes at P = 6 would be spaced 7 to 8 cycles apart,
about 80% of full rate. A depth of 20 lost 19 cycles in a run of 359
entries, and 21 lost none.

RTL freeze
----------

The RTL and both outlines are frozen: the tile at 43.200 x 63.720 um and the
macro at 196.992 x 236.520 um. From here an RTL change needs a reason from a
sign-off report, a review or a failing test, and its commit states that
reason.

The outlines were first frozen at 55.296 x 50.760 um and 236.736 x 284.040
um, with band columns of stock widths. The band columns were then derived
from their tracks and cells (see Band columns), which moved the outline from
the SRAM row's bound to the tile bound and cut the macro's area by 31%. The
channel-scale credit (see Channel scales) was added after the freeze, for
review finding 12.

Metal revisions
---------------

``INFO.REV`` gives the revision of the layout (interface document, Control
registers), so you can tell the releases apart. Each of its four bits has a
tie-high cell (``u_axi_regs.u_revision.g_bit[b].u_tie_hi``) and a tie-low
cell (``u_tie_lo``) placed side by side, and ``REVISION`` in
``vsma_revision`` selects the cell that drives the bit. Synthesis and
layout keep both cells, so a change in the metal layers alone can move a
bit to the other cell. Revision 2 reads 2, with bit 1 on its tie-high cell.
Release 1.3 read 0 and release 1.3.1 read 1.

Release 1.3.1 was one functional change, made on release 1.3's routed
layout in the metal layers alone. It turned STATUS bit 3, which is reserved
and reads 0 in release 1.3, into STALLED, and moved REV bit 0 to its
tie-high cell. The logic was built from four spare cells beside the STATUS
read register (Smolyan-VSMA metal-only changes). Revision 2 takes the same
change into the RTL, the testbench and the reference model, and synthesis
builds STALLED with the rest of the logic. The interface document defines
it (Control registers, Stalled cycles).

STALLED is formed from three registers of the core, with no register of its
own:

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Term of STALLED
   * - ``active``
     - ``vsma_sequencer``
     - A run is issuing.
   * - ``issue_last``
     - ``vsma_sequencer``
     - The next entry is the last of its pass.
   * - ``credit_ok``
     - ``vsma_collector``
     - Inverted: fewer than LANES result beats are free.

STALLED is ``active & issue_last & !credit_ok``. The sequencer issues a
last entry only when ``credit_ok`` is 1, so STALLED is 1 in every cycle in
which the last entry waits for result credits. A write, the spacing of last
entries or a missing set may hold the same entry in that cycle, and STALLED
is 1 all the same. Those terms are left out because the entry waits for the
credits whatever they do, and because each cost more spare cells in release
1.3.1. ``credit_ok`` is the collector's register that is 1 exactly while
LANES or more beats are free. The buffer's fill count cannot serve, because
the buffer never fills. ``active`` is needed because ``issue_last`` keeps
its value when a run ends, and STALLED would otherwise read 1 after the
last pass of a run while its beats wait. STALLED reaches the ``axi_clk``
read register of STATUS on the same single-cycle path as BUSY.

Every run of the testbench follows STALLED from the ports. It counts the
free beats from the passes whose last entry has issued and the beats
transferred, and it places the sequencer from the local writes, the pushes
kept, the credit pulse of each pass that pops its set, and the runs
started. Passes that share a set give no pulse, so the testbench steps
through them by the issue rules. Every STATUS read is judged on the cycle
that it sampled. A read is left open only where the ports cannot place
the sequencer: in the first pass of a run started from idle, while a start
is on its way to the core, in the first four ``core_clk`` edges of a core
reset, after an AXI reset until the macro is idle, and in a pass that
shares its set when the last pulse lies more than 248 cycles back.

The ``stalled`` run (``+test=stalled +seed=12``) holds ``res_ready`` at 1
for passes of 6, 16 and 40 entries, where STALLED must never rise, and for
passes of 1 to 5 entries, which wait for the spacing and the credits
together. It then holds the sink low and releases it, stalls the sink in
bursts against passes of 1 to 5 entries, starves the queue of sets with
the sink held and then ready, writes in every cycle of a stall, lets a run
end with its beats held, and stalls a pass of 40 entries before its last
entry. It is one of the bench's twelve runs, which sign-off runs on the RTL
and the netlists of both products. The testbench was seen to fail on
release 1.3's RTL, where STALLED never rises and REV reads 0, at release
1.3.1's commit (``0a5254e``).

The 1.25 GHz grade
------------------

The macro is also built as a faster grade, closed with ``core_clk`` at
800 ps (1.25 GHz) and ``axi_clk`` at 1,600 ps. The grade has revision 2's
function, outlines, pin positions and spare cells, so you can place either
grade in the same floorplan and row and run the same software on it. The
grade is signed off as ``vsma_tile_1250`` and ``vsma_1250``, with the
modules, clocks, modes and port names of the 1.125 GHz product's levels.
Its functional constraints differ from the product's only in the two clock
periods, and its shift and capture modes keep the 4 ns scan period. Uncertainty, OCV, the timing corners, the
595 ps insertion limit, the 100 ps skew limit (80 ps as the project's own
target), and the limits on IR drop, SLVT and area are those of the
1.125 GHz product.

The grade is built from a plain copy of the sources in
``build/grade/src``, with a design description of its own at the grade's
clocks (``make grade-sources``), so it has the same RTL and testbench as
the 1.125 GHz product. Its tile must give the GDS digest of release 1.5's
grade tile (``make grade-tile-check``), as the product's tile must give
that of release 1.5's tile. A change to the tile's RTL that changes its
layout therefore fails the tile check of both products. Releases 1.3.1 to
1.5 rebuild only at their own commits (release 1.5 at ``79d2422``).

The figures in this section are derived from the released derivations,
recomputed at 800 and 1,600 ps. The grade's measured results are in the
README and the run records.

Port budgets
~~~~~~~~~~~~

Each interface keeps its share of its clock's period, so every budget
scales with the clock. Delays count from the mean clock arrival at the port
registers, and every minimum delay stays at zero, so that each copy pads
its own side of an abutment.

.. list-table::
   :header-rows: 1
   :widths: 30 26 22 22

   * - Ports
     - Share, each way
     - 1.125 GHz (ps)
     - 1.25 GHz (ps)
   * - ``ld_in_*``, ``ld_out_*``
     - 50% of ``core_clk``
     - 444.5
     - 400
   * - ``res_*``, ``chs_credit``
     - 45% of ``core_clk``
     - 400
     - 360
   * - ``s_axi_*``
     - 40% of ``axi_clk``
     - 711.2
     - 640
   * - ``macro_id``
     - 25% of ``core_clk``
     - 222
     - 200
   * - ``scan_in`` in func
     - 50% of ``core_clk``
     - 444.5
     - 400
   * - ``scan_out`` in func (hold only)
     - 25% of ``core_clk``
     - 222
     - 200
   * - ``core_rst_n``, ``axi_rst_n`` (maximum delay from the pin)
     - 50% of ``core_clk``
     - 444.5
     - 400
   * - Every port in shift and capture
     - its share of 4 ns
     - 1,000 to 2,000
     - 1,000 to 2,000

The tile's budgets are split as in the released constraints. Every tile
input comes from a column register of the band and every output goes to a
collector register, each on a path of one cycle cut at the tile pin. The
top's side holds a clock to output, up to about 60 um of band wire and, for
weights and controls, the fanout to both tiles of a column, while the
tile's side is a short wire from its band-facing edge to a register. The
top therefore keeps 60% of the period and the tile 40%, both before
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Tile ports
     - Split
     - 1.125 GHz, top and tile (ps)
     - 1.25 GHz, top and tile (ps)
   * - ``in_*``, ``rst_n``, ``scan_in*``
     - 60% and 40%
     - 533.4 and 355.6
     - 480 and 320
   * - ``out_*``
     - 60% and 40%
     - 533.4 and 355.6
     - 480 and 320
   * - ``scan_out*``, from the lockup latch's falling edge
     - 25% and 25%
     - 222 and 222
     - 200 and 200

After the 27 ps of setup uncertainty the tile keeps 293 ps for its side of
a band path, against 329 ps. The minimum input delay of the tile stays at
-1 ps, the band's earliest clock to QN at FF (24 ps, ``SDFHx4`` in SLVT)
less the 25 ps by which a tile register may clock after it, and it does
not depend on the period.

Load bus and weight broadcast
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The load bus still crosses the full width of the macro in one period
between its two stages. The first stage sits at the band's west end and the
second at its east end, about 197 um apart, and the path between them has
800 ps less 27 ps of uncertainty, 773 ps, against 862 ps. Each port keeps
half the period outside, 400 ps, so the wire between a pin and its port
register and the register's own timing share the remaining 373 ps, against
417.5 ps.

The weight broadcast keeps its two stages. From E1 to E2 the read registers
beside the weight macros at the centre of the band reach the column
registers of the farthest tile column, about 100 um away (see Floorplan), in
773 ps. From E2 to E3 each column register drives the two tiles of its
column within the top's 480 ps of the tile split.

In the release 1.3.1 run (layouts tile-12 and eco-01) every path of the top
had at least +122.9 ps of setup at SS. A register path that keeps its delay
at 800 ps therefore keeps at least +33.9 ps, and a port path loses less
than the 89 ps, because its outside share shrinks with the period (44.5 ps
for the load bus). Paths through the SRAMs rest on their typical-only
model, so this bound is an estimate.

SRAM clock lead
~~~~~~~~~~~~~~~

The SRAM clock lead is set by the SRAMs' input hold, which does not depend
on the period, so the grade keeps it. Each SRAM's clock pin leads the mean
arrival of its registers by 60 ps at SS (``SRAM_CLOCK_LEAD`` in
``flow/vsma/config.mk``) and clocks no more than 62 ps ahead of the band's
target (``SRAM_CLOCK_FLOOR``). The lead covers most of the SRAMs' input
hold of 50 ps (55 ps with the derate), checked at FF, and the 8 ps hold
uncertainty.

The lead is paid by the paths into the SRAMs. Their registers beside each
macro (E-1) launch on the band's clock and the SRAM captures 60 ps earlier,
so the address, enables and write data have 800 - 60 - 27 = 713 ps at
800 ps, against 802 ps. These paths are short and can give up the lead.
The read paths out of the SRAMs do not pay for the lead, because the
SRAM launches its read data early by the same amount. From E0 to E1 a read
path has the period less the uncertainty and the SRAM's clock to data,
218 ps or 240 ps with the 10% derate, which leaves 533 ps for the wire and
the read register at 800 ps against 622 ps, and the lead adds to that at
SS. On the hold side of the read registers the lead is small beside the
clock to data. All of these figures rest on the SRAMs' typical-only model
and are estimates.

Tile registers and skew
~~~~~~~~~~~~~~~~~~~~~~~

The tile's registers stay within 25 ps of the band registers that launch
into them, at SS and at FF. The bound comes from hold at FF (see Clock
structure), where a column register to tile input path tolerates 28 ps of
late tile clock: a clock to output of 28 ps and a buffer of 12 ps, less the
tile register's hold of 4 ps and the hold uncertainty of 8 ps. None of
these depends on the period, so the bound stays at 25 ps. On the setup side
at SS, a tile register that clocks 25 ps before its band register takes
that from the top's share of the path, 5.2% of its 480 ps against 4.7% of
533.4 ps. Release 1.3.1 measured -11.8 to +19.6 ps at SS and -12.4 to
+18.6 ps at FF (flat timing of the release 1.3.1 run).

The skew of ``core_clk`` over both levels is set by the SRAM pins at its
early end and by the tiles' or the band's latest registers at its late
end. The lead and its 62 ps bound stay as they are, and release 1.3.1
measured 74.9 ps at SS (clock check of its release run). About 75 ps is
9.4% of 800 ps, against 8.4% of 889 ps. Most of it is the deliberate lead
of the SRAM pins, which costs setup only on the paths into the SRAMs, 7.5%
of the period against 6.7%.

Cells and area
~~~~~~~~~~~~~~

Sign-off gives release 1.3.1's tile +37.7 ps of setup at SS (run tile-12),
so at 800 ps every tile path with less than 89 ps of slack fails. Timed at
800 ps, release 1.3's routed tile fails 129 endpoints in five classes: the
lanes' scale multiply, the products and first adder levels, the
requantizer's multiply, and the clear and swap of the accumulate (run
grade-01). The grade's tile is synthesized at its own clock, which sizes
those cones and puts SLVT on them with the same structures and registers,
and it places with no failing path (grade-01). Sizing and SLVT are the
layout's own fixes, so the grade changes no RTL. They stay within two
limits:

* SLVT on at most 25% of the cells, counted at each level. Release 1.3.1
  has 6.3% in the tile and 4.4% at the top (own check ``slvt_share``).
* The tile within 61 to 64% utilization in its released outline,
  43.200 x 63.720 um (2,752.7 um2). Release 1.3's tile, which release
  1.3.1 keeps, holds 1,736.6 um2 of cells with its spares, 63.09%. The 64%
  bound is 1,761.7 um2, which leaves about 25 um2.

An SLVT swap keeps the cell's footprint, so it leaves the utilization as
it is and is preferred to added cells. About 25 um2 is roughly 80 flops,
while a 12 by 8 scale multiply split over two register stages would add
about 195 flops a tile (about 60 um2) and take the tile to about 65.3%. A
swap adds leakage, which counts in the power target below.

If a later change needs more margin on the scale multiply, its launching
register clocks about 28 ps after its capturing one through the E5 stage's
clock gate, and balancing the lanes' gated branches gives that back first.

Power and IR drop
~~~~~~~~~~~~~~~~~

The grade keeps the energy per cycle of the 1.125 GHz product. Its own
target at the TT workload is therefore the released 125 mW scaled by the
clock, 125 x 1.25 / 1.125 = 138.9 mW, given as at most 139 mW. Release
1.3.1 measured 121.06 mW on the same workload (its release run), which at
the same energy per cycle would be about 134.5 mW. That figure ignores the
added leakage and rests on the SRAMs' typical-only model, so it is an
estimate.

For the IR analysis the SRAMs' power is scaled by the clock in the same
way. The requirements give 3.0 mW for a 256x128 and 0.8 mW for a 256x32 at
1.125 GHz. At 1.25 GHz that is 3.33 mW, which the grade's limits round up
to 3.34 mW, and 0.89 mW, or 25.2 mW for the nine against 22.6 mW. The
scaled figures draw more current through the same grid against the same
limits (1% in the tile, 2% at the top, 3% together), so they are stricter
than the requirements' figures and ease no limit. Release 1.3.1's top drop
of 1.61% would rise to about 1.8% if every current scaled with the clock,
an estimate within the top's 2%.

Pipeline and ports
~~~~~~~~~~~~~~~~~~

The grade adds no pipeline stage and keeps release 1.3.1's cycle timing at
every port. The edges are those given in Pipeline, channel ``l`` of a pass leaves
the tile 7 + ``l`` edges after the edge that samples the pass's last
entry, and the load bus, the result stream and the control port keep their
cycle counts. The result FIFO sets this. Its depth is 8 + TILE_LATENCY +
LANES - 1 = 8 + 8 + 6 - 1 = 21 beats (R + LANES - 1, see Sizes and
margins), exactly what full rate needs. TILE_LATENCY is the collector's
count of 8 cycles from the cycle in which an entry is presented at the
tile's inputs to its first result. The tile bench's latency of 7 counts
from the edge that samples the entry there, one cycle later. One more tile cycle would need 22
beats. With 21, the workload's passes of LANES entries would fall to
about 729 MACs per cycle against 768, and with 22, the testbench's
STALLED model (21 beats) and the tile bench (a latency of 7) would fail.

Where a tile stage does not close in the layout, its RTL may restructure
the arithmetic between the same registers (a faster multiplier or adder
tree), or move logic between the existing stages. The accumulate with its
clear and the swap into the hold register stays in one cycle at E7.

Outline and hand-off
~~~~~~~~~~~~~~~~~~~~

The grade keeps the 1.125 GHz product's outlines (the tile at
43.200 x 63.720 um, the macro at 196.992 x 236.520 um), pin offsets and
layers, keep-outs, edge strips, M8 and M9 straps, spare clusters, revision
ties and scan chains. The macro LEF of each product must therefore have
the outline and pins of release 1.5's, which both products share (own
check ``lef_compare`` against ``releases/release_1_5_lef.txt``), and you
can take either grade in the same floorplan and row. The grade has a
hand-off of its own, with Liberty models at SS, TT and FF within 10 ps of
its own sign-off timing, and its netlist, parasitics and constraints by
mode. Four copies in a row are checked at its clock.

The released floorplan sizes the tile from its synthesized area and lets
the pin placer order each pin group by the netlist. The grade's netlist
differs, so its tile takes release 1.3's outline as a setting and each
pin's layer and box from a table written from release 1.3's tile floorplan
(run grade-02). Its tile LEF is then the same file as release 1.3's.
