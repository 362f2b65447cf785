# Smolyan-VSMA

Smolyan-VSMA is a per-vector-scaled 4-bit inference MAC array, hardened as
one ASAP7 macro at 1.125 GHz. Each `core_clk` cycle it reads one entry of its
activation and weight buffers, broadcasts six signed INT4 weight vectors to
eight tiles and gives each tile its own unsigned INT4 activation vector. Each
of the 48 lanes forms a 16-element dot product, scales it by the product of
the two 4-bit vector scales and accumulates it in 32 bits, which is 768 MACs
per cycle. At the end of a pass each tile requantizes its six sums to INT8
with BF16 channel scales, and the results leave on a 64-bit valid/ready
stream. The macro holds eight identical hardened tiles, nine SRAMs and the
top logic, and the chip places four copies in a row with their load buses
chained by abutment. Both levels carry spare cells in their base layers,
and INFO gives the macro's metal revision, so a late fix can be made in
metal alone.

The macro also comes as a 1.25 GHz grade (release 1.4), with the same
function, outlines, pins and spare cells, closed with `core_clk` at 800 ps.
A chip can take either grade in the same floorplan and row. Revision 2
(release 2.0) adds a memory self-test of the nine SRAMs to both grades, and
release 2.1 lets channel-scale pushes through while that test runs.

![Routed macro: tile rows above and below, the SRAM band between them](doc/images/vsma_layout.png)

![Four abutted copies, drawn from the hand-off GDS](doc/images/vsma_row.png)

![Routed macro of the 1.25 GHz grade](doc/images/vsma_1250_layout.png)

The pictures are the final layouts of the release 2.3 run, which release
2.4 keeps, drawn by
`flow/vsma/image.tcl` (`make top-image IMAGE_STAGE=final IMAGE_CONGESTION=0
IMAGE_SIGNALS=0` and `make grade-top-image` with the same settings, scaled
down), and the row of four, drawn by `scripts/row_picture.py` (`make
row-picture`) from that run's hand-off.

## Release 2.4

Release 2.4 makes the macro's abstract show the tiles' metal beyond its
north and south edges, in both products. The tiles' grid reaches past
those edges by 9 nm on M1 and M2 and by up to 23 nm on M3 to M5, and
release 2.3's `vsma.lef` ended its obstructions at the outline, so a chip
router that kept each layer's least spacing from the abstract could run
its wires into that metal. Its run record is
[runs/release_2_4.rst](runs/release_2_4.rst).

- **Abstract:** each level's abstract adds, as obstructions, the parts of
  its metal and cuts beyond its outline, its instances' included. Both
  `vsma.lef` files gain 10,320 rectangles on M1 to M5 and V1 to V4 beyond
  the north and south edges, and keep release 1.5's outline and 764 pins
  (`lef_compare`). The tiles' abstracts do not change, and no layout is
  run again: every GDS, netlist, Liberty and SPEF file of both hand-offs
  is release 2.3's.
- **Own checks:** `abstract_outside_vsma_tile` and `abstract_outside_vsma`
  find every metal and cut shape of each level's GDS beyond its outline
  under an obstruction or pin of its abstract on the same layer. On
  release 2.3's `vsma.lef` the macro check fails, with 10,256 of 10,292
  parts uncovered.
- **Hand-off:** `make signoff` holds every file of each product's
  hand-off to release 2.4's manifests, `vsma.lef` included.

The release commit is `16fc6d7`. The layouts, hand-offs, whole sign-off
runs and own checks come from `make signoff` in a clean checkout of
`9688fec`, which built every level again with release 2.3's GDS digests.
`signoff run --release` ran at `9688fec` on those layouts, whose
configurations and records are the same at the release commit. The
fault grades and the checks that read their patterns ran again by hand on
the same build, since the machine had no SAT solver when the run began.

| Level | Whole run | `--release` | Own checks |
| --- | --- | --- | --- |
| `vsma_tile` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | 61 of 61 pass, the 13 that grade faults or read their patterns by hand (1.125 GHz) |
| `vsma` | SIGNOFF PASS, 30 checks, four modes | SIGNOFF PASS, 30 checks | |
| `vsma_tile_1250` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | 59 of 61 pass, the 13 that grade faults or read their patterns by hand (1.25 GHz) |
| `vsma_1250` | SIGNOFF PASS, 30 checks, four modes | SIGNOFF PASS, 30 checks | |

Sign-off's timing is release 2.3's, given in its table below, in every
mode and corner.

Own-check misses and checks run by hand (details in the run record):

- **1.25 GHz, transition coverage:** 88.34% against 90%, as in releases
  2.2 and 2.3, in `signoff/pending`. The grade's test views and the four
  simulations that read them wait for that grade, so they ran by hand
  after it on the same build, and pass.
- **1.25 GHz, second transition grade:** `transition_repeat_vsma` fails,
  since it grades again and misses 90% as the first does. Its pattern file
  equals the first's, by hand.
- **1.25 GHz, parallel stuck-at simulation:** it timed out at its one-hour
  limit in its first run and passed in 588 s when run again.
- **1.125 GHz:** every own check passed, the second transition grade among
  them, with 90.17% transition coverage against 90%.

CI (`bash .ci/run`, empty HOME, clean clone) passed in 612 s (10.2
minutes) at `f07db54`, with nothing beside it, and in 946 s at `16fc6d7`
while the fault grades ran beside it. The commit after `f07db54` changes
only the records of this figure.

## Release 2.3

Release 2.3 mends M3 spacing at the tiles' pin edges in both products. The
tile's power grid lands its M5 straps on the edge rails with via stacks that
reach up to 23 nm past the tile's outline (17 nm on M3). The tile's abstract
clipped them away, so the top's router ran M3 line ends up to 14 nm from
them, against the kit's 18 nm, at three places in the 1.125 GHz macro and
two in the grade. Sign-off's drc passed both, since it reads 96 of the
macro's 480 windows and its deck skips M1 to M3 spacing beside short edges.
Its run record is [runs/release_2_3.rst](runs/release_2_3.rst).

- **Tile abstract:** the tile's LEF now carries the grid's shapes beyond
  its outline as obstructions, and both tops are laid out again on it. Both
  tiles keep release 1.5's GDS, and both `vsma.lef` files stay byte for
  byte release 1.5's.
- **Metal spacing:** own checks `metal_spacing_vsma_tile` and
  `metal_spacing_vsma` measure every gap on M1 to M9 of each level's GDS
  over the whole die, line ends and corners included. They found the five
  places on release 2.2's layouts, rebuilt here with release 2.2's digests,
  and none on release 2.3's.
- **Grade ECO:** the grade's new layout met sign-off's atspeed setup by
  14.3 ps and missed the flat check by 0.3 ps on an AXI register path that
  no stage of the flow timed. The grade's ECO now times the atspeed mode's
  setup at SS, and each ECO repair runs only for what misses. Sign-off's
  atspeed setup at SS is now +25.0 ps.

The release commit is `f3b9e33`. The layouts, hand-offs and whole
sign-off runs come from `make signoff` in a clean checkout of `a86d145`,
and the grade's top from its ECO onward at `a38651b`. The release bars
ran at `60273ba` for the first three levels, whose configurations and
records are the same at `f3b9e33`, and at `f3b9e33` for `vsma_1250`.

| Level | Whole run | `--release` | Own checks |
| --- | --- | --- | --- |
| `vsma_tile` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | 59 of 59 pass (1.125 GHz) |
| `vsma` | SIGNOFF PASS, 30 checks, four modes | SIGNOFF PASS, 30 checks | |
| `vsma_tile_1250` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | 57 of 59 pass, five of them by hand (1.25 GHz) |
| `vsma_1250` | SIGNOFF PASS, 30 checks, four modes (`a38651b`) | SIGNOFF PASS, 30 checks (`f3b9e33`) | |

| Product, mode | SS | TT | FF |
| --- | --- | --- | --- |
| 1.125 GHz, func | +124.5 / 0 / +11.0 | +219.1 / 0 / +11.6 | +241.1 / 0 / +5.3 |
| 1.125 GHz, shift and capture | +622.6 / 0 / +10.7 | +663.5 / 0 / +11.9 | +685.5 / 0 / +5.3 |
| 1.125 GHz, atspeed | +62.4 / 0 / +10.7 | +191.8 / 0 / +11.9 | +262.4 / 0 / +5.3 |
| 1.25 GHz, func | +79.1 / 0 / +25.6 | +169.2 / 0 / +14.1 | +205.7 / 0 / +7.7 |
| 1.25 GHz, shift and capture | +624.0 / 0 / +25.6 | +663.9 / 0 / +14.1 | +685.7 / 0 / +7.7 |
| 1.25 GHz, atspeed | +25.0 / 0 / +25.6 | +167.1 / 0 / +14.1 | +221.7 / 0 / +7.7 |

The table gives sign-off's WNS / TNS / hold in ps.

Own-check misses and checks that did not run (details in the run record):

- **1.25 GHz, transition coverage:** 88.34% against 90%, as in release
  2.2, in `signoff/pending`. Of its faults, 32,851 are untestable under
  the protocol and the row's pin rules, and the tests of 7,396 are over the
  launch-switching bound. The grade's test views and the four simulations
  that read them wait for that grade, so they ran by hand after it on the
  same build.
- **1.25 GHz:** the second transition grade (`transition_repeat_vsma`)
  did not run, since it waits for the first, which failed.
- **1.125 GHz:** every own check passed, the second transition grade among
  them, with 90.17% transition coverage against 90%.

CI (`bash .ci/run`, empty HOME, clean clone) passed in 797 s (13.3
minutes) at `0a05b0f`, while the grade's pattern simulations ran beside it.
The commits after it are records and documents.

## Release 2.2

Release 2.2 mends the own checks that release 2.1's new top layouts missed,
in both products, and changes no RTL, constraint, bound or target. Its run
record is [runs/release_2_2.rst](runs/release_2_2.rst).

- **Clock tuning in the ECO:** a resized buffer has the net that feeds it
  routed again. In release 2.1's grade, four SRAM delays on one trunk were
  resized for 1 to 3 ps of lead, and the rerouted trunk clocked its whole
  subtree up to 30 ps later, which set 91.9 ps of core_clk skew. The ECO
  now leaves a branch, SRAM pin or tile pin that is already within its
  tolerance as it is.
- **Late tiles:** the ECO could only resize a late tile's two clock
  buffers, and their fastest sizes left the 1.125 GHz macro's `u_tile_3`
  12.7 ps late, with band-to-tile pairs up to +29.1 ps. A tile that is
  still late behind a delay now loses its pin buffer, and the delay drives
  the pin.
- **Hold buffers:** the grade's ECO takes out the hold buffers whose paths
  keep 60 ps of hold at every corner (61 of 139), since hold is repaired on
  the global routes, before the clocks are tuned again.
- **Fault grades:** the engine's quiet state leaves the registers behind a
  closed gate at arbitrary values, and release 2.1's netlist gave the
  solver a model in which a test that opens the column gates switched
  1,730 flops against the 1,454.1 bound, where release 2.0's had switched
  about 1,458. A solver test over a bound now loads its free flops with
  their captures before it is relaxed or dropped (run test-04).

Release 2.2 is commit `d61dd32`. Its layouts, hand-off views and whole
sign-off runs come from `make signoff` in a clean checkout of `9f61919`.
The fault engine's new fill came after that run had started, so both
products' grades and every check that reads their patterns ran again on the
run's build at `5f6ea39`. The release commit adds only the sign-off record
to `5f6ea39`, and `signoff run --release` ran at it on the run's layouts.

| Level | Whole run at `9f61919` | `--release` at `d61dd32` | Own checks |
| --- | --- | --- | --- |
| `vsma_tile` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | 56 of 57 pass (1.125 GHz) |
| `vsma` | SIGNOFF PASS, 30 checks, four modes | SIGNOFF PASS, 30 checks | |
| `vsma_tile_1250` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | 55 of 57 pass, five of them by hand (1.25 GHz) |
| `vsma_1250` | SIGNOFF PASS, 30 checks, four modes | SIGNOFF PASS, 30 checks | |

| Own check | Release 2.0 | Release 2.1 | Release 2.2 | Target |
| --- | --- | --- | --- | --- |
| 1.125 GHz band-to-tile offset, SS / FF | +11.4 ps at most | +29.1 / +19.0 ps | +20.3 / +19.0 ps | 25 ps |
| 1.125 GHz macro transition coverage | 88.68% | 82.75% | 90.17% | 90% |
| 1.25 GHz macro stuck-at coverage | 97.13% | 96.99% | 98.24% | 98% |
| 1.25 GHz repair and port buffers | 5,907 | 6,009 | 5,948 | 6,000 |
| 1.25 GHz core_clk skew at SS | 74.8 ps | 91.9 ps | 73.7 ps | 80 ps |

Both tiles keep release 1.5's GDS, and each product's `vsma.lef` is byte
for byte release 1.5's, with the outline and all 764 pins equal. The
macros' GDS, netlist, Liberty and SPEF files are new, and release 2.2's
manifests are `releases/release_2_2_manifest.txt` and
`releases/release_2_2_grade_manifest.txt`. Sign-off timing:

| Product, mode | SS | TT | FF |
| --- | --- | --- | --- |
| 1.125 GHz, func | +128.9 / 0 / +13.5 | +220.2 / 0 / +8.6 | +241.9 / 0 / +5.1 |
| 1.125 GHz, shift and capture | +624.4 / 0 / +13.5 | +664.6 / 0 / +8.6 | +686.3 / 0 / +5.1 |
| 1.125 GHz, atspeed | +60.2 / 0 / +13.5 | +191.6 / 0 / +8.6 | +262.8 / 0 / +5.1 |
| 1.25 GHz, func | +79.4 / 0 / +26.0 | +168.5 / 0 / +15.2 | +205.4 / 0 / +8.5 |
| 1.25 GHz, shift and capture | +623.6 / 0 / +26.0 | +663.6 / 0 / +15.2 | +685.4 / 0 / +8.5 |
| 1.25 GHz, atspeed | +23.6 / 0 / +26.0 | +166.3 / 0 / +15.2 | +221.2 / 0 / +8.5 |

The table gives WNS / TNS / hold in ps. Shift and capture share their
worst paths, which are the AXI handshake's port-to-port paths at 40% of
the shift period each way.

Own-check misses and checks that did not run (details in the run record):

- **1.25 GHz, transition coverage:** 88.34% against 90%, in
  `signoff/pending`. The grade macro's transition grade finished within
  its limit for the first time (3,971 s). Of its faults, 32,851 are
  untestable under the protocol and the row's pin rules, and the tests of
  7,392 are over the launch-switching bound even with the capture fill.
  Since the grade failed, the grade's test views and the four simulations
  that read them ran by hand after it, on the same build.
- **Both products:** the second transition grade (`transition_repeat_vsma`)
  did not run, since it waits for the first, which ran again after the
  release run.
- **1.125 GHz, transition coverage:** 90.17% meets the 90% target by 0.17
  points.

CI (`bash .ci/run`, empty HOME, clean clone) passed in 1,137 s (19.0
minutes) at `ea8ca82`, while the grade's release bars and a pattern
simulation ran beside it. The commits after it are records and documents.

## Release 2.1

Release 2.1 mends the memory self-test of revision 2 in both products. A
channel-scale push that a copy samples while its self-test runs now enters
the queue as at any other time, and MBIST_STATUS.DROPS counts only the
buffer writes and unused targets that the test drops. Release 2.0 dropped
the push too and returned no credit for it, so a loader that kept the
loader rule and pushed during a test lost those sets, and the copy's next
pass that needed one waited until a core reset. The bench now holds a
loader to its credits through a test and runs the passes that need the
sets pushed during it (review finding AE). INFO.REV still reads 2, so
software cannot tell release 2.1 from release 2.0 by that register.

The change is in the top's load port, so both tops are laid out again from
the sources by `make signoff`. Both products keep release 1.5's tile
layouts and the macro's outline and pins. The grade's ECO now also sizes
the scan-enable and scan-mode trees for slew, because every timed mode
holds both inputs constant and the flow saw no slew on their nets, while
sign-off read 335 ps against 320 ps at the loads of one scan-enable
buffer in the first layout. The grade's atspeed constraints leave the
setup of the START bit of the write data untimed, as they do for the
address bits and write valids, since it missed the core period by 0.3 ps
at SS and the protocol holds every input from the load through the
capture. No ECO or metal-change script was written for this release.

The interface document now gives the edges of both resets' load writes
and of CORE_RESET, when each DROPS count moves, when START refusals are
judged and when the core takes a START, the read cycle that a buffer
write takes, the writes that a pass reads, and which push meets a full
queue's pop. The specification's test protocol gives the load length of
revision 2's chains.

Release 2.1 is commit `9e1e905`. Its layouts, hand-off views, whole
sign-off runs and own checks come from `make signoff` in a clean checkout
of `9e7b244`, which differs from the release commit only in the sign-off
record (`runs/signoff.csv`), the documents and a comment in the grade's ECO
script, whose stage gave a byte-identical database when run again with it.
The whole runs of both macros passed every check but the record, which
still held release 2.0's figures. The record was written from them, and
`signoff run --release` of all four levels ran at the release commit on
the run's layouts. The run and its figures are in
[runs/release_2_1.rst](runs/release_2_1.rst).

| Level | Whole run at `9e7b244` | `--release` at `9e1e905` | Own checks |
| --- | --- | --- | --- |
| `vsma_tile` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | 51 of 57 pass, five of them by hand (1.125 GHz) |
| `vsma` | SIGNOFF FAIL on the record alone, 29 of 30 | SIGNOFF PASS, 30 checks | |
| `vsma_tile_1250` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | 48 of 57 pass, one of them by hand (1.25 GHz) |
| `vsma_1250` | SIGNOFF FAIL on the record alone, 29 of 30 | SIGNOFF PASS, 30 checks | |

- **Tiles:** both tile GDS files give release 1.5's digests (`make
  tile-check`), `e4d4ac13...` and `75107fdf...`, and the tiles' SPEF views
  equal release 1.3.1's and 1.4's manifests.
- **LEF:** each product's `vsma.lef` is byte for byte release 1.5's file
  (`000894...`), and `lef_compare` finds the outline and all 764 pins
  equal.
- **Hand-offs:** the macro's GDS, netlist, Liberty and SPEF files are new.
  Release 2.1's manifests are `releases/release_2_1_manifest.txt` and
  `releases/release_2_1_grade_manifest.txt`, which `make signoff` now
  compares in full.

Sign-off timing of both macros by mode and corner, WNS / TNS / hold in ps
(shift and capture share their worst paths, which are the AXI handshake's
port-to-port paths at 40% of the shift period each way):

| Product, mode | SS | TT | FF |
| --- | --- | --- | --- |
| 1.125 GHz, func | +128.9 / 0 / +13.6 | +219.9 / 0 / +8.8 | +241.9 / 0 / +5.1 |
| 1.125 GHz, shift and capture | +624.4 / 0 / +13.6 | +664.6 / 0 / +8.8 | +686.3 / 0 / +5.1 |
| 1.125 GHz, atspeed | +61.3 / 0 / +13.6 | +191.4 / 0 / +8.8 | +262.5 / 0 / +5.1 |
| 1.25 GHz, func | +77.5 / 0 / +26.3 | +167.5 / 0 / +15.2 | +205.4 / 0 / +8.0 |
| 1.25 GHz, shift and capture | +623.6 / 0 / +26.3 | +663.6 / 0 / +15.2 | +685.4 / 0 / +8.0 |
| 1.25 GHz, atspeed | +23.5 / 0 / +26.3 | +164.1 / 0 / +15.2 | +218.9 / 0 / +8.0 |

The grade's ECO pads 13 of the 273 load-bus inputs for hold (98 in
release 2.0). The routed layout reads the unpadded inputs' hold at most
4.9 ps worse than the ECO's estimate, with 17.4 ps left at the worst input.

Own-check misses of this run, which release 2.2 mends (details in the run
record):

- **1.125 GHz, band-to-tile offset:** the tile registers of `u_tile_3`
  clock up to +29.1 ps after the band registers that launch into them at
  SS, against the plan's 25 ps (own checks `flat_timing_*_SS`, four
  modes). The ECO's tile-clock sizing left that tile's registers +12.7 ps
  after the middle of their band registers, and its pairs spread over
  19 ps. Flat setup (+37.7 ps) and hold (+5.1 ps) are met.
- **1.125 GHz, transition coverage:** 82.75% against 90% (88.68% in release
  2.0), with 23,517 patterns in 4,874 s of its 90-minute limit. The tests
  of 42,285 faults were dropped over the launch-switching bound, against
  8,342 in release 2.0, on the same workload bound (1,454.1 flop toggles).
  Why the new netlist's tests exceed the bound five times as often is not
  known. Since the grade failed, the test views and the simulations that
  read them ran by hand after the run (run record). The second transition
  grade did not run.
- **1.25 GHz, stuck-at coverage:** 96.99% against 98% (97.13% in release
  2.0), listed in `signoff/pending`. The tests of 5,234 faults were dropped
  over the launch-switching bound.
- **1.25 GHz, repair buffers:** 5,311 repair and 698 port buffers, 6,009
  against the 6,000 target.
- **1.25 GHz, checks that did not run:** the macro's transition grade and
  what waits for it (test views, the macro's parallel transition and serial
  pattern simulations, the self-test's STIL at the pins, the second
  transition grade), since the stuck-at grade failed. Its parallel stuck-at
  simulation, which waits for that grade too, ran by hand after the run
  and passes: 16,290 patterns, 343.8 million bits, none wrong.
- **1.25 GHz, core_clk skew:** 91.9 ps at SS over both levels, within the
  requirements' 100 ps but over the project's 80 ps (74.8 ps in release
  2.0). The own check judges the 100 ps limit and passes.

CI (`bash .ci/run`, empty HOME, clean clone) passed in 1,071 s (17.9
minutes) at `3227b36` and in 1,570 s at `fdc5b4d`, each while parts of the
release run were running beside it. The commits after `3227b36` are
records and documents, and one change of `scripts/integration_figures.py`,
whose bad case still fails as it must.

## Release 2.0

Release 2.0 is revision 2 of both products. It adds a memory built-in
self-test of the nine SRAMs (specification, Memory test; interface
document, Memory self-test), and takes release 1.3.1's metal change into
the RTL, bench and model in place, so `make signoff` now builds both
products from the sources as they stand. INFO.REV reads 2. `vsma_mbist`
runs March C- over eight data backgrounds on all nine SRAMs in parallel,
through muxes in front of each SRAM's request registers, and compares
every bit of each word that the first read registers take. It takes
20,486 `core_clk` cycles, 18.21 us at 889 ps and 16.39 us at 800 ps, and
is started and read through MBIST_CTRL, MBIST_STATUS and MBIST_FAIL. The
tile's RTL is unchanged, so both products keep release 1.5's tile layouts,
and the macro keeps its outline, pins, tile and SRAM placements and spare
clusters. Only the top is laid out again.

Release 1.5 and the releases before it are rebuilt from their own commits
(`git checkout 79d2422 && make signoff` for release 1.5), since their
metal-change patches and base check left the tree with revision 2.

Release 2.0 is commit `bd71cc4`. Its layouts, hand-off views and own
checks come from `make signoff` in a clean checkout of `451183a`, which
differs from the release commit only in revision 2's sign-off record
(`runs/signoff.csv`), the atspeed mode's scan outputs (below) and the
pictures. That run's macro sign-offs passed every check but the record,
which still held revision 1's figures. The record was written from them,
the checkout was moved to the release commit while its own checks ran,
and the sign-off runs of all four levels, whole and `--release`, ran again
there on the same layouts. The run and its figures are in
[runs/release_2_0.rst](runs/release_2_0.rst).

| Level | Whole run at `bd71cc4` | `--release` at `bd71cc4` | Own checks |
| --- | --- | --- | --- |
| `vsma_tile` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | 55 of 57 pass (1.125 GHz) |
| `vsma` | SIGNOFF PASS, 30 checks, four modes | SIGNOFF PASS, 30 checks | |
| `vsma_tile_1250` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | 50 of 57 pass (1.25 GHz) |
| `vsma_1250` | SIGNOFF PASS, 30 checks, four modes | SIGNOFF PASS, 30 checks | |

The own checks are 57 a product: the LEF comparison, the self-test's RTL,
netlist, power and pin-pattern checks and the second transition grade
joined release 1.5's 51. The misses are listed under Status and in the run
record. Both macro sign-offs of the run at `451183a` failed only the record
check, as described above.

- **Tiles:** both products' tile GDS files give release 1.5's digests
  (`make tile-check`, `releases/release_1_5_tiles.txt`): `e4d4ac13...` for
  the 1.125 GHz product and `75107fdf...` for the grade, and the tiles'
  SPEF views equal release 1.5's manifests.
- **LEF:** each product's `vsma.lef` is byte for byte release 1.5's file
  (`000894...`), and own check `lef_compare` finds the outline and all 764
  pins, with their layers and shapes, equal to the reference.
- **Hand-offs:** the macro's GDS, netlist, Liberty and SPEF files are new,
  and the SDC files are release 1.5's. Release 2.0's manifests are
  `releases/release_2_0_manifest.txt` and
  `releases/release_2_0_grade_manifest.txt`, which `make signoff`
  compared in full until release 2.1 laid out the tops again.

Sign-off timing of both macros by mode and corner, WNS / TNS / hold in ps:

| Product, mode | SS | TT | FF |
| --- | --- | --- | --- |
| 1.125 GHz, func | +96.4 / 0 / +27.0 | +197.8 / 0 / +11.3 | +253.8 / 0 / +3.3 |
| 1.125 GHz, shift | +1650.6 / 0 / +27.0 | +1774.2 / 0 / +11.3 | +1814.1 / 0 / +3.3 |
| 1.125 GHz, capture | +1650.6 / 0 / +27.0 | +1774.2 / 0 / +11.3 | +1814.1 / 0 / +3.3 |
| 1.125 GHz, atspeed | +33.3 / 0 / +27.0 | +169.0 / 0 / +11.3 | +244.6 / 0 / +3.3 |
| 1.25 GHz, func | +63.6 / 0 / +20.3 | +157.5 / 0 / +9.7 | +211.3 / 0 / +1.4 |
| 1.25 GHz, shift | +1658.6 / 0 / +20.0 | +1771.2 / 0 / +9.9 | +1821.0 / 0 / +1.8 |
| 1.25 GHz, capture | +1658.6 / 0 / +20.0 | +1771.0 / 0 / +9.9 | +1820.9 / 0 / +1.8 |
| 1.25 GHz, atspeed | +64.1 / 0 / +20.0 | +158.4 / 0 / +9.9 | +212.3 / 0 / +1.8 |

Two layout changes were needed on the way:

- **Atspeed ports.** The self-test's registers lengthen the control
  port's address decode and START check, so the first layout missed one
  core period from `s_axi_araddr[0]` by 181 ps and from `s_axi_awaddr[5]`
  by 116 ps at SS in atspeed, the grade from `s_axi_awvalid` by 2.9 ps, and
  the flat timing of both levels reached `scan_out[11]` 10.0 ps late. The
  protocol holds every input from the load through the capture and
  compares no output in the transition set, so the atspeed constraints now
  leave the setup of all address bits, the grade's write valids and every
  scan output untimed, with a static crossing for the inputs, and the
  serial pattern bench fails on any input that changes in that window
  (review finding Z).
- **Grade input hold.** The grade's ECO tunes the tile clocks, which moves
  the column registers' clock, the load-bus inputs' reference, and the
  routed result read up to 19 ps worse than the ECO's estimate, so 13
  `ld_in_data` inputs missed hold at FF by up to 3.9 ps. The grade's ECO
  now pads each load-bus input under 20 ps of hold at FF on its own wires
  with a delay cell (98 of 273, `flow/vsma_1250/eco_tune.tcl`), and the
  worst hold is +1.4 ps.

The memory self-test:

- **Cycles:** 20,486 `core_clk` cycles from the take, 18.21 us at 889 ps
  and 16.39 us at 800 ps, measured by the bench on the RTL.
- **Power at TT** in the bench's self-test run (own check `mbist_power`):
  66.46 mW against the workload's 122.82 mW in the 1.125 GHz product, and
  74.00 mW against 135.39 mW in the grade. The tiles are idle (0.41 and
  0.47 mW each against 6.48 and 7.03 mW).
- **Fault injection:** five fault runs give each of the nine SRAMs each of
  the five fault classes once (a stuck cell, a transition fault, two
  addresses that alias, coupling between two words and between two bits of
  one word), with addresses and bits drawn per seed. Every run sets that
  SRAM's FAIL bit alone, with the first failure that March C- gives for the
  fault, on the RTL and on both products' final flat netlists: 45 of 45
  pairs each (own checks `mbist_rtl` and `mbist_netlist`). The coupling
  between two bits of one word is drawn so that only the backgrounds after
  the checkerboard find it (review finding AB).
- **Bench:** the self-test runs check every refusal rule, both STARTs in
  consecutive accesses in both orders, a core reset and an AXI reset in
  mid-test with an access at the first allowed edge after each, dropped and
  counted load beats at the boundary edges, and a run after the test with
  the buffers loaded again. The row of four runs a test in copy 1 while
  the bus carries 150 beats for every copy. Coverage is 100% of lines and
  branches; mutants 30 of 30 and 20 of 20.
- **Test views:** `vsma_mbist.stil` runs the self-test at the pins, 20,773
  vectors with both clocks at their functional periods. Simulated at the
  pins on each product's final flat netlist it passes, 148 outputs
  compared and none wrong, and a stuck cell in a 256 x 128 SRAM model
  fails it. The own checks' make did not reach it, because it waits for
  the transition grade and the test views. For the 1.125 GHz product it
  ran by hand on its views after the run, and for the grade on a pattern
  written by the same script outside the views (runs/release_2_0.rst).

Fault grades of the final netlists, as in release 1.5 (collapsed faults;
the memory shadow is counted apart and no graded figure is claimed for it;
the specification's Memory test says what the self-test covers instead):

| Product, level | Set | Coverage (uncollapsed) | Faults | Detected | Redundant | Untestable by cause | Memory shadow | Over the launch bound | Patterns (before compaction) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1.125 GHz, `vsma_tile` | stuck-at | 100.00% (100.00%) | 48,682 | 47,179 | 1,503 | 0 | 0 | 0 | 796 (1,457) |
| 1.125 GHz, `vsma_tile` | transition | 98.24% (98.64%) | 59,028 | 56,505 | 1,513 | 977 no launch transition, 18 other | 0 | 15 | 1,443 (2,632) |
| 1.125 GHz, `vsma` | stuck-at | 98.37% (97.66%) | 467,944 | 443,681 | 16,908 | 1,178 held input or unknown pin | 6,174 | 3 | 15,087 (29,431) |
| 1.125 GHz, `vsma` | transition | 88.68% (89.33%) | 580,790 | 499,876 | 17,089 | 7,080 held input or unknown pin, 10,302 no launch transition, 15,916 other | 22,185 | 8,342 | 26,177 (45,855) |
| 1.25 GHz, `vsma_tile` | stuck-at | 99.89% (99.68%) | 44,240 | 43,071 | 1,121 | 0 | 0 | 48 | 1,062 (2,213) |
| 1.25 GHz, `vsma_tile` | transition | 96.27% (96.50%) | 55,836 | 52,673 | 1,121 | 976 no launch transition, 21 other | 0 | 1,045 | 1,936 (2,795) |
| 1.25 GHz, `vsma` | stuck-at | 97.13% (95.88%) | 431,876 | 406,541 | 13,319 | 1,178 held input or unknown pin | 6,172 | 4,666 | 16,647 (28,182) |
| 1.25 GHz, `vsma` | transition | not finished in its 90-minute limit |  |  |  |  |  |  |  |

| Product, level | Set | Flop toggles, worst / mean of workload | Open clock gates | SRAM enables | Tiles at the macro |
| --- | --- | --- | --- | --- | --- |
| 1.125 GHz, `vsma_tile` | stuck-at | 401 / 177.1 of 403.1 | 19 / 9.1 of 19.3 | 0 / 0.0 of 0.00 | |
| 1.125 GHz, `vsma_tile` | transition | 403 / 201.2 of 403.1 | 19 / 9.7 of 19.3 | 0 / 0.0 of 0.00 | |
| 1.125 GHz, `vsma` | stuck-at | 1454 / 399.4 of 1454.1 | 20 / 3.0 of 20.9 | 3 / 0.3 of 6.36 | busiest tile 403 / 33.9 of 403.1 toggles, 19 / 1.5 of 19.3 gates |
| 1.125 GHz, `vsma` | transition | 1454 / 426.2 of 1454.1 | 20 / 3.0 of 20.9 | 4 / 0.3 of 6.36 | busiest tile 403 / 54.1 of 403.1 toggles, 19 / 1.5 of 19.3 gates |
| 1.25 GHz, `vsma_tile` | stuck-at | 403 / 138.7 of 403.1 | 19 / 7.5 of 19.3 | 0 / 0.0 of 0.00 | |
| 1.25 GHz, `vsma_tile` | transition | 403 / 182.7 of 403.1 | 19 / 7.7 of 19.3 | 0 / 0.0 of 0.00 | |
| 1.25 GHz, `vsma` | stuck-at | 1435 / 355.1 of 1454.1 | 20 / 1.7 of 20.9 | 3 / 0.1 of 6.36 | busiest tile 403 / 14.8 of 403.1 toggles, 19 / 0.9 of 19.3 gates |

Launch switching is given for the sets above as in release 1.5: every kept
pattern is within every bound. The grade's macro misses the stuck-at
target. 4,666 of its faults, on the column registers, their broadcast
inverters and the tiles' input cones, have tests only above the
launch-switching bound, where the 1.125 GHz macro's random patterns catch
all but 3 of them under it. Two further attempts lengthened the random
phase by its two stopping rules. The first stopped at the same random word
and was ended, and the second gave 97.19%, so the target stands in
`signoff/pending`.

The 1.125 GHz macro's transition grade gives 88.68% against 90%. The
self-test's counters and state add transition faults that a
launch-on-capture pair under the row's pin rules cannot launch or that no
pattern shows (15,916 "other" against 1,262 in release 1.5), and 8,342
faults whose tests are over the launch bound. Its engine took 4,656 s of
its 90-minute limit on the loaded machine. The grade's transition grade
was stopped at 2,400 s with 226,537 faults still open, since it could not
finish within that limit. The solver starts with 172,231 and 289,069 open
faults after the random patterns, against about 100,000 in release 1.5.
Both failed grades stopped the own checks that wait for them. The
1.125 GHz product's test views and the simulations that read them then ran
by hand and pass: the parallel transition simulation compares 1,087.9
million bits of 26,177 patterns and the serial ones 84,640 and 82,062
outputs, none wrong, and its views' manifest is
`releases/release_2_0_test_views_manifest.txt`. The grade has no test
views in this release, and neither product ran its second transition
grade.

CI (`bash .ci/run`, empty HOME, clean clone) passed in 1,360 s (22.7
minutes) at the release commit `bd71cc4`, while the release run's sign-off
runs and own checks were running beside it, and in 776 s (12.9 minutes)
at `44bc9de`, after the release run, with nothing beside it. Release 1.5's
took 1,385 s. The
metal change's sources run left CI with revision 2, and the self-test's
bench runs and bad cases joined it.

## Release 1.5

Release 1.5 gives both products test views and an at-speed test, with their
layouts unchanged. Each product now has a chain description, STIL files of
the test protocol with a stuck-at set and a transition set for each strap
value, and its atspeed constraints, in a folder of its own beside its
hand-off (integration notes, Test views). Sign-off times a fourth mode,
atspeed, at both macro levels: the launch and capture pulses one functional
period apart, with `axi_clk` held low so that the clock mux gives the
control registers `core_clk`. Both products are graded for stuck-at faults
again and for launch-on-capture transition faults under the pin rules of
the row of four, with each pattern's launch switching held under the
workload's activity, and every pattern is simulated on the final netlists
(specification, Test protocol, Pins in the row and Fault grade). The
GDS, LEF, netlists and SPEF of both products are release 1.4's.

Release 1.5 is commit `79d2422`. Its layouts, sign-off runs, hand-off
views and own checks come from `make signoff` in a clean checkout of
`0336c4e`, which differs from it only in the parallel bench's copy of the
cell models (`scripts/pattern_cells.py`) and in the integration figures'
script. The disk filled during that run's own checks, and the checks that
failed for it or were stopped ran again in the same checkout and build,
the parallel transition simulations at `79d2422`. `signoff run --release`
then ran on each of the four levels on that run's layouts. The run, the
re-runs and their figures are in [runs/release_1_5.rst](runs/release_1_5.rst).

| Level | Whole run | `--release` | Own checks |
| --- | --- | --- | --- |
| `vsma_tile` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | 51 of 51 pass (1.125 GHz) |
| `vsma-eco` | SIGNOFF PASS, 31 checks, four modes | SIGNOFF PASS, 31 checks | |
| `vsma_tile_1250` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | 51 of 51 pass (1.25 GHz) |
| `vsma_1250` | SIGNOFF PASS, 30 checks, four modes | SIGNOFF PASS, 30 checks | |

Both hand-offs equal their reference manifests in all 15 files: the
1.125 GHz product's equals release 1.3.1's
(`releases/release_1_3_1_manifest.txt`) and the grade's equals release
1.4's (`releases/release_1_4_grade_manifest.txt`, which a rebuild of
release 1.4's commit gave again from a clean clone). The macro GDS in each
hand-off, which holds the tiles, therefore has release 1.4's digest. At the
release commit the two manifests were `eco/release_1_3_1_manifest.txt` and
`grade/release_1_4_manifest.txt`.

Atspeed mode in sign-off, WNS and hold in ps (TNS is 0 at every corner).
No control register misses one core period at speed, so neither product
masks a register.

| Product | Setup SS | Setup TT | Setup FF | Hold SS | Hold TT | Hold FF | Flat over both levels |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 1.125 GHz (889 ps) | +15.3 | +89.3 | +117.6 | +20.1 | +11.5 | +5.3 | setup +4.4 at SS, hold +5.3 at FF |
| 1.25 GHz (800 ps) | +14.6 | +142.3 | +216.1 | +28.5 | +16.8 | +10.4 | setup +8.0 at SS, hold +6.4 at FF |

Fault grades of the final netlists under the pins in the row (collapsed
faults; coverage is detected over the total less the redundant faults, and
the spare, clock and scan-path faults are counted apart). The own targets
are 98% stuck-at and 90% transition coverage at every level. A transition
fault is redundant only where the same site's stuck-at fault is. The tile's
sets are its own grade and are not part of the macro's views.

| Product, level | Set | Coverage (uncollapsed) | Faults | Detected | Redundant | Untestable by cause | Memory shadow | Over the launch bound | Patterns (before compaction) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1.125 GHz, `vsma_tile` | stuck-at | 100.00% (100.00%) | 48,682 | 47,179 | 1,503 | 0 | 0 | 0 | 796 (1,457) |
| 1.125 GHz, `vsma_tile` | transition | 98.24% (98.64%) | 59,028 | 56,505 | 1,513 | 977 no launch transition, 18 other | 0 | 15 | 1,443 (2,632) |
| 1.125 GHz, `vsma` | stuck-at | 98.30% (97.62%) | 445,528 | 424,001 | 14,182 | 1,188 held input or unknown pin | 6,144 | 13 | 9,944 (22,004) |
| 1.125 GHz, `vsma` | transition | 92.04% (92.53%) | 551,958 | 494,809 | 14,349 | 6,402 held input or unknown pin, 9,339 no launch transition, 1,262 other | 21,423 | 4,374 | 20,855 (43,684) |
| 1.25 GHz, `vsma_tile` | stuck-at | 99.89% (99.68%) | 44,240 | 43,071 | 1,121 | 0 | 0 | 48 | 1,062 (2,213) |
| 1.25 GHz, `vsma_tile` | transition | 96.27% (96.50%) | 55,836 | 52,673 | 1,121 | 976 no launch transition, 21 other | 0 | 1,045 | 1,936 (2,795) |
| 1.25 GHz, `vsma` | stuck-at | 98.16% (97.34%) | 410,175 | 391,770 | 11,073 | 1,186 held input or unknown pin | 6,144 | 2 | 10,399 (21,484) |
| 1.25 GHz, `vsma` | transition | 92.34% (92.87%) | 528,748 | 477,955 | 11,170 | 7,229 held input or unknown pin, 9,344 no launch transition, 1,343 other | 21,699 | 8 | 21,095 (40,659) |

Launch switching of each set, worst and mean pattern against the
workload's activity a cycle, from each level's sign-off power run. At the
macro the top's own cells and each tile copy are bounded on their own.
Every kept pattern is within every bound.

| Product, level | Set | Flop toggles, worst / mean of workload | Open clock gates | SRAM enables | Tiles at the macro |
| --- | --- | --- | --- | --- | --- |
| 1.125 GHz, `vsma_tile` | stuck-at | 401 / 177.1 of 403.1 | 19 / 9.1 of 19.3 | 0 / 0.0 of 0.00 | |
| 1.125 GHz, `vsma_tile` | transition | 403 / 201.2 of 403.1 | 19 / 9.7 of 19.3 | 0 / 0.0 of 0.00 | |
| 1.125 GHz, `vsma` | stuck-at | 1451 / 460.2 of 1451.3 | 20 / 3.7 of 20.9 | 4 / 0.5 of 6.36 | busiest tile 403 / 51.5 of 403.1 toggles, 19 / 2.4 of 19.3 gates |
| 1.125 GHz, `vsma` | transition | 1449 / 456.0 of 1451.3 | 20 / 3.7 of 20.9 | 5 / 0.5 of 6.36 | busiest tile 403 / 68.6 of 403.1 toggles, 19 / 2.3 of 19.3 gates |
| 1.25 GHz, `vsma_tile` | stuck-at | 403 / 138.7 of 403.1 | 19 / 7.5 of 19.3 | 0 / 0.0 of 0.00 | |
| 1.25 GHz, `vsma_tile` | transition | 403 / 182.7 of 403.1 | 19 / 7.7 of 19.3 | 0 / 0.0 of 0.00 | |
| 1.25 GHz, `vsma` | stuck-at | 1448 / 471.2 of 1451.3 | 20 / 4.1 of 20.9 | 5 / 0.5 of 6.36 | busiest tile 402 / 48.2 of 403.1 toggles, 19 / 2.5 of 19.3 gates |
| 1.25 GHz, `vsma` | transition | 1451 / 476.0 of 1451.3 | 20 / 4.2 of 20.9 | 6 / 0.5 of 6.36 | busiest tile 403 / 50.5 of 403.1 toggles, 19 / 2.6 of 19.3 gates |

Test time at 250 MHz is about 5.24 us a pattern (1,308 shift cycles and
the capture cycles), so the 1.125 GHz product's stuck-at and transition
sets take 52.1 and 109.3 ms and the grade's 54.5 and 110.6 ms. The expected data do not depend on
`macro_id`, so the four strap values share each set and a row is tested in
the same time.

Pattern simulation on the final flat netlists (top and eight tiles, the
bench's SRAM models, four states, no delays):

| Simulation | 1.125 GHz | 1.25 GHz |
| --- | --- | --- |
| Every stuck-at pattern of the macro loaded into the flops | 9,944 patterns, 205.7 million bits, none wrong | 10,399 patterns, 215.1 million bits, none wrong |
| Every transition pattern of the macro, launch and capture compared | 20,855 patterns, 849.3 million bits, none wrong | 21,095 patterns, 858.6 million bits, none wrong |
| The tile's own sets | 796 and 1,443 patterns, none wrong | 1,062 and 1,936 patterns, none wrong |
| Through the STIL at the pins: flush and two stuck-at patterns, `macro_id` 0 | 7,858 cycles, 82,798 outputs, none wrong | 7,858 cycles, 83,080 outputs, none wrong |
| Through the STIL at the pins: flush and two transition patterns, `macro_id` 3 | 7,860 cycles, 80,182 outputs, none wrong | 7,860 cycles, 82,126 outputs, none wrong |

Each simulation was seen to fail on a flipped expected bit, a missing or
cut-short file and a netlist with one fault put in (`make pattern-cases`).
The grade's transition set first failed on 163 bits in its first slice,
where the kit's flop model turns a flop unknown when its data changes while
its clock rests at x behind a clock gate with an unknown enable. The
bench's copy of the cell models now keeps the state there, as the flop
does (runs/release_1_5.rst). The views give the same 14 digests when they
are written again from the same pattern files (the grade's views, checked
after the run), and the macro's stuck-at grades gave byte-identical pattern
files on a second run.

`make signoff` built, signed off and handed off both products in 64
minutes, and then ran the own checks two at a time until the disk filled,
about two hours after the start; the re-runs took another 75 minutes. CI (`bash .ci/run`, empty HOME, clean clone of
`0336c4e`) passed in 1,385 s (23.1 minutes) while the release run's
layouts were being built beside it.

## Release 1.4

Release 1.4 adds a 1.25 GHz grade of the macro: release 1.3.1's function,
outlines, pins and spare cells, closed with `core_clk` at 800 ps and
`axi_clk` at 1,600 ps. It is signed off as `vsma_tile_1250` and `vsma_1250`
(`signoff/vsma_tile_1250.toml`, `signoff/vsma_1250.toml`) against its own
locked limits, and built from the frozen sources with the metal change's
patches and no RTL change of its own. Synthesis at the grade's clock sizes
and swaps to SLVT the cones that fail when release 1.3's tile is timed at
800 ps (129 endpoints, run grade-01). The grade's tile keeps release 1.3's
outline and pins, so its tile LEF is release 1.3's file and its macro LEF
release 1.3.1's (run grade-02, specification, The 1.25 GHz grade). The
1.125 GHz product is release 1.3.1 unchanged.

Release 1.4 is commit `9500808`. From a clean checkout of it, `make
signoff` built and signed off both products side by side in 84 minutes,
four threads each, and `signoff run --release` then ran on each of the
four levels on that run's layouts. The run and its figures are in
[runs/release_1_4.rst](runs/release_1_4.rst), and the report excerpts in
`signoff/reports/`.

| Level | Whole run | `--release` | Own checks |
| --- | --- | --- | --- |
| `vsma_tile` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | 37 of 37 pass (1.125 GHz) |
| `vsma-eco` (`signoff/vsma_eco.toml`) | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | |
| `vsma_tile_1250` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | 37 of 37 pass (1.25 GHz) |
| `vsma_1250` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | |

The 1.125 GHz product still rebuilt to release 1.3.1: its base macro GDS
gave release 1.3's digest (`make base-check`), and its hand-off equalled
release 1.3.1's manifest in all 15 files (`make handoff-compare`). That
manifest is now `releases/release_1_3_1_manifest.txt`. The base check and
`signoff/vsma_eco.toml` were removed in revision 2 and stay in the release
commit. The grade's hand-off in `build/handoff_1250` has release 1.3.1's
`vsma.lef` (`000894074da0...`), and its other files differ, as they must
(`make grade-handoff-compare`).

Release 1.3.1 against the grade, from the release 1.4 run (WNS, TNS and
hold in ps; TNS is 0 at every level, mode and corner of both):

| Figure | Release 1.3.1, 1.125 GHz | Grade, 1.25 GHz |
| --- | --- | --- |
| `core_clk`, `axi_clk` period | 889, 1,778 ps | 800, 1,600 ps |
| Tile setup func SS, TT, FF | +37.7, +121.0, +140.7 | +37.1, +104.0, +122.7 |
| Tile hold func SS, TT, FF | +21.0, +11.3, +5.5 | +23.4, +12.2, +6.4 |
| Tile setup shift SS, TT, FF | +861.3, +898.9, +918.5 | +870.1, +904.1, +922.8 |
| Tile setup capture SS, TT, FF | +861.1, +898.7, +918.4 | +869.9, +904.0, +922.7 |
| Tile hold shift and capture SS, TT, FF | +21.0, +11.3, +5.5 | +23.4, +12.2, +6.4 |
| Macro setup func SS, TT, FF | +122.9, +213.9, +238.9 | +71.8, +170.5, +206.8 |
| Macro hold func SS, TT, FF | +20.1, +11.5, +5.3 | +28.5, +16.8, +10.4 |
| Macro setup shift and capture SS, TT, FF | +614.3, +658.3, +683.3 | +624.7, +665.0, +686.8 |
| Macro hold shift and capture SS, TT, FF | +20.1, +11.5, +5.3 | +28.5, +16.8, +10.4 |
| Flat over both levels, func: setup SS, hold FF | +37.6, +5.3 | +36.8, +6.4 |
| Tile registers from the band registers, SS and FF (limit 25) | -11.8 to +19.6, -12.4 to +18.6 | -8.0 to +18.0, -2.6 to +18.7 |
| `core_clk` insertion and skew, SS, TT, FF | 378.7 and 74.9, 279.9 and 60.4, 224.1 and 52.7 | 398.9 and 76.4, 296.1 and 64.7, 236.7 and 57.4 |
| `axi_clk` insertion and skew, SS | 357.7 and 12.7 | 366.6 and 11.9 |
| Tile clock insertion and skew | 179.2 and 9.0 | 180.5 and 6.5 |
| SLVT share: tile, top, macro | 6.3%, 4.4%, 5.9% | 2.9%, 1.0%, 2.5% |
| Tile utilization (61 to 64%) | 63.09% | 63.10% |
| Power at the TT workload (target 125 and 139 mW) | 121.06 mW | 132.99 mW |
| Power by part: tiles, SRAMs, top clock tree, top logic, spares | 51.87, 43.60, 3.79, 21.69, 0.10 mW | 56.26, 48.30, 4.26, 24.06, 0.11 mW |
| Static IR drop: tile, top, together | 0.33%, 1.61%, 1.94% | 0.35%, 1.95%, 2.30% |
| Repair buffers and port buffers at the top (target 6,000) | 4,825 | 5,539 |
| Stuck-at test coverage: tile, macro | 100.00%, 98.58% | 100.00%, 98.46% |
| Liberty models against the layout, SS, TT, FF | -0.6, +1.3, +2.9 ps | +0.9, -0.6, +0.6 ps |
| Row of four: setup at SS, hold at FF across each abutment | +442.7, +68.0 | +307.5, +93.3 |
| Macro LEF | `000894074da0...` | the same file |
| Tile LEF | release 1.3's | the same file |

The grade's top IR drop of 1.95% is 0.05 points inside its 2%, because its
SRAMs draw 3.34 and 0.89 mW in the analysis against 3.0 and 0.8 mW
(review finding S). Its core_clk skew of 76.4 ps at SS is 3.6 ps inside
the project's 80 ps.

## Release 1.3.1

Release 1.3.1 changes release 1.3's macro in metal alone: STATUS bit 3
becomes STALLED, 1 while a pass's last entry waits because fewer than
LANES result beats are free, and REV reads 1 (interface document, Control
registers). The tile is release 1.3's. The frozen RTL, bench and scripts
stayed as released. The change was kept as patches in `eco/`, which make
applied to a copy, and as the layout stage `flow/vsma/eco_stalled.tcl`,
which mapped the new logic onto four spare cells beside the read register
and moved REV bit 0 to its tie-high cell (runs/eco_01_stalled.rst,
Smolyan-VSMA metal-only changes).

At the release commit, `make signoff` rebuilt the base of both levels from
the frozen sources, failed unless the rebuilt macro GDS gave release 1.3's
digest (`eco/base_manifest.txt`, `make base-check`), applied the change,
and signed off the tile with `signoff/vsma_tile.toml` and the changed
macro with `signoff/vsma_eco.toml`. That configuration is a variant of the
macro's, judged against its locked limits, which names the patched RTL and
bench and holds a `[frozen]` table on the base's final layout. Revision 2
took the change into the sources in place and removed these files and
targets, which the release commit keeps (and release 1.5's, `79d2422`).

Release 1.3.1 is commit `0a5254e`. From a clean checkout of it, `make
signoff` rebuilt the base, whose GDS gave release 1.3's digest, and gave
SIGNOFF PASS for `vsma_tile` (28 checks) and for the changed macro
`vsma-eco` (31 checks, with the frozen comparison, its goals and the
recorded figures), and all 35 own checks passed. `signoff run --release`
on that run's layouts gave SIGNOFF PASS for both (28 and 31 checks). The
run and its figures are in [runs/release_1_3_1.rst](runs/release_1_3_1.rst),
and the sign-off and own-check excerpts in `signoff/reports/`.

| Figure | Release 1.3 | Release 1.3.1 |
| --- | --- | --- |
| Frozen: base layers, pins, outline, ports, clock tree | | 0 changes each |
| Cells added, removed, resized, moved (goals of 0) | | 0, 0, 0, 0 |
| Nets rerouted (sign-off) | | 16 (14 changed by the stage) |
| Spares used | | `spare_5_nor2`, `spare_5_nand2`, `spare_4_nor2`, `spare_5_ao21`, and REV bit 0's tie-high |
| Macro setup func SS, TT, FF (ps) | +122.7, +213.9, +238.9 | +122.9, +213.9, +238.9 |
| Macro hold func SS, TT, FF (ps) | +20.1, +11.5, +5.3 | +20.1, +11.5, +5.3 |
| Macro setup and hold shift and capture, SS and FF (ps) | +614.3, +5.3 | +614.3, +5.3 |
| TNS, every level, mode and corner | 0 | 0 |
| Tile | release 1.3 | the same layout |
| Flat over both levels, setup SS and hold FF (ps) | +37.6, +5.3 | +37.6, +5.3 |
| core_clk insertion and skew at SS (ps) | 378.7 and 74.9 | 378.7 and 74.9 |
| Power at the TT workload (mW) | 121.06 | 121.06 |
| Bench runs; mutants caught | 11; 30 of 30 and 20 of 20 | 12 (`+test=stalled`); 30 of 30 and 20 of 20 |

`make handoff-compare` of release 1.3.1's hand-off against release 1.3's,
by file:

| File | Against release 1.3 |
| --- | --- |
| `vsma.gds` | differs: the changed metal of the macro (the tiles' layout inside is the same) |
| `vsma.lef` | the same |
| `vsma.v` | differs: the four spares and the revision tie on new nets |
| `vsma_SS.lib`, `vsma_TT.lib`, `vsma_FF.lib` | differ |
| `vsma_SS.spef`, `vsma_TT.spef`, `vsma_FF.spef` | differ: the changed nets and the nets that the router moved |
| `vsma_tile_SS.spef`, `vsma_tile_TT.spef`, `vsma_tile_FF.spef` | differ only in the `*DATE` line, which carries the commit's time |
| `vsma_func.sdc`, `vsma_shift.sdc`, `vsma_capture.sdc` | the same |

The command fails with 11 of 15 files differing, as it must between two
layouts.

The commits of the earlier releases still build as they did: rebuilt from
clean checkouts on this machine, release 1.2 (`b8b6bd7`) gave its release
GDS digest (`ecb85ce5...`), and release 1.1 (`e68b0ff`), whose GDS carried
its write time, gave the LEF and SS Liberty digests of its release record.

## Release 1.3

Release 1.3 is commit `dd39a4c`. From a clean checkout of it, `make signoff`
gave SIGNOFF PASS for `vsma_tile` (27 checks, the lock N/A in that
checkout) and `vsma` (29 checks), and all 35 own checks passed.
`signoff run --release` on that run's layouts gave SIGNOFF PASS for both
(28 and 30 checks, the lock compared). The run and its figures are in
[runs/release_1_3.rst](runs/release_1_3.rst).

It keeps release 1.2's function, outlines, floorplan, pin positions and
16 chains of 1,306 to 1,308 flops. Since release 1.2:

- Both levels hold spare clusters in their base layers, placed on a grid
  before global placement, each with two INVx2, two BUFx2, a NAND2x1, a
  NOR2x1, an AO21x1, an OA21x2, an XOR2x2 and a DFFHQNx1 on core_clk,
  inputs on a TIELOx1 and a TIEHIx1 left open. The five clusters by the
  control registers hold a second flop on the AXI clock. Every register
  lies within 9.8 um of a cluster (runs/spares_01_clusters.rst,
  specification, Spare cells).
- INFO bits 19:16 give REV, each bit on a pair of tie cells beside the
  control registers, so that a revision changes in metal alone. REV reads
  0.
- The own checks count spares apart: the chains and the fault grade, where
  spare flops are not controllable and spare faults a class outside the
  coverage, the power split, the utilization, SLVT and repair-buffer
  counts.
- The core_clk skew at SS falls to 74.9 ps, under the project's 80 ps.

| Figure | Release 1.2 | Release 1.3 |
| --- | --- | --- |
| Spare cells, tile | none | 16 clusters: 32 INVx2, 32 BUFx2, 16 each of NAND2x1, NOR2x1, AO21x1, OA21x2, XOR2x2, DFFHQNx1, TIELOx1, TIEHIx1 (192 cells, 18.7 um2, 1.07% of its cell area) |
| Spare cells, top | none | 70 clusters: 140 INVx2, 140 BUFx2, 70 each of NAND2x1, NOR2x1, AO21x1, OA21x2, XOR2x2, TIELOx1, TIEHIx1, 75 DFFHQNx1 (845 cells, 83.1 um2, 2.03%), and 8 revision ties |
| Cells: tile synthesized and placed (sign-off) | 9,634 and 11,304 | 9,634 and 11,341 |
| Cells: top synthesized and placed (sign-off) | 15,152 and 22,530 | 15,154 and 22,736 |
| Cell area: tile and top (um2) | 1,732.8 and 4,074.8 | 1,736.6 and 4,096.2 |
| Tile utilization (own check, 61 to 64%) | 62.95% | 63.09%, of which spares 0.68 points |
| Power at TT (mW): tiles, SRAMs, top clock tree, top logic, spares | 51.4, 43.6, 3.8, 22.0 (120.8) | 51.9, 43.6, 3.8, 21.7, 0.1 (121.1) |
| Tile setup func SS, TT, FF (ps) | +38.2, +120.4, +141.1 | +37.7, +121.0, +140.7 |
| Tile hold func SS, TT, FF (ps) | +24.9, +13.3, +6.7 | +21.0, +11.3, +5.5 |
| Macro setup func SS, TT, FF (ps) | +129.6, +221.0, +242.9 | +122.7, +213.9, +238.9 |
| Macro hold func SS, TT, FF (ps) | +22.2, +15.0, +8.2 | +20.1, +11.5, +5.3 |
| Macro setup and hold shift and capture, SS and FF (ps) | +625.6, +9.0 | +614.3, +5.3 |
| TNS, every level, mode and corner | 0 | 0 |
| core_clk insertion and skew at SS, TT, FF (ps) | 433.3 and 84.8, 320.4 and 72.8, 255.7 and 65.6 | 378.7 and 74.9, 279.9 and 60.4, 224.1 and 52.7 |
| Tile registers from their band registers (ps) | -10.4 to +11.7 at SS, -5.0 to +19.1 at FF | -11.8 to +19.6 at SS, -12.4 to +18.6 at FF |
| Top repair buffers and inverters | 4,758 and 1,121 | 4,125 and 1,114 |
| Stuck-at coverage, tile and macro | 100.00% and 98.58% | 100.00% and 98.58%, spare faults apart |

The margins given up for the spares are 6.9 ps of macro setup at SS, 2.9
ps of macro hold and 1.2 ps of tile hold at FF, and 7.9 ps of the tile
registers' offset at SS, each within its limit. Release 1.2's column comes
from its release record, and its cell counts from sign-off's size check on
the same layout rebuilt from `b8b6bd7`, which gave release 1.2's GDS digest
again.

## Release 1.2

Release 1.2 is commit `b8b6bd7`. From a clean checkout of it, `make signoff`
gave SIGNOFF PASS for `vsma_tile` (28 checks) and `vsma` (30 checks), and
all 35 own checks passed. `signoff run --release` on that run's layouts gave
SIGNOFF PASS for both (28 and 30 checks). The run and its figures are in
[runs/release_1_2.rst](runs/release_1_2.rst).

It keeps release 1.1's function, latency at the ports, outlines, floorplan
and pin positions, and its tile is release 1.1's. Since release 1.1:

- Each SRAM is clocked through its own clock gate, opened by the SRAM's
  enable, so that its clock pin no longer draws power in idle cycles. The
  macro takes 120.8 mW at the TT workload against 129.0 mW
  (runs/power_02_sram_gates.rst, runs/power_01_parts.rst).
- The top's scan segments are ordered on the built clock tree, the gated
  branches that launch into the column registers and write into the SRAMs
  are balanced with the band, and the broadcast drivers are sized before
  placement. The top holds 4,758 repair buffers and 1,121 repair inverters
  against 9,521 and 1,708 (runs/top_10_repair_recovery.rst,
  runs/top_09_buffer_classes.rst).
- Each SRAM's clock is bounded to 62 ps before the band's target and
  padded again on the routed wires. The skew target of 20 ps of margin at
  SS is not met (`signoff/pending`).
- The GDS and the hand-off's SPEF copies are written with fixed time
  fields, so two hand-offs of one layout give equal digests
  (runs/handoff_01_digests.rst, `make handoff-compare`).
- The tile bench checks every result against the specified latency, and
  its short resets fail the tile when any one valid stage loses its reset
  (`make tile-bench-cases`).

| Figure | Release 1.1 | Release 1.2 |
| --- | --- | --- |
| Top repair buffers and inverters | 9,521 and 1,708 | 4,758 and 1,121 |
| Top hold cells: scan, SRAM inputs, register inputs, load bus, result | 4,766, 301, 1,087, 406, 66 | 727, 897, 1,029, 316, 128 |
| Top rebuffer cells: broadcast, register inputs, load bus, other | 2,209, 1,112, 297, 594 | 609, 1,063, 358, 465 |
| Top slew repair cells | 230 | 243 |
| Cells: tile synthesized and placed with taps | 9,634 and 11,895 | 9,634 and 11,895 |
| Cells: top synthesized and placed with taps | 15,145 and 32,052 | 15,152 and 26,816 |
| Cell area: tile and top (um2) | 1,732.8 and 4,375.9 | 1,732.8 and 4,074.8 |
| Power at TT (mW): tiles, SRAMs, top clock tree, top logic | 51.4, 51.5, 3.7, 22.3 (129.0) | 51.4, 43.6, 3.8, 22.0 (120.8) |
| Macro setup func SS, TT, FF (ps) | +139.1, +220.6, +242.4 | +129.6, +221.0, +242.9 |
| Macro hold func SS, TT, FF (ps) | +21.0, +12.8, +6.8 | +22.2, +15.0, +8.2 |
| Macro setup and hold shift and capture, SS and FF (ps) | +599.8, +7.2 | +625.6, +9.0 |
| Tile setup and hold func SS, FF (ps) | +38.2 and +24.9, +141.1 and +6.7 | the same |
| TNS, every level, mode and corner | 0 | 0 |
| core_clk insertion and skew at SS, TT, FF (ps) | 419.3 and 89.7, 306.5 and 66.2, 243.2 and 54.0 | 433.3 and 84.8, 320.4 and 72.8, 255.7 and 65.6 |
| Tile registers from their band registers (ps) | -11.4 to +6.8 at SS, -9.7 to +8.4 at FF | -10.4 to +11.7 at SS, -5.0 to +19.1 at FF |

Release 1.1 (commit `e68b0ff`) still builds as it did, from its own clean
checkout.

## Release 1.1

Release 1.1 is commit `e68b0ff`. From a clean checkout of it, `make signoff`
gave SIGNOFF PASS for `vsma_tile` (28 checks) and `vsma` (30 checks), and
all 35 own checks passed. `signoff run --release` on that run's layouts gave
SIGNOFF PASS for both (28 and 30 checks). The run and its figures are in
[runs/release_1_1.rst](runs/release_1_1.rst).

Release 1.0 (commit `b511845`) left the macro's Liberty models open at 11.1
ps against 10 ps. The fault was in the project's own model check, which read
the models at the port's load without the pin's own capacitance; read as
the timing tool reads them, the same models agree with their layout within
0.8 ps.

## Targets and results

Both tables come from the release 2.4 run: `make signoff` from a clean
checkout of `9688fec` for the layouts, hand-off views, whole sign-off runs
and own checks, and `signoff run --release` on those layouts
([runs/release_2_4.rst](runs/release_2_4.rst)). The layouts are release
2.3's: every GDS gave release 2.3's digest. Slacks are sign-off's. The
tiles are release 1.5's layouts, and their figures are this run's. On the
same GDS, this machine's sign-off gives the tile's shift setup as +861 ps,
where release 2.0's table gave +1,324 ps, and its cell area 0.2% higher.

| Target (requirements) | Limit | Tile | Macro |
| --- | --- | --- | --- |
| Sign-off command | `SIGNOFF PASS` | PASS (28 checks; `--release` the same) | PASS (30 checks, four modes; `--release` the same) |
| core_clk setup at SS, 5% OCV, 27 ps | 889 ps | +37.7 ps | +124.5 ps; flat over both levels +37.7 ps |
| Hold at FF, 8 ps | 0 ps | +5.5 ps | +5.3 ps; flat +5.3 ps |
| Shift and capture, 250 MHz | 4 ns | setup +861.1 ps, hold +5.5 ps | setup +622.6 ps, hold +5.3 ps |
| Atspeed, launch and capture one core period apart | setup and hold met | | setup +62.4, +191.8, +262.4 ps and hold +10.7, +11.9, +5.3 ps at SS, TT, FF; flat +37.7 ps at SS, hold +5.3 ps at FF; no register masked |
| Throughput, workload run | 768 MACs per cycle | 768 | 768 |
| Clock insertion from each pin | at most 595 ps | 179.2 ps at SS | core_clk 416.3 ps, axi_clk 406.4 ps at SS over both levels |
| Skew per domain | at most 100 ps | 9.0 ps | core_clk 67.3 ps, axi_clk 17.3 ps at SS over both levels (own target 80 ps) |
| Tile registers against the band registers that feed them | within 25 ps (plan) | | at most +22.4 ps at SS and +17.2 ps at FF |
| Static IR drop | 1% tile, 2% top, 3% together | 0.33% | 1.71%, 2.04% together |
| SLVT share | at most 25% of cells | 6.3% | 1.0% at the top, 5.1% over the macro |
| Tile utilization | 62% | 63.09% (own check, 61 to 64%) | |
| Spare cells | about 1% of the tile's and 2% of the top's cell area | 16 clusters, 18.7 um2 (1.07%) | 70 clusters, 845 cells, 83.1 um2 (1.81% of the top's 4,581 um2) in release 1.3's places, and 8 revision ties; every register within 9.7 um of a cluster |
| Macro outline and pins | release 1.5's | 43.200 x 63.720 um | 196.992 x 236.520 um; outline and 764 pins of `vsma.lef` equal to release 1.5's (`lef_compare`) |
| Metal beyond the outline | under the abstract (own target) | 2,564 parts, all under `vsma_tile.lef` (`abstract_outside_vsma_tile`) | 10,292 parts on M1 to M5, V1 to V4 and M9, all under `vsma.lef` (`abstract_outside_vsma`) |
| Scan chains at the macro pins | 16, lengths within 10% | 2 of 836 flops | 16 of 1,330 to 1,332 flops |
| Scan shift and capture, simulated on the final netlists | every flop | 1,672 flops | 21,301 flops, `axi_clk` held at 0 and at 1 |
| Stuck-at coverage under the pins in the row | 98% (own target) | 100.00%, 796 patterns | 98.37%, 14,824 patterns |
| Transition coverage, launch on capture at 889 ps | 90% (own target) | 98.24%, 1,443 patterns | 90.17%, 27,020 patterns; the second grade gives the same patterns |
| Memory self-test | every fault class in every SRAM | | 45 of 45 pairs on the RTL and on the final netlists; 20,486 cycles, 18.21 us |
| Memory self-test power at TT | at most the workload's | | 66.97 mW against 122.93 mW |
| Liberty models at SS, TT, FF against the layout | within 10 ps | | +1.0, -0.6, +0.4 ps |
| East load-bus pins against west | same offset and layer | | 273 of 273 pairs |
| Four copies in a row | abut, time and work | | geometry PASS; setup +387.6 ps at SS, hold +70.1 ps at FF across each abutment; four RTL copies PASS |
| DRC, LVS, router | no fault beyond a stock block's | 0; own metal spacing over the whole die: no gap under each layer's least spacing | 0; own metal spacing: the same |
| Cells | about 26,000 a tile, 223,000 in all | 9,634 synthesized, 11,341 placed | 17,923 synthesized, 27,539 placed at the top; 118,267 in all |
| Repair buffers at the top | 6,000 (own target) | | 4,118 and 699 port buffers, 4,817 together |
| Power, workload run at TT | 125 mW (own target) | 6.48 mW | 122.9 mW: tiles 51.9, SRAMs 43.3, top clock tree 4.0, top logic 23.7, spares 0.1 |

The 1.25 GHz grade:

| Target | Limit | Tile (`vsma_tile_1250`) | Macro (`vsma_1250`) |
| --- | --- | --- | --- |
| Sign-off command | `SIGNOFF PASS` | PASS (28 checks; `--release` the same) | PASS (30 checks, four modes; `--release` the same) |
| core_clk setup at SS, 5% OCV, 27 ps | 800 ps | +37.1 ps | +79.1 ps; flat over both levels +36.8 ps |
| Hold at FF, 8 ps | 0 ps | +6.4 ps | +7.7 ps; flat +6.4 ps |
| Shift and capture, 250 MHz | 4 ns | setup +869.9 ps, hold +6.4 ps | setup +624.0 ps, hold +7.7 ps |
| Atspeed, launch and capture one core period apart | setup and hold met | | setup +25.0, +167.1, +221.7 ps and hold +25.6, +14.1, +7.7 ps at SS, TT, FF; flat +25.0 ps at SS, hold +6.4 ps at FF; no register masked |
| Throughput, workload run | 768 MACs per cycle | 768 | 768 |
| Clock insertion from each pin | at most 595 ps | 180.5 ps | core_clk 420.7 ps, axi_clk 386.1 ps at SS over both levels |
| Skew per domain | at most 100 ps | 6.5 ps | core_clk 74.1 ps, axi_clk 17.8 ps at SS over both levels (own target 80 ps) |
| Tile registers against the band registers that feed them | within 25 ps | | at most +17.8 ps at SS and +19.1 ps at FF |
| Static IR drop | 1% tile, 2% top, 3% together | 0.35% | 1.73%, 2.07% together |
| SLVT share | at most 25% of cells | 2.9% | 3.5% at the top, 3.0% over the macro |
| Tile utilization | 61 to 64% | 63.10% | |
| Outlines, pins, spare clusters | release 1.5's | release 1.5's tile layout (GDS digest `75107fdf...`) | outline and 764 pins of `vsma.lef` equal to release 1.5's (`lef_compare`); tiles, SRAMs, 845 spare cells and 8 revision ties in release 1.3's places, every register within 9.8 um of a cluster |
| Metal beyond the outline | under the abstract (own target) | 2,564 parts, all under `vsma_tile.lef` | 10,292 parts, all under `vsma.lef` |
| Scan chains at the macro pins | 16, lengths within 10% | 2 of 836 flops | 16 of 1,330 to 1,332 flops |
| Scan shift and capture, simulated on the final netlists | every flop | 1,672 flops | 21,301 flops, `axi_clk` held at 0 and at 1 |
| Stuck-at coverage under the pins in the row | 98% (own target) | 100.00%, 1,107 patterns | 98.24%, 16,831 patterns |
| Transition coverage, launch on capture at 800 ps | 90% (own target) | 97.43%, 2,008 patterns | **88.34%, 28,632 patterns: missed**, listed in `signoff/pending` |
| Memory self-test | every fault class in every SRAM | | 45 of 45 pairs on the RTL and on the final netlists at 800 ps; 20,486 cycles, 16.39 us |
| Memory self-test power at TT | at most the workload's | | 74.37 mW against 135.54 mW |
| Liberty models at SS, TT, FF against the layout | within 10 ps | | +3.5, +4.5, +3.2 ps |
| East load-bus pins against west | same offset and layer | | 273 of 273 pairs |
| Four copies in a row at 800 ps | abut, time and work | | geometry PASS; setup +303.2 ps at SS, hold +72.6 ps at FF across each abutment; four RTL copies PASS |
| Repair buffers at the top | 6,000 (own target) | | 5,252 and 698 port buffers, 5,950 together |
| Power, workload run at TT | 139 mW (own target, 125 mW scaled by the clock) | 7.03 mW | 135.5 mW: tiles 56.3, SRAMs 48.0, top clock tree 4.5, top logic 26.7, spares 0.1 |
| DRC, LVS, router | no fault beyond a stock block's | 0; own metal spacing over the whole die: no gap under each layer's least spacing | 0; own metal spacing: the same |

## Status

All four levels, the 1.125 GHz product's two and the 1.25 GHz grade's
two, sign off with the `signoff` command in the release 2.4 run, both
macros in four modes, and the project's own checks are given in that
release's record. The tile RTL and both outlines are frozen (specification,
RTL freeze). Revision 2 changes the top's RTL for the memory self-test and
carries release 1.3.1's change in the sources in place, release 2.1 mends
the test's handling of channel-scale pushes, and both products keep
release 1.5's tile layouts, outlines and pins. Release 2.2 mends the own
checks that release 2.1's new top layouts missed, release 2.3 mends M3
spacing at the tiles' pin edges, and release 2.4 shows the tiles' metal
beyond the macro's north and south edges in `vsma.lef`. `signoff/pending` lists
the grade macro's transition coverage, whose grade finished within its
limit for the first time in release 2.2.

Closed since the first sign-off:

- The macro's abstract shows the tiles' metal and cuts beyond its north
  and south edges as obstructions, so a chip router keeps each layer's
  spacing from them, and own checks find every metal and cut shape beyond
  each level's outline under its abstract (release 2.4).
- The tile's abstract shows the grid metal that the tile draws beyond its
  outline, so the tops keep each layer's spacing from it, and own checks
  measure every metal gap of both levels' GDS over the whole die (release
  2.3). The grade's ECO times its atspeed setup.
- The ECO leaves clock pins within their tolerance as they are, takes a
  late tile's pin buffer out, and the grade's ECO takes out hold buffers
  with 60 ps of hold to spare, so both tops meet the band-to-tile offset,
  skew and repair-buffer targets again (release 2.2).
- A solver test over the launch-switching bound loads its free flops with
  their captures, which brings the grade macro's stuck-at coverage to
  98.24%, over the 98% that three attempts had missed in release 2.0
  (release 2.2, run test-04).
- A channel-scale push sampled during the memory self-test enters the
  queue, so a loader that keeps the loader rule loses no set while a test
  runs (release 2.1, review finding AE).
- A memory self-test of the nine SRAMs in both products (release 2.0):
  March C- over eight backgrounds, started and read over AXI, found every
  injected fault class in every SRAM on the RTL and on both final netlists.

- Test views for both products (chain description, STIL of the protocol
  with a stuck-at and a transition set for each strap value, atspeed
  constraints, manifest), the atspeed mode in sign-off at both macro
  levels, and stuck-at and transition grades under the row's pin rules
  with every pattern simulated (release 1.5).
- The 1.25 GHz grade, signed off at both levels with release 1.3.1's
  function, outlines, pins and spare cells (release 1.4). Power by part
  and the top's repair buffers are own checks of both products now.

- Spare clusters in both levels' base layers and a metal-programmable
  revision, and one change made in metal alone and signed off against the
  frozen base (release 1.3.1, Smolyan-VSMA metal-only changes).
- The core_clk skew at SS is 74.9 ps in release 1.3, under the project's
  80 ps, where release 1.2 had 84.8 ps and three attempts had failed
  (runs/release_1_3.rst). The row in `signoff/pending` is removed.

- The macro's outline is derived from its band columns and the tile bound,
  196.992 x 236.520 um (46,593 um2) instead of 236.736 x 284.040 um
  (runs/top_05_band_columns.rst), and the tile sits at 62.95%.
- The top's repair buffers fell from 34,625 to 9,784 with the layout tool's
  noise repair off (runs/top_06_repair_buffers.rst), and in release 1.2 to
  4,758 with the scan chains ordered on the tree, the branches into the
  column registers and SRAMs balanced and the broadcast drivers sized
  (runs/top_10_repair_recovery.rst, `make top-buffer-classes`).
- Each SRAM's clock is gated by its enable, which takes the macro from
  129.0 to 120.8 mW at the TT workload (runs/power_02_sram_gates.rst).
- The channel-scale queue has a credit output and four entries, and a loader
  that keeps to the rule in the interface document cannot lose a set
  (review findings 12 and 16).
- Scan capture is a third timed mode at both levels, and a capture cycle is
  simulated on both final netlists.
- Each tile's clock is centred on measured latencies, and the band's gated
  and ungated branches that launch into the tiles are balanced, on the
  routed wires too (runs/top_07_tile_clocks.rst,
  runs/top_08_gate_clocks.rst). The offset margin at SS rose from 5.6 to
  13.6 ps.
- The Liberty models agree with the layout within 0.9 ps, once the model
  check counts each output pin's own capacitance.
- Hand-off views, the integration notes and the checks of four copies in a
  row.
- The GDS is written with its time fields at zero, and the hand-off's SPEF
  copies carry the commit's time, so two hand-offs of one layout give the
  same digest for every file (runs/handoff_01_digests.rst).
- Both final netlists are graded for stuck-at faults in the capture cycle,
  with a SAT test or a redundancy proof for each fault that random patterns
  miss (specification, Fault grade).
- The tile has a bench at its own ports, which drives junk wherever an input
  has no effect. It catches the one mutant that the macro bench cannot
  reach (the channel-scale gate enabled on every valid entry). It checks
  every result against the specified latency, and its resets of one to
  three cycles fail the tile when any one valid stage loses its reset.
- The bench of four copies gives the same results in Verilator 5.046 as in
  the simulator named in `tools/`. Its false misses came from Verilator's
  handling of an array of queues, which the bench now avoids.

Open:

- Sign-off's drc reads 36 windows or a fifth of a large die, and on ASAP7
  it runs the flow's deck, which leaves out M1 to M3 spacing for any shape
  with an edge of 36 nm or less, and every line end is such an edge. It
  passed both macros of release 2.2 with M3 line ends 14 nm from the
  tiles' grid vias. The sign-off command can't serve that part of the
  check, and no `tool:` row can stand in `signoff/pending`, because sign-off
  passes the item. The own checks `metal_spacing_vsma_tile` and
  `metal_spacing_vsma` stand in: they measure every gap on M1 to M9 over
  the whole die, line ends and corners included, against each layer's
  least spacing (18 nm on M1 to M3). The kit's larger spacings between
  short edges (25 to 31 nm on M1 to M3) are not measured.
- The cells of the macro's north and south rows reach up to 22 nm beyond
  the outline on their base layers, below M1. `vsma.lef` shows no layer
  below M1, as no abstract does, and `abstract_outside_vsma` lists those
  shapes without judging them. The integration notes ask the chip to keep
  its cells off that strip with a placement halo.
- The 1.25 GHz macro's transition coverage is 88.34% against the
  project's 90% (`signoff/pending`), and the 1.125 GHz macro's 90.17% is
  only just over it. The self-test's logic adds transition faults that the
  launch-on-capture protocol under the row's pin rules cannot reach, and
  more than doubles the faults left to the solver, so the macro transition
  grades take up to 66 minutes of their 90-minute limit (3,589 and 3,971 s
  in release 2.2, 2,512 and 2,555 s in release 2.3, and 2,031 and 2,321 s
  in release 2.4 on another machine).
- The grade's second transition grade (`transition_repeat_vsma`) fails,
  because it grades again and misses 90% as the first does. It ran by hand
  in release 2.4, for the first time in revision 2, and its pattern
  file, compared by hand with `scripts/pattern_compare.py`, equals the
  first (28,632 patterns). The 1.125 GHz product's passes in releases 2.3
  and 2.4 with a pattern file equal to the first (27,020 patterns).
- Margins are thin at the grade's top: 5,950 repair and port buffers
  against 6,000, and 1.73% of IR drop against 2%. Only its ECO times the
  atspeed mode, at SS and for setup alone.
- The flow's timer gives no slew to a net that every mode holds constant,
  such as the scan-enable and scan-mode trees, so only the grade's ECO
  sizes those trees for slew (release 2.1). Sign-off judges every net: the
  1.125 GHz macro's worst slew is 0.241 ns against 0.32 ns.
- INFO.REV reads 2 in releases 2.0 to 2.4, so software cannot tell by the
  register whether channel-scale pushes survive a self-test.
- Sign-off's mutant draw put no mutant on the load-port lines that release
  2.1 changed. Each half of the change, reverted by hand, fails the bench.
- The bench cannot see the self-test's QUEUED state or its withdrawal at
  the ports, because the core takes a request one edge after it is
  accepted, and two STARTs are accepted at the earliest two `axi_clk`
  edges apart, since a write response must be taken between them. A run
  and a test pending together cannot be reached. The row's DROPS check has
  no bad case of its own.
- The SRAMs stay black boxes to the scan grades, so their memory shadow
  (about 6,000 stuck-at and 21,000 transition faults at each macro) is not
  detected by scan and no graded figure is claimed for it. The memory
  self-test covers the SRAM cells, their request registers and the read
  path into the first read registers at speed, but not the
  read-to-broadcast stage from there to the tiles, which gets no known
  transition at speed. No port path carries a tested transition at speed.
- The quiet fill that holds each pattern under the workload's switching
  makes the sets long: about 10,000 stuck-at and 21,000 or more transition
  patterns a macro after compaction, about 0.05 and 0.11 s of test at
  250 MHz. The macro's transition grade takes 35 to 48 minutes (2,109 and
  2,894 s in release 1.5), most of it in proofs of untestable faults, one
  solver call a fault, and has 90 minutes where the other checks have one
  hour.
- The causes of untestable transition faults are
  labels from random patterns with each rule opened; those that no random
  pattern shows are "other".
- A release run counts the macro bench alone for mutants. Sign-off's draw
  put no mutant in release 1.3.1's STALLED term or its read, in the
  default draw or in four more (`--seed` 2 to 5); six wrong forms of the
  term, tried by hand on the patched RTL, each failed the stalled run
  (runs/eco_01_stalled.rst).
- In release 1.4 the grade's margins were thinner than the 1.125 GHz
  product's where its clock does not scale them: the top's IR drop was
  1.95% against 2%, with the SRAMs' power scaled by the clock, its core_clk
  skew at SS was 76.4 ps against the project's 80 ps, and the top carried
  5,539 repair and port buffers against 6,000. Its tile's worst paths launch from registers that
  clock about 28 ps after the capturing ones, through ungated and gated
  branches, which is margin that balancing the branches would give back.
- The rtl check of both tiles proves most compare points, and leaves a few
  hundred bits of the lanes' dot products (384 of 5,025 in the grade's
  tile, 408 in the released one) to 20,000 random cycles.
- The design is far smaller than the requirements' estimate: a tile is
  about 11,300 placed cells against 26,000, and the macro 113,000 against
  223,000, with LANES kept at 6 (run synth-01).
- Timing through the SRAMs rests on their typical-only view, and the GDS
  holds empty SRAM cells.
- The tiles' registers clock -11.8 to +19.6 ps from the band registers
  that launch into them at SS, 5.4 ps inside the plan's 25 ps. The tile
  pins are tuned at SS.
- SRAM input hold takes 980 hold cells, about one for each write data
  bit. The SRAM's 50 ps hold in its typical-only model and the derate on
  the SRAM's own clock branch set it against the lead that the skew leaves.
- Release 1.3.1 changed 12 masks of release 1.3's macro, the metal
  layers M2 to M7 and the vias V1 to V6, by an XOR of 5.99 um2 of metal
  and 0.11 um2 of via (run eco-02, `make gds-layers` on the two hand-off
  GDS files). The base layers, M1, V7, M8, V8 and M9, every pin shape and
  the tile's GDS are the same. The 13 changed nets with wires and three
  neighbours that the router moved make the difference, and M7 and V6
  changed only because one existing net was routed again below M7. A
  later change can hold the masks above its routing range in sign-off's
  `[frozen]` layers, which held V7 to M9 on release 1.3.1's layouts, but
  the flow does not yet route a change within a range (Smolyan-VSMA
  metal-only changes, Holding masks).

## Using the repository

The project needs the sign-off command `signoff` (version 1.6d), which is
the project's sign-off: only its `SIGNOFF PASS` counts as signed off. It also
needs the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with their versions and the step each
runs, and OpenROAD, KLayout, Verilator, Python 3, the fault grades' SAT
solver kissat (a Debian package, which `.ci/run` installs) and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

`make signoff` builds revision 2 of both products from the sources in
place, as they stand at your checkout. The tile's RTL is the same as in
release 1.5, so each product keeps its released tile layout. The build
fails its tile check unless each tile's GDS gives release 1.5's digest
(`releases/release_1_5_tiles.txt`). The macro is laid out again with the
released outline, pins, tile and SRAM placements and spare cells, and its
LEF must keep release 1.5's outline and pins (own check `lef_compare`) and
show every metal and cut shape of its GDS beyond the outline (own check
`abstract_outside_vsma`). The hand-off comparison holds every file of each
product's hand-off to release 2.4's manifests
(`releases/release_2_4_manifest.txt` and
`releases/release_2_4_grade_manifest.txt`). Without them, it holds every
file but `vsma.lef` to release 2.3's manifests and lists `vsma.lef`
without judging it.

To rebuild release 1.5, check out its commit `79d2422` in a clean clone and
run `make signoff` there. That rebuilds release 1.3's base from the frozen
sources, makes release 1.3.1's metal change on it and builds the grade, and
its hand-offs give release 1.5's digests (runs/release_1_5.rst).

| Command | What it does |
| --- | --- |
| `make ci` | The test command, which `.ci/run` calls: sign-off of the sources (lock, design, bench, coverage, mutants), the tile bench in both simulators, the bench of four copies in a row, the tile through placement with its checks and equivalence, the top through scan stitching, early sign-off of both layouts, the floorplan targets of both levels, and each own check on its bad case. The 1.25 GHz grade's part runs beside the rest on its own threads, with its log in `build/logs/ci_grade.log`: the grade's lock and design checks, its tile through placement and its top through scan stitching, each with an early sign-off. From a clean clone with an empty HOME it took 1,071 s (17.9 minutes) at `3227b36` and 1,570 s at `fdc5b4d` in release 2.1, each beside parts of the release run, and 738 s at `349d659` in release 2.0. |
| `make signoff` | Builds and signs off both products side by side, four threads each, with their logs in `build/logs/product.log` and `build/logs/grade.log`. The 1.125 GHz product: builds both levels to GDS from the sources, checks the tile's GDS against release 1.5's digest, signs off the tile and then the macro, builds the hand-off views in `build/handoff`, compares them with the released manifest and runs the own checks. The 1.25 GHz grade: the same from the grade's copy of the sources, with its hand-off in `build/handoff_1250`. |
| `make product-signoff`, `make grade-signoff` | One product's part of `make signoff` alone. |
| `make grade-sources` | The grade's copy of the sources in `build/grade/src`, with its descriptions at 800 and 1,600 ps. |
| `make grade-tile-STAGE`, `make grade-top-STAGE` | One level of the grade up to a stage, as `make tile-STAGE`. |
| `make grade-trial` | A routed tile timed at 800 ps, failing endpoints counted by register group (`TRIAL_BUILD`, release 1.3's tile by default; runs/grade_01_trial.rst). |
| `make grade-handoff RUN=NAME`, `make grade-handoff-compare` | The grade's views in `build/handoff_1250`, and their comparison with the released grade manifest, as `make product-handoff-compare` does for the 1.125 GHz product. |
| `make product-handoff-compare` | Compares `build/handoff` with release 2.4's manifest (`releases/release_2_4_manifest.txt`), file by file. Without that manifest it holds every file but `vsma.lef` to release 2.3's (`releases/release_2_3_manifest.txt`) and lists `vsma.lef` without judging it. |
| `make tile-check`, `make grade-tile-check` | Fails unless the product's tile GDS gives release 1.5's digest (`releases/release_1_5_tiles.txt`, which `make tile-manifest TILE_MANIFEST_BUILD=FOLDER` writes from a release's build folder). |
| `make test-views`, `make grade-test-views` | Each product's test views in `build/test_views` and `build/test_views_1250`: the chain description, the STIL files of both sets for each strap value, the atspeed constraints and a manifest, read back into vectors for the serial simulation. They need the fault grades' pattern files (`make own-fault_grade_vsma own-transition_grade_vsma`). |
| `make transition-cases`, `make views-cases`, `make pattern-cases` | The bad inputs of the transition grade, the test views and STIL reader, and both pattern simulations, each of which must fail for its stated reason. CI runs them. |
| `make mbist-rtl`, `make mbist-netlist` | The memory self-test's runs on the RTL and on a product's final flat netlists (`MBIST_NETLIST`, `MBIST_TILE_NETLIST`, `MBIST_PERIOD_NS`): a clean test with load traffic, refusals and resets, and five fault runs that give each of the nine SRAMs each of the five fault classes once. `make mbist-cases` runs the fault run on an SRAM model that injects nothing, which must fail; CI runs it. |
| `make transition-repeat` | The macro's transition grade a second time, into a folder of its own, with its pattern file compared with the first grade's. |
| `make grade-own-checks`, `make grade-integration-figures RUN=NAME` | The own checks on the grade's levels and targets, and its figures for the integration notes. |
| `make gds-layers` | Compares two GDS files layer by layer (`GDS_LAYERS_BEFORE`, `GDS_LAYERS_AFTER`; runs/eco_02_layers.rst). |
| `make integration-figures RUN=NAME` | Writes the integration notes' figures from a release run's records (runs/README.rst, Release runs). |
| `make handoff RUN=NAME` | The macro's views for the chip in `build/handoff`, with a manifest (see the integration notes). |
| `make handoff-compare HANDOFF_REFERENCE=FOLDER` | Compares the manifest in `build/handoff` with the one in FOLDER (or a manifest file), and fails on any file whose digest differs, or with `HANDOFF_EQUAL=FILES` only on those files. |
| `make row-checks` | Four copies in a row from the hand-off views: geometry, timing across the abutments, and the row picture. |
| `make tile-bench` | The tile bench at the tile's own ports, seeds 1 to 3, in the simulator named in `tools/` and in Verilator. |
| `make tile-bench-cases` | The tile bench on a copy of the RTL with the reset taken off `valid_e5` (`tests/cases/tile_valid_reset.patch`), which must fail in both simulators. |
| `make row-function` | Four RTL copies in a row with a credit-counting loader, checked against the reference arithmetic. |
| `make tile`, `make tile-STAGE`, `make top-STAGE` | One level up to a stage: `synth`, `floorplan`, `scan`, `power`, `place`, `stitch`, `cts`, `route`, `eco`, `finish`, `gds`, `abstract`. A stage is redone only when its inputs' content changes. |
| `make own-checks`, `make own-checks-cases` | The checks that `signoff` does not make, and their bad cases. `own-mbist_power` runs sign-off's power check on both levels with the bench's self-test run (`MBIST_RUN`) and fails when the macro takes more than in the workload. |
| `make abstract-outside-cases` | The check of the metal beyond a level's outline on a block whose grid and pins reach beyond it: with an abstract that shows each part, which must pass, with one whose obstructions end at the outline, which must fail on 6 of 7 parts, with an obstruction that the check cannot read, and with a missing GDS. CI runs it. |
| `make metal-spacing-cases` | The metal spacing check on a top M3 line end 14 nm from a mirrored block's pad, which must fail, on one 18 nm away, which must pass, and on a missing file. CI runs it. |
| `make lef-compare-cases`, `make mbist-power-cases` | The LEF comparison on release 1.5's abstract, as it is and with one pin moved, and the self-test power check on small runs over the workload and from another run. CI runs them. |
| `make top-buffer-classes` | The top's repair buffers in its final layout, by the repair that placed them and by the class of net that they drive. |
| `make power-parts` | Power at the TT workload by part of the macro and by unit of the tile, from each level's sign-off run, with the SRAMs' clock pins and enables (runs/power_01_parts.rst). |

`build/` is the only output folder and is never committed.

## Where things are

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `vsma_pkg.sv` sets LANES and the channel-scale queue depth |
| `tb/`, `model/`, `tests/` | Testbench, bench of four copies, reference model, own check benches, and `tests/cases/` (generated cases and bad inputs) |
| `constraints/` | SDC by level, mode (func, shift, capture, atspeed) and interface, and the at-speed masks; `constraints/1250/` holds the grade's func and atspeed constraints |
| `flow/` | Layout stages (`flow/common/`), each level's settings and floorplan, power grid and clock scripts, hand-off and row targets; the grade's levels in `flow/vsma_tile_1250/` (with release 1.3's pin table) and `flow/vsma_1250/`, and its targets in `flow/grade.mk` |
| `scripts/` | Floorplan, pin, timing, scan, IR, utilization, model, hand-off and row checks, GDS streaming |
| `tools/` | Everything that names the tools: recipes, synthesis script, tool settings, tool notes and log excerpts |
| `releases/` | The released files that the build is held to: each release's hand-off manifests, both tiles' GDS digests and a summary of release 1.5's macro LEF, whose outline and pins every later `vsma.lef` keeps |
| `signoff/` | Sign-off configurations, the locked limits, the open items (`pending`, when there are any) and report excerpts |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | The run table, run records and the recorded sign-off figures |
