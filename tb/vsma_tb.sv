// Smolyan-VSMA testbench
`timescale 1ns/1ps

module vsma_tb;
  import vsma_tb_pkg::*;

  // ports
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [3:0] macro_id = 4'd0;
  logic ld_in_valid = 1'b0;
  logic [3:0] ld_in_id = '0;
  logic [11:0] ld_in_addr = '0;
  logic [255:0] ld_in_data = '0;
  logic ld_out_valid;
  logic [3:0] ld_out_id;
  logic [11:0] ld_out_addr;
  logic [255:0] ld_out_data;
  logic res_valid;
  logic res_last;
  logic [63:0] res_data;
  logic res_ready = 1'b0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  vsma dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .macro_id(macro_id),
    .ld_in_valid(ld_in_valid),
    .ld_in_id(ld_in_id),
    .ld_in_addr(ld_in_addr),
    .ld_in_data(ld_in_data),
    .ld_out_valid(ld_out_valid),
    .ld_out_id(ld_out_id),
    .ld_out_addr(ld_out_addr),
    .ld_out_data(ld_out_data),
    .res_valid(res_valid),
    .res_last(res_last),
    .res_data(res_data),
    .res_ready(res_ready),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.889;
  int errors = 0;

  // The macro clocks its registers through gates and muxes, so its state
  // moves a few deltas after each edge. Inputs therefore change 100 ps after
  // a rising edge and outputs are read at the falling edge, for the rising
  // edge that follows. Tests run at 200 ps and the AXI channels at 300 ps.
  localparam real DRIVE_NS = 0.1;
  localparam real TEST_NS = 0.2;
  localparam real SERVE_NS = 0.3;

  // own generator, so that every simulator draws the same stream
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

  function automatic logic [255:0] random256();
    return spread256(random32());
  endfunction

  function automatic logic [95:0] random_set();
    return scale_set(random32());
  endfunction

  bit finished = 1'b0;

  function automatic void finish_bench();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    if (finished) return;
    errors++;
    if (errors <= 12) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
    if (errors >= 6) begin
      finish_bench();
    end
  endfunction

  // Both clocks come from one process, so that an axi_clk edge and the
  // core_clk edge under it fall in the same step.
  task automatic run_clocks();
    int period_ps;
    real low_ns;
    real high_ns;
    period_ps = int'(period_ns * 1000.0);
    low_ns = real'(period_ps / 2) / 1000.0;
    high_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      core_clk = 1'b1;
      axi_clk = !axi_clk;
      #(high_ns);
      core_clk = 1'b0;
    end
  endtask

  task automatic tick();
    @(posedge core_clk);
    #(TEST_NS);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) tick();
  endtask

  // shadow buffers, sets and runs

  logic [127:0] act_mem [4][256];
  logic [31:0] act_scale_mem [256];
  logic [127:0] wgt_mem [3][256];
  logic [31:0] wgt_scale_mem [256];
  logic [5:0] written [256];

  logic [95:0] chs_history [$];
  int sets_consumed = 0;
  int pushes_sent = 0;
  int drop_pushes = 0;
  int drops_model = 0;
  int runs_model = 0;

  typedef struct {
    int run;
    run_config_t config_value;
    bit optional;
    bit from_file;
    bit has_alternative;
  } run_t;

  // Runs are kept whole and each pass is computed when its first beat
  // arrives, which holds because the loader leaves a run's entries alone.
  run_t expected_runs [$];
  logic [2*RESULTS*32-1:0] alternatives [$];
  logic [64:0] file_beats [$];
  int run_count = 0;
  int pass_number = 0;
  int beat_index = 0;
  int beats_taken = 0;
  int passes_done = 0;
  int pass_end_cycles [$];
  logic [RESULTS*32-1:0] acc_current;
  logic [RESULTS*32-1:0] acc_new_current;
  bit may_be_old;
  bit may_be_new;
  bit seen_new = 1'b0;
  int optional_runs_dropped = 0;

  // one rewrite that the next run may see or not, entry by entry
  bit collision_armed = 1'b0;
  logic [3:0] overlay_target;
  logic [7:0] overlay_entry;
  logic [255:0] overlay_data;

  function automatic logic [127:0] act_word(input int macro, input int entry, input bit overlay);
    if (overlay && int'(overlay_target) == macro / 2 && int'(overlay_entry) == entry) begin
      return overlay_data[128*(macro%2) +: 128];
    end
    return act_mem[macro][entry];
  endfunction

  function automatic logic [127:0] wgt_word(input int macro, input int entry, input bit overlay);
    if (overlay && int'(overlay_target) == 2 + macro / 2 && int'(overlay_entry) == entry) begin
      return overlay_data[128*(macro%2) +: 128];
    end
    return wgt_mem[macro][entry];
  endfunction

  function automatic logic [31:0] scale_word(input int target, input int entry, input bit overlay);
    if (overlay && int'(overlay_target) == target && int'(overlay_entry) == entry) begin
      return overlay_data[31:0];
    end
    return target == 4 ? act_scale_mem[entry] : wgt_scale_mem[entry];
  endfunction

  function automatic logic [RESULTS*32-1:0] pass_acc(input run_config_t config_value, input int pass_number, input bit overlay);
    int act_entry;
    int wgt_entry;
    logic [LANES*64-1:0] weights;
    logic [LANES*4-1:0] weight_scales;
    logic [TILES*64-1:0] activations;
    logic [TILES*4-1:0] act_scales;
    logic [RESULTS*32-1:0] acc;
    acc = '0;
    for (int e = 0; e < int'(config_value.entries); e++) begin
      act_entry = (int'(config_value.act_base) + pass_number * int'(config_value.act_step) + e) % 256;
      wgt_entry = (int'(config_value.wgt_base) + pass_number * int'(config_value.wgt_step) + e) % 256;
      if (written[act_entry][0] !== 1'b1 || written[act_entry][1] !== 1'b1 || written[act_entry][4] !== 1'b1
          || written[wgt_entry][2] !== 1'b1 || written[wgt_entry][3] !== 1'b1 || written[wgt_entry][5] !== 1'b1) begin
        fail($sformatf("bench: a run reads entries %0d/%0d that were never loaded", act_entry, wgt_entry));
      end

      // activation macro c holds tiles c and c+4
      weights = {wgt_word(2, wgt_entry, overlay), wgt_word(1, wgt_entry, overlay), wgt_word(0, wgt_entry, overlay)};
      weight_scales = scale_word(5, wgt_entry, overlay)[LANES*4-1:0];
      activations = {act_word(3, act_entry, overlay)[127:64], act_word(2, act_entry, overlay)[127:64],
                     act_word(1, act_entry, overlay)[127:64], act_word(0, act_entry, overlay)[127:64],
                     act_word(3, act_entry, overlay)[63:0], act_word(2, act_entry, overlay)[63:0],
                     act_word(1, act_entry, overlay)[63:0], act_word(0, act_entry, overlay)[63:0]};
      act_scales = scale_word(4, act_entry, overlay);
      acc = add_sums(acc, entry_sums(weights, weight_scales, activations, act_scales));
    end
    return acc;
  endfunction

  function automatic void register_run(input run_config_t config_value, input bit optional, input bit from_file);
    run_t run;
    run.run = ++run_count;
    run.config_value = config_value;
    run.optional = optional;
    run.from_file = from_file;
    run.has_alternative = collision_armed;
    if (collision_armed) begin
      for (int number = 0; number < int'(config_value.passes); number++) begin
        alternatives.push_back({pass_acc(config_value, number, 1'b1), pass_acc(config_value, number, 1'b0)});
      end
    end
    collision_armed = 1'b0;
    expected_runs.push_back(run);
  endfunction

  function automatic void clear_core_state();
    expected_runs.delete();
    alternatives.delete();
    file_beats.delete();
    pass_number = 0;
    chs_history.delete();
    beat_index = 0;
    sets_consumed = 0;
    pushes_sent = 0;
    drop_pushes = 0;
    drops_model = 0;
    runs_model = 0;
    seen_new = 1'b0;
  endfunction

  // load bus driver

  typedef struct packed {
    logic [3:0] id;
    logic [11:0] addr;
    logic [255:0] data;
  } beat_t;

  beat_t bus_queue [$];
  int foreign_percent = 0;

  function automatic logic [3:0] local_id();
    return random_below(2) == 0 ? macro_id : BROADCAST_ID;
  endfunction

  function automatic logic [3:0] foreign_id();
    logic [3:0] id;
    id = 4'(random32());
    while (id == macro_id || id == BROADCAST_ID) id = id + 4'd1;
    return id;
  endfunction

  // a beat queued in cycle n is driven in cycle n+1 and sampled at edge n+2
  always @(posedge core_clk) begin
    beat_t beat;
    #(DRIVE_NS);
    if (bus_queue.size() != 0) begin
      beat = bus_queue.pop_front();
      ld_in_valid = 1'b1;
      ld_in_id = beat.id;
      ld_in_addr = beat.addr;
      ld_in_data = beat.data;
    end else begin
      ld_in_valid = random_below(100) < foreign_percent;
      ld_in_id = foreign_id();
      ld_in_addr = 12'(random32());
      ld_in_data = random256();
    end
  end

  task automatic queue_beat(input logic [3:0] id, input logic [11:0] addr, input logic [255:0] data);
    beat_t beat;
    beat.id = id;
    beat.addr = addr;
    beat.data = data;
    bus_queue.push_back(beat);
  endtask

  task automatic wait_bus_idle();
    while (bus_queue.size() != 0) tick();
    core_wait(2);
  endtask

  task automatic load_entry(input int entry);
    for (int target = 0; target < 6; target++) begin
      queue_beat(local_id(), {4'(target), 8'(entry)}, random256());
    end
  endtask

  task automatic push_set(input logic [95:0] scales);
    pushes_sent++;
    queue_beat(local_id(), {TARGET_CHANNEL_SCALE, 8'(random32())}, {random256()[255:96], scales});
  endtask

  // a set pushed into a full queue, which the macro drops
  task automatic push_dropped();
    wait_bus_idle();
    drop_pushes++;
    queue_beat(local_id(), {TARGET_CHANNEL_SCALE, 8'(random32())}, random256());
    wait_bus_idle();
  endtask

  // Every pass pops before its results leave, so a queue that holds fewer
  // than two sets not yet seen popped always has room.
  bit pusher_on = 1'b0;

  initial begin : pusher
    forever begin
      tick();
      if (pusher_on && pushes_sent - sets_consumed < 2 && bus_queue.size() == 0) begin
        push_set(random_set());
      end
    end
  end

  // result sink

  int ready_percent = 100;
  int ready_burst = 0;
  bit ready_now = 1'b1;
  int ready_hold = 0;

  always @(posedge core_clk) begin
    #(DRIVE_NS);
    if (ready_burst > 0) begin
      if (ready_hold == 0) begin
        ready_now = random_below(100) < ready_percent;
        ready_hold = random_range(1, ready_burst);
      end
      ready_hold--;
      res_ready = ready_now;
    end else begin
      res_ready = random_below(100) < ready_percent;
    end
  end

  // register model

  logic [31:0] reg_model [10];

  typedef struct {
    logic [31:0] data;
    logic [1:0] resp;
    bit check_data;
  } read_expect_t;

  typedef struct {
    logic [1:0] resp;
    bit check;
    bit is_start;
    run_config_t config_value;
    int core_resets;
    bit core_in_reset;
    bit from_file;
  } write_expect_t;

  read_expect_t read_expects [$];
  write_expect_t write_expects [$];
  bit start_from_file = 1'b0;
  int last_aw_cycle = -1;
  int last_ar_cycle = -1;
  int last_aw_edge = -1;
  int last_ar_edge = -1;

  function automatic bit mapped(input logic [11:0] offset);
    return offset[1:0] == 2'b00 && offset <= REG_INFO;
  endfunction

  function automatic logic [31:0] register_mask(input int index);
    case (index)
      2, 4: return 32'h0000_FFFF;
      3: return 32'h0000_01FF;
      5, 6, 7, 8: return 32'h0000_00FF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic run_config_t model_config();
    run_config_t config_value;
    config_value.passes = reg_model[2][15:0];
    config_value.entries = reg_model[3][8:0];
    config_value.group = reg_model[4][15:0];
    config_value.act_base = reg_model[5][7:0];
    config_value.act_step = reg_model[6][7:0];
    config_value.wgt_base = reg_model[7][7:0];
    config_value.wgt_step = reg_model[8][7:0];
    return config_value;
  endfunction

  function automatic bit config_valid(input run_config_t config_value);
    return config_value.passes != 0 && config_value.entries != 0 && config_value.entries <= 256 && config_value.group != 0;
  endfunction

  function automatic void apply_write(input int index, input logic [31:0] data, input logic [3:0] strobe);
    for (int lane = 0; lane < 4; lane++) begin
      if (strobe[lane]) reg_model[index][8*lane +: 8] = data[8*lane +: 8];
    end
    reg_model[index] &= register_mask(index);
  endfunction

  // checks at the falling edge

  // edge counts refer to the rising edge that follows the falling one
  int core_cycle = 0;
  int axi_cycle = 0;
  int core_since_release = -1;
  int core_since_fall = 1;
  bit core_fell = 1'b1;
  int core_resets = 0;
  int axi_since_release = -1;
  int axi_since_fall = 1;
  bit axi_fell = 1'b1;
  int local_writes = 0;
  int write_waits = 0;
  int read_waits = 0;

  always @(negedge core_rst_n) begin
    core_fell = 1'b1;
    core_resets++;
  end

  always @(negedge axi_rst_n) begin
    axi_fell = 1'b1;
  end

  logic history_valid [2];
  logic [3:0] history_id [2];
  logic [11:0] history_addr [2];
  logic [255:0] history_data [2];
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  logic [63:0] previous_data;
  logic previous_last;
  bit previous_bvalid = 1'b0;
  bit previous_bready = 1'b0;
  logic [1:0] previous_bresp;
  bit previous_rvalid = 1'b0;
  bit previous_rready = 1'b0;
  logic [31:0] previous_rdata;
  logic [1:0] previous_rresp;

  function automatic void check_forwarding();
    if (core_cycle >= 3) begin
      if (ld_out_valid !== history_valid[1]) begin
        fail($sformatf("ld_out_valid is %b, ld_in_valid two cycles before was %b", ld_out_valid, history_valid[1]));
      end else if (history_valid[1] && (ld_out_id !== history_id[1] || ld_out_addr !== history_addr[1] || ld_out_data !== history_data[1])) begin
        fail($sformatf("ld_out beat %h/%h differs from the ld_in beat %h/%h two cycles before",
                       ld_out_id, ld_out_addr, history_id[1], history_addr[1]));
      end
    end
    history_valid[1] = history_valid[0];
    history_id[1] = history_id[0];
    history_addr[1] = history_addr[0];
    history_data[1] = history_data[0];
    history_valid[0] = ld_in_valid;
    history_id[0] = ld_in_id;
    history_addr[0] = ld_in_addr;
    history_data[0] = ld_in_data;
  endfunction

  function automatic void observe_load();
    int target;
    int entry;
    if (!ld_in_valid || (ld_in_id != macro_id && ld_in_id != BROADCAST_ID)) return;
    target = int'(ld_in_addr[11:8]);
    entry = int'(ld_in_addr[7:0]);
    if (target <= 5) local_writes++;
    if (target > 6) return;

    // edges 2 and 3 after a release and the first three after a fall are order-free
    if ((!core_rst_n && core_since_fall >= 4) || (core_rst_n && core_since_release <= 1)) return;
    if (!core_rst_n || core_since_release < 4) begin
      fail($sformatf("bench: a local beat to target %0d fell in an order-free cycle", target));
      return;
    end

    if (target < 6) written[entry][target] = 1'b1;
    case (target)
      0: begin
        act_mem[0][entry] = ld_in_data[127:0];
        act_mem[1][entry] = ld_in_data[255:128];
      end
      1: begin
        act_mem[2][entry] = ld_in_data[127:0];
        act_mem[3][entry] = ld_in_data[255:128];
      end
      2: begin
        wgt_mem[0][entry] = ld_in_data[127:0];
        wgt_mem[1][entry] = ld_in_data[255:128];
      end
      3: wgt_mem[2][entry] = ld_in_data[127:0];
      4: act_scale_mem[entry] = ld_in_data[31:0];
      5: wgt_scale_mem[entry] = ld_in_data[31:0];
      default: begin
        if (drop_pushes > 0) begin
          drop_pushes--;
          if (drops_model < 255) drops_model++;
        end else begin
          chs_history.push_back(ld_in_data[95:0]);
        end
      end
    endcase
  endfunction

  function automatic void finish_pass();
    run_t run;
    run = expected_runs[0];
    if (run.has_alternative) begin
      if (pass_number >= int'(run.config_value.passes) - 3 && !may_be_new) begin
        fail($sformatf("pass %0d of run %0d still used the old data long after the rewrite", pass_number, run.run));
      end
      if (seen_new && !may_be_new) begin
        fail($sformatf("pass %0d of run %0d went back to the old data", pass_number, run.run));
      end
      if (!may_be_old) seen_new = 1'b1;
    end
    if (pass_pops(run.config_value, pass_number)) sets_consumed++;
    passes_done++;
    pass_end_cycles.push_back(core_cycle);
    beat_index = 0;
    pass_number++;
    if (pass_number == int'(run.config_value.passes)) begin
      void'(expected_runs.pop_front());
      pass_number = 0;
      runs_model++;
    end
  endfunction

  function automatic void start_pass();
    if (expected_runs[0].has_alternative) begin
      {acc_new_current, acc_current} = alternatives.pop_front();
    end else begin
      acc_current = pass_acc(expected_runs[0].config_value, pass_number, 1'b0);
      acc_new_current = acc_current;
    end
    may_be_old = 1'b1;
    may_be_new = 1'b1;
  endfunction

  function automatic void take_beat();
    run_t run;
    logic [63:0] expected;
    logic [63:0] expected_new;
    logic [64:0] from_file;

    // a run that an AXI reset may have withdrawn shows whole or not at all
    while (expected_runs.size() != 0 && beat_index == 0 && pass_number == 0 && expected_runs[0].optional) begin
      if (sets_consumed < chs_history.size()
          && res_data === beat_of(pass_acc(expected_runs[0].config_value, 0, 1'b0), chs_history[sets_consumed], 0)) begin
        expected_runs[0].optional = 1'b0;
      end else begin
        void'(expected_runs.pop_front());
        optional_runs_dropped++;
      end
    end
    if (expected_runs.size() == 0) begin
      fail($sformatf("a result beat %h was transferred with no pass expected", res_data));
      return;
    end
    if (sets_consumed >= chs_history.size()) begin
      fail("a result beat left before its channel-scale set was pushed");
      return;
    end
    run = expected_runs[0];
    if (beat_index == 0) start_pass();

    expected = beat_of(acc_current, chs_history[sets_consumed], beat_index);
    expected_new = beat_of(acc_new_current, chs_history[sets_consumed], beat_index);
    may_be_old &= res_data === expected;
    may_be_new &= res_data === expected_new;
    if (!may_be_old && !may_be_new) begin
      fail($sformatf("run %0d pass %0d beat %0d: res_data %h, expected %h", run.run, pass_number, beat_index, res_data, expected));
    end
    if (res_last !== (beat_index == LANES - 1)) begin
      fail($sformatf("run %0d pass %0d beat %0d: res_last is %b", run.run, pass_number, beat_index, res_last));
    end
    if (run.from_file) begin
      if (file_beats.size() == 0) begin
        fail("bench: no case-file beat left");
      end else begin
        from_file = file_beats.pop_front();
        if (from_file !== {res_last, res_data} || from_file[63:0] !== expected) begin
          fail($sformatf("case file expects %h, bench %h, macro gave %h", from_file[63:0], expected, res_data));
        end
      end
    end
    beats_taken++;
    beat_index++;
    if (beat_index == LANES) finish_pass();
  endfunction

  function automatic void check_results();
    if (core_rst_n && core_since_release >= 1 && previous_valid && !previous_ready) begin
      if (res_valid !== 1'b1 || res_data !== previous_data || res_last !== previous_last) begin
        fail("a result beat changed or left before it was transferred");
      end
    end
    if (!core_rst_n && core_since_fall >= 5 && res_valid !== 1'b0) begin
      fail("res_valid is not 0 during a core reset");
    end
    if ((core_since_fall >= 5 || core_since_release >= 0) && res_valid !== 1'b0 && res_valid !== 1'b1) begin
      fail("res_valid is unknown");
    end
    // judge no beat before a reset has acted: the state at power-up is free
    if (!core_rst_n && core_since_fall < 5) begin
      // the first edges of a reset may still transfer beats of the run it stops
      if (res_valid === 1'b1 && res_ready && expected_runs.size() != 0) begin
        take_beat();
      end
    end else if (res_valid === 1'b1 && expected_runs.size() == 0) begin
      fail($sformatf("res_valid is 1 with no pass expected (data %h)", res_data));
    end else if (res_valid === 1'b1 && res_ready) begin
      take_beat();
    end
    previous_valid = res_valid === 1'b1;
    previous_ready = res_ready;
    previous_data = res_data;
    previous_last = res_last;
  endfunction

  function automatic void axi_reset_edge();
    foreach (reg_model[i]) reg_model[i] = '0;
    read_expects.delete();
    foreach (write_expects[i]) begin
      if (write_expects[i].is_start && write_expects[i].core_resets == core_resets && !write_expects[i].core_in_reset) begin
        register_run(write_expects[i].config_value, 1'b1, 1'b0);
      end
    end
    write_expects.delete();

    // a run that has shown no beat may still be queued, and the reset may withdraw it
    foreach (expected_runs[i]) begin
      if (i > 0 || beat_index == 0 && pass_number == 0) expected_runs[i].optional = 1'b1;
    end
  endfunction

  function automatic void check_axi();
    read_expect_t read_expect;
    write_expect_t write_expect;
    bit aw_fire;
    bit w_fire;
    bit ar_fire;
    int index;

    if (axi_fell) begin
      axi_since_fall = 1;
      axi_fell = 1'b0;
    end else if (axi_since_fall < 1000000) begin
      axi_since_fall++;
    end
    axi_cycle++;
    if (!axi_rst_n) begin
      axi_since_release = -1;
    end else if (axi_since_release < 1000000) begin
      axi_since_release++;
    end

    // nothing is accepted or answered after the fourth edge in reset
    if (!axi_rst_n && axi_since_fall >= 5) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) fail("an AXI ready is not 0 in reset");
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) fail("an AXI response is not dropped in reset");
    end

    aw_fire = s_axi_awvalid && s_axi_awready === 1'b1;
    w_fire = s_axi_wvalid && s_axi_wready === 1'b1;
    ar_fire = s_axi_arvalid && s_axi_arready === 1'b1;
    if (aw_fire != w_fire) fail("AW and W were accepted in different cycles");
    if (aw_fire && s_axi_bvalid === 1'b1 && !s_axi_bready) fail("a write was accepted while a response waited");
    if (ar_fire && s_axi_rvalid === 1'b1 && !s_axi_rready) fail("a read was accepted while a response waited");

    // a request with no response ahead of it is accepted at once or one edge later
    if (axi_since_release >= 4) begin
      write_waits = s_axi_awvalid && s_axi_wvalid && s_axi_bvalid === 1'b0 && !aw_fire ? write_waits + 1 : 0;
      read_waits = s_axi_arvalid && s_axi_rvalid === 1'b0 && !ar_fire ? read_waits + 1 : 0;
      if (write_waits > 1) fail("a write with AW and W valid and no response waiting was not accepted");
      if (read_waits > 1) fail("a read with no response waiting was not accepted");
    end
    if (axi_rst_n && axi_since_release >= 1) begin
      if (previous_bvalid && !previous_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== previous_bresp)) begin
        fail("BVALID or BRESP changed before the response was taken");
      end
      if (previous_rvalid && !previous_rready && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== previous_rdata || s_axi_rresp !== previous_rresp)) begin
        fail("RVALID, RDATA or RRESP changed before the response was taken");
      end
    end

    // the read sees the registers before a write of the same cycle
    if (ar_fire) begin
      last_ar_cycle = axi_cycle;
      last_ar_edge = axi_since_release;
      index = int'(s_axi_araddr[11:2]);
      read_expect.resp = mapped(s_axi_araddr) ? RESP_OKAY : RESP_SLVERR;
      read_expect.check_data = 1'b1;
      read_expect.data = '0;
      if (s_axi_araddr == REG_STATUS) begin
        read_expect.check_data = 1'b0;
      end else if (s_axi_araddr == REG_INFO) begin
        read_expect.data = {20'd0, 4'(LANES), 4'd0, macro_id};
      end else if (mapped(s_axi_araddr)) begin
        read_expect.data = reg_model[index];
      end
      read_expects.push_back(read_expect);
    end

    if (aw_fire && w_fire) begin
      last_aw_cycle = axi_cycle;
      last_aw_edge = axi_since_release;
      index = int'(s_axi_awaddr[11:2]);
      write_expect.resp = mapped(s_axi_awaddr) ? RESP_OKAY : RESP_SLVERR;
      write_expect.check = 1'b1;
      write_expect.is_start = 1'b0;
      write_expect.core_resets = core_resets;
      write_expect.core_in_reset = !core_rst_n;
      write_expect.from_file = start_from_file;
      write_expect.config_value = model_config();
      if (s_axi_awaddr == REG_CTRL && s_axi_wstrb[0] && s_axi_wdata[0]) begin
        write_expect.is_start = 1'b1;
        if (config_valid(write_expect.config_value)) begin
          write_expect.check = 1'b0;
        end else begin
          write_expect.resp = RESP_SLVERR;
        end
      end
      if (mapped(s_axi_awaddr) && index >= 2 && index <= 8) begin
        apply_write(index, s_axi_wdata, s_axi_wstrb);
      end
      write_expects.push_back(write_expect);
    end

    if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
      if (write_expects.size() == 0) begin
        fail("a write response with no write accepted");
      end else begin
        write_expect = write_expects.pop_front();
        if (write_expect.check && s_axi_bresp !== write_expect.resp) begin
          fail($sformatf("BRESP is %b, expected %b", s_axi_bresp, write_expect.resp));
        end
        if (write_expect.is_start && s_axi_bresp == RESP_OKAY && write_expect.core_resets == core_resets && !write_expect.core_in_reset) begin
          register_run(write_expect.config_value, 1'b0, write_expect.from_file);
        end
      end
    end

    if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
      if (read_expects.size() == 0) begin
        fail("a read response with no read accepted");
      end else begin
        read_expect = read_expects.pop_front();
        if (s_axi_rresp !== read_expect.resp) begin
          fail($sformatf("RRESP is %b, expected %b", s_axi_rresp, read_expect.resp));
        end
        if (read_expect.check_data && s_axi_rdata !== read_expect.data) begin
          fail($sformatf("RDATA is %h, expected %h", s_axi_rdata, read_expect.data));
        end
        if (!read_expect.check_data && (s_axi_rdata & 32'hFF00_00C8) != 0) begin
          fail($sformatf("STATUS %h has reserved bits set", s_axi_rdata));
        end
      end
    end

    if (!axi_rst_n) axi_reset_edge();
    previous_bvalid = s_axi_bvalid === 1'b1;
    previous_bready = s_axi_bready;
    previous_bresp = s_axi_bresp;
    previous_rvalid = s_axi_rvalid === 1'b1;
    previous_rready = s_axi_rready;
    previous_rdata = s_axi_rdata;
    previous_rresp = s_axi_rresp;
  endfunction

  always @(negedge core_clk) begin
    core_cycle++;
    if (core_fell) begin
      core_since_fall = 1;
      core_fell = 1'b0;
    end else if (core_since_fall < 1000000) begin
      core_since_fall++;
    end
    if (!core_rst_n) begin
      core_since_release = -1;
    end else if (core_since_release < 1000000) begin
      core_since_release++;
    end

    // axi_clk rises with the next core_clk edge when it is low now
    if (!axi_clk) check_axi();
    check_forwarding();
    observe_load();
    check_results();
    if (!core_rst_n && core_since_fall == 4) clear_core_state();
  end

  // AXI4-Lite master

  localparam logic [1:0] RESP_NONE = 2'b01;
  localparam int AXI_LIMIT = 4000;
  bit axi_abort = 1'b0;

  // read the handshake just before an axi_clk edge, change outputs just after
  task automatic before_axi_edge();
    do @(negedge core_clk); while (axi_clk);
  endtask

  task automatic after_axi_edge();
    @(posedge axi_clk);
    #(DRIVE_NS);
  endtask

  task automatic send_address_and_data(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                                       input int aw_delay, input int w_delay, output bit accepted);
    bit aw_done;
    bit w_done;
    bit aw_fire;
    bit w_fire;
    int edges;
    aw_done = 1'b0;
    w_done = 1'b0;
    edges = 0;
    while (!(aw_done && w_done) && !axi_abort && edges < AXI_LIMIT) begin
      if (!aw_done && !s_axi_awvalid && edges >= aw_delay) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = addr;
      end
      if (!w_done && !s_axi_wvalid && edges >= w_delay) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
      end
      before_axi_edge();
      aw_fire = s_axi_awvalid && s_axi_awready === 1'b1;
      w_fire = s_axi_wvalid && s_axi_wready === 1'b1;
      after_axi_edge();
      edges++;
      if (aw_fire) begin
        aw_done = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 12'(random32());
      end
      if (w_fire) begin
        w_done = 1'b1;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = random32();
        s_axi_wstrb = 4'(random32());
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    accepted = aw_done && w_done;
    if (!accepted && !axi_abort) fail($sformatf("a write to %h was not accepted", addr));
  endtask

  task automatic take_write_response(input int delay, output logic [1:0] resp);
    int edges;
    bit fire;
    edges = 0;
    resp = RESP_NONE;
    while (edges < delay && !axi_abort) begin
      after_axi_edge();
      edges++;
    end
    s_axi_bready = 1'b1;
    while (resp == RESP_NONE && !axi_abort && edges < AXI_LIMIT) begin
      before_axi_edge();
      fire = s_axi_bvalid === 1'b1;
      if (fire) resp = s_axi_bresp;
      after_axi_edge();
      edges++;
    end
    s_axi_bready = 1'b0;
    if (resp == RESP_NONE && !axi_abort) fail("no write response");
  endtask

  task automatic send_read_address(input logic [11:0] addr, input int delay, output bit accepted);
    int edges;
    bit fire;
    edges = 0;
    accepted = 1'b0;
    while (edges < delay && !axi_abort) begin
      after_axi_edge();
      edges++;
    end
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    while (!accepted && !axi_abort && edges < AXI_LIMIT) begin
      before_axi_edge();
      fire = s_axi_arready === 1'b1;
      after_axi_edge();
      edges++;
      accepted = fire;
    end
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'(random32());
    if (!accepted && !axi_abort) fail($sformatf("a read of %h was not accepted", addr));
  endtask

  task automatic take_read_response(input int delay, output logic [31:0] data, output logic [1:0] resp);
    int edges;
    edges = 0;
    resp = RESP_NONE;
    data = '0;
    while (edges < delay && !axi_abort) begin
      after_axi_edge();
      edges++;
    end
    s_axi_rready = 1'b1;
    while (resp == RESP_NONE && !axi_abort && edges < AXI_LIMIT) begin
      before_axi_edge();
      if (s_axi_rvalid === 1'b1) begin
        resp = s_axi_rresp;
        data = s_axi_rdata;
      end
      after_axi_edge();
      edges++;
    end
    s_axi_rready = 1'b0;
    if (resp == RESP_NONE && !axi_abort) fail("no read response");
  endtask

  // Each channel is served by one process, so that a request can be queued
  // from anywhere and the protocol is written once.
  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strobe;
    int address_delay;
    int data_delay;
    int response_delay;
  } axi_request_t;

  axi_request_t write_requests [$];
  axi_request_t read_requests [$];
  int writes_requested = 0;
  int writes_done = 0;
  int reads_requested = 0;
  int reads_done = 0;
  logic [1:0] write_result;
  logic [1:0] read_result;
  logic [31:0] read_result_data;

  initial begin : write_channel
    axi_request_t request;
    bit accepted;
    logic [1:0] resp;
    forever begin
      @(posedge core_clk);
      #(SERVE_NS);
      if (write_requests.size() != 0) begin
        request = write_requests.pop_front();
        resp = RESP_NONE;
        send_address_and_data(request.addr, request.data, request.strobe, request.address_delay, request.data_delay, accepted);
        if (accepted) take_write_response(request.response_delay, resp);
        write_result = resp;
        writes_done++;
      end
    end
  end

  initial begin : read_channel
    axi_request_t request;
    bit accepted;
    logic [1:0] resp;
    logic [31:0] data;
    forever begin
      @(posedge core_clk);
      #(SERVE_NS);
      if (read_requests.size() != 0) begin
        request = read_requests.pop_front();
        resp = RESP_NONE;
        data = '0;
        send_read_address(request.addr, request.address_delay, accepted);
        if (accepted) take_read_response(request.response_delay, data, resp);
        read_result = resp;
        read_result_data = data;
        reads_done++;
      end
    end
  end

  function automatic axi_request_t make_request(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                                                input int address_delay, input int data_delay, input int response_delay);
    axi_request_t request;
    request.addr = addr;
    request.data = data;
    request.strobe = strobe;
    request.address_delay = address_delay;
    request.data_delay = data_delay;
    request.response_delay = response_delay;
    return request;
  endfunction

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp, input int aw_delay = 0, input int w_delay = 0, input int b_delay = 0);
    int ticket;
    write_requests.push_back(make_request(addr, data, strobe, aw_delay, w_delay, b_delay));
    ticket = ++writes_requested;
    while (writes_done < ticket) tick();
    resp = write_result;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          input int ar_delay = 0, input int r_delay = 0);
    int ticket;
    read_requests.push_back(make_request(addr, '0, '0, ar_delay, 0, r_delay));
    ticket = ++reads_requested;
    while (reads_done < ticket) tick();
    resp = read_result;
    data = read_result_data;
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp, random_below(2), random_below(2), random_below(2));
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [1:0] resp;
    axi_read(REG_STATUS, status, resp);
  endtask

  // run control

  function automatic run_config_t make_config(input int passes, input int entries, input int group,
                                              input int act_base, input int act_step, input int wgt_base, input int wgt_step);
    run_config_t config_value;
    config_value.passes = 16'(passes);
    config_value.entries = 9'(entries);
    config_value.group = 16'(group);
    config_value.act_base = 8'(act_base);
    config_value.act_step = 8'(act_step);
    config_value.wgt_base = 8'(wgt_base);
    config_value.wgt_step = 8'(wgt_step);
    return config_value;
  endfunction

  task automatic write_config(input run_config_t config_value);
    write_register(REG_PASSES, 32'(config_value.passes));
    write_register(REG_ENTRIES, 32'(config_value.entries));
    write_register(REG_GROUP, 32'(config_value.group));
    write_register(REG_ACT_BASE, 32'(config_value.act_base));
    write_register(REG_ACT_STEP, 32'(config_value.act_step));
    write_register(REG_WGT_BASE, 32'(config_value.wgt_base));
    write_register(REG_WGT_STEP, 32'(config_value.wgt_step));
  endtask

  task automatic write_start(output logic [1:0] resp);
    axi_write(REG_CTRL, 32'h1 | (random32() & 32'hFFFF_FFFE), 4'hF, resp);
  endtask

  task automatic wait_results();
    while (expected_runs.size() != 0) tick();
  endtask

  task automatic wait_core_out_of_reset();
    logic [31:0] status;
    do begin
      read_status(status);
    end while (status[2]);
  endtask

  task automatic do_start_run(input run_config_t config_value, input bit expect_okay);
    logic [1:0] resp;
    write_config(config_value);
    write_start(resp);
    if (expect_okay && resp !== RESP_OKAY) fail($sformatf("START got %b", resp));
  endtask

  function automatic bit only_optional_left();
    foreach (expected_runs[i]) begin
      if (!expected_runs[i].optional) return 1'b0;
    end
    return 1'b1;
  endfunction

  // A run that an AXI reset withdrew never shows, so it is settled once the
  // macro reads idle twice with nothing else expected.
  task automatic do_wait_idle();
    logic [31:0] status;
    int idle_reads;
    idle_reads = 0;
    while (idle_reads < 2) begin
      while (expected_runs.size() != 0 && !only_optional_left()) tick();
      read_status(status);
      idle_reads = status[1:0] == 0 ? idle_reads + 1 : 0;
      if (idle_reads == 2 && expected_runs.size() != 0) begin
        if (!only_optional_left() || beat_index != 0) begin
          idle_reads = 0;
        end else begin
          expected_runs.delete();
          optional_runs_dropped++;
        end
      end
    end
  endtask

  task automatic do_check_status(input string when, input int busy, input int queued);
    logic [31:0] status;
    int fill;
    read_status(status);
    fill = chs_history.size() - sets_consumed;
    if (status[0] != 1'(busy) || status[1] != 1'(queued) || status[2] != 1'b0 || int'(status[5:4]) != fill
        || int'(status[15:8]) != drops_model || status[23:16] != 8'(runs_model)) begin
      fail($sformatf("%s: STATUS %h, expected BUSY %0d QUEUED %0d CHS_FILL %0d DROPS %0d RUNS %0d",
                     when, status, busy, queued, fill, drops_model, runs_model % 256));
    end
  endtask

  task automatic do_load_entries(input int first, input int count);
    for (int entry = first; entry < first + count; entry++) begin
      load_entry(entry % 256);
    end
    wait_bus_idle();
  endtask

  // case files of the reference model

  localparam int CASE_WORDS = 4096;
  logic [287:0] case_words [CASE_WORDS];

  task automatic do_play_case(input string name);
    int index;
    logic [3:0] kind;
    run_config_t config_value;
    bit running;
    logic [1:0] resp;
    $display("case %s", name);

    // use up sets left by earlier runs
    while (chs_history.size() > sets_consumed) begin
      do_start_run(make_config(1, 1, 1, 0, 0, 0, 0), 1'b1);
      do_wait_idle();
    end
    foreach (case_words[i]) case_words[i] = '0;
    $readmemh({"tests/cases/", name, ".hex"}, case_words);
    running = 1'b0;
    for (index = 0; index < CASE_WORDS; index++) begin
      kind = case_words[index][287:284];
      if (running && kind != 4'd1 && kind != 4'd3) begin
        do_wait_idle();
        running = 1'b0;
      end
      if (kind == 4'd1) begin

        // sets after the start wait for room in the queue
        if (case_words[index][267:264] == TARGET_CHANNEL_SCALE) begin
          while (running && pushes_sent - sets_consumed >= 2) tick();
          pushes_sent++;
        end
        queue_beat(case_words[index][271:268], case_words[index][267:256], case_words[index][255:0]);
      end else if (kind == 4'd2) begin
        wait_bus_idle();
        config_value = make_config(int'(case_words[index][15:0]), int'(case_words[index][24:16]), int'(case_words[index][47:32]),
                                   int'(case_words[index][55:48]), int'(case_words[index][63:56]),
                                   int'(case_words[index][71:64]), int'(case_words[index][79:72]));
        for (int scan = index + 1; scan < CASE_WORDS && case_words[scan][287:284] inside {4'd1, 4'd3}; scan++) begin
          if (case_words[scan][287:284] == 4'd3) file_beats.push_back(case_words[scan][64:0]);
        end
        write_config(config_value);
        start_from_file = 1'b1;
        write_start(resp);
        start_from_file = 1'b0;
        if (resp !== RESP_OKAY) fail($sformatf("case %s: START got %b", name, resp));
        running = 1'b1;
      end else if (kind == 4'd15) begin
        break;
      end else if (kind != 4'd3) begin
        fail($sformatf("case %s: record %0d is of unknown kind %0d", name, index, kind));
        break;
      end
    end
    wait_bus_idle();
    if (file_beats.size() != 0) fail($sformatf("case %s: %0d expected beats never arrived", name, file_beats.size()));
  endtask

  // Steps that the tests repeat run in one process, which keeps the bench
  // small enough to build quickly.

  typedef enum int {
    STEP_START,
    STEP_WAIT_IDLE,
    STEP_RUN,
    STEP_CHECK_STATUS,
    STEP_LOAD,
    STEP_CASE,
    STEP_RESTART
  } step_kind_t;

  typedef struct {
    step_kind_t kind;
    run_config_t config_value;
    int first;
    int second;
    string text;
  } step_t;

  step_t steps [$];
  int steps_requested = 0;
  int steps_done = 0;

  initial begin : step_runner
    step_t step;
    forever begin
      tick();
      if (steps.size() != 0) begin
        step = steps.pop_front();
        case (step.kind)
          STEP_START: do_start_run(step.config_value, step.first != 0);
          STEP_WAIT_IDLE: do_wait_idle();
          STEP_RUN: begin
            do_start_run(step.config_value, 1'b1);
            do_wait_idle();
          end
          STEP_CHECK_STATUS: do_check_status(step.text, step.first, step.second);
          STEP_LOAD: do_load_entries(step.first, step.second);
          STEP_CASE: do_play_case(step.text);
          default: begin
            wait_core_out_of_reset();
            do_check_status("after the core reset", 0, 0);
          end
        endcase
        steps_done++;
      end
    end
  end

  task automatic run_step(input step_kind_t kind, input run_config_t config_value, input int first, input int second, input string text);
    step_t step;
    int ticket;
    step.kind = kind;
    step.config_value = config_value;
    step.first = first;
    step.second = second;
    step.text = text;
    steps.push_back(step);
    ticket = ++steps_requested;
    while (steps_done < ticket) tick();
  endtask

  task automatic start_run(input run_config_t config_value, input bit expect_okay = 1'b1);
    run_step(STEP_START, config_value, int'(expect_okay), 0, "");
  endtask

  task automatic wait_idle();
    run_step(STEP_WAIT_IDLE, '0, 0, 0, "");
  endtask

  task automatic run_and_wait(input run_config_t config_value);
    run_step(STEP_RUN, config_value, 0, 0, "");
  endtask

  task automatic check_status(input string when, input int busy = 0, input int queued = 0);
    run_step(STEP_CHECK_STATUS, '0, busy, queued, when);
  endtask

  task automatic load_entries(input int first, input int count);
    run_step(STEP_LOAD, '0, first, count, "");
  endtask

  task automatic play_case(input string name);
    run_step(STEP_CASE, '0, 0, 0, name);
  endtask

  task automatic restart_after_core_reset();
    run_step(STEP_RESTART, '0, 0, 0, "");
  endtask

  // reset pulses

  // assert between two edges and return one cycle later
  task automatic assert_core_reset();
    @(posedge core_clk);
    #(real'(random_range(20, 400)) / 1000.0);
    core_rst_n = 1'b0;
    tick();
  endtask

  // low for exactly 16 + extra rising edges
  task automatic core_reset_pulse(input int extra = 0);
    assert_core_reset();
    core_wait(15 + extra);
    core_rst_n = 1'b1;
  endtask

  // Requests held from the release on must be accepted by edge 4.
  task automatic release_axi_reset_with_requests();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = REG_WGT_STEP;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'(random_below(256));
    s_axi_wstrb = 4'hF;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = REG_INFO;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    last_aw_edge = -1;
    last_ar_edge = -1;
    axi_rst_n = 1'b1;
    repeat (7) begin
      after_axi_edge();
      if (last_aw_edge >= 0) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (last_ar_edge >= 0) s_axi_arvalid = 1'b0;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    if (last_aw_edge < 0 || last_aw_edge > 4 || last_ar_edge < 0 || last_ar_edge > 4) begin
      fail($sformatf("after an AXI reset the requests were accepted at edges %0d and %0d", last_aw_edge, last_ar_edge));
    end
    core_wait(6);
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    tick();
  endtask

  // low for exactly 8 + extra rising axi_clk edges
  task automatic axi_reset_pulse(input int extra = 0);
    @(posedge core_clk);
    #(real'(random_range(20, 400)) / 1000.0);
    axi_rst_n = 1'b0;
    axi_abort = 1'b1;
    repeat (8 + extra) @(posedge axi_clk);
    #(TEST_NS);
    axi_abort = 1'b0;
    release_axi_reset_with_requests();
  endtask

  task automatic stop_traffic();
    pusher_on = 1'b0;
    foreign_percent = 0;
    wait_bus_idle();
    core_wait(8);
  endtask

  // tests

  task automatic test_workload();
    localparam int RUNS = 16;
    localparam int PASSES = 24;
    localparam int WINDOW_START = 40;
    int total;
    int first_push;
    int pushed;
    int bubbles;
    int window_writes;
    int write_entry;
    int write_target;
    int started;
    int macs;
    int cycles;
    int figure;
    logic [31:0] status;
    logic [1:0] resp;

    // activations of every run, weights shared by all
    for (int entry = 0; entry < RUNS * 6; entry++) begin
      queue_beat(local_id(), {4'd0, 8'(entry)}, random256());
      queue_beat(local_id(), {4'd1, 8'(entry)}, random256());
      queue_beat(local_id(), {4'd4, 8'(entry)}, random256());
    end
    for (int entry = 0; entry < PASSES * 6; entry++) begin
      queue_beat(local_id(), {4'd2, 8'(entry)}, random256());
      queue_beat(local_id(), {4'd3, 8'(entry)}, random256());
      queue_beat(local_id(), {4'd5, 8'(entry)}, random256());
    end
    wait_bus_idle();

    total = RUNS * PASSES;
    started = 0;
    fork
      begin
        for (int run = 0; run < RUNS; run++) begin
          if (run >= 2) begin
            do begin
              read_status(status);
            end while (status[1]);
          end
          write_config(make_config(PASSES, 6, 1, 6 * run, 0, 0, 6));
          do begin
            write_start(resp);
          end while (resp === RESP_SLVERR);
          started = run + 1;
        end
      end
      begin
        // The first set arrives while pass 0 waits for it, which fixes the phase
        // of every later pass. Each later set then arrives 3 cycles before its
        // pass needs it and 9 after the set before last has left.
        while (started == 0) tick();
        core_wait(40);
        pushed = 0;
        bubbles = 0;
        window_writes = 0;
        write_entry = PASSES * 6;
        write_target = 0;
        foreign_percent = 30;
        while (pushed < total) begin
          tick();
          if (pushed == 0) begin
            first_push = core_cycle + 2;
            push_set(random_set());
            pushed++;
          end else if (pushed == 1 || core_cycle + 2 >= first_push + 6 * (pushed - 1) + 3 + bubbles) begin
            push_set(random_set());
            pushed++;
          end else if (passes_done >= 60 && passes_done < total - 60 && write_entry < 256 && random_below(3) == 0) begin

            // weights of a next layer, away from the entries in use
            queue_beat(local_id(), {4'(write_target == 0 ? 2 : write_target == 1 ? 3 : 5), 8'(write_entry)}, random256());
            bubbles++;
            window_writes++;
            write_target++;
            if (write_target == 3) begin
              write_target = 0;
              write_entry++;
            end
          end
        end
        foreign_percent = 0;
      end
    join
    wait_results();

    cycles = pass_end_cycles[total - 1] - pass_end_cycles[WINDOW_START - 1];
    macs = (total - WINDOW_START) * 6 * 768;
    figure = macs / (cycles - window_writes);
    $display("workload: %0d passes in %0d cycles, %0d of them write cycles", total - WINDOW_START, cycles, window_writes);
    $display("FIGURE macs_per_cycle %0d", figure);
    if (figure != 768) fail($sformatf("the workload reached %0d MACs per cycle, not 768", figure));
    wait_idle();
    check_status("after the workload");
  endtask

  task automatic test_passes();
    play_case("k256");
    play_case("short");
    ready_percent = 85;
    play_case("wrap");
    ready_percent = 100;
    play_case("accumulator");
    play_case("special_scales");
    ready_percent = 70;
    play_case("random");
    ready_percent = 100;
    check_status("after the cases");
  endtask

  task automatic test_scales();
    int done;
    logic [31:0] status;
    logic [1:0] resp;

    load_entries(0, 256);
    pusher_on = 1'b1;

    $display("scales: a new set every pass and one set a run, at P = 6 and 16");
    run_and_wait(make_config(8, 6, 1, 0, 6, 10, 3));
    run_and_wait(make_config(8, 6, 8, 50, 1, 60, 6));
    run_and_wait(make_config(4, 16, 1, 100, 16, 0, 16));
    run_and_wait(make_config(4, 16, 4, 30, 0, 64, 16));
    check_status("after the G runs");

    // one set for the run, unless a high bit of G is lost and the set pops early
    $display("scales: G of 2^k + 2 for every k");
    for (int k = 2; k < 16; k++) begin
      run_and_wait(make_config(4, 6, (1 << k) + 2, 40 + k, 1, 70 + k, 3));
    end

    $display("scales: a push into a full queue while idle");
    push_dropped();
    check_status("after a dropped push");
    run_and_wait(make_config(2, 6, 1, 7, 9, 11, 13));

    $display("scales: a push into a full queue during a long pass");
    pusher_on = 1'b0;
    start_run(make_config(2, 256, 1, 3, 5, 250, 7));
    core_wait(60);
    push_dropped();
    done = passes_done;
    while (passes_done == done) tick();
    push_set(random_set());
    wait_idle();
    check_status("after a push dropped mid-run");
    run_and_wait(make_config(1, 6, 1, 9, 0, 90, 0));
    check_status("after the run that used the late set");

    $display("scales: back-to-back runs whose N is not a multiple of G");
    pusher_on = 1'b1;
    start_run(make_config(5, 6, 2, 0, 6, 128, 6));
    start_run(make_config(4, 7, 3, 40, 7, 170, 7));
    do begin
      read_status(status);
    end while (status[1]);
    start_run(make_config(3, 6, 7, 80, 2, 200, 6));
    wait_idle();
    start_run(make_config(7, 9, 3, 33, 9, 99, 9));
    start_run(make_config(2, 12, 1, 13, 12, 1, 12));
    wait_idle();
    check_status("after back-to-back runs");

    $display("scales: a set that arrives late");
    pusher_on = 1'b0;
    while (chs_history.size() - sets_consumed > 0) begin
      run_and_wait(make_config(1, 2, 1, 0, 0, 0, 0));
    end
    start_run(make_config(3, 6, 1, 20, 6, 30, 6));
    done = passes_done;
    core_wait(120);
    read_status(status);
    if (passes_done != done || status[0] != 1'b1) fail("the array did not wait for its channel-scale set");
    push_set(random_set());
    while (passes_done == done) tick();
    core_wait(80);
    if (passes_done != done + 1) fail("a pass left before its late set was pushed");
    push_set(random_set());
    push_set(random_set());
    wait_idle();

    // the set lands once in each cycle around the end of a pass
    $display("scales: a late set at each cycle around the last entry");
    write_config(make_config(1, 16, 1, 100, 0, 100, 0));
    for (int offset = 0; offset < 28; offset++) begin
      write_start(resp);
      core_wait(offset);
      push_set(random_set());
      wait_idle();
    end

    $display("scales: DROPS stops at 255");
    push_set(random_set());
    push_set(random_set());
    wait_bus_idle();
    for (int count = 0; count < 260; count++) begin
      drop_pushes++;
      queue_beat(local_id(), {TARGET_CHANNEL_SCALE, 8'(count)}, random256());
    end
    wait_bus_idle();
    check_status("after 260 dropped pushes");
    run_and_wait(make_config(3, 6, 2, 44, 0, 44, 0));
    check_status("after the scales tests");
  endtask

  task automatic test_load();
    $display("load: foreign IDs and unused targets change nothing");
    load_entries(0, 96);
    for (int entry = 0; entry < 32; entry++) begin
      for (int target = 0; target < 7; target++) begin
        queue_beat(foreign_id(), {4'(target), 8'(entry)}, random256());
      end
      for (int target = 7; target < 16; target++) begin
        queue_beat(local_id(), {4'(target), 8'(entry)}, random256());
      end
    end
    wait_bus_idle();
    check_status("after foreign and unused beats");
    pusher_on = 1'b1;
    run_and_wait(make_config(4, 8, 1, 0, 8, 0, 8));

    $display("load: a rewrite of an entry that running passes read");
    collision_armed = 1'b1;
    overlay_target = 4'(random_below(6));
    overlay_entry = 8'(64 + random_below(16));
    overlay_data = random256();
    start_run(make_config(24, 16, 1, 64, 0, 64, 0));
    while (beats_taken == 0 || beat_index == 0) tick();
    queue_beat(local_id(), {overlay_target, overlay_entry}, overlay_data);
    wait_idle();

    $display("load: writes to other entries while passes run");
    start_run(make_config(10, 16, 2, 64, 0, 48, 1));
    for (int entry = 100; entry < 160; entry++) begin
      load_entry(entry);
    end
    wait_idle();
    run_and_wait(make_config(6, 10, 1, 100, 10, 100, 10));

    $display("load: forwarding through a core reset, and no writes in it");
    stop_traffic();
    foreign_percent = 50;
    assert_core_reset();
    tick();
    for (int count = 0; count < 14; count++) begin
      queue_beat(local_id(), {4'(random_below(7)), 8'(random_below(8))}, random256());
      tick();
    end
    core_rst_n = 1'b1;
    queue_beat(local_id(), {4'd0, 8'd8}, random256());
    core_wait(3);
    queue_beat(local_id(), {4'd1, 8'd9}, random256());
    wait_bus_idle();
    foreign_percent = 0;
    restart_after_core_reset();
    pusher_on = 1'b1;
    run_and_wait(make_config(2, 10, 1, 0, 0, 0, 5));
    check_status("after the load tests");
  endtask

  task automatic test_sink();
    logic [31:0] status;
    logic [1:0] resp;
    int runs_before;
    int issued;

    load_entries(0, 256);
    pusher_on = 1'b1;

    // one set for the run, so that only the result buffer holds the array back
    $display("sink: res_ready held low for long");
    start_run(make_config(40, 6, 40, 0, 6, 0, 6));
    while (beats_taken == 0) tick();
    ready_percent = 0;
    core_wait(400);
    read_status(status);
    if (status[0] != 1'b1) fail("BUSY is not 1 while the array stalls");
    ready_percent = 100;
    wait_idle();

    // A buffer of at most 29 beats takes the reservations of at most four
    // passes, and the array must then stand still.
    $display("sink: a stalled sink holds the array after the buffer fills");
    pusher_on = 1'b0;
    ready_percent = 0;
    runs_before = runs_model;
    write_config(make_config(1, 6, 1, 7, 0, 7, 0));
    for (int count = 0; count < 40; count++) begin
      read_status(status);
      if (status[5:4] < 2) begin
        push_set(random_set());
        wait_bus_idle();
      end
      if (!status[1]) write_start(resp);
      core_wait(4);
    end
    read_status(status);
    issued = int'(status[23:16]) - runs_before;
    $display("sink: %0d passes issued before the array stalled", issued);
    core_wait(100);
    read_status(status);
    if (issued < 1 || issued > 4 || int'(status[23:16]) - runs_before != issued) begin
      fail($sformatf("%0d passes, then %0d, issued while the sink stalled", issued, int'(status[23:16]) - runs_before));
    end
    ready_percent = 100;
    wait_idle();
    pusher_on = 1'b1;

    $display("sink: res_ready dropped mid-pass");
    ready_burst = 12;
    ready_percent = 50;
    run_and_wait(make_config(20, 6, 1, 50, 6, 120, 6));
    ready_burst = 0;
    ready_percent = 60;
    run_and_wait(make_config(12, 16, 3, 60, 11, 20, 13));
    pusher_on = 1'b0;
    ready_percent = 35;
    play_case("special_scales");
    ready_burst = 5;
    play_case("short");
    ready_burst = 0;
    ready_percent = 100;
    check_status("after the sink tests");
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] resp;
    logic [1:0] read_resp;
    logic [11:0] addr;
    int first_pass;
    int spacing;
    int first_write;
    int first_read;
    logic [11:0] unmapped [10] = '{12'h028, 12'h02C, 12'h040, 12'h100, 12'h7FC, 12'hFFC, 12'h001, 12'h006, 12'h00B, 12'h026};

    $display("axi: reset values");
    for (int offset = 0; offset <= 'h24; offset += 4) begin
      axi_read(12'(offset), data, resp);
    end
    check_status("after the reset");

    $display("axi: writes and reads with random strobes and channel timing");
    for (int count = 0; count < 60; count++) begin
      axi_write(12'(4 * random_range(2, 8)), random32(), 4'(random32()), resp, random_below(4), random_below(4), random_below(3));
      axi_read(12'(4 * random_range(0, 9)), data, resp, random_below(2), random_below(3));
    end

    $display("axi: unmapped offsets and read-only registers");
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], random32(), 4'hF, resp);
      axi_read(unmapped[i], data, resp);
    end
    for (int count = 0; count < 10; count++) begin
      addr = 12'(4 * random_range(10, 1023));
      axi_write(addr, random32(), 4'hF, resp);
      axi_read(addr, data, resp);
    end
    axi_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF, resp);
    axi_write(REG_INFO, 32'hFFFF_FFFF, 4'hF, resp);
    for (int offset = 0; offset <= 'h24; offset += 4) begin
      axi_read(12'(offset), data, resp);
    end
    check_status("after writes to read-only registers");

    $display("axi: a read and a write of one register in one cycle");
    for (int count = 0; count < 8; count++) begin
      addr = 12'(4 * random_range(2, 8));
      fork
        axi_write(addr, random32(), 4'hF, resp);
        axi_read(addr, data, read_resp);
      join
      if (last_aw_cycle != last_ar_cycle) fail("the read and the write were not accepted together");
    end

    $display("axi: a second request waits for the response ahead of it");
    first_write = last_aw_cycle;
    first_read = last_ar_cycle;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = REG_GROUP;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h1234;
    s_axi_wstrb = 4'hF;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = REG_GROUP;
    for (int edges = 0; edges < 20 && (last_aw_cycle == first_write || last_ar_cycle == first_read); edges++) begin
      after_axi_edge();
      if (last_aw_cycle != first_write) begin
        s_axi_awaddr = REG_ENTRIES;
        s_axi_wdata = 32'h55;
      end
      if (last_ar_cycle != first_read) s_axi_araddr = REG_ENTRIES;
    end
    first_write = last_aw_cycle;
    first_read = last_ar_cycle;
    repeat (6) after_axi_edge();
    if (s_axi_bvalid !== 1'b1 || s_axi_rvalid !== 1'b1) fail("the first responses are not waiting");
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    for (int edges = 0; edges < 20 && (s_axi_awvalid || s_axi_arvalid); edges++) begin
      after_axi_edge();
      if (last_aw_cycle != first_write) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (last_ar_cycle != first_read) s_axi_arvalid = 1'b0;
    end
    repeat (4) after_axi_edge();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    tick();
    axi_read(REG_ENTRIES, data, resp);
    if (data != 32'h55) fail("the second write was lost");

    $display("axi: START refused for N = 0, P = 0, P > 256, G = 0");
    load_entries(0, 256);
    write_config(make_config(0, 6, 1, 0, 0, 0, 0));
    write_start(resp);
    write_config(make_config(1, 0, 1, 0, 0, 0, 0));
    write_start(resp);
    write_config(make_config(1, 257, 1, 0, 0, 0, 0));
    write_start(resp);
    write_register(REG_ENTRIES, 32'hFFFF_FFFF);
    write_start(resp);
    write_config(make_config(1, 6, 0, 0, 0, 0, 0));
    write_start(resp);
    write_config(make_config(1, 6, 1, 0, 0, 0, 0));
    axi_write(REG_CTRL, 32'h1, 4'hE, resp);
    axi_write(REG_CTRL, 32'hFFFF_FFFE, 4'hF, resp);
    core_wait(40);
    check_status("after refused and empty STARTs");

    $display("axi: START while a run is queued");
    pusher_on = 1'b1;
    start_run(make_config(12, 16, 1, 0, 4, 0, 4));
    start_run(make_config(3, 16, 2, 8, 16, 16, 16));
    read_status(status);
    if (status[1:0] != 2'b11) fail($sformatf("STATUS %h while a run is queued", status));
    write_start(resp);
    if (resp !== RESP_SLVERR) fail("START while a run was queued was not refused");

    $display("axi: configuration written after START does not reach the run");
    write_config(make_config(99, 99, 99, 99, 99, 99, 99));
    wait_idle();

    $display("axi: back-to-back runs lose no cycle");
    for (int phase = 0; phase < 2; phase++) begin
      pusher_on = 1'b0;
      while (pushes_sent - sets_consumed < 2) begin
        push_set(random_set());
      end
      wait_bus_idle();
      first_pass = passes_done;
      start_run(make_config(phase == 0 ? 20 : 15, phase == 0 ? 6 : 7, 20, 0, 6, 0, 6));
      start_run(make_config(3, 8, 3, 30, 8, 30, 8));
      wait_idle();
      for (int number = first_pass + 1; number < passes_done; number++) begin
        spacing = pass_end_cycles[number] - pass_end_cycles[number - 1];
        if (spacing != (number >= passes_done - 3 ? 8 : (phase == 0 ? 6 : 7))) begin
          fail($sformatf("passes %0d and %0d ended %0d cycles apart", number - 1, number, spacing));
        end
      end
    end

    $display("axi: RUNS counts modulo 256");
    pusher_on = 1'b1;
    write_config(make_config(1, 1, 1, 5, 0, 5, 0));
    for (int count = 0; count < 258; count++) begin
      do begin
        write_start(resp);
      end while (resp === RESP_SLVERR);
    end
    wait_idle();
    check_status("after 258 more runs");
  endtask

  task automatic test_core_reset();
    logic [31:0] status;
    logic [1:0] resp;
    int reset_cycle;
    int done;

    load_entries(0, 256);
    pusher_on = 1'b1;

    $display("core reset: mid-run, with a START and load beats in it");
    start_run(make_config(30, 16, 1, 0, 3, 0, 3));
    while (passes_done < 3) tick();
    stop_traffic();
    reset_cycle = core_cycle;
    assert_core_reset();
    tick();
    for (int count = 0; count < 6; count++) begin
      queue_beat(local_id(), {4'(random_below(7)), 8'(random_below(4))}, random256());
      tick();
    end
    read_status(status);
    if (!status[2]) fail("CORE_RESET is not 1 in a core reset");
    write_start(resp);
    if (resp !== RESP_SLVERR) fail("START in a core reset was not refused");
    while (core_cycle < reset_cycle + 16) tick();
    core_rst_n = 1'b1;
    queue_beat(local_id(), {4'd0, 8'd4}, random256());
    core_wait(3);
    queue_beat(local_id(), {4'd0, 8'd5}, random256());
    wait_bus_idle();
    restart_after_core_reset();
    pusher_on = 1'b1;
    run_and_wait(make_config(3, 8, 1, 0, 0, 0, 8));

    $display("core reset: mid-result-stream with a full result buffer");
    ready_percent = 0;
    start_run(make_config(20, 6, 1, 10, 6, 10, 6));
    core_wait(300);
    stop_traffic();
    core_reset_pulse(random_below(8));
    ready_percent = 100;
    restart_after_core_reset();
    pusher_on = 1'b1;
    run_and_wait(make_config(4, 6, 1, 64, 6, 64, 6));

    $display("core reset: minimum length, with sets queued, DROPS and RUNS in use");
    pusher_on = 1'b0;
    while (pushes_sent - sets_consumed < 2) begin
      push_set(random_set());
    end
    push_dropped();
    check_status("before the minimum reset");
    stop_traffic();
    core_reset_pulse();
    restart_after_core_reset();

    $display("core reset: in each cycle of a START handshake");
    for (int offset = 0; offset < 14; offset++) begin
      push_set(random_set());
      wait_bus_idle();
      write_config(make_config(2, 6, 2, 0, 6, 0, 6));
      fork
        write_start(resp);
        begin
          core_wait(offset);
          core_reset_pulse(random_below(3));
        end
      join
      restart_after_core_reset();
      push_set(random_set());
      run_and_wait(make_config(1, 6, 1, 1, 0, 1, 0));
    end

    $display("core reset: released at both phases of axi_clk, then START");
    for (int phase = 0; phase < 2; phase++) begin
      assert_core_reset();
      core_wait(15 + phase);
      core_rst_n = 1'b1;
      restart_after_core_reset();
      push_set(random_set());
      run_and_wait(make_config(1, 6, 1, 2, 0, 2, 0));
    end

    // a high bit of N lost would end the run after three passes
    $display("core reset: runs of N = 2^k + 3 cut short");
    for (int k = 2; k < 16; k++) begin
      pusher_on = 1'b1;
      done = passes_done;
      start_run(make_config((1 << k) + 3, 6, (1 << k) + 3, 16, 1, 32, 1));
      while (passes_done < done + 5) tick();
      stop_traffic();
      core_reset_pulse();
      restart_after_core_reset();
    end

    $display("core reset: a queued run is withdrawn");
    pusher_on = 1'b1;
    start_run(make_config(4, 64, 1, 0, 1, 0, 1));
    start_run(make_config(4, 64, 1, 8, 1, 8, 1));
    read_status(status);
    if (status[1] != 1'b1) fail("QUEUED is not 1 behind a running run");
    stop_traffic();
    core_reset_pulse(random_below(20));
    restart_after_core_reset();
    core_wait(200);
    check_status("after the queued run was withdrawn");
  endtask

  task automatic test_axi_reset();
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0] resp;
    int done;

    load_entries(0, 256);

    $display("axi reset: with a write response and a read response held");
    write_config(make_config(5, 6, 2, 1, 2, 3, 4));
    write_requests.push_back(make_request(REG_PASSES, 32'h77, 4'hF, 0, 0, 100000));
    read_requests.push_back(make_request(REG_PASSES, '0, '0, 0, 0, 100000));
    writes_requested++;
    reads_requested++;
    core_wait(10);
    if (s_axi_bvalid !== 1'b1 || s_axi_rvalid !== 1'b1) fail("the responses are not waiting");
    axi_reset_pulse();
    for (int offset = 'h8; offset <= 'h20; offset += 4) begin
      axi_read(12'(offset), data, resp);
    end

    $display("axi reset: minimum length with a request pending");
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = REG_PASSES;
    core_wait(5);
    axi_reset_pulse();

    $display("axi reset: a running run continues, a queued one goes whole or not at all");
    pusher_on = 1'b1;
    done = passes_done;
    start_run(make_config(20, 16, 1, 0, 2, 0, 2));
    start_run(make_config(5, 16, 5, 30, 2, 30, 2));
    read_status(status);
    if (status[1:0] != 2'b11) fail($sformatf("STATUS %h with a run queued", status));
    axi_reset_pulse(random_below(4));
    wait_idle();
    if (passes_done < done + 20) fail($sformatf("the running run did not finish through an AXI reset (%0d passes)", passes_done - done));
    check_status("after the AXI reset mid-run");

    $display("axi reset: in each cycle of a START handshake");
    for (int offset = 0; offset < 10; offset++) begin
      write_config(make_config(2, 6, 2, 0, 6, 0, 6));
      fork
        write_start(resp);
        begin
          core_wait(offset);
          axi_reset_pulse();
        end
      join
      core_wait(60);
      wait_idle();
      check_status("after an AXI reset near START");
    end
    run_and_wait(make_config(3, 6, 1, 40, 6, 40, 6));
    check_status("after the AXI reset tests");
  endtask

  task automatic random_traffic(input int cycles);
    int finish;
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] resp;
    finish = core_cycle + cycles;
    pusher_on = 1'b1;
    foreign_percent = 20;
    while (core_cycle < finish) begin
      case (random_below(5))
        0: begin
          read_status(status);
          if (!status[1]) begin
            start_run(make_config(random_range(1, 8), random_range(1, 16), random_range(1, 4),
                                  random_below(40), random_below(9), random_below(40), random_below(9)));
          end
        end
        1: axi_read(12'(4 * random_below(12)), data, resp, random_below(3), random_below(3));
        2: for (int count = 0; count < 4; count++) load_entry(random_range(128, 255));
        3: ready_percent = random_range(20, 100);
        default: core_wait(random_below(40));
      endcase
    end
  endtask

  task automatic test_both_resets();
    logic [31:0] data;
    logic [1:0] resp;
    int core_delay;
    int axi_delay;

    load_entries(0, 256);
    for (int variant = 0; variant < 4; variant++) begin
      $display("both resets: variant %0d after random traffic", variant);
      random_traffic(random_range(200, 700));
      stop_traffic();

      // together, core first, AXI first, and together with the AXI one longer
      core_delay = variant == 2 ? 3 : 0;
      axi_delay = variant == 1 ? 5 : 0;
      fork
        begin
          core_wait(core_delay);
          core_reset_pulse();
        end
        begin
          core_wait(axi_delay);
          axi_reset_pulse(variant == 3 ? random_range(1, 4) : 0);
        end
      join
      ready_percent = 100;
      restart_after_core_reset();
      for (int offset = 'h8; offset <= 'h1C; offset += 4) begin
        axi_read(12'(offset), data, resp);
      end
      pusher_on = 1'b1;
      run_and_wait(make_config(2, 12, 1, 0, 12, 0, 12));
    end
    check_status("after both resets");
  endtask

  // main sequence

  initial begin
    real watchdog_us;
    logic [31:0] status;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1234_5678;
    macro_id = 4'(random_below(15));
    foreach (written[i]) written[i] = '0;
    foreach (reg_model[i]) reg_model[i] = '0;
    watchdog_us = test_name == "workload" ? 20.0 : 60.0;

    fork
      run_clocks();
      begin
        #(watchdog_us * 1000.0);
        $display("watchdog: %0d runs expected, %0d sets pushed, %0d popped, %0d beats taken",
                 expected_runs.size(), pushes_sent, sets_consumed, beats_taken);
        axi_abort = 1'b0;
        read_status(status);
        $display("watchdog: STATUS %h", status);
        fail("watchdog: the run did not finish");
        finish_bench();
      end
    join_none

    // both resets from time 0, as at power-up
    $display("test %s, seed %0d, macro_id %0d, core_clk %0.3f ns", test_name, seed, macro_id, period_ns);
    core_wait(20);
    axi_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_core_out_of_reset();

    case (test_name)
      "workload": test_workload();
      "passes": test_passes();
      "scales": test_scales();
      "load": test_load();
      "sink": test_sink();
      "axi": test_axi();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "both_resets": test_both_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    core_wait(20);
    if (expected_runs.size() != 0) fail($sformatf("%0d runs never finished", expected_runs.size()));
    if (read_expects.size() != 0 || write_expects.size() != 0) fail("AXI responses never came");
    $display("%0d passes and %0d beats checked, %0d runs withdrawn by AXI resets, %0d local writes, %0d core cycles",
             passes_done, beats_taken, optional_runs_dropped, local_writes, core_cycle);
    finish_bench();
  end

endmodule
