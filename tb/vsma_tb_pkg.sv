// Smolyan-VSMA bench arithmetic
package vsma_tb_pkg;

  localparam int LANES = 6;
  localparam int TILES = 8;
  localparam int ELEMENTS = 16;
  localparam int RESULTS = TILES * LANES;
  localparam int CHS_DEPTH = 4;

  // load bus targets and register offsets
  localparam logic [3:0] TARGET_CHANNEL_SCALE = 4'd6;
  localparam logic [3:0] BROADCAST_ID = 4'hF;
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
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // memory self-test: March C- over eight backgrounds
  localparam int MBIST_SRAMS = 9;
  localparam int MBIST_BACKGROUNDS = 8;
  localparam int MBIST_ELEMENTS = 6;
  localparam int MBIST_WORDS = 256;
  localparam int MBIST_CYCLES = 20486;

  typedef struct packed {
    logic [15:0] passes;
    logic [8:0] entries;
    logic [15:0] group;
    logic [7:0] act_base;
    logic [7:0] act_step;
    logic [7:0] wgt_base;
    logic [7:0] wgt_step;
  } run_config_t;

  // one element product summed over a vector, times both vector scales
  function automatic int scaled_dot(input logic [63:0] weights, input logic [63:0] activations,
                                    input logic [3:0] weight_scale, input logic [3:0] act_scale);
    /* verilator no_inline_task */
    int sum;
    sum = 0;
    for (int j = 0; j < ELEMENTS; j++) begin
      sum += int'($signed(weights[4*j +: 4])) * int'(activations[4*j +: 4]);
    end
    return sum * (int'(weight_scale) * int'(act_scale));
  endfunction

  function automatic logic [7:0] saturate(input longint value);
    if (value > 127) return 8'sd127;
    if (value < -128) return 8'h80;
    return value[7:0];
  endfunction

  // acc times a BF16 scale, rounded half to even and saturated to INT8
  function automatic logic [7:0] requantize(input int acc, input logic [15:0] scale);
    /* verilator no_inline_task */
    int exponent;
    int shift;
    longint product;
    longint quotient;
    longint remainder;
    longint half;
    exponent = int'(scale[14:7]);
    if (exponent == 0) return 8'd0;
    if (exponent == 255) begin
      if (scale[6:0] != 0 || acc == 0) return 8'd0;
      return ((acc < 0) == scale[15]) ? 8'sd127 : 8'h80;
    end
    product = longint'(acc) * longint'(128 + int'(scale[6:0]));
    if (scale[15]) product = -product;
    if (product == 0) return 8'd0;

    // a nonzero product is at least 128 in size, so any left shift saturates
    shift = exponent - 134;
    if (shift >= 0) return product > 0 ? 8'sd127 : 8'h80;
    shift = -shift;
    if (shift >= 40) return 8'd0;
    quotient = product >>> shift;
    remainder = product - (quotient <<< shift);
    half = 64'sd1 <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) quotient += 1;
    return saturate(quotient);
  endfunction

  // smallest number of sets that a run of this shape pops
  function automatic int sets_of_run(input run_config_t config_value);
    return (int'(config_value.passes) + int'(config_value.group) - 1) / int'(config_value.group);
  endfunction

  function automatic bit pass_pops(input run_config_t config_value, input int pass_number);
    return (pass_number % int'(config_value.group)) == int'(config_value.group) - 1
        || pass_number == int'(config_value.passes) - 1;
  endfunction

  // the 48 scaled dot products of one entry, tile-major
  function automatic logic [RESULTS*32-1:0] entry_sums(input logic [LANES*64-1:0] weights, input logic [LANES*4-1:0] weight_scales,
                                                       input logic [TILES*64-1:0] activations, input logic [TILES*4-1:0] act_scales);
    /* verilator no_inline_task */
    logic [RESULTS*32-1:0] sums;
    for (int tile = 0; tile < TILES; tile++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        sums[32*(tile*LANES + lane) +: 32] = scaled_dot(weights[64*lane +: 64], activations[64*tile +: 64],
                                                        weight_scales[4*lane +: 4], act_scales[4*tile +: 4]);
      end
    end
    return sums;
  endfunction

  function automatic logic [RESULTS*32-1:0] add_sums(input logic [RESULTS*32-1:0] left, input logic [RESULTS*32-1:0] right);
    /* verilator no_inline_task */
    logic [RESULTS*32-1:0] total;
    for (int i = 0; i < RESULTS; i++) begin
      total[32*i +: 32] = left[32*i +: 32] + right[32*i +: 32];
    end
    return total;
  endfunction

  // one result beat: channel c of every tile
  function automatic logic [63:0] beat_of(input logic [RESULTS*32-1:0] acc, input logic [95:0] scales, input int channel);
    /* verilator no_inline_task */
    logic [63:0] data;
    for (int tile = 0; tile < TILES; tile++) begin
      data[8*tile +: 8] = requantize(int'(acc[32*(tile*LANES + channel) +: 32]), scales[16*channel +: 16]);
    end
    return data;
  endfunction

  // Wide random words and scale sets are spread from one 32-bit draw, in
  // functions that the simulator keeps out of line.
  function automatic logic [31:0] next_word(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic logic [255:0] spread256(input logic [31:0] seed);
    /* verilator no_inline_task */
    logic [31:0] state;
    logic [255:0] value;
    state = seed | 32'h1;
    for (int i = 0; i < 8; i++) begin
      state = next_word(state);
      value[32*i +: 32] = state;
    end
    return value;
  endfunction

  // normal scales of either sign, from 2^-17 to 2^-1
  function automatic logic [95:0] scale_set(input logic [31:0] seed);
    /* verilator no_inline_task */
    logic [31:0] state;
    logic [95:0] scales;
    state = seed | 32'h1;
    for (int lane = 0; lane < LANES; lane++) begin
      state = next_word(state);
      scales[16*lane +: 16] = {state[31], 8'(110 + int'(state[19:16])), state[6:0]};
    end
    return scales;
  endfunction

  // Background 0 is solid, and background k+1 sets bit i to bit k of i
  function automatic logic [127:0] background(input int number);
    logic [127:0] data;
    for (int i = 0; i < 128; i++) begin
      data[i] = number == 0 ? 1'b0 : 1'((i >> (number - 1)) & 1);
    end
    return data;
  endfunction

  // data that each element of March C- writes and reads, and its address order
  function automatic logic [127:0] march_write(input int element, input logic [127:0] data);
    return element == 1 || element == 3 ? ~data : data;
  endfunction

  function automatic logic [127:0] march_read(input int element, input logic [127:0] data);
    return element == 2 || element == 4 ? ~data : data;
  endfunction

  function automatic int march_address(input int element, input int step);
    return element == 3 || element == 4 ? MBIST_WORDS - 1 - step : step;
  endfunction

endpackage
