Smolyan-VSMA design review
==========================

The plan was reviewed against the requirements alone, before design work, by
working concrete cases through it step by step: area and pin counts against
the floorplan, timing budgets across levels and corners, the clock and power
plans, and the design's hazards. Each finding below was fixed in the plan
unless its row says otherwise. Finding AE was made after release 2.0,
against the released design. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - One channel-scale set a run. At K = 256 with 96 channels (P = 16,
       N = 16), passes 1 to 15 use the scales of channels 0 to 5, and 720
       of 768 results are wrong.
     - high
     - A queue of sets pushed over the load bus, two entries deep at first
       and four with the credit of row 12. A set serves G passes, and a
       pass's last entry waits for its set. A push into a full queue is
       dropped and counted.
     - ``+test=scales`` (a new set each pass at P = 6 and P = 16, G = 1
       and G = N, a push into a full queue)
   * - 2
     - ``u_act_mem_0`` held vectors 0 and 1 but fed tiles 0 and 4. Either
       the result byte order breaks, or six of the eight vectors cross the
       band centre (about 150 um and 256 more nets through the busiest cut).
     - high
     - ``u_act_mem_c`` holds the vectors of tiles ``c`` and ``c+4``, and
       the activation scales follow tile order.
     - ``+test=workload`` and ``+test=passes`` with a distinct vector in
       each tile, and the floorplan check of macro positions against tile
       columns
   * - 3
     - With 53 um tile columns, A1 and A2 were at most 77.6 um apart,
       against 58.5 um of centre macros, two logic columns and the top
       logic. The tile rows left about 4,950 um2 of each copy unplanned.
     - high
     - SRAMs in facing pairs sharing one logic column (A0 and A1, W0 and
       W1, W2 with WS over AS, A2 and A3). The macro width follows from the
       band, the tile width from the macro width, and the tile rows span
       the full width.
     - The top's trial floorplan, placement and global route, with the
       band's congestion map
   * - 4
     - At FF a column register to tile input path tolerates about 28 ps of
       late tile clock. With 100 ps of skew, about 4,600 nets need about six
       hold buffers each (about 23,000 cells).
     - high
     - Tile registers clocked within 25 ps of the band registers that
       launch into them, at both corners, and a 25 ps hold margin on the
       tile's inputs.
     - The flat timing script (hold at FF across both levels) and the skew
       script
   * - 5
     - Copy 1 held in core reset for 3 or more cycles clears its load-bus
       stages, so copies 2 and 3 lose 5 or more beats with no error and
       compute with stale data.
     - high
     - The forwarding stages have no reset, and only the local ID match
       and write are held in reset. The core reset length counts two
       cycles for each copy in the row.
     - ``+test=load`` and ``+test=core_reset`` (``ld_out`` against ``ld_in``
       two cycles earlier through a core reset, with no local write)
   * - 6
     - A one-cycle START on ``axi_clk`` is seen at two ``core_clk`` edges
       and runs twice (12N beats). A one-cycle done pulse on ``core_clk``
       can fall between ``axi_clk`` edges, so BUSY never clears. A toggle
       is corrupted by a reset of one side.
     - medium
     - START is a request held until the core acknowledges it, and
       completion crosses as a count or a level. Each domain sees the
       other's reset, a pending request is withdrawn when its receiver is
       reset, and START during a core reset gets SLVERR.
     - ``+test=core_reset`` and ``+test=axi_reset`` (START at both
       ``core_clk`` phases, a reset on each cycle of the handshake, each
       reset alone with START pending, an access in the first cycle after
       each reset)
   * - 7
     - Credits are reserved LANES at a time and return one at a time. With
       a result FIFO depth equal to R (24) and P = 6, only 5 credits are
       free after 7 cycles, so passes are spaced 7 to 8 cycles, about 80%
       of full rate.
     - medium
     - RESULT_DEPTH at least R + LANES - 1, derived from the final stage
       count.
     - ``+test=workload`` at P = LANES with a ready sink, which must print
       ``macs_per_cycle`` 768
   * - 8
     - A core reset clears the result FIFO after three beats of a pass have
       left. The next run's channel 0 becomes the sink's fourth beat, and
       every later pass arrives rotated.
     - medium
     - ``res_last`` on the last beat of each pass.
     - ``+test=core_reset`` (a core reset while ``res_ready`` is low mid-pass)
       and ``+test=sink``
   * - 9
     - Shift runs at 250 MHz on ``core_clk``, but the ``axi_clk`` registers
       were clocked by ``axi_clk``, which the chip may stop or divide in
       test. Every chain through them fails.
     - medium
     - ``vsma_clock_mux`` clocks them from ``core_clk`` in test mode (see
       14).
     - The scan shift simulation through all 16 chains with ``axi_clk``
       held still
   * - 10
     - About 1,050 SRAM inputs need 55 ps of hold plus 8 ps of uncertainty.
       At about five buffers an input that is 5,250 cells, and the top
       lands near 18,000 cells against 15,000.
     - medium
     - SRAM clock pins tapped about 60 ps ahead of the register tree. The
       short paths from the registers beside each SRAM give up that setup.
     - The top's cell count after hold repair, and the SRAM paths in the
       top's timing at SS
   * - 11
     - Each load-bus port register may sit 44 ps from its copy's mean clock
       arrival. An east register at -44 ps and the next copy's west
       register at +44 ps fail hold by 48 ps, while each copy passes alone
       when its minimum delay equals its maximum.
     - medium
     - The budgets hold ``ld_in_*`` and ``ld_out_*`` to a minimum delay of
       zero from the mean arrival, and the port registers sit within 10 ps
       of the mean.
     - Sign-off's port budget and clock checks, and the pin report
   * - 12
     - The channel-scale queue has no flow control toward the loader. At
       G = 1 and P = 6 the loader can pace pushes only by predicted timing
       or by polling STATUS. When the sink drops ``res_ready``, pops stop,
       the next push is dropped, and later passes use the wrong sets.
     - high
     - Fixed after the RTL freeze. The queue holds four sets, each pop
       returns a pulse on ``chs_credit``, and a loader that counts the
       credits never pushes into a full queue. A push into a full queue is
       still dropped and counted in ``STATUS.DROPS``.
     - ``+test=credit`` (a sink that stalls at random while sets are
       pushed by the rule, at P = 6 and G = 1, with the credit delayed by 0
       and 19 cycles), ``+test=overflow`` (a loader that breaks the rule
       sees DROPS count), and the bench of four copies in a row
   * - 13
     - With the column registers refreshed only on valid entries, the last
       pass of a run could be requantized with the previous pass's set.
     - high
     - The set is chosen when the pass's last entry issues and travels with
       that entry to the tiles.
     - ``+test=scales`` (a new set each pass, a set that arrives late,
       back-to-back runs)
   * - 14
     - With ``scan_en`` as the clock-mux select, ``scan_en`` falling for
       capture while ``axi_clk`` rests high gives the ``axi_clk`` registers
       a false edge.
     - medium
     - A separate ``scan_mode`` pin selects the test clock and is held at 1
       through shift and capture.
     - The scan shift and scan capture simulations of the final netlist,
       each with ``axi_clk`` held at 0 and at 1. In the capture run
       ``scan_en`` falls and rises around one ``core_clk`` edge, and every
       flop must see at most that one edge and take its data or hold.
   * - 15
     - When N is not a multiple of G, the set used by the next run's first
       pass was undefined.
     - medium
     - The last pass of a run always pops its set, and the G count
       restarts with each run.
     - ``+test=scales`` (back-to-back runs with N not a multiple of G)

The changed floorplan and the channel-scale credit were reviewed in the same
way after the RTL freeze, against the requirements and the changed
specification and interface: pin counts and tracks through the band, the
broadcast distance, the offset between band and tile registers, the IR split
and the loader rule. The review found no fault in the tile and macro pin
counts, the broadcast distance, the IR split, the strap alignment across
abutted copies, the round-trip figures or a delayed credit.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - A push that copy 0 samples two cycles before copy 3's core reset ends
       reaches copy 3 after it, into the cleared queue. The loader then
       sets the count to four and sends four more sets, one is dropped, and
       every pass uses the set meant for the pass before it.
     - high
     - The loader rule sends no push to a copy, and no broadcast, from the
       fall of its ``core_rst_n`` until its count is set again, and times
       the first push after the reset to be written.
     - The interface document's loader rule. No run sends a push in the
       last cycles of a copy's reset.
   * - 17
     - With sets broadcast, a copy whose sink stalls keeps its count at 0,
       so no broadcast goes out and the other copies stall while meeting
       every stated condition for full rate.
     - medium
     - Full rate with broadcast sets needs every copy that takes them to
       run the same passes with a ready sink, and the loader pushes to each
       copy alone otherwise.
     - The specification's conditions for full rate. The row bench sends
       broadcast pushes with ready sinks only.
   * - 18
     - A run queued behind another cannot have its sets pushed ahead at its
       start, since the queue is still full of the first run's sets, yet it
       runs at full rate.
     - low
     - The condition reads that the loader fills the queue before the first
       run after a reset or an idle spell and sends the next set whenever
       the count allows.
     - ``+test=credit`` (back-to-back passes at full rate by the rule)
   * - 19
     - The band's lower bound rested on the top's area of a run without a
       record. With the crosstalk repair of top-08 (6,478 um2) the band
       would need about 118 um.
     - medium
     - The run records give the top's area without that repair, and the
       bound is stated for the noise repair off (see the tools' settings).
     - The records of runs tile-09 and top-09 to top-16 in ``runs/``
   * - 20
     - A tile one step narrower (43.2 um) was refused on a band of
       102.6 um that kept the 5.184 um channels, where the SRAM row does
       not fit. With 6.912 um channels the macro is 196.992 x 236.520 um,
       1.8% smaller, with a band of 109.08 um.
     - medium
     - The tile's floorplan takes, of the widths near the solution, the one
       that gives the smallest macro with a band of at least 105 um, each
       with the narrowest channel that lets the SRAM row fit.
     - The tile's floorplan log and the floorplan check's band item
   * - 21
     - The logic column's cut was counted at 267 nets, which holds only if
       all read data leave at one end. With each tile row's vectors leaving
       toward that row the worst cut carries 320 nets.
     - medium
     - The derivation counts 320 nets on M3, M5 and M7 at the global
       router's 75%, which needs 6.8 um of the 12 um column.
     - Global routing of the band with no overflow left after repair
   * - 22
     - 219 of the 273 load-bus pins face the SRAM row, not 197, and the
       column widths did not add up to the figures given.
     - low
     - The derivation is restated with those counts.
     - The specification's band-column table
   * - 23
     - The review table, the integration notes and the README still
       described the two-entry queue and the first outline.
     - medium
     - Updated with this change.
     - This document, the integration notes and the README

Release 1.1 was reviewed by reading its layout picture, constraints, flow
scripts, run records and sign-off excerpts. The rows below are its
findings and what release 1.2 did with them.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C
     - About a third of the top's placed cells were repair buffers (9,521
       buffers and 1,708 inverters), mostly hold repair on the scan shift
       path, whose chains were stitched before the clock tree, and
       placement's rebuffering of the broadcast.
     - medium
     - The top segments are ordered on the built tree, the branches that
       launch into the column registers and the SRAMs are balanced with the
       band, and the broadcast drivers are sized before placement.
     - ``make top-buffer-classes`` on release 1.2's final layout, against
       release 1.1's table (runs top-25 and top-26 to top-34)
   * - D
     - The GDS and SPEF carried the time they were written, so two
       hand-offs of one layout gave different digests.
     - low
     - The GDS is written with zero time fields, and the hand-off's SPEF
       copies carry the commit's time.
     - Run handoff-01 and ``make handoff-compare``
   * - E
     - The tile bench took its output latency from the first result, and
       each of its resets lasted longer than the pipeline, so a valid stage
       with no reset was cleared by the stage before it and the bench still
       passed.
     - low
     - The tile bench checks every result against the latency that the
       specification gives (Pipeline), and its short-reset phase places
       resets of 1 to 3 cycles at every edge of a pass's drain, with valid
       last entries driven while ``rst_n`` is low.
     - The short-reset phase of the tile bench in every run (``+seed=1`` to
       ``+seed=3``), and ``make tile-bench-cases``, which must see that
       bench fail on the RTL with the reset taken off ``valid_e5``
   * - F
     - The core_clk skew was 89.7 ps at SS against 100 ps, set by the SRAM
       clock pins' lead over their registers.
     - low
     - The SRAM pins are bounded to 62 ps before the band's target and
       padded again on routed wires. The tree builder's late collector
       branches still set the skew of the release 1.2 layout, so the
       20 ps margin was not met there. Release 1.3's layout reaches 74.9
       ps, which meets it.
     - The clock check at SS, runs top-29 to top-34, and the release 1.3
       and 1.3.1 runs

Release 1.2 was reviewed again by reading its README, integration notes,
run records and sign-off excerpts, and the plan for spare cells, a metal
revision and a metal-only change was reviewed against the requirements
and the released project. The rows below are those findings and what
releases 1.3 and 1.3.1 did with them.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G
     - The integration notes of release 1.2 gave release 1.1's figures
       (128.9 mW, 419.3 and 89.7 ps of core_clk insertion and skew) and
       named release 1.1's run, and did not describe the SRAM clock gates.
     - medium
     - The notes' figures are written by ``make integration-figures`` from
       the release run's own records, which fails on a missing record or a
       report of another layout. The SRAM clock gates are described.
     - The generated figures of the release 1.3 and 1.3.1 runs, and the
       case ``integration_figures_missing`` in ``make ci``
   * - H
     - Neither level held a spare cell and no stage changed function
       without placement, so a late fix needed a full mask set.
     - medium
     - Spare clusters at both levels, a metal-programmable REV in INFO,
       and a scripted metal-only change signed off with a ``[frozen]``
       table that keeps the base layers.
     - Release 1.3 (spares, REV 0) and release 1.3.1 (STALLED, REV 1 in
       metal), each signed off from a clean checkout
   * - I
     - A copy of the macro's configuration that changed only the netlist
       and the frozen table would judge the frozen RTL and bench, so rtl
       and gatesim would fail and coverage and mutants would miss the new
       logic. The own checks read the frozen RTL and the base run.
     - high
     - ``signoff/vsma_eco.toml`` (at commit ``0a5254e``) was a variant
       judged against the macro's locked limits whose design description
       named the patched RTL and bench. The own checks, the Liberty model
       check and the hand-off read the changed layout and the patched RTL.
     - Release 1.3.1's whole and ``--release`` runs at commit
       ``0a5254e``. In revision 2 the STALLED logic is in ``rtl/`` and
       ``tb/``, so ``signoff/vsma.toml`` and the own checks judge it in
       ``make signoff``.
   * - J
     - STALLED worded as "result buffer full" never reads 1, since each
       pass reserves its beats before it issues.
     - high
     - STALLED is 1 while a pass's last entry waits and fewer than LANES
       beats are free (``active & issue_last & !credit_ok``).
     - The bench's ``+test=stalled +seed=12`` run, which sees STALLED
       rise and fall as ``res_ready`` is held and released and is in every
       sign-off run of the bench in revision 2. ``make eco-bench-case`` saw
       it fail on release 1.3's RTL at commit ``0a5254e``.
   * - K
     - The fault grade failed on a flop off the chains and would take
       every flop as scan-loaded, and the stitch stage deleted a tie cell
       whose net had no other pin.
     - medium
     - Spares and revision ties have fixed names that every own check
       knows, the stitch keeps them, and the fault grade takes spare flops
       as not controllable and counts their faults apart.
     - The fault grade of both levels in releases 1.3 and 1.3.1, and the
       cases ``fault_spare_loaded`` and ``scan_off_chain``
   * - L
     - The bench holds eleven of the twelve runs that sign-off allows, so
       two new runs would fail the design check.
     - medium
     - The change adds one run, ``+test=stalled +seed=12``.
     - The design check of release 1.3.1 (14 of 14 items, 12 runs)
   * - M
     - The frozen comparison starts from the base that release 1.3.1's
       run rebuilds, so a drifted rebuild would pass as metal-only.
     - medium
     - Release 1.3's hand-off manifest was committed as
       ``eco/base_manifest.txt`` (at commit ``0a5254e``), and ``make
       signoff`` failed unless the rebuilt macro GDS gave its digest.
     - Release 1.3.1's clean ``make signoff`` (``base_check: PASS``) at
       commit ``0a5254e``. Revision 2 replaces the base check with the
       tile GDS check against release 1.5 (``make tile-check``), whose
       case ``tile_manifest_drifted`` runs in ``make ci``.

Release 1.3.1 was reviewed by reading its README, run records, metal-change
guide, sign-off configurations and report excerpts, with one ``make
signoff`` from a clean checkout of the release commit. The row below is its
finding.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N
     - Release 1.3.1 says that every metal and via mask can differ from
       release 1.3's, because the change routes on any signal layer and
       the router moved neighbouring wires (16 nets routed again for 14
       changed). No run compared the two layouts layer by layer, so the
       chip team cannot tell how many masks the change costs, and the
       ``[frozen]`` table held no layer, although sign-off can hold named
       layers.
     - low
     - The hand-off GDS of releases 1.3 and 1.3.1 are compared layer by
       layer, and the masks that differ are stated. A later metal change
       routes on stated layers and holds the others in its ``[frozen]``
       table.
     - Run eco-02 (mask layers of release 1.3.1 against release 1.3),
       which also tried sign-off's ``[frozen]`` layers on release 1.3.1,
       and Smolyan-VSMA metal-only changes, Holding masks

The plan for the 1.25 GHz grade was reviewed against the requirements and
the released project, and each fault was checked against the files that it
cites. The rows below are its findings and what the grade does with them
(specification, The 1.25 GHz grade).

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O
     - A lane stage added for timing makes the tile one cycle longer. The
       result FIFO holds 8 + TILE_LATENCY + LANES - 1 = 21 beats, exactly
       what full rate needs, so the workload's passes of six entries fall
       to about 729 MACs per cycle. A FIFO of 22 beats fails the patched
       testbench's STALLED model (21 beats) and the tile bench (latency 7).
     - high
     - The grade adds no stage and keeps release 1.3.1's cycle timing at
       every port. Its RTL may only restructure the arithmetic within a
       stage or move logic between the existing stages.
     - The grade's bench runs at its clocks (sign-off of ``vsma_1250``,
       12 runs), sign-off's goal of 768 MACs per cycle on the workload
       run, and the tile bench at latency 7 (the extra bench of
       ``vsma_tile_1250``)
   * - P
     - The tile is at 63.09% (1,736.6 of 2,752.7 um2) against 61 to 64%,
       which leaves about 25 um2. A 12 by 8 multiply in two stages adds
       about 195 flops a tile (about 60 um2) and reaches about 65.3%.
     - medium
     - The tile stays within 61 to 64% in its released outline, and an
       SLVT swap, which keeps the footprint, is preferred to added cells.
     - The grade's tile utilization (own check ``tile_utilization``, 61 to
       64%)
   * - Q
     - The plan took +33.7 ps on the scale multiply from the flow's final
       SS report of a rebuilt tile, while sign-off gives the tile +37.7
       ps. At 800 ps every tile path with less than 89 ps of slack fails,
       not only the two cones that the plan named.
     - low
     - The plan cites both reports, and the grade's failing paths and
       their count are taken from its own tile report at 800 ps.
     - Run grade-01 (grade trial at 800 ps), whose count of failing
       paths comes from that report
   * - R
     - ``make ci`` takes about 19 minutes against the 20 that the
       requirements aim at, and the grade adds two levels, each with
       source checks, placement and an early sign-off.
     - medium
     - CI runs for the grade only what differs from the 1.125 GHz product:
       its lock and design checks, its placed tile and stitched top, and
       their early sign-off, on threads of its own beside the rest. The
       total time is measured.
     - The time of ``make ci`` on the release commit, measured and given
       in the README
   * - S
     - The grade's limits give each SRAM 3.34 mW (256x128) and 0.89 mW
       (256x32) for the IR analysis, where the requirements give 3.0 and
       0.8 mW.
     - low, not changed
     - No change. The requirements' figures hold at 1.125 GHz, and an
       SRAM's dynamic power scales with its clock, so the scaled figures
       are the grade's own and stricter. No limit is eased, and the top's
       drop is expected to rise from 1.61% to about 1.8%, within its 2%.
     - The grade's IR check: sign-off's ir item of ``vsma_1250`` with 3.34
       and 0.89 mW per SRAM, and the own check of both levels' drops
       together

The plan for test views and the at-speed test was reviewed against the
requirements, the released hand-off and the released fault grade. The rows
below are its findings and what release 1.5 does with them (specification,
Test protocol, Pins in the row and Fault grade).

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T
     - Each product hands off 16 scan chains at its pins, but no chain
       description, test protocol or pattern set, and the fault grade
       covers stuck-at faults of one capture at the scan rate. A chip
       cannot test the macro from the hand-off, and nothing tests it at
       1.125 or 1.25 GHz.
     - high
     - Test views for each product (chain description, STIL protocol, a
       stuck-at set and a transition set), an atspeed mode in sign-off at
       each macro level, and a transition-fault grade.
     - Own check ``test_views`` and its manifest, sign-off of the atspeed mode
       of ``vsma-eco`` and ``vsma_1250``, own checks
       ``transition_grade_vsma_tile`` and ``transition_grade_vsma``, and
       the pattern simulations
   * - U
     - ``macro_id`` is strapped differently in each copy, and ``ld_in_*``
       of copies 1 to 3 comes from the west copy's scan registers, which
       change at the launch pulse. A set that drives and holds every input
       expects values that the row never gives, and ``ld_out_*`` cannot be
       seen by the chip.
     - high
     - Both sets are graded and written under the row's pin rules:
       ``macro_id`` unknown to the grade, so that one set serves every
       copy, ``ld_in_*`` unknown in every capture frame, ``ld_out_*``
       never compared. The stuck-at grade runs again under the same
       rules.
     - The pin rules in the specification (Pins in the row), own checks
       ``fault_grade_vsma`` and ``transition_grade_vsma``, and the
       parallel pattern simulation, which drives ``macro_id`` and
       ``ld_in_*`` unknown
   * - V
     - A serial macro pattern takes about four minutes in the simulator,
       and the released stuck-at set has 6,790 patterns, about 450 hours
       a product.
     - high
     - A chain flush and the first patterns of each set run serially
       through the STIL protocol. Every pattern runs with its loaded state
       forced into the flops and every captured flop compared.
     - Own checks ``pattern_serial_vsma_*`` and
       ``pattern_parallel_vsma_*`` in ``make signoff``, each seen to fail
       on a flipped expected bit, a missing or cut-short file and a netlist
       with one fault in ``make pattern-cases``, which CI runs
   * - W
     - The grade drops a fault without a test from the total as
       redundant. With the inputs held and no outputs compared, the tile's
       576 input bits, their buffers and hold cells and the macro's port
       cones would leave the total, and the figure would rise.
     - medium
     - A transition fault is redundant only where the same site's
       stuck-at fault is proven redundant. The rest without a test are
       untestable under the protocol, stay in the total as not detected
       and are listed by cause. The tile's grade lets its inputs change
       between the frames.
     - The fault classes in each grade's report and their definition in
       the specification (Fault grade)
   * - X
     - ``make signoff`` compares the 1.125 GHz hand-off with release
       1.3.1's manifest file by file, and fails on an extra or changed
       file. An atspeed SDC in the hand-off's modes, or an edit to the
       shared port or environment constraints, changes the released files.
     - medium
     - The test views and the atspeed constraints go in a folder of their
       own with a manifest for each product, and the atspeed file sources
       the released constraint files unchanged.
     - ``make handoff-compare`` (15 files against release 1.3.1's
       manifest) and ``make grade-handoff-compare`` (15 files against
       release 1.4's grade manifest, now
       ``releases/release_1_4_grade_manifest.txt``) in release 1.5's run.
       In revision 2, ``make signoff`` compares the tile's views with
       release 1.5's manifests and the LEF with release 1.5's by own check
       ``lef_compare``.
   * - Y
     - Random fill toggles about half the flops at the launch pulse, and
       the grade's top IR drop is already 1.95% against its 2%. A set's
       average hides its worst pattern.
     - medium
     - Each pattern's launch switching (flop toggles, opened clock gates,
       SRAM clock enables) is held at most at the workload's per-cycle
       activity of the IR analysis, per level. A pattern over it is
       refilled or split, and the worst pattern is reported.
     - The launch switching bound in own checks ``fault_grade_*`` and
       ``transition_grade_*``, which fail on a pattern over it
   * - Z
     - The atspeed mode takes the setup check off ports because the test
       protocol holds every input from the end of the load through the
       capture pulse, but no bench checks the STIL for it. A later
       procedure that moved an input between the launch and capture pulses
       would leave the exceptions standing and untrue.
     - medium
     - The serial pattern bench fails when any input other than the clocks
       changes between the vector before the launch pulse and the capture
       pulse. The two bad cases that release 1.5 lacked are added: a wrong
       mask name in the atspeed constraints and a wrong ``launch_input``
       value in the parallel bench.
     - ``make pattern-cases`` and ``make own-checks-cases``, with a STIL
       file that changes one input in that window
   * - AA
     - The write-data and first read registers load through clock gates
       whose enables are the functional write and read intents. During the
       memory test no run issues and load writes are dropped, so a mux on
       the registers' inputs alone never reaches the SRAM, and E1 keeps the
       last run's data.
     - medium
     - The test drives the enables of the request registers' clock gates,
       and its reads open the E1 gates, while the valid bits that load the
       column registers and the tiles stay 0.
     - The clean memory test on the RTL and on both products' final
       netlists, and the fault-injection runs
   * - AB
     - With the solid and checkerboard backgrounds alone, two bits of one
       word hold equal values in every pass for some bit pairs, so a
       coupling fault between them never shows.
     - medium
     - Eight backgrounds: the solid one and, for ``k`` = 0 to 6, bit ``i``
       equal to bit ``k`` of ``i``, so every pair of bits takes opposite
       values in some background (20,486 cycles, 18.21 us at 889 ps).
     - The injected coupling fault between two bits of one word, in each
       SRAM
   * - AC
     - A START is accepted on ``axi_clk``, and BUSY comes back from
       ``core_clk`` one or two ``axi_clk`` edges later. A second START in
       that gap would find nothing busy, so a run and the test would drive
       the request registers together.
     - medium
     - On the ``axi_clk`` side a START of either kind that was accepted and
       not yet acknowledged counts as queued for both rules, and the core
       takes at most one request a cycle, the run first.
     - The bench writes the two STARTs in consecutive ``axi_clk`` cycles,
       in both orders
   * - AD
     - A credit-depth sum in the 1.25 GHz plan was written with the tile
       bench's latency of 7, which gives 20, not 21.
     - low
     - The sum takes the collector's tile latency of 8, which counts one
       cycle more than the tile bench. The sum and the rule that no stage
       is added stand.
     - The workload run at 768 MACs per cycle with a ready sink
   * - AE
     - Revision 2's plan drops every local load beat during the memory
       test. A loader that keeps the loader rule and pushes while a test
       runs then loses its sets, gets no credit back for them, and the
       next pass that needs a set waits for ever.
     - high
     - Only buffer writes and unused targets are dropped and counted in
       MBIST_STATUS.DROPS. A channel-scale push enters the queue during
       the test as at any other time.
     - ``+test=mbist`` (a loader with its four credits pushes at T to
       T + 3, and the runs after the test use those sets), and the bench
       of four copies in a row
