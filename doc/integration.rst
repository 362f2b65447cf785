Smolyan-VSMA integration
========================

Smolyan-VSMA is one hard macro that you place four times in a row. The load
bus passes through the copies from west to east by abutment, and each copy
has its own result stream, channel-scale credit, control port, clocks,
resets and scan chains. A row performs 3,072 MACs per cycle.

Hand-off views
--------------

``make handoff RUN=NAME`` gathers the views of a signed-off layout into
``build/handoff``, and ``make signoff`` builds them with the sign-off run.
``MANIFEST.txt`` there names each file with its corner and its sha256
checksum, and gives the commit, the run and the time that the files carry.
Two hand-offs of one layout at one commit give the same checksum for every
file. To check a delivery against an earlier one of the same layout, run
``make handoff-compare HANDOFF_REFERENCE=FOLDER``, which fails on any file
that is missing from either manifest or has another checksum.

The time fields hold fixed values, so that a checksum depends only on the
layout and the commit:

- In ``vsma.gds`` every time field of the library and cell headers is zero.
  The file is the one that sign-off checked, byte for byte.
- In each SPEF file the ``*DATE`` line holds a fixed time in UTC, which
  the manifest's ``time`` line gives. The macro's files of both products
  carry the time of revision 2's first commit, ``0650a88``
  (2026-12-27T10:31:23Z). The tile's files keep the time of the release
  whose tile they describe: release 1.3.1's (2026-12-26T18:30:02Z) for the
  1.125 GHz product and release 1.4's (2026-12-26T23:50:50Z) for the
  grade. Sign-off's extractor writes the time of extraction there, so the
  hand-off writes its copy with that one line replaced and the rest of the
  file unchanged. ``make handoff`` run on its own gives both levels the
  commit's time unless you set ``HANDOFF_TIME`` and
  ``HANDOFF_TILE_TIME``.
- The netlist, LEF, Liberty and SDC files hold no time and no path of the
  build.

.. list-table::
   :header-rows: 1

   * - File
     - Corner
     - Use
   * - ``vsma.gds``
     -
     - Layout for the chip's merge, with the tiles' layout inside. The SRAMs
       are empty cells, since the kit has no SRAM layout.
   * - ``vsma.lef``
     -
     - Outline, pins and obstructions for placing the row
   * - ``vsma_SS.lib``, ``vsma_TT.lib``, ``vsma_FF.lib``
     - SS, TT, FF
     - Port timing and clock latency of the macro
   * - ``vsma.v``
     -
     - Gate-level netlist of the macro and its tile
   * - ``vsma_SS.spef``, ``vsma_TT.spef``, ``vsma_FF.spef``, and the same
       for ``vsma_tile``
     - SS, TT, FF
     - Parasitics of the macro's and the tile's own nets. Sign-off extracts
       with one set of RC rules for every corner, so the three files of a
       level hold the same values.
   * - ``vsma_func.sdc``, ``vsma_shift.sdc``, ``vsma_capture.sdc``
     -
     - The macro's constraints in each mode, with numbers alone and the
       macro's own ports and clocks. Port delays count from the clock's
       edge at the pin.

The Liberty models agree with the macro's own timing at SS, TT and FF, and
`Release figures`_ gives the worst difference. Each output pin's
capacitance in the model is the macro's own wire to the pin, and your timing
tool adds it to the load that you put on the port. Timing through the SRAMs
rests on their typical-only view, derated for the slow and fast corners, so
it is an estimate.

Release figures
---------------

.. include:: integration_figures.rst

Placing the row
---------------

Place the four copies in R0, side by side, with each copy's east edge on the
next copy's west edge and no channel between them. Do not mirror a copy,
because the ``ld_out_*`` pins on the east edge must meet the ``ld_in_*``
pins of the next copy, which sit at the same offsets on M4. The outline of a
copy and of the row is given in `Release figures`_.

A strip of 1.0 um along the west and east edges of each copy holds no cell
and no wire other than the load-bus pins and the M8 straps, and the abstract
has no obstruction there. Abutted copies therefore meet only at the
load-bus pins, which connect directly, and at the M8 straps, which continue
across the edge at the same offsets. The M9 straps are spaced evenly over
the width, so their pitch runs on unchanged across the row.

The tile rows reach the north and south edges, and the tiles' grid metal
runs a little beyond them: the edge rails by 9 nm on M1 and M2, and the
via stacks under the tiles' M5 straps by 17 nm on M3, 12 nm on M4 and
23 nm on M5, every 5.4 um along each tile. The cells of the edge rows
reach up to 22 nm beyond on their base layers, as at any row's edge.
``vsma.lef`` shows these metal and cut shapes as obstructions beyond the
outline, on M1 to M5 and V1 to V4, so your router keeps each layer's least
spacing from them. The cells' base layers are not in the abstract: keep
the chip's cells out of the edge rows' reach with a placement halo, as at
any block's edge. Inside the macro, the top's router sees the shapes
through the tile's abstract, own check ``metal_spacing_vsma`` measures
every gap of ``vsma.gds``, and own check ``abstract_outside_vsma`` finds
every metal and cut shape of ``vsma.gds`` beyond the outline under an
obstruction of ``vsma.lef`` on its layer.

Power
-----

The supply pins are the M9 straps, VDD and VSS in pairs at an even pitch.
Feed them from the chip's grid above. Sign-off allows 1% of static IR drop
inside the tile and 2% from the macro's pins to the tiles and the band, 3%
together, and measures the drop on the workload at TT with the pins as the
source. The chip's own drop down to the M9 pins comes on top of that. The
measured drops and the macro's power on the same workload are given in
`Release figures`_.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each of the nine SRAMs is clocked through its own integrated clock gate,
which sits in the SRAM's wrapper (``vsma_sram_256x128``,
``vsma_sram_256x32``). The gate is opened by the SRAM's enable, so the
SRAM's clock pin sees an edge only in the cycles in which it reads or
writes. The SRAM models draw power at the clock pin on every edge, enabled
or not, and the gates took the SRAMs from 51.5 to 43.6 mW on the workload at
TT when they were added in release 1.2 (run power-02 on layout top-32,
against power-01 on release 1.1's layout). The function and the latency at
the ports did not change.

The gates' test enable is ``scan_en``, so all nine are open in shift and
each SRAM takes every shift edge. The SRAMs' enables and write enables come
from scan flops, so a shift writes an SRAM in every cycle in which both
hold 1, and its contents are lost. Load the buffers again after a scan
test.

Load bus and loader rule
------------------------

Drive the west pins of the westmost copy from the chip's loader. Each copy
passes every beat to its east pins two ``core_clk`` cycles later, so the
copy at position ``n`` from the west (counting from 0) sees a beat ``2n``
cycles after the first copy. The east pins of the last copy can be left
open. There is no back-pressure. The budgets give each side of an abutment
half the period and a minimum delay of zero, so each copy meets hold on its
own side.

A beat acts on the copy whose ``macro_id`` equals ``ld_in_id``, and ID 15
acts on all copies. A buffer write costs that copy one compute cycle.

Channel-scale sets are pushed over the load bus, and each copy returns one
pulse on ``chs_credit`` for each entry that its four-entry queue frees. Keep
one credit count for each copy in the loader, and follow the loader rule in
the interface document (Channel scales):

* set a copy's count to 4 when its core reset ends;
* take one from it for each push to the copy, and from every count for a
  broadcast;
* add one for each cycle in which its ``chs_credit`` is 1;
* push only while the count is above zero, and push nothing to a copy
  while its ``core_rst_n`` is low.

A loader that keeps to the rule never loses a set, whatever the sinks do.
You may retime ``chs_credit`` by any number of registers, cleared by that
copy's core reset. For full rate at the shortest passes, the round trip from
a pop to the next set in that copy's queue must stay within 24 cycles: for
the fourth copy the macro takes 10 of them (1 for the credit register, 6 on
the load bus and 3 in its load port), which leaves 14 for your registers
and the loader. Broadcast sets only to copies that run the same passes with
ready sinks.

Straps
------

Tie ``macro_id`` of each copy to a distinct value from 0 to 14, for example
0 to 3 from west to east. Never tie it to 15, which is the broadcast ID. The
strap is static and must not change while the copy runs.

Result stream
-------------

Each copy drives its own 64-bit valid/ready stream on its north edge. A sink
that holds ``res_ready`` low stalls that copy once its result buffer is
full, and no beat is lost. ``res_last`` marks the last beat of each pass, so
after a core reset of a copy its sink can realign on the next ``res_last``.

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
   * - ``chs_credit``
     - north
     - ``core_clk``
     -
     - 0 to 400 ps (45%)
   * - ``s_axi_*``
     - south
     - ``axi_clk``
     - 0 to 711.2 ps (40%)
     - 0 to 711.2 ps (40%)
   * - ``macro_id``
     - south
     - ``core_clk``
     - 0 to 222 ps (25%)
     -
   * - ``scan_in``, ``scan_out``
     - south
     - ``core_clk``
     - 0 to 2,000 ps (50% of the 4 ns scan period)
     - 0 to 1,000 ps (25%)

Delays are measured from the mean clock arrival at the port registers. Each
port is timed with a ``BUFx4_ASAP7_75t_L`` driver and a 10 fF load. Shift
and capture keep each interface's share of the 4 ns scan period.

Four abutted copies of the Liberty models, with their load buses chained
and every copy's clock pin on one balanced clock, meet setup at SS and hold
at FF across each abutment. `Release figures`_ gives the slacks.

Clocks and resets
-----------------

Drive ``core_clk`` (889 ps) and ``axi_clk`` (1,778 ps) from one source, with
each rising edge of ``axi_clk`` aligned at the pins to every second rising
edge of ``core_clk``. Both enter on the south edge, ``core_clk`` at its
centre. The requirements give 595 ps of insertion from each clock pin and
100 ps of skew per domain, and you balance the row against the 595 ps. The
signed-off macro's insertion and skew over both levels, by flat timing, are
given in `Release figures`_, and the Liberty models give each copy's
latency.

``core_rst_n`` and ``axi_rst_n`` are active low and may assert at any time.
Hold ``core_rst_n`` low for at least 16 ``core_clk`` cycles and ``axi_rst_n``
for at least 8 ``axi_clk`` cycles, with both clocks running. At power-up,
count from the start of the clocks. You can reset either domain of a copy
alone, and a core reset of one copy does not interrupt the load bus to the
copies east of it.

Scan
----

Each copy has 16 chains, from ``scan_in[k]`` to ``scan_out[k]``. Chain
``k`` runs through top segment ``k`` and then through chain ``k mod 2`` of
tile ``floor(k/2)``, entering and leaving the tile through a lockup latch
that opens while ``core_clk`` is low. The chain lengths are given in
`Release figures`_. To shift, set ``scan_mode`` and ``scan_en`` to 1 and
clock ``core_clk`` at up to 250 MHz. For capture, hold ``scan_mode`` at 1
and ``scan_en`` at 0 for one ``core_clk`` cycle at the same rate. Sign-off
times shift and capture. ``axi_clk`` may be stopped at either level. Change
``scan_mode`` only while both clocks are low, and tie both pins to 0 in
functional mode.

Test views
----------

Each product comes with test views beside its hand-off, in a folder of
their own with their own manifest: ``build/test_views`` for the 1.125 GHz
product and ``build/test_views_1250`` for the grade (``make test-views`` and
``make grade-test-views``, run by ``make signoff``). The hand-off folders
keep their 15 files.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``vsma_chains.txt``
     - The 16 chains: pins, length, every cell in shift order with its
       tile, cell and output pin, the lockup latches and each cell's
       inversion from ``scan_in``
   * - ``vsma_test.stil``
     - Signals, waveform tables of the scan-rate and at-speed cycles, the
       scan structures and the load, capture and launch-capture procedures
   * - ``vsma_chain_flush.stil``
     - A shift of known data through every chain
   * - ``vsma_stuck_at_patterns.stil.gz``, ``vsma_transition_patterns.stil.gz``
     - The pattern data of the two sets, shared by every strap value
   * - ``vsma_stuck_at_id0.stil`` to ``_id3``, ``vsma_transition_id0.stil``
       to ``_id3``
     - The top-level file of each set for each strap value, which sets
       ``macro_id`` in its test setup and includes the others
   * - ``vsma_atspeed.sdc``
     - The atspeed constraints that time the launch and capture pulses
   * - ``vsma_mbist.stil``
     - The memory self-test at the pins: both resets, a write of
       MBIST_CTRL.START, the wait, and reads of MBIST_STATUS and
       MBIST_FAIL compared, with both clocks at their functional periods
   * - ``MANIFEST.txt``
     - The sha256 digest of every file

The STIL files follow IEEE 1450-1999. The pattern data are compressed with
gzip, and they are included by name with their ``.gz`` suffix, which most
test tools read but the standard does not name.

Apply the views as the specification's Test protocol states. Your test
controller must give these.

* Shift at up to 250 MHz, with ``core_clk`` low for the first half of each
  cycle, and drive ``scan_in`` at the start of the cycle.
* Move ``scan_en`` a quarter period after a falling edge of ``core_clk`` at
  the scan rate, in a cycle without a pulse, before and after each capture.
  No mode times the edges of ``scan_en``, and this window lets it settle at
  every flop and clock gate before the next rising edge.
* For the transition set, give exactly two ``core_clk`` pulses one
  functional period apart (889 ps, or 800 ps for the grade), each after a
  low half period. The chip's own clock generator must be able to give
  this pair. The pulses are timed by sign-off's atspeed mode, with the
  functional uncertainty and OCV.
* Hold ``axi_clk`` at 0 and ``scan_mode`` at 1 from the test setup to the
  end of the test.

Each copy in the row takes the top-level files of its own strap value. The
expected data do not depend on ``macro_id``, so you can drive the four
copies' ``scan_in`` pins from the same source and compare each copy's
``scan_out`` on its own. The patterns leave ``ld_in_*`` unknown and never
compare ``ld_out_*``, so the row's load-bus wiring may stay in place during
the test. The other functional inputs take each pattern's values from the
end of its load to the end of its capture.

Apply ``vsma_mbist.stil`` in functional mode, with ``scan_mode`` and
``scan_en`` at 0 and both clocks running at their functional periods,
``axi_clk`` rising with every second ``core_clk`` edge. The control port's
inputs change half a core period after each ``axi_clk`` edge, and its
outputs are strobed late in the vector, after they are valid. Every copy
in the row can take the pattern at once. It takes about 20,800 vectors.

A scan test writes the SRAMs wherever a loaded state enables a write, and
the capture pulses read and write them too. Load the activation, weight and
channel-scale buffers again after a test.

Memory self-test
----------------

Revision 2 tests its nine SRAMs itself (Smolyan-VSMA interface, Memory
self-test). To run the test on a copy:

1. Hold ``scan_mode`` and ``scan_en`` at 0, with both clocks running and
   both resets released.
2. Wait until no run is busy or queued (STATUS.BUSY and QUEUED at 0).
3. Write MBIST_CTRL with START = 1. OKAY means that the test is queued.
   SLVERR means that it was refused, and MBIST_STATUS.REFUSED is then 1.
4. Poll MBIST_STATUS until DONE is 1. The test takes 20,486 ``core_clk``
   cycles from the edge that takes it, 18.21 us at 889 ps and 16.39 us at
   800 ps.
5. The SRAMs passed if FAIL is 0. Otherwise FAIL names each failing SRAM,
   and MBIST_FAIL gives the SRAM, address, March element and background of
   the first mismatch.
6. Load the buffers again before the next run. The test leaves background
   7 in every word, and keeps the channel-scale queue.

The test does not use the result stream, and the tiles stay idle. While it
runs, buffer writes addressed to the copy, by its ``macro_id`` or by
broadcast, are dropped and counted in MBIST_STATUS.DROPS, and the copy
passes every beat east unchanged. You can therefore keep loading the other
copies of the row, or all four copies can run the test together. A
broadcast buffer write sent while any copy is under test is lost in that
copy, so send such broadcasts only when no copy is testing, or check DROPS
afterwards. Channel-scale pushes are not affected by the test: they enter
the copy's queue as at any other time, so the loader keeps to the loader
rule while a test runs and loses no set.
A core reset aborts the test, and an AXI reset does not.

The test enables all nine SRAMs in every cycle. Its power at TT, from the
bench's self-test run, is 67.0 mW against the workload's 122.9 mW at
1.125 GHz, and 74.4 against 135.5 mW at 1.25 GHz (release 2.4 run), lower
because the tiles are idle. A row of four copies
under test together therefore stays within the supply that you size for
the workload.

Revision 2 keeps revision 1's ports, outline and pins. Its ``vsma.lef``
keeps release 1.5's outline and all 764 pins with their shapes and layers,
and its obstructions also cover the tiles' metal beyond the north and south
edges. The Liberty models are written again from the new layout, so take
revision 2's files with its arcs and clock latencies. The SDC files are
unchanged. The register map gains MBIST_CTRL, MBIST_STATUS and
MBIST_FAIL, and INFO.REV reads 2.

Spare cells and revision
------------------------

Both levels hold spare cells in their base layers, in clusters on a grid
over each level's placeable area (specification, Spare cells). A fix can
then be made in metal alone, and the chip keeps its base masks.
Smolyan-VSMA metal-only changes gives the procedure and the cluster mix.
The spares count in the macro's area, leakage, power and IR drop, and
their faults stay outside the test coverage, since no pattern can reach
them.

INFO bits 19:16 give REV, the revision of the macro. Each bit is driven by
one of a pair of tie cells beside the control registers, so a later
revision can change REV in metal alone. Revision 2 reads REV 2 and has
STATUS.STALLED. Release 1.3 reads 0, and release 1.3.1, a
metal-only change of release 1.3 that added STATUS.STALLED, reads 1
(Smolyan-VSMA interface, Control registers). Software can read REV to tell
the three apart.

The 1.25 GHz grade
------------------

The macro also comes as a faster grade, which runs ``core_clk`` at 800 ps
and ``axi_clk`` at 1,600 ps. It has revision 2's function, outline, pins
and spare cells, and its ``vsma.lef`` has the outline and pins of release
1.5's, as the 1.125 GHz product's does, so you can place either grade in
the same floorplan and row and run the same software on it. REV reads 2 in
both. Everything above holds for the grade, but for the clocks, the
budgets that follow from them and the figures below.

``make grade-handoff RUN=NAME`` gathers the grade's views into
``build/handoff_1250``, with the same files and manifest as the 1.125 GHz
product, and ``make signoff`` builds them with its release run. ``make
grade-handoff-compare`` holds every file to release 2.4's grade
manifest, ``releases/release_2_4_grade_manifest.txt``. Without it, every
file but ``vsma.lef`` is held to release 2.3's grade manifest,
``releases/release_2_3_grade_manifest.txt``, and ``vsma.lef`` is listed
without being judged. The own check ``lef_compare``
holds ``vsma.lef`` to release 1.5's outline and pins
(``releases/release_1_5_lef.txt``). The SPEF files carry the times given
in `Hand-off views`_.

Drive ``core_clk`` (800 ps) and ``axi_clk`` (1,600 ps) from one source,
aligned as for the 1.125 GHz product. Each interface keeps its share of the
period:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``ld_in_*``, ``ld_out_*``
     - ``core_clk``
     - 0 to 400 ps (50%)
     - 0 to 400 ps (50%)
   * - ``res_*``, ``chs_credit``
     - ``core_clk``
     - 0 to 360 ps (45%)
     - 0 to 360 ps (45%)
   * - ``s_axi_*``
     - ``axi_clk``
     - 0 to 640 ps (40%)
     - 0 to 640 ps (40%)
   * - ``macro_id``
     - ``core_clk``
     - 0 to 200 ps (25%)
     -
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 0 to 2,000 ps (50% of the 4 ns scan period)
     - 0 to 1,000 ps (25%)

The grade's power at the workload is about the same energy per cycle as
the 1.125 GHz product's, so budget its supply for the higher clock. Its
own target is 139 mW at TT. Four copies of its Liberty models in a row
are timed at 800 ps in the same way as the product's.

.. include:: integration_figures_1250.rst

Known limits
------------

* Timing through the SRAMs rests on their typical-only Liberty view, so
  every path into or out of them is an estimate at SS and FF.
* The SRAMs have no layout in the kit, so the GDS holds empty SRAM cells,
  and the chip's DRC and LVS cannot see inside them.
* The scan views test the logic, and the memory self-test tests the
  SRAMs (specification, Memory test). The SRAMs stay black boxes to the
  fault grades, so the read registers capture unknown data at the launch
  pulse, and the read-to-broadcast stage gets no known transition at
  speed. The faults that only the SRAMs' read data or inputs would show
  are the memory shadow, which the fault grades count apart
  (specification, Fault grade). The self-test covers the SRAM cells, their
  request registers and the read path into the first read registers, but
  not the path from there to the tiles.
* The at-speed pair tests the paths between registers. No port path
  carries a tested transition at speed, because the protocol holds every
  input and compares no output in the transition set.
* No register is masked in the transition set of either product. A later
  release that masks one lists it in ``constraints/vsma_atspeed_masked.txt``
  (or the grade's), and its captured bit is expected unknown.
* The STIL files include the pattern data by their ``.gz`` names. A test
  tool that cannot read compressed STIL needs the files unpacked and the
  two ``Include`` lines of each top-level file edited to match.
* The plan allows the tile registers to clock at most 25 ps from the band
  registers that launch into them. The margin is smallest at FF, because
  the tile pins are tuned on arrivals at SS. `Release figures`_ gives the
  offsets at both corners.
