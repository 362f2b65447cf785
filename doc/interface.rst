Smolyan-VSMA interface
======================

One ``vsma`` macro is seen through its load bus, its result stream and its
control registers. What you see at each is given here fully enough to verify
the macro from, with the arithmetic bit for bit. Wherever two requests can
meet on one address or resource, the outcome is given, or the order is
stated to be free.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Notes
   * - ``core_clk``
     - 889 ps (1.125 GHz)
     - Every datapath register, the load bus, the result stream.
   * - ``axi_clk``
     - 1,778 ps (562.5 MHz)
     - The control registers. From the same source as ``core_clk``, with
       each rising edge aligned to every second ``core_clk`` rising edge.

The two clocks are synchronous. Every signal between them is a timed
single-cycle path, so there are no synchronizers on data. Events between the
domains are passed as levels, or as toggles that each side clears when it
sees the other side's reset, never as one-cycle pulses.

In shift mode (``scan_mode`` = 1, ``scan_en`` = 1) every register, the
``axi_clk`` registers included, is clocked by ``core_clk`` at up to 250 MHz,
and ``axi_clk`` may be stopped at either level. ``scan_mode`` may change only
while ``core_clk`` and ``axi_clk`` are both low, because it selects between
the two clocks in a plain multiplexer.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``core_clk``, ``axi_clk``
     - in
     - 1
     -
     - south
     - Clocks.
   * - ``core_rst_n``
     - in
     - 1
     - async assert
     - south
     - Core domain reset, active low.
   * - ``axi_rst_n``
     - in
     - 1
     - async assert
     - south
     - Control domain reset, active low.
   * - ``macro_id``
     - in
     - 4
     - static
     - south
     - This copy's identity on the load bus, tied by the chip. Must not be
       15.
   * - ``ld_in_valid``
     - in
     - 1
     - core
     - west
     - Load beat present.
   * - ``ld_in_id``
     - in
     - 4
     - core
     - west
     - Destination copy; 15 addresses every copy.
   * - ``ld_in_addr``
     - in
     - 12
     - core
     - west
     - ``{target[3:0], entry[7:0]}``.
   * - ``ld_in_data``
     - in
     - 256
     - core
     - west
     - Beat data.
   * - ``ld_out_valid``, ``ld_out_id``, ``ld_out_addr``, ``ld_out_data``
     - out
     - 1, 4, 12, 256
     - core
     - east
     - The ``ld_in_*`` beat, exactly two ``core_clk`` cycles later.
   * - ``res_valid``
     - out
     - 1
     - core
     - north
     - Result beat present.
   * - ``res_last``
     - out
     - 1
     - core
     - north
     - Last beat of a pass.
   * - ``res_data``
     - out
     - 64
     - core
     - north
     - One INT8 result from each tile.
   * - ``res_ready``
     - in
     - 1
     - core
     - north
     - Sink accepts the beat.
   * - ``chs_credit``
     - out
     - 1
     - core
     - north
     - One channel-scale queue entry freed. 1 for one cycle per pop, from
       a register (see Channel scales).
   * - ``s_axi_*``
     - both
     -
     - axi
     - south
     - AXI4-Lite slave, 12-bit address, 32-bit data (see below).
   * - ``scan_en``
     - in
     - 1
     - core
     - south
     - Scan shift enable. 0 in functional mode.
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - Test mode. Selects ``core_clk`` for the ``axi_clk`` registers. 0 in
       functional mode, 1 through shift and capture.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - core
     - south
     - Scan chains 0 to 15.

The AXI4-Lite ports are ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_awaddr[11:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_rvalid``,
``s_axi_rready``, ``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``. There are
no protection signals.

Load bus
--------

Each ``core_clk`` cycle in which ``ld_in_valid`` is 1 carries one beat. There
is no back-pressure. Every beat, local or not, leaves on ``ld_out_*`` exactly
two cycles later, including while this copy's core domain is in reset, so
that copies placed in a row chain their buses from west to east.
``ld_out_valid`` is known two cycles after ``core_clk`` starts, whatever the
reset state.

A beat is local when ``ld_in_id`` equals ``macro_id`` or is 15. A local beat
acts on the target that ``ld_in_addr[11:8]`` names, at the entry that
``ld_in_addr[7:0]`` names:

.. list-table::
   :header-rows: 1

   * - Target
     - Action
     - Data used
   * - 0
     - write activation macros 0 and 1
     - ``data[127:0]`` to macro 0, ``data[255:128]`` to macro 1
   * - 1
     - write activation macros 2 and 3
     - ``data[127:0]`` to macro 2, ``data[255:128]`` to macro 3
   * - 2
     - write weight macros 0 and 1
     - ``data[127:0]`` to macro 0, ``data[255:128]`` to macro 1
   * - 3
     - write weight macro 2, and macro 3 when LANES is 7
     - ``data[127:0]`` to macro 2, ``data[255:128]`` to macro 3
   * - 4
     - write the activation scale macro
     - ``data[31:0]``
   * - 5
     - write the weight scale macro
     - ``data[31:0]``
   * - 6
     - push one channel-scale set
     - ``data[16*LANES-1:0]``; the entry is ignored
   * - 7 to 15
     - none
     -

A write to targets 0 to 5 takes the read cycle in which its beat leaves on
``ld_out_*``: the pass in progress loses that cycle and continues. A channel-scale push takes no cycle.
Unused data bits are ignored.

Buffer layout
~~~~~~~~~~~~~

An activation entry holds one 16-element vector for each of the eight tiles.
Activation macro ``c`` (0 to 3) holds tile ``c``'s vector in bits 63:0 and
tile ``c+4``'s in bits 127:64. Element ``j`` of a vector is in bits
``4j+3:4j``, as an unsigned 4-bit value. The activation scale macro holds tile
``t``'s unsigned 4-bit scale in bits ``4t+3:4t``.

A weight entry holds one vector for each of the LANES lanes. Weight macro
``m`` holds lane ``2m``'s vector in bits 63:0 and lane ``2m+1``'s in bits
127:64. Weight elements are signed 4-bit values. The weight scale macro holds
lane ``l``'s unsigned 4-bit scale in bits ``4l+3:4l``; the upper bits are
ignored.

For a target 0 beat, for example, ``data[63:0]`` is tile 0's vector,
``data[127:64]`` tile 4's, ``data[191:128]`` tile 1's and ``data[255:192]``
tile 5's.

Writes against reads
~~~~~~~~~~~~~~~~~~~~

A write and the reads of a running pass share each macro's single port. The
write always wins its cycle. A pass that reads an entry while the loader
rewrites it may see the old or the new data, entry by entry, because the
order between a write and the reads near it is free. The loader must not
rewrite an entry that a running pass reads, from the cycle in which the
pass's first entry issues until its last entry issues.

A write is complete in the cycle in which its beat leaves on ``ld_out_*``,
so a run whose START is accepted at the ``axi_clk`` edge that ends that
cycle, or later, reads the new data. A pass that has not begun, of the
running or the queued run, reads the new data of a write that is complete
before its first entry issues.

Computation
-----------

A run is N passes. Pass ``p`` (0 to N-1) reads P consecutive entries,
activation entries ``(act_base + p*act_step + e) mod 256`` and weight entries
``(wgt_base + p*wgt_step + e) mod 256`` for ``e`` = 0 to P-1. For tile ``t``
and lane ``l``, with activation vector ``x``, weight vector ``w`` and scales
``as`` and ``ws`` of entry ``e``:

* ``dot = sum over j of w[j] * x[j]``, with signed ``w`` and unsigned ``x``
  (range -1,920 to 1,680, 12 bits);
* ``scaled = dot * (ws * as)`` (20 bits, signed);
* ``acc = sum over e of scaled``, in 32-bit two's complement. It cannot
  overflow, since 256 x 1,920 x 225 is below 2^31.

At the end of the pass the result for tile ``t`` and channel ``l`` is
``saturate(round(acc * s[l]))``, where ``s[l]`` is lane ``l``'s BF16 channel
scale for the pass. ``round`` goes to the nearest integer with ties to even,
and ``saturate`` limits to -128 to 127. BF16 values are treated exactly:

.. list-table::
   :header-rows: 1

   * - Channel scale
     - Result
   * - zero or subnormal (exponent 0)
     - 0
   * - NaN (exponent 255, mantissa not 0)
     - 0
   * - infinity (exponent 255, mantissa 0)
     - 0 if ``acc`` = 0, else 127 if the signs of ``acc`` and the scale
       agree, else -128
   * - normal, either sign
     - ``acc * (-1)^sign * (128 + mantissa) * 2^(exponent - 134)``, rounded
       and saturated

Result stream
-------------

Each pass gives LANES beats on the north port, in channel order 0 to
LANES-1. Beat ``c`` carries tile ``t``'s INT8 result for channel ``c`` in
``res_data[8t+7:8t]``, and ``res_last`` is 1 on beat LANES-1. Passes leave in
the order they were issued, runs in the order they were started. A beat is
transferred in each cycle in which ``res_valid`` and ``res_ready`` are both 1.
``res_valid`` and the beat stay unchanged until transferred.

The sink may hold ``res_ready`` low for any time, mid-pass too. No beat is
lost. The result buffer holds RESULT_DEPTH beats (see the specification).
The last entry of a pass issues only when LANES beats are free for it, so a
sink that stays not ready stalls the array after the passes already in flight
have filled the buffer.

Channel scales
--------------

Each local target 6 beat pushes one set of LANES BF16 scales into a queue
of CHS_DEPTH = 4 sets. Lane ``l``'s scale is in ``data[16l+15:16l]``.

Within a run a set serves G consecutive passes. The pass that uses a set for
the G-th time, or the last pass of a run, pops the set when its last entry
issues, so each run starts with a fresh set and uses ``ceil(N/G)`` sets. The
last entry of a pass waits while the queue holds no set for it, and the array
stalls until the push arrives. The set travels with the pass's last entry, so
a set pushed after a pop cannot reach a pass already issued.

Every pop frees one entry and returns one credit on ``chs_credit``. The
output is 1 for exactly one cycle, the cycle after the last entry that pops
issues, and 0 in every other cycle. Last entries issue at least LANES cycles
apart (see Issue rules), so the pulses are too. ``chs_credit`` is 0 from the
fifth ``core_clk`` edge after ``core_rst_n`` falls (the edge at which
``res_valid`` clears) until the first pop after the reset.

Loader rule
~~~~~~~~~~~

You keep one credit count for each copy in the loader, and push to a copy
only while its count is above zero:

* Send no push to the copy, and no broadcast, from the cycle in which you
  pull its ``core_rst_n`` low until you set its count again.
* Set the count to CHS_DEPTH (4) when the copy's core reset ends, and send
  its first push so that the copy samples it at edge 4 or later (see
  Resets).
* Subtract one for each channel-scale push addressed to the copy. A
  broadcast push (``ld_in_id`` = 15) subtracts one from every copy's count,
  and you may send it only while every count is above zero.
* Add one for each cycle in which the copy's ``chs_credit`` is 1.

A broadcast waits for the copy with the fewest credits. Broadcast a set
only to copies that run the same passes with ready sinks, because a copy
that stalls, stands idle or is held in reset holds back every broadcast,
and the other copies then wait for their sets. Push to each copy on its own
otherwise.

You may delay ``chs_credit`` by any number of cycles on its way to the
loader, and the rule stays correct. Clear any registers that you add on it
with the copy's core reset, because a pulse from before the reset would
otherwise be counted against the fresh count. After a core reset the first
push must also arrive late enough to be written (see Resets), or its set is
lost and the count never gets that credit back.

A loader that keeps to the rule never pushes into a full queue, whatever the
sink does, and ``res_ready`` may be held low for any time. The delay of the
credit only sets the throughput, through the round trip from a pop to the
cycle in which the next push is in that copy's queue. The specification
(Throughput) gives the round trip that full rate needs. A beat on a copy's
``ld_in_*`` in cycle ``m`` is in its queue from cycle ``m + 3``, and a last
entry can issue with it in that cycle.

For example, take the fourth copy in the row, three positions down the load
bus from the loader. The chip passes its ``chs_credit`` through two
registers, and the loader drives a push from a register in the cycle after it
counts the credit. Counting from the cycle of the pop:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Event
   * - 0
     - A pass's last entry issues and pops its set.
   * - 1
     - ``chs_credit`` is 1 at the copy's pin.
   * - 3
     - The credit reaches the loader, which adds one to the copy's count.
   * - 4
     - The push is on the first copy's ``ld_in_*``.
   * - 10
     - The push is on the fourth copy's ``ld_in_*``, after two cycles in
       each of the three copies west of it.
   * - 13
     - The set is in the queue, and a last entry can issue with it.

The round trip is 13 cycles. Full rate allows 24 at LANES = 6, so this chip
could delay the credit by up to 11 more cycles.

Pushes into a full queue
~~~~~~~~~~~~~~~~~~~~~~~~

A push that finds the queue full, which only a loader that breaks the rule
can send, is dropped and counted in ``STATUS.DROPS``, and returns no credit.
A push from a beat on ``ld_in_*`` two cycles before a popping last entry
issues, whose set is therefore in the queue from the cycle after that issue,
is kept even when the queue is full, and the pop still returns its credit.
A push one cycle earlier finds the queue full. After a drop each pass uses a set meant for a
later pass until a core reset clears the queue, so you should treat a DROPS
count that has changed as an error in the runs in flight.

Issue rules
-----------

Entries issue one per cycle in order. A cycle is lost only for:

* a local write to targets 0 to 5;
* the last entry of a pass, while fewer than LANES cycles have passed since
  the previous pass's last entry issued (passes shorter than LANES therefore
  run at one pass per LANES cycles);
* the last entry of a pass, while fewer than LANES result beats are free;
* the last entry of a pass, while its channel-scale set is not in the
  queue. A loader that keeps to the round trip in Channel scales avoids
  this for passes of LANES entries or more.

From release 1.3.1 on, STATUS.STALLED is 1 in every cycle in which the third
cause holds, whether or not another cause holds the same entry (see Stalled
cycles).

Control registers
-----------------

The registers are on ``axi_clk``. Offsets are bytes. Every access is one
32-bit word. A write applies the bytes whose ``s_axi_wstrb`` bits are 1.
An access whose address bits 1:0 are not 0 gets SLVERR and has no effect,
and a read of one returns 0. An access to an offset not listed gets SLVERR,
and a read of one returns 0. Reserved bits read 0 and ignore writes. A
write to STATUS, INFO, MBIST_STATUS or MBIST_FAIL gets OKAY and changes
nothing.

The map is that of revision 2. Releases 1.3 and 1.3.1 (revision 1)
differ in these fields, and ``INFO.REV`` tells the three apart:

.. list-table::
   :header-rows: 1

   * - Field
     - Release 1.3
     - Release 1.3.1
     - Revision 2
   * - ``INFO[19:16]``, REV
     - 0
     - 1
     - 2
   * - ``STATUS[3]``
     - Reserved, reads 0
     - STALLED
     - STALLED
   * - MBIST_CTRL, MBIST_STATUS, MBIST_FAIL
     - Not present, SLVERR
     - Not present, SLVERR
     - Memory self-test (see Memory self-test)

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x000
     - CTRL
     - W
     - 0: START
     - 0
     - Writing 1 to START queues a run with the current configuration.
       Reads return 0.
   * - 0x004
     - STATUS
     - R
     - 0: BUSY, 1: QUEUED, 2: CORE_RESET, 3: STALLED, 6:4: CHS_FILL,
       15:8: DROPS, 23:16: RUNS
     - 0
     - See below.
   * - 0x008
     - PASSES
     - RW
     - 15:0: N
     - 0
     - Passes in a run.
   * - 0x00C
     - ENTRIES
     - RW
     - 8:0: P
     - 0
     - Entries in a pass, 1 to 256.
   * - 0x010
     - GROUP
     - RW
     - 15:0: G
     - 0
     - Passes that share one channel-scale set.
   * - 0x014
     - ACT_BASE
     - RW
     - 7:0
     - 0
     - First activation entry of pass 0.
   * - 0x018
     - ACT_STEP
     - RW
     - 7:0
     - 0
     - Activation entry step between passes.
   * - 0x01C
     - WGT_BASE
     - RW
     - 7:0
     - 0
     - First weight entry of pass 0.
   * - 0x020
     - WGT_STEP
     - RW
     - 7:0
     - 0
     - Weight entry step between passes.
   * - 0x024
     - INFO
     - R
     - 3:0: macro_id, 11:8: LANES, 19:16: REV
     -
     - Identity and metal revision.
   * - 0x028
     - MBIST_CTRL
     - W
     - 0: START
     - 0
     - Writing 1 to START requests a memory self-test. Reads return 0.
   * - 0x02C
     - MBIST_STATUS
     - R
     - 0: BUSY, 1: DONE, 2: QUEUED, 3: REFUSED, 12:4: FAIL, 23:16: DROPS
     - 0
     - See Memory self-test.
   * - 0x030
     - MBIST_FAIL
     - R
     - 7:0: ADDRESS, 10:8: ELEMENT, 14:12: BACKGROUND, 19:16: SRAM,
       23: VALID
     - 0
     - The first failing compare of the last test.

STATUS fields:

* BUSY is 1 while a run is issuing entries or its results are still inside
  the macro.
* QUEUED is 1 while a started run waits for the one ahead of it.
* CORE_RESET is 1 from the third ``core_clk`` edge after ``core_rst_n``
  falls until edge 2 of the release (see Resets).
* STALLED is 1 while the last entry of a pass waits and fewer than LANES
  result beats are free (see below). It reads 0 in release 1.3.
* CHS_FILL is the number of sets in the channel-scale queue (0 to 4).
* DROPS counts channel-scale pushes dropped on a full queue, and stops
  at 255. It counts a push at the edge at which a kept push would enter the
  queue, ``m + 3`` for a beat on ``ld_in_*`` in cycle ``m``.
* RUNS counts runs whose last entry has issued, modulo 256.

BUSY, QUEUED, CORE_RESET, STALLED, CHS_FILL, DROPS and RUNS are core-domain
state seen from ``axi_clk``. A read returns them as they stand in the
``core_clk`` cycle that ends at the ``axi_clk`` edge accepting the read, so
they lag the core by up to two ``core_clk`` cycles.

INFO fields:

* macro_id is the value on the ``macro_id`` pins.
* LANES is the number of lanes in each tile (6).
* REV is the revision, 0 in release 1.3, 1 in release 1.3.1 and 2 in
  revision 2.

Stalled cycles
~~~~~~~~~~~~~~

STALLED is 1 in a ``core_clk`` cycle in which a run is issuing, its next
entry is the last entry of a pass, and fewer than LANES result beats are
free. The last entry cannot issue in such a cycle (the third cause under
Issue rules). A local write, the spacing of last entries or a missing
channel-scale set may hold the same entry in that cycle, and STALLED is 1
all the same, because the entry waits for the credits either way. In every
other cycle STALLED is 0. That includes the cycles in which the entries
before the last one issue, and every cycle in which no run is issuing,
also while a finished run's beats wait in the buffer. STALLED is 0 from the
fifth ``core_clk`` edge after ``core_rst_n`` falls.

Of the RESULT_DEPTH beats of the result buffer, a beat is free unless a
pass whose last entry has issued reserved it and it has not yet been
transferred. A transferred beat is free from the next cycle. The buffer
itself never fills, because each pass reserves its LANES beats before it
gives any, so STALLED does not follow the buffer's fill level.

With a sink that holds ``res_ready`` at 1, passes of LANES entries or more
never see STALLED at 1, because the result buffer is sized for them (see
the specification, Sizes and margins). A pass shorter than LANES reaches
its last entry before the spacing ends, and at one pass per LANES cycles
the last credits it needs come back only in the cycle in which the spacing
ends. STALLED is then 1 in some of the cycles in which the entry waits,
even with a ready sink. Those cycles are lost to the spacing whatever the
sink does.

While the sink holds ``res_ready`` low, STALLED rises at the first last
entry that finds fewer than LANES beats free, and stays 1 through write
cycles and while the queue holds no set. Once the sink takes beats again,
STALLED falls in the cycle in which LANES beats are free, which is the
cycle after the transfer that frees the last of them. The last entry issues
in that cycle unless a write, the spacing or a missing set holds it, and
STALLED stays 0 while it waits for those.

Starting a run
~~~~~~~~~~~~~~

A write of CTRL with START = 1 copies PASSES, ENTRIES, GROUP and the four
base and step registers into a start request. Later writes to those
registers do not change a run already started. The write gets SLVERR, and
nothing is started, when:

* the core domain is in reset (CORE_RESET = 1);
* a run is already queued (QUEUED = 1);
* a memory self-test is queued or running (MBIST_STATUS.QUEUED or BUSY is 1);
* N = 0, P = 0, P > 256 or G = 0.

The fields are judged as a STATUS or MBIST_STATUS read accepted at the same
edge returns them. Otherwise the write gets OKAY. With no run active, the
core takes the START at the ``core_clk`` edge after the ``axi_clk`` edge
that accepts it, and the run's first entry can issue in the cycle that
starts at that edge. One run can be queued behind the running one. The core
takes it when the last entry of the running run issues, and it starts with
no lost cycle. G larger than N is allowed and means one set for the whole
run.

Memory self-test
~~~~~~~~~~~~~~~~

Revision 2 tests its nine SRAMs from MBIST_CTRL. A write of MBIST_CTRL with
START = 1 gets SLVERR, starts nothing and sets REFUSED when:

* the core domain is in reset (CORE_RESET = 1);
* a run is busy or queued (STATUS.BUSY or STATUS.QUEUED is 1);
* a self-test is busy or queued (MBIST_STATUS.BUSY or QUEUED is 1);
* ``scan_mode`` is 1.

The fields are judged as a STATUS or MBIST_STATUS read accepted at the same
edge returns them. Otherwise the write gets OKAY, clears REFUSED and queues
the test, and QUEUED is 1 until the core takes it. A write with START = 0
gets OKAY and does nothing.
A START of either kind that was accepted and not yet taken by the core
counts as queued for both rules, so a CTRL.START and an MBIST_CTRL.START
written in consecutive ``axi_clk`` cycles, in either order, give one OKAY
and one SLVERR: the first is taken and the second refused. The core takes
at most one request a cycle. If a run and a test are ever pending
together, the run is taken and the test waits until no run is busy.

The core takes the test at the first ``core_clk`` edge at which it is
pending and no run is busy; call that edge T. At T, BUSY rises, QUEUED
falls, and DONE, FAIL, DROPS and MBIST_FAIL clear. The test then writes and
reads all nine SRAMs in parallel, one operation a cycle, and DONE rises and
BUSY falls together at edge T + 20,486. That is 18.21 us at 889 ps and
16.39 us at 800 ps. The test runs March C- over eight data backgrounds:

.. list-table::
   :header-rows: 1

   * - ELEMENT
     - Address order
     - Operations on each word
   * - 0
     - 0 up to 255
     - write D
   * - 1
     - 0 up to 255
     - read D, write ~D
   * - 2
     - 0 up to 255
     - read ~D, write D
   * - 3
     - 255 down to 0
     - read D, write ~D
   * - 4
     - 255 down to 0
     - read ~D, write D
   * - 5
     - 0 up to 255
     - read D

Background 0 is solid (D = 0). Background ``k+1``, for ``k`` = 0 to 6, sets
bit ``i`` of D to bit ``k`` of ``i``, so that every two bits of a word take
opposite values in some background. The 32-bit SRAMs take bits 31:0 of D.
The backgrounds run in order 0 to 7, each through elements 0 to 5: 2,560
operations a background and 20,480 in all.

Every read is compared in all its bits with the expected word. SRAM ``s``
sets FAIL bit ``s`` at its first mismatch, and the bit stays set to the end
of the test. The SRAM numbers are:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Instance
   * - 0 to 3
     - ``u_act_mem_0`` to ``u_act_mem_3``
   * - 4
     - ``u_act_scale_mem``
   * - 5 to 7
     - ``u_wgt_mem_0`` to ``u_wgt_mem_2``
   * - 8
     - ``u_wgt_scale_mem``

MBIST_FAIL keeps the first read that mismatched: its SRAM, address, element
and background, with VALID = 1. When several SRAMs mismatch on the same read,
the lowest SRAM number is kept. Later mismatches do not change it. A test
passes when DONE is 1 and FAIL is 0.

While BUSY is 1 the load port keeps passing every beat east through its two
stages, unchanged. A local beat (see Load bus) to targets 0 to 5 or 7 to 15
sampled at a ``core_clk`` edge from T to T + 20,485 is dropped: it writes no
buffer, and DROPS counts it. A beat sampled at edge T - 1 or earlier is
written, and one at T + 20,486 or later is written. A channel-scale push (target 6) is never dropped by the test.
It enters the queue, or finds it full, exactly as at any other time (see
Channel scales), so a loader that keeps to the loader rule may go on
pushing while the test runs.

The test leaves every word of each 128-bit SRAM holding background 7 (bits
63:0 at 0 and 127:64 at 1), and every word of each 32-bit SRAM at 0. The
test itself neither pops the channel-scale queue nor changes the column
registers. The buffers
must be loaded again before a run. The test does not use the result stream,
so the tiles stay idle and ``res_valid`` stays 0.

MBIST_STATUS fields:

* BUSY is 1 from edge T until DONE rises.
* DONE is 1 from the end of the test until the next test is taken or a core
  reset.
* QUEUED is 1 while an accepted MBIST_CTRL.START waits for the core.
* REFUSED is 1 from a refused MBIST_CTRL.START until the next accepted one
  or an AXI reset.
* FAIL has one bit for each SRAM.
* DROPS counts the local load beats that the test drops (targets 0 to 5
  and 7 to 15, not channel-scale pushes), each at the edge after the one
  that samples it, and stops at 255.

BUSY, DONE, FAIL, DROPS and MBIST_FAIL are core-domain state and lag the
core as STATUS does. A core reset aborts a test at once. From the fifth
``core_clk`` edge after ``core_rst_n`` falls, BUSY, DONE, FAIL, DROPS and
MBIST_FAIL read 0, and the SRAMs are left partly written. It also withdraws
a queued test. An AXI reset withdraws a test that the core has not yet
taken and clears REFUSED. A test already running continues to its end, and
its result can be read after the AXI reset.

Simultaneous accesses
~~~~~~~~~~~~~~~~~~~~~

The read and write channels are independent. When a read and a write to the
same register are accepted in the same cycle, the read returns the value
before the write. A write is accepted when ``s_axi_awvalid`` and
``s_axi_wvalid`` are both 1 and no write response is waiting; a read when
``s_axi_arvalid`` is 1 and no read response is waiting. The ready follows
the valids in the same cycle, so a request is accepted at the first
``axi_clk`` edge that samples it, unless a response is still waiting.

Resets
------

Both resets may assert at any time, independently, with both clocks running.
Each must stay low for its minimum length:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - Sequencer, run in progress and queued run, channel-scale queue,
       compute pipeline, result buffer, DROPS and RUNS, and the memory
       self-test with its status. Buffer contents are kept, except that an
       aborted self-test leaves them partly written.
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles
     - Configuration registers, the pending start requests, REFUSED, and
       any AXI transfer in progress.

A core reset alone:

* stops the run at once; beats not yet transferred are lost, and
  ``res_valid`` is 0 from the fifth ``core_clk`` edge after
  ``core_rst_n`` falls until the reset ends;
* keeps forwarding load beats to ``ld_out_*`` but writes nothing. A beat
  sampled at the first ``core_clk`` edge after ``core_rst_n`` falls, or
  earlier, is still written, and one sampled at the second edge or later is
  not;
* withdraws a queued run, and a START gets SLVERR while CORE_RESET is 1.

An AXI reset alone:

* holds ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` at 0 and
  drops any response in progress, from the fifth ``axi_clk`` edge after
  ``axi_rst_n`` falls until the reset ends;
* clears the configuration and withdraws the queued run (STATUS.QUEUED = 1)
  and a START still on its way to the core. The running run continues to
  its end.

After the reset, counting from the first ``core_clk`` edge that samples
``core_rst_n`` high as edge 0, a load beat sampled at edge 2 or later is
written, and one sampled at edge 1 or earlier is not. The first
``axi_clk`` edge that samples ``axi_rst_n`` high is edge 0 of the control
domain; an AXI request held from then on is accepted by edge 4.

A sink sees ``res_last`` on the last beat of every pass, so after a core
reset it can realign on the next ``res_last``.

Scan
----

There are sixteen chains, from ``scan_in[k]`` to ``scan_out[k]``, of equal
length within 10%. In shift mode ``scan_mode`` and ``scan_en`` are 1 and
``core_clk`` shifts every chain. In functional mode ``scan_out`` carries no
defined value.
