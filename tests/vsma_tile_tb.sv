// Tile testbench
`timescale 1ns/1ps

module vsma_tile_tb;
  import vsma_tb_pkg::*;

  // ports
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;
  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic in_last = 1'b0;
  logic [LANES*64-1:0] in_wgt = '0;
  logic [LANES*4-1:0] in_wgt_scale = '0;
  logic [63:0] in_act = '0;
  logic [3:0] in_act_scale = '0;
  logic [LANES*16-1:0] in_chs = '0;
  logic out_valid;
  logic [7:0] out_data;

  vsma_tile dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .in_valid     (in_valid),
    .in_first     (in_first),
    .in_last      (in_last),
    .in_wgt       (in_wgt),
    .in_wgt_scale (in_wgt_scale),
    .in_act       (in_act),
    .in_act_scale (in_act_scale),
    .in_chs       (in_chs),
    .out_valid    (out_valid),
    .out_data     (out_data)
  );

  // run settings
  int seed = 1;
  real period_ns = 0.889;
  int errors = 0;
  bit finished = 1'b0;

  // The tile clocks its registers through gates, so they settle a few deltas
  // after each edge. Inputs therefore change 100 ps after a rising edge and
  // outputs are read at the falling edge.
  localparam real DRIVE_NS = 0.1;
  localparam int RESET_CYCLES = 16;
  localparam real WATCHDOG_US = 200.0;

  // A pass's channel 0 leaves 7 edges after the edge that samples its last
  // entry, and channel l leaves l edges later.
  localparam int LATENCY = 7;

  typedef enum int {
    DATA_RANDOM,
    DATA_SMALL,
    DATA_EXTREME
  } data_kind_t;

  function automatic void finish_bench();
    if (finished) return;
    finished = 1'b1;
    if (errors != 0) $fatal(1, "BENCH FAIL: %0d errors", errors);
    $display("BENCH PASS");
    $finish;
  endfunction

  function automatic void fail(input string message);
    if (finished) return;
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 6) finish_bench();
  endfunction

  // Random numbers come from the bench's own generator, one draw per
  // statement, and a draw that depends on a condition is made inside the
  // function that tests it. Simulators differ in the order of calls within
  // an expression, and one was seen to call a function from the branch of a
  // task's if that was not taken.
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] random32();
    random_state = next_word(random_state);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic logic [LANES*64-1:0] random_weights();
    logic [511:0] value;
    value[255:0] = spread256(random32());
    value[511:256] = spread256(random32());
    return value[LANES*64-1:0];
  endfunction

  function automatic logic [63:0] random_activations();
    logic [63:0] value;
    value[31:0] = random32();
    value[63:32] = random32();
    return value;
  endfunction

  function automatic logic [LANES*16-1:0] random_scales();
    logic [255:0] value;
    value = spread256(random32());
    return value[LANES*16-1:0];
  endfunction

  // clock and edge count

  task automatic run_clock();
    int period_ps;
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #(real'(period_ps / 2) / 1000.0);
      core_clk = 1'b1;
      #(real'(period_ps - period_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
  endtask

  int edge_count = 0;
  int reset_edges = 0;

  always @(posedge core_clk) begin
    edge_count++;
    reset_edges = rst_n ? 0 : reset_edges + 1;
  end

  // reference

  typedef struct {
    int pass;
    int lane;
    logic [7:0] data;
    int last_edge;
  } result_t;

  result_t expected [$];
  int sums [LANES];
  int passes_issued = 0;
  int last_edge = -1000;
  int results_checked = 0;
  int results_flushed = 0;
  int resets_applied = 0;
  bit monitor_on = 1'b0;

  function automatic void accumulate(input bit first, input logic [LANES*64-1:0] weights, input logic [LANES*4-1:0] weight_scales,
                                     input logic [63:0] activations, input logic [3:0] act_scale);
    for (int lane = 0; lane < LANES; lane++) begin
      if (first) sums[lane] = 0;
      sums[lane] += scaled_dot(weights[64*lane +: 64], activations, weight_scales[4*lane +: 4], act_scale);
    end
  endfunction

  // the last entry is sampled at the next edge
  function automatic void expect_pass(input logic [LANES*16-1:0] scales);
    result_t result;
    last_edge = edge_count + 1;
    for (int lane = 0; lane < LANES; lane++) begin
      result.pass = passes_issued;
      result.lane = lane;
      result.data = requantize(sums[lane], scales[16*lane +: 16]);
      result.last_edge = last_edge;
      expected.push_back(result);
    end
  endfunction

  // monitor

  function automatic void check_output();
    result_t result;
    int due;

    // Drop what a reset cuts off. After a one-cycle reset the driver has
    // already sent the entry for the next edge, which must stay expected.
    if (reset_edges == 1) begin
      while (expected.size() != 0 && expected[0].last_edge <= edge_count) begin
        void'(expected.pop_front());
        results_flushed++;
      end
    end

    // judge out_valid from the first edge in reset
    if (reset_edges >= 1) begin
      monitor_on = 1'b1;
      if (out_valid !== 1'b0) fail("out_valid is not 0 in reset");
      return;
    end
    if (!monitor_on) return;

    if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
      fail("out_valid is unknown");
      return;
    end
    if (out_valid) begin
      if (expected.size() == 0) begin
        fail($sformatf("result %h with no pass expected", out_data));
        return;
      end
      result = expected.pop_front();
      due = result.last_edge + LATENCY + result.lane;
      if (edge_count != due) begin
        fail($sformatf("pass %0d channel %0d left at edge %0d, due at %0d", result.pass, result.lane, edge_count, due));
      end
      if (out_data !== result.data) begin
        fail($sformatf("pass %0d channel %0d: out_data %h, expected %h", result.pass, result.lane, out_data, result.data));
      end
      results_checked++;
    end else if (expected.size() != 0) begin
      due = expected[0].last_edge + LATENCY + expected[0].lane;
      if (due <= edge_count) begin
        fail($sformatf("pass %0d channel %0d missing at edge %0d", expected[0].pass, expected[0].lane, due));
        void'(expected.pop_front());
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (!finished) check_output();
  end

  // driver

  task automatic next_cycle();
    @(posedge core_clk);
    #(DRIVE_NS);
  endtask

  int reset_countdown = -1;
  bit pass_cut = 1'b0;

  task automatic idle_cycle();
    maybe_reset();
    drive_idle();
    next_cycle();
  endtask

  // junk on every field that an idle cycle leaves unused
  function automatic void drive_idle();
    logic [31:0] word;
    word = random32();
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_wgt = random_weights();
    in_wgt_scale = {word[31:16], word[7:0]};
    in_act = random_activations();
    in_act_scale = word[11:8];
    in_chs = random_scales();
  endfunction

  // Valid last entries are driven while rst_n is low. A valid bit that has
  // lost its reset then leaves the reset holding a 1, where a register that
  // starts at 0 would hide the fault.
  function automatic void drive_reset();
    drive_idle();
    in_valid = 1'b1;
    in_first = 1'b1;
    in_last = 1'b1;
  endfunction

  // the first edge after the reset samples what the caller drives next
  task automatic pulse_reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) begin
      drive_reset();
      next_cycle();
    end
    rst_n = 1'b1;
    last_edge = -1000;
    resets_applied++;
  endtask

  task automatic apply_reset(input int cycles);
    pulse_reset(cycles);
    drive_idle();
    next_cycle();
  endtask

  task automatic maybe_reset();
    if (reset_countdown < 0) return;
    if (reset_countdown > 0) begin
      reset_countdown--;
      return;
    end
    reset_countdown = -1;
    apply_reset(random_range(RESET_CYCLES, RESET_CYCLES + 4));
    pass_cut = 1'b1;
  endtask

  task automatic idle_gap(input int cycles);
    repeat (cycles) idle_cycle();
  endtask

  // entries

  function automatic void make_entry(input data_kind_t kind, input logic [LANES-1:0] negative, output logic [LANES*64-1:0] weights,
                                     output logic [LANES*4-1:0] weight_scales, output logic [63:0] activations,
                                     output logic [3:0] act_scale);
    logic [31:0] word;
    word = random32();
    case (kind)
      DATA_SMALL: begin
        for (int j = 0; j < LANES * ELEMENTS; j++) begin
          weights[4*j +: 4] = 4'd0;
          if (random_below(4) == 0) weights[4*j +: 4] = 4'(random_range(-2, 2));
        end
        for (int j = 0; j < ELEMENTS; j++) begin
          activations[4*j +: 4] = 4'(random_below(4));
        end
        for (int lane = 0; lane < LANES; lane++) begin
          weight_scales[4*lane +: 4] = 4'(random_range(1, 2));
        end
        act_scale = 4'(random_range(1, 2));
      end
      DATA_EXTREME: begin
        for (int lane = 0; lane < LANES; lane++) begin
          weights[64*lane +: 64] = negative[lane] ? {ELEMENTS{4'h8}} : {ELEMENTS{4'h7}};
        end
        activations = {ELEMENTS{4'hF}};
        weight_scales = {LANES{4'hF}};
        act_scale = 4'hF;
      end
      default: begin
        weights = random_weights();
        activations = random_activations();
        weight_scales = {word[31:16], word[7:0]};
        act_scale = word[11:8];
      end
    endcase
  endfunction

  // Most scales bring the sum near the INT8 range, so that rounding and
  // saturation both show. The rest are the BF16 special cases.
  function automatic logic [15:0] channel_scale(input int sum);
    logic [31:0] word;
    logic [6:0] mantissa;
    longint magnitude;
    int top;
    int exponent;
    int choice;
    word = random32();
    mantissa = word[8] ? word[6:0] : 7'd0;
    choice = random_below(16);
    case (choice)
      0: return {word[31], 8'd0, 7'd0};
      1: return {word[31], 8'd0, word[6:0] | 7'd1};
      2: return {word[31], 8'd255, 7'd0};
      3: return {word[31], 8'd255, word[6:0] | 7'd1};
      4: return word[15:0];
      5: return {word[31], 8'(random_range(134, 254)), mantissa};
      default: begin
        magnitude = sum < 0 ? -longint'(sum) : longint'(sum);
        top = 0;
        while ((magnitude >> (top + 1)) != 0) top++;
        exponent = 133 - top + random_range(-8, 2);
        if (exponent < 1) exponent = 1;
        if (exponent > 254) exponent = 254;
        return {word[31], 8'(exponent), mantissa};
      end
    endcase
  endfunction

  function automatic logic [LANES*16-1:0] entry_scales(input bit last);
    logic [LANES*16-1:0] scales;
    if (!last) return random_scales();
    if (random_below(4) == 0) return scale_set(random32());
    for (int lane = 0; lane < LANES; lane++) begin
      scales[16*lane +: 16] = channel_scale(sums[lane]);
    end
    return scales;
  endfunction

  // passes

  task automatic run_pass(input int entries, input int bubble_percent, input data_kind_t kind);
    logic [LANES*64-1:0] weights;
    logic [LANES*4-1:0] weight_scales;
    logic [63:0] activations;
    logic [3:0] act_scale;
    logic [LANES-1:0] negative;
    logic [LANES*16-1:0] scales;
    bit last;

    negative = LANES'(random32());
    pass_cut = 1'b0;
    for (int entry = 0; entry < entries; entry++) begin
      while (random_below(100) < bubble_percent) begin
        idle_cycle();
        if (pass_cut) return;
      end

      // hold a last entry until LANES edges after the previous one
      last = entry == entries - 1;
      while (last && edge_count + 1 - last_edge < LANES) begin
        idle_cycle();
        if (pass_cut) return;
      end
      maybe_reset();
      if (pass_cut) return;

      // the channel-scale field is junk on every entry but the last
      make_entry(kind, negative, weights, weight_scales, activations, act_scale);
      accumulate(entry == 0, weights, weight_scales, activations, act_scale);
      scales = entry_scales(last);
      in_valid = 1'b1;
      in_first = entry == 0;
      in_last = last;
      in_wgt = weights;
      in_wgt_scale = weight_scales;
      in_act = activations;
      in_act_scale = act_scale;
      in_chs = scales;
      if (last) expect_pass(scales);
      next_cycle();
    end
    passes_issued++;
  endtask

  function automatic data_kind_t random_kind();
    int choice;
    choice = random_below(8);
    case (choice)
      0, 1: return DATA_SMALL;
      2: return DATA_EXTREME;
      default: return DATA_RANDOM;
    endcase
  endfunction

  task automatic random_pass(input int shortest, input int longest, input int bubble_steps);
    int entries;
    int bubble_percent;
    data_kind_t kind;
    entries = random_range(shortest, longest);
    bubble_percent = 10 * random_below(bubble_steps + 1);
    kind = random_kind();
    run_pass(entries, bubble_percent, kind);
  endtask

  function automatic void report(input string phase);
    $display("%s: %0d passes issued, %0d results checked", phase, passes_issued, results_checked);
  endfunction

  // phases

  task automatic test_shortest();
    $display("shortest passes: 1 to %0d entries, back to back", LANES);
    repeat (150) random_pass(1, LANES, 0);
    report("shortest passes");
  endtask

  task automatic test_back_to_back();
    $display("back-to-back passes: %0d to %0d entries with bubbles", LANES, 3 * LANES);
    repeat (150) random_pass(LANES, 3 * LANES, 2);
    report("back-to-back passes");
  endtask

  task automatic test_gaps();
    int choice;
    $display("idle gaps: passes of 1 to 24 entries, apart by 0 to 40 cycles");
    repeat (120) begin
      random_pass(1, 24, 3);
      choice = random_below(5);
      case (choice)
        0, 1: ;
        2, 3: idle_gap(random_range(1, LANES + 2));
        default: idle_gap(random_range(20, 40));
      endcase
    end
    report("idle gaps");
  endtask

  task automatic test_long();
    $display("long passes: 256 entries at full scale, then random lengths");
    run_pass(256, 0, DATA_EXTREME);
    run_pass(256, 0, DATA_EXTREME);
    run_pass(1, 0, DATA_RANDOM);
    run_pass(random_range(100, 256), 5, DATA_RANDOM);
    run_pass(random_range(1, LANES), 0, DATA_SMALL);
    run_pass(random_range(100, 256), 0, DATA_EXTREME);
    report("long passes");
  endtask

  task automatic test_resets();
    $display("resets: rst_n low at a random cycle of the traffic, four times");
    repeat (4) begin
      reset_countdown = random_range(3, 150);
      while (reset_countdown >= 0) begin
        random_pass(1, 2 * LANES, 2);
      end
      repeat (6) random_pass(1, 2 * LANES, 2);
    end
    idle_gap(30);
    $display("resets: %0d applied, %0d results cut off", resets_applied, results_flushed);
    report("resets");
  endtask

  // One cycle of rst_n low clears the tile. A valid stage that kept its
  // value through so short a reset would carry a cut-off pass on, so the
  // sweep places a reset of 1 to 3 cycles at every edge of a pass's drain.
  task automatic test_short_resets();
    int resets_before;
    int flushed_before;
    resets_before = resets_applied;
    flushed_before = results_flushed;
    $display("short resets: 1 to 3 cycles, from 1 to %0d edges after a last entry", LATENCY + LANES);

    // sweep the offsets, with nothing in flight after each reset
    for (int cycles = 1; cycles <= 3; cycles++) begin
      for (int offset = 0; offset < LATENCY + LANES; offset++) begin
        random_pass(1, LANES, 0);
        idle_gap(offset);
        pulse_reset(cycles);
        idle_gap(LATENCY + LANES + 2);
      end
    end

    // random lengths, each followed by an entry in the first cycle after it
    repeat (40) begin
      random_pass(1, 2 * LANES, 2);
      idle_gap(random_range(0, LATENCY + LANES));
      pulse_reset(random_range(1, RESET_CYCLES + 4));
      random_pass(1, 2 * LANES, 0);
    end
    idle_gap(LATENCY + LANES + 2);

    $display("short resets: %0d applied, %0d results cut off", resets_applied - resets_before,
             results_flushed - flushed_before);
    report("short resets");
  endtask

  // main sequence

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h2545_F491;
    $display("tile bench, seed %0d, core_clk %0.3f ns", seed, period_ns);

    fork
      run_clock();
      begin
        #(WATCHDOG_US * 1000.0);
        fail($sformatf("watchdog: %0d passes issued, %0d results checked, %0d still expected",
                       passes_issued, results_checked, expected.size()));
        finish_bench();
      end
    join_none

    // reset from time 0, as at power-up
    drive_reset();
    repeat (RESET_CYCLES) next_cycle();
    rst_n = 1'b1;
    idle_gap(2);

    test_shortest();
    test_back_to_back();
    test_gaps();
    test_long();
    test_resets();
    test_short_resets();

    idle_gap(40);
    if (expected.size() != 0) fail($sformatf("%0d results never came", expected.size()));
    $display("%0d passes and %0d results checked, latency %0d edges, %0d cycles", passes_issued, results_checked, LATENCY, edge_count);
    finish_bench();
  end

endmodule
