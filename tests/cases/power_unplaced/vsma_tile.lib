/* Typical model of the tile, pins only */
library (power_unplaced) {
  cell (vsma_tile) {
    pin (core_clk) {
      direction : input;
      clock : true;
    }
    pin (in_valid) {
      direction : input;
    }
    pin (out_valid) {
      direction : output;
    }
  }
}
