power-01: power by part and by unit at the TT workload
======================================================

The macro draws 129.0 mW on the bench's workload at TT. Of that, 51.4 mW is
in the eight tiles, 51.5 mW in the nine SRAMs, 3.7 mW in the top's clock
tree and 22.3 mW in the top's logic. Inside a tile the lanes' multipliers
and adder trees take a third of its 6.43 mW, followed by the input
registers, the clock tree and the scale multiply. The largest saving in view is at the SRAM clock pins,
which the SRAM models charge on every cycle whether or not the SRAM is
enabled.

The run is release 1.1's layout rebuilt from commit ``7864068`` (the same
design as ``e68b0ff``) with ``make signoff-build``. Sign-off's power check
then ran alone on each level (``signoff run signoff/vsma_tile.toml --only
power`` and the same for ``signoff/vsma.toml``), and ``make power-parts``
added up its per-instance tables (``power/instances.tsv``). The rebuilt
layouts give the release's figures, 6.428 mW for the tile and 129.0 mW for
the macro. The SRAM figures rest on the typical-only SRAM models and the
stated per-SRAM power, so they are estimates.

You can repeat the count on any build with ``make power-parts``.
``POWER_TILE`` and ``POWER_TOP`` name the two sign-off output folders, and
the defaults are those that ``make signoff`` writes.

How the power is counted
------------------------

Sign-off's table has one row for each instance of a level, and the rows of
each level must add up to that level's ``power_mw`` within 0.1%. The
macro's rows hold the SRAMs' Liberty power, and sign-off adds the 3.0 and
0.8 mW that the specification states for each SRAM to its figure but not to
the rows. The tiles' rows are zero, and this run's macro figure (77.58 mW)
holds no tile power, so each tile counts as the sum of the tile's own
table. The script fails on a row that it cannot read, on an
instance that is in the table but not in the netlist (fill, decap and tap
cells excepted), and on a register or output that belongs to no unit.

The clock tree of either level is traced through the netlist from the clock
ports. It takes every buffer, inverter and mux that the clock passes, and
every clock gate, and stops at registers, latches and macros. Release 1.1
counted the top's clock tree by cell names. On the same table the names
find 941 cells and 3.60 mW, the trace finds 972 cells and 3.74 mW, and the
top's logic falls from 22.47 to 22.34 mW.

In the tile each register belongs to a unit by the name that synthesis
gives it (``g_lane[*].u_lane.acc`` belongs to the accumulators, for
example). Each combinational cell is walked forward to the register pins
and tile outputs that it reaches, which is the same as walking the cone back
from every register's D pin. A cell that reaches one unit belongs to it.
A cell whose cones are shared is split over the units in proportion to the
endpoints that it reaches in each. Logic that ends on a clock gate's enable
counts with the clock gates. Logic that ends on a flop's SI pin counts with
the scan chains, and logic that ends on SE with the scan enable. Leakage of
every cell is one row of its own.

Power by part
-------------

.. list-table::
   :header-rows: 1

   * - Part
     - Instances
     - Power (mW)
   * - Tiles, 8 x 6.428 mW
     - 8
     - 51.42
   * - SRAMs, Liberty 28.90 mW and stated 22.60 mW
     - 9
     - 51.50
   * - The top's clock tree and clock gates
     - 972
     - 3.74
   * - The top's logic and registers
     - 26,794
     - 22.34
   * - Fill, decap and taps
     - 39,715
     - 0.00
   * - Macro
     -
     - 129.01

Power of the tile by unit
-------------------------

Registers are the flops, latches and clock gates of a unit, and logic its
combinational cells. The columns give dynamic power.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Registers (mW)
     - Logic (mW)
     - Total (mW)
     - Share
   * - Lanes' multipliers and adder trees (``group_sums_e4``, ``dot_e5``)
     - 4,517
     - 0.575
     - 1.639
     - 2.214
     - 34.4%
   * - Scale multiply (``*_scale_e4``, ``scale_product_e5``, ``scaled_e6``)
     - 1,741
     - 0.391
     - 0.459
     - 0.850
     - 13.2%
   * - Accumulators (``acc``, ``hold``)
     - 1,238
     - 0.313
     - 0.249
     - 0.562
     - 8.7%
   * - Requantizer, drain registers and outputs
     - 1,557
     - 0.166
     - 0.428
     - 0.595
     - 9.3%
   * - Input registers (``*_e3``)
     - 1,675
     - 1.022
     - 0.189
     - 1.210
     - 18.8%
   * - Stage flags (``valid``, ``first``, ``last`` at E4 to E6)
     - 18
     - 0.017
     - 0.001
     - 0.019
     - 0.3%
   * - Clock gates and their enables
     - 44
     - 0.054
     - 0.003
     - 0.057
     - 0.9%
   * - Clock tree
     - 165
     -
     - 0.863
     - 0.863
     - 13.4%
   * - Scan chains (lockup latches and the SI paths)
     - 314
     - 0.001
     - 0.044
     - 0.045
     - 0.7%
   * - Scan enable
     - 35
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
   * - Leakage, every cell
     -
     -
     -
     - 0.013
     - 0.2%
   * - Tile
     - 22,388
     -
     -
     - 6.428
     -

Forty-six logic cells (0.037 mW) feed more than one unit, and 0.026 mW of
that is counted with the multipliers and adder trees. One inverter left by
repair (``rebuffer625``) drives nothing, and it is counted with the cell
that drives it.

The SRAMs
---------

Each SRAM model charges 1.345 pJ on each clock edge, 2.690 pJ a cycle, on
its ``clk`` pin. The table has no condition on ``ce_in``, so the charge is
the same whether or not the SRAM is enabled. At 1.125 GHz this is 3.03 mW
for each SRAM, 27.23 mW for all nine. That is 94.2% of the SRAMs' Liberty
power and 52.9% of their 51.50 mW once the stated power is added.

The workload ran 3,106.8 ns, or 3,494 cycles. The enable shares below are
the time that each ``ce_in`` pin was high in sign-off's activity
(``activity/activity.tcl`` of the macro's run). Gating an SRAM's clock by
its enable would save the clock-pin power of the cycles in which it is not
enabled, less the gate's own power. The gate is costed at the tile's
least-used clock gate (``u_gate_channel_scales.u_icg``, 0.0007 mW).

.. list-table::
   :header-rows: 1

   * - SRAMs
     - Liberty power (mW each)
     - Clock pin (mW each)
     - Enabled
     - Cycles enabled
     - Saved by gating (mW each)
   * - ``u_act_mem_0`` to ``u_act_mem_3``, 256x128
     - 3.217 to 3.285
     - 3.026
     - 68.7%
     - 2,400
     - 0.947
   * - ``u_act_scale_mem``, 256x32
     - 3.176
     - 3.026
     - 68.7%
     - 2,400
     - 0.947
   * - ``u_wgt_mem_0`` to ``u_wgt_mem_2``, 256x128
     - 3.175 to 3.186
     - 3.026
     - 73.3%
     - 2,560
     - 0.809
   * - ``u_wgt_scale_mem``, 256x32
     - 3.162
     - 3.026
     - 73.3%
     - 2,560
     - 0.809
   * - All nine
     - 28.90
     - 27.23
     -
     -
     - 7.97

The stated 3.0 and 0.8 mW are added to each SRAM on top of its model's own
power, so 22.60 mW of the 51.50 mW does not follow the activity at all.

Candidates
----------

The figures show these places where power is spent without need. None is
built or measured after a change. The RTL changes that they need are
proposals only.

1. **SRAM clocks that run while the SRAM is disabled, 7.97 mW.** Every SRAM
   clock pin takes ``core_clk`` directly, and the enable is registered a
   cycle ahead (``request_enable``), so a clock gate in each SRAM wrapper
   could take it as its enable. The saving is 6.2% of the macro. Note that
   it is a saving in the SRAM model, and an SRAM that stops its own clock
   when ``ce_in`` is low would save less. The SRAM clock pins lead their
   registers by 60 ps by design, so a gate in their path means the band's
   clock balancing must be done again. ::

     power_parts:   u_act_buffer.u_act_mem_0.u_macro       fakeram_256x128     3.285    3.000    3.026     68.7%     2400    0.947
     power_parts:   u_wgt_buffer.u_wgt_mem_0.u_macro       fakeram_256x128     3.186    3.000    3.026     73.3%     2560    0.809
     power_parts:   gating each SRAM clock by its enable saves 7.97 mW, counting 0.0007 mW for each gate (u_gate_channel_scales.u_icg in the tile)

2. **Load-bus registers that load on every cycle, at most 0.65 mW.** The
   two pass-through stages of the load bus (``west_data`` and
   ``ld_out_data``, 512 flops) are clocked by ``core_clk`` on every cycle
   and draw 1.48 mW, but ``ld_in_valid`` was high for 55.7% of the
   workload. Gating both stages by the valid bit of their own stage would
   save up to 44% of that. The bench drives junk data in idle cycles, so
   half of the bits change on every load, and a chip whose idle data is
   quiet would save less. The east pins would then hold their last data in
   idle cycles, which the interface document must allow first. ::

     power_parts:   u_load_port.ld_out_data[]                               256    0.7472   1.000   49.9%
     power_parts:   u_load_port.west_data[]                                 256    0.7308   1.000   49.9%

3. **Control registers that load on every cycle and seldom change, at most
   0.19 mW.** The sequencer's ``group_left`` loads on every cycle and never
   changed in the workload, and the collector's read and write selects
   change on 6.3% of their loads. The buffers' ``request_address``
   registers are ungated too. The figure is their whole power, and a gate
   saves only the clock-pin share of the idle loads. ::

     power_parts:   u_act_buffer.request_address[]                           32    0.0554   1.000   18.5%
     power_parts:   u_wgt_buffer.request_address[]                           24    0.0429   1.000   22.8%
     power_parts:   u_collector.read_select[]                                21    0.0354   1.000    6.3%
     power_parts:   u_collector.write_select[]                               21    0.0319   1.000    6.3%
     power_parts:   u_sequencer.group_left[]                                 16    0.0225   1.000    0.0%

4. **Buffers on the scan chains, 0.36 mW in the eight tiles.** The cells
   between one flop's output and the next flop's SI pin are mostly hold
   buffers that repair added. They switch with the functional data on every
   load, though the chains are idle in functional mode. A chain order that
   follows the clock tree's leaves could need fewer of them. The top's scan
   buffers are part of its 22.34 mW of logic and are not split out
   here. ::

     power_parts:   scan chains                        314     0.001     0.044     0.045    0.7

5. **Glitches in the adder trees, not measured.** The multipliers and
   adder trees take 2.214 mW in each tile, 17.7 mW in the eight. Sign-off
   takes its activity from a run without cell delays, so this figure holds
   no glitches, and a register boundary inside the trees cannot be judged
   from it. A simulation with the layout's delays would be needed. ::

     PASS  power        3 of 3 items passed, 296 s
             note: activity comes from a run without cell delays, so glitch power is left out
     power_parts:   multipliers and adder trees       4517     0.575     1.639     2.214   34.4

The tiles' clock gates leave little to close. The lane and input gates
open on 65.9% of cycles, which is the share of valid entries, and the
``hold`` and drain-scale gates on 11.0%. The flops behind them change
about half of their bits on each load, and the accumulators 28.7%. The tile's ungated flags and ``drain_select`` draw 0.047 mW a tile.

What was not run
----------------

Only the power check of sign-off ran on the rebuilt layouts, so the other
checks of release 1.1 were not repeated. The macro's power check ran
without the tile's whole run, so sign-off's own figure for the macro is
77.58 mW without the tiles, and the script adds the tiles from the tile's
table. No candidate was built, and each saving is derived from the release
layout's figures, not measured after a change.
