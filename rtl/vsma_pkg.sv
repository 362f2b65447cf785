// Smolyan-VSMA parameters
package vsma_pkg;

  // array shape
  localparam int LANES = 6;
  localparam int TILES = 8;
  localparam int ELEMENTS = 16;

  // vector and entry widths
  localparam int VECTOR_BITS = ELEMENTS * 4;
  localparam int WGT_BITS = LANES * VECTOR_BITS;
  localparam int WGT_SCALE_BITS = LANES * 4;
  localparam int CHS_BITS = LANES * 16;
  localparam int WGT_MACROS = (WGT_BITS + 127) / 128;

  // channel-scale queue
  localparam int CHS_DEPTH = 4;
  localparam int CHS_INDEX_BITS = $clog2(CHS_DEPTH);
  localparam int CHS_FILL_BITS = $clog2(CHS_DEPTH + 1);

  // memory self-test, SRAMs in the order of the fail bits
  localparam int MBIST_SRAMS = TILES / 2 + 1 + WGT_MACROS + 1;

  // arithmetic widths
  localparam int DOT_BITS = 12;
  localparam int SCALE_PRODUCT_BITS = 8;
  localparam int SCALED_BITS = 20;
  localparam int ACC_BITS = 32;

  // load bus targets
  localparam logic [3:0] TARGET_ACT_LOW = 4'd0;
  localparam logic [3:0] TARGET_ACT_HIGH = 4'd1;
  localparam logic [3:0] TARGET_WGT_LOW = 4'd2;
  localparam logic [3:0] TARGET_WGT_HIGH = 4'd3;
  localparam logic [3:0] TARGET_ACT_SCALE = 4'd4;
  localparam logic [3:0] TARGET_WGT_SCALE = 4'd5;
  localparam logic [3:0] TARGET_CHANNEL_SCALE = 4'd6;
  localparam logic [3:0] BROADCAST_ID = 4'hF;

  // control register offsets
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_PASSES = 12'h008;
  localparam logic [11:0] REG_ENTRIES = 12'h00C;
  localparam logic [11:0] REG_GROUP = 12'h010;
  localparam logic [11:0] REG_ACT_BASE = 12'h014;
  localparam logic [11:0] REG_ACT_STEP = 12'h018;
  localparam logic [11:0] REG_WGT_BASE = 12'h01C;
  localparam logic [11:0] REG_WGT_STEP = 12'h020;
  localparam logic [11:0] REG_INFO = 12'h024;
  localparam logic [11:0] REG_MBIST_CTRL = 12'h028;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h02C;
  localparam logic [11:0] REG_MBIST_FAIL = 12'h030;

endpackage
