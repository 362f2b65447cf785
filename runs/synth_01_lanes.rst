synth-01: first synthesis and the lane count
============================================

The first synthesis of both levels, at full size with six lanes, gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Cell area (um2)
     - Estimate in the requirements
   * - vsma_tile
     - 9,470
     - 1,672
     - 1,439
     - about 26,000 cells
   * - vsma, tile as a black box
     - 14,612
     - 7,277
     - 12,902, of which 10,530 is SRAM
     - about 15,000 cells

The tile is about a third of its estimate. The products and the adder trees
of a lane take about 1,200 cells, so six lanes, the requantizer and the
input register come to fewer than 10,000 cells whatever the pipeline.

The requirements accept four to seven lanes once synthesis gives the area.
Seven lanes would come nearest the estimate, at about 11,000 cells a tile,
but they need a fourth weight macro (ten SRAMs against the nine that the
requirements fix), widen the weight broadcast past its 408 bits and change
the throughput from the 768 MACs per cycle that the chip's 3,072 rests on.
LANES therefore stays at 6, and the small tile shrinks the tile outline
instead of the lane count growing to fill it. The macro then comes to about
91,835 logic cells at all levels and 138,426 placed cells (run top-08) against the estimate of 223,000.

The same run missed axi_clk by 238 ps on a path through the clock mux, which
synthesis had built as one OA222 gate that let core_clk through to the
control registers whatever scan_mode was. The mux was rebuilt from an
inverter and an AO22 cell in its wrapper, and the top then met both clocks.
