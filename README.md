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
chained by abutment.

![Routed macro: tile rows above and below, the SRAM band between them](doc/images/vsma_layout.png)

The picture is run top-08's final layout, drawn by `flow/vsma/image.tcl`
(`make top-image IMAGE_STAGE=final IMAGE_CONGESTION=0`) and scaled down.

## Targets and results

Figures of the tile come from run tile-08 and those of the macro from run
top-08 (records in [runs/](runs/README.rst)), on the layouts that commit
`fb22750` builds. The own checks ran on top-08's netlists and parasitics.

| Target (requirements) | Limit | Tile | Macro |
| --- | --- | --- | --- |
| Sign-off command | `SIGNOFF PASS` | PASS | PASS |
| core_clk setup at SS 0.63 V 100 C, 5% OCV, 27 ps | 889 ps | +53.9 ps | +76.7 ps; flat over both levels +53.8 ps |
| Hold at FF, 8 ps | 0 ps | +5.7 ps | +4.0 ps; flat +5.7 ps |
| Shift mode, 250 MHz | 4 ns | +860.8 ps, hold +5.7 ps | +449.1 ps, hold +6.2 ps |
| Throughput, workload run | 768 MACs per cycle | 768 | 768 |
| Clock insertion from each pin | at most 595 ps | 175.6 ps at SS | core_clk 429.0 ps, axi_clk 420.6 ps at SS |
| Skew per domain | at most 100 ps | 21.6 ps | core_clk 77.0 ps, axi_clk 11.5 ps at SS |
| Tile registers against the band registers that feed them | within 25 ps (plan) | | -19.2 to +22.8 ps at SS, -13.3 to +14.6 ps at FF |
| Static IR drop | 1% tile, 2% top, 3% together | 0.23% | 1.09%, 1.32% together |
| SLVT share | at most 25% of cells | 8.6% | 6.0% at the top, 7.6% over the macro |
| Tile utilization | 62% | 61.4% with taps (sign-off); 60.8% without, against 61 to 64% (open) | |
| Macro outline | height 1.2 x width | 55.296 x 50.760 um | 236.736 x 284.040 um (1.1998), 67,242 um2 |
| Channels between tiles | at most 10 um | | 5.184 um |
| Scan chains at the macro pins | 16, lengths within 10% | 2 of 836 flops | 16 of 1,294 to 1,296 flops |
| Liberty models at SS, TT, FF against sign-off timing | within 10 ps | | worst 6.4, 5.8, 5.6 ps |
| East load-bus pins against west | same offset and layer | | 273 of 273 pairs |
| DRC, LVS, router | no fault beyond a stock block's | 0 | 0 |
| Cells | about 26,000 a tile, 223,000 in all | 11,036 placed | 50,138 placed at the top, 138,426 in all |
| Power, workload run at TT | | 6.3 mW | 137.8 mW |

## Status

Both levels sign off with the `signoff` command. Of the project's own 22
checks, 21 pass on the signed-off netlists, and the tile's utilization is
open (`signoff/pending`). The RTL is frozen: from here an RTL
change needs a reason from a report, a review or a failing test, stated in
its commit.

These remain open, and are written up where named:

- The tile fills 60.8% of its outline by the own check, under its 61 to
  64% band. The outline is sized with a layout growth of 1.10 over the
  synthesized area, measured before the last hold repair; 1.08 would give
  62%.

- The channel-scale queue gives the loader no credit output, so a loader
  that pushes into a full queue while the sink stalls loses a set (review
  finding 12 in [doc/design_review.rst](doc/design_review.rst)). The drop
  is counted in `STATUS.DROPS`.
- The design is far smaller than the requirements' estimate: a tile is
  about 11,000 placed cells against 26,000, and the macro 138,000 against
  223,000, with LANES kept at 6 (run synth-01).
- The top holds about 34,600 repair buffers, most of them added against
  crosstalk on the long column-register nets that cross the band. A trial
  without that repair left 2,400, and it is not yet in the flow.
- No capture cycle is simulated in scan mode, and no ATPG has been run.
- The margin of the tile registers against their column registers at SS is
  2.2 ps inside the plan's 25 ps.

## Using the repository

The project needs the sign-off command `signoff` (version 1.6d), which is
the project's sign-off: only its `SIGNOFF PASS` counts as signed off. It also
needs the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with their versions and the step each
runs, and OpenROAD, KLayout, Verilator and Python 3 with the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`.

| Command | What it does |
| --- | --- |
| `make ci` | The test command, which `.ci/run` calls: sign-off of the sources (lock, design, bench, coverage, mutants), the tile through placement with its checks and equivalence, the top through scan stitching, early sign-off of both layouts, the floorplan targets of both levels, and each own check on its bad case. About 15 minutes. |
| `make signoff` | Rebuilds both levels to GDS from a clean checkout, signs off the tile and then the macro, and runs the own checks. About an hour. |
| `make tile`, `make tile-STAGE`, `make top-STAGE` | One level up to a stage: `synth`, `floorplan`, `scan`, `power`, `place`, `stitch`, `cts`, `route`, `eco`, `finish`, `gds`, `abstract`. A stage is redone only when its inputs' content changes. |
| `make own-checks`, `make own-checks-cases` | The checks that `signoff` does not make, and their bad cases. |

`build/` is the only output folder and is never committed.

## Where things are

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `vsma_pkg.sv` sets LANES |
| `tb/`, `model/`, `tests/` | Testbench, reference model, own check benches, and `tests/cases/` (generated cases and bad inputs) |
| `constraints/` | SDC by level, mode and interface |
| `flow/` | Layout stages (`flow/common/`), each level's settings and floorplan, power grid and clock scripts |
| `scripts/` | Floorplan, pin, timing, scan, IR and utilization checks, GDS streaming |
| `tools/` | Everything that names the tools: recipes, synthesis script, tool notes and log excerpts |
| `signoff/` | Sign-off configurations, the locked limits, the open items (`pending`) and report excerpts |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | The run table, run records and the recorded sign-off figures |
