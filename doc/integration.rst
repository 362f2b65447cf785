Smolyan-VSMA integration
========================

Smolyan-VSMA is one hard macro that you place four times in a row. The load
bus passes through the copies from west to east by abutment, and each copy
has its own result stream, control port, clocks, resets and scan chains. A
row performs 3,072 MACs per cycle.

Placing the row
---------------

Place the four copies in R0, side by side, with each copy's east edge on the
next copy's west edge and no channel between them. Do not mirror a copy,
because the ``ld_out_*`` pins on the east edge must meet the ``ld_in_*``
pins of the next copy, which sit at the same offsets and on the same layers.
The M8 straps are at the same offsets in each copy, so they line up across
the row, and the power pins are on M9. The outline is 236.736 x 284.040 um
per copy.

Load bus
--------

Drive the west pins of the westmost copy from the chip's loader. Each copy
passes every beat to its east pins two ``core_clk`` cycles later, so the
copy at position ``n`` from the west (counting from 0) sees a beat
``2n`` cycles after the first copy. The east pins of the last copy can be
left open. There is no back-pressure.

Abutted pins connect directly, with no wire or buffer between them. The
budgets give each side half the period and a minimum delay of zero, so each
copy meets hold on its own side of an abutment.

A beat writes the copy whose ``macro_id`` equals ``ld_in_id``. ID 15 writes
all copies. A buffer write costs that copy one compute cycle. The
channel-scale queue has no flow control toward the loader, so you must pace
channel-scale pushes and check ``STATUS.DROPS`` (see the specification,
Channel scales).

Straps
------

Tie ``macro_id`` of each copy to a distinct value from 0 to 14, for example
0 to 3 from west to east. Never tie it to 15, which is the broadcast ID. The
strap is static and must not change while the copy runs.

Result stream
-------------

Each copy drives its own 64-bit valid/ready stream on its north edge. A sink
that holds ``res_ready`` low stalls that copy once its result FIFO is full,
and no beat is lost. ``res_last`` marks the last beat of each pass, so after
a core reset of a copy its sink can realign on the next ``res_last``.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - ``ld_in_*``
     - west
     - ``core_clk``
     - 0 to 444.5 ps (50%)
     -
   * - ``ld_out_*``
     - east
     - ``core_clk``
     -
     - 0 to 444.5 ps (50%)
   * - ``res_*``
     - north
     - ``core_clk``
     - 0 to 400 ps (45%)
     - 0 to 400 ps (45%)
   * - ``s_axi_*``
     - south
     - ``axi_clk``
     - 0 to 711.2 ps (40%)
     - 0 to 711.2 ps (40%)

Delays are measured from the mean clock arrival at the port registers. Each
port is timed with a ``BUFx4_ASAP7_75t_L`` driver and a 10 fF load.

Clocks and resets
-----------------

Drive ``core_clk`` (889 ps) and ``axi_clk`` (1,778 ps) from one source, with
each rising edge of ``axi_clk`` aligned at the pins to every second rising
edge of ``core_clk``. Both enter on the south edge. Insertion is at most
595 ps from each clock pin and skew at most 100 ps per domain. The Liberty
models give each copy's clock latency, and you balance the row against it.

``core_rst_n`` and ``axi_rst_n`` are active low and may assert at any time.
Hold ``core_rst_n`` low for at least 16 ``core_clk`` cycles and ``axi_rst_n``
for at least 8 ``axi_clk`` cycles, with both clocks running. At power-up,
count from the start of the clocks. The core figure covers a row of four
copies, whose load-bus stages have no reset and fill only after the clocks
start. You can reset either domain of a copy alone, and a core reset of one
copy does not interrupt the load bus to the copies east of it.

Scan
----

Each copy has 16 chains, from ``scan_in[k]`` to ``scan_out[k]``, of equal
length within 10%. To shift, set ``scan_mode`` and ``scan_en`` to 1 and clock
``core_clk`` at up to 250 MHz. ``axi_clk`` may be stopped at either level.
Hold ``scan_mode`` at 1 through shift and capture, and change it only while
both clocks are low. Tie both pins to 0 in functional mode.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - LEF abstract
     - Outline, pins and routing blockages for placing the row
   * - Liberty at SS, TT and FF
     - Port timing and clock latency, within 10 ps of the macro's sign-off
       timing at each corner
   * - Gate-level netlist
     - Simulation and equivalence checks at chip level
   * - SPEF
     - Parasitics of the macro's own nets
   * - SDC
     - The macro's constraints for the func and shift modes
   * - GDS
     - Layout for the chip's merge

The Makefile builds all of these from a clean checkout. The SRAMs have a
typical-only Liberty view and no layout in the kit, so the GDS does not
contain the SRAM layout, and timing through the SRAMs is an estimate.
