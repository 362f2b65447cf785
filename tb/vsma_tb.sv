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
  logic chs_credit;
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
    .chs_credit(chs_credit),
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

  // revision 2: REV reads 2 (releases 1.3 and 1.3.1 read 0 and 1)
  localparam logic [3:0] REVISION = 4'd2;
  real period_ns = 0.889;
  int errors = 0;

  // core_clk rising edges, counted at the falling edge before each, and
  // the last one at which axi_clk rose too
  int core_cycle = 0;
  int axi_edge_seen = 0;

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
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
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
  int credits_seen = 0;
  int last_credit_cycle = 0;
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

  // STALLED model. Each STATUS read is judged on the cycle that it
  // sampled, and is left open where the ports cannot place the sequencer.
  localparam int HISTORY = 256;
  localparam int RESULT_DEPTH = 21;

  typedef struct {
    run_config_t config_value;
    int accepted;
    int first_pop;
  } issue_run_t;

  issue_run_t issue_runs [$];
  int pops_planned = 0;
  int pop_cycles [$];
  int pop_writes [$];
  bit issue_known = 1'b1;
  int issue_known_from = 0;
  int write_total = 0;
  bit write_at [HISTORY];
  int writes_through [HISTORY];
  int kept_at [HISTORY];
  int pops_at [HISTORY];
  int transfer_total = 0;
  int transfer_base = 0;
  int transfers_through [HISTORY];
  int stalled_reads [3] = '{0, 0, 0};

  function automatic void forget_issue();
    transfer_base = transfer_total;
    issue_runs.delete();
    pop_cycles.delete();
    pop_writes.delete();
    pops_planned = 0;
  endfunction

  function automatic void register_run(input run_config_t config_value, input bit optional, input bit from_file,
                                       input int accepted);
    run_t run;
    issue_run_t issued;
    if (!optional && issue_known) begin
      issued.config_value = config_value;
      issued.accepted = accepted;
      issued.first_pop = pops_planned;
      issue_runs.push_back(issued);
      pops_planned += sets_of_run(config_value);
    end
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
    credits_seen = 0;
    seen_new = 1'b0;
    forget_issue();
    issue_known = 1'b1;
    mbist_core_reset();
  endfunction

  // load bus driver

  typedef struct packed {
    logic [3:0] id;
    logic [11:0] addr;
    logic [255:0] data;
  } beat_t;

  beat_t bus_queue [$];
  beat_t scheduled_beats [int];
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

  // A beat queued in cycle n is driven in cycle n+1 and sampled at edge n+2.
  // A beat scheduled for an edge goes ahead of the queue.
  always @(posedge core_clk) begin
    beat_t beat;
    #(DRIVE_NS);
    if (scheduled_beats.exists(core_cycle + 1) || bus_queue.size() != 0) begin
      if (scheduled_beats.exists(core_cycle + 1)) begin
        beat = scheduled_beats[core_cycle + 1];
        scheduled_beats.delete(core_cycle + 1);
      end else begin
        beat = bus_queue.pop_front();
      end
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

  function automatic void queue_beat(input logic [3:0] id, input logic [11:0] addr, input logic [255:0] data);
    beat_t beat;
    beat.id = id;
    beat.addr = addr;
    beat.data = data;
    bus_queue.push_back(beat);
  endfunction

  // a beat sampled at the given edge, which must lie two or more cycles ahead
  function automatic void schedule_beat(input int sampled, input logic [3:0] id, input logic [11:0] addr, input logic [255:0] data);
    beat_t beat;
    if (sampled < core_cycle + 2 || scheduled_beats.exists(sampled)) begin
      fail($sformatf("bench: a beat for edge %0d cannot be scheduled in cycle %0d", sampled, core_cycle));
      return;
    end
    beat.id = id;
    beat.addr = addr;
    beat.data = data;
    scheduled_beats[sampled] = beat;
  endfunction

  task automatic wait_bus_idle();
    while (bus_queue.size() != 0) tick();
    core_wait(2);
  endtask

  task automatic load_entry(input int entry);
    for (int target = 0; target < 6; target++) begin
      queue_beat(local_id(), {4'(target), 8'(entry)}, random256());
    end
  endtask

  // Loader. It keeps the credit count of the load-bus rule and pushes only
  // while the count is above zero. The chip's delay of chs_credit is
  // modelled by a line of credit_delay cycles, and the loader drives its
  // push in the cycle after it counts a credit.
  int credit_delay = 0;
  int loader_credits = CHS_DEPTH;
  bit credit_line [$];
  bit previous_credit = 1'b0;
  bit pusher_on = 1'b0;
  int pusher_left = -1;
  int pusher_pause = 0;
  int pusher_hold = 0;

  function automatic void send_set(input logic [95:0] scales);
    loader_credits--;
    pushes_sent++;
    queue_beat(local_id(), {TARGET_CHANNEL_SCALE, 8'(random32())}, {random256()[255:96], scales});
  endfunction

  task automatic push_set(input logic [95:0] scales);
    while (loader_credits <= 0) tick();
    send_set(scales);
  endtask

  // fill the queue by the rule and let the last push land
  task automatic fill_queue();
    while (loader_credits > 0) push_set(random_set());
    wait_bus_idle();
  endtask

  // a push without credit into a full queue, which the macro drops
  task automatic push_dropped();
    fill_queue();
    drop_pushes++;
    queue_beat(local_id(), {TARGET_CHANNEL_SCALE, 8'(random32())}, random256());
    wait_bus_idle();
  endtask

  // The pusher pauses for random stretches of up to pusher_pause cycles, so
  // that the queue also runs empty.
  function automatic void loader_step();
    if (!pusher_on || pusher_left == 0) return;
    if (pusher_pause > 0) begin
      if (pusher_hold > 0) begin
        pusher_hold--;
        return;
      end
      if (random_below(3) == 0) begin
        pusher_hold = random_range(1, pusher_pause);
        return;
      end
    end
    if (loader_credits > 0 && bus_queue.size() == 0) begin
      send_set(random_set());
      if (pusher_left > 0) pusher_left--;
    end
  endfunction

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

  // What a read of MBIST_STATUS or MBIST_FAIL must show. A field of -1 is
  // left open by the ports, and a fail mode of 2 takes 0 or the test's result.
  typedef struct {
    int busy;
    int done;
    int queued;
    int refused;
    int fail_mode;
    logic [8:0] fail;
    int drops;
    int record_mode;
    logic [31:0] record;
    int test;
    int sampled;
  } mbist_view_t;

  typedef struct {
    logic [31:0] data;
    logic [1:0] resp;
    bit check_data;
    int cycle;
    int core_resets;
    int reset_state;
    logic [11:0] addr;
    mbist_view_t view;
  } read_expect_t;

  typedef struct {
    logic [1:0] resp;
    bit check;
    bit is_start;
    run_config_t config_value;
    int core_resets;
    bit core_in_reset;
    bit from_file;
    int accepted;
    bit is_mbist_start;
    logic [11:0] addr;
  } write_expect_t;

  read_expect_t read_expects [$];
  write_expect_t write_expects [$];
  bit start_from_file = 1'b0;
  int last_aw_cycle = -1;
  int last_ar_cycle = -1;
  int last_aw_edge = -1;
  int last_ar_edge = -1;
  int last_aw_core = -1;
  int last_ar_core = -1;
  int writes_accepted = 0;
  int reads_accepted = 0;

  // every write response, for the tests that drive the channel themselves
  typedef struct {
    logic [11:0] addr;
    logic [1:0] resp;
    int accepted;
  } write_answer_t;

  write_answer_t write_log [$];

  function automatic bit mapped(input logic [11:0] offset);
    return offset[1:0] == 2'b00 && offset <= REG_MBIST_FAIL;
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
  bit scan_access = 1'b0;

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

  // one local beat written to the buffers or the channel-scale queue
  function automatic void apply_beat(input logic [11:0] addr, input logic [255:0] data);
    int target;
    int entry;
    target = int'(addr[11:8]);
    entry = int'(addr[7:0]);
    if (target > 6) return;
    if (target < 6) written[entry][target] = 1'b1;
    case (target)
      0: begin
        act_mem[0][entry] = data[127:0];
        act_mem[1][entry] = data[255:128];
      end
      1: begin
        act_mem[2][entry] = data[127:0];
        act_mem[3][entry] = data[255:128];
      end
      2: begin
        wgt_mem[0][entry] = data[127:0];
        wgt_mem[1][entry] = data[255:128];
      end
      3: wgt_mem[2][entry] = data[127:0];
      4: act_scale_mem[entry] = data[31:0];
      5: wgt_scale_mem[entry] = data[31:0];
      default: begin
        if (drop_pushes > 0) begin
          drop_pushes--;
          if (drops_model < 255) drops_model++;
        end else begin
          chs_history.push_back(data[95:0]);
        end
      end
    endcase
  endfunction

  // memory self-test model

  // Words of SRAM s in the shadow buffers, numbered as MBIST_FAIL.SRAM
  function automatic logic [127:0] shadow_word(input int sram, input int entry);
    if (sram < 4) return act_mem[sram][entry];
    if (sram == 4) return 128'(act_scale_mem[entry]);
    if (sram < 8) return wgt_mem[sram - 5][entry];
    return 128'(wgt_scale_mem[entry]);
  endfunction

  function automatic void set_shadow_word(input int sram, input int entry, input logic [127:0] value);
    if (sram < 4) act_mem[sram][entry] = value;
    else if (sram == 4) act_scale_mem[entry] = value[31:0];
    else if (sram < 8) wgt_mem[sram - 5][entry] = value;
    else wgt_scale_mem[entry] = value[31:0];
  endfunction

  // load-bus target that writes SRAM s
  function automatic int target_of(input int sram);
    int targets [MBIST_SRAMS] = '{0, 0, 1, 1, 4, 2, 2, 3, 5};
    return targets[sram];
  endfunction

  function automatic logic [127:0] width_mask(input int sram);
    return sram_faults::width_of(sram) == 32 ? 128'hFFFF_FFFF : '1;
  endfunction

  // The reference runs the test of the interface on the words of one SRAM,
  // through the fault functions of the SRAM models, and gives the first
  // failing read as MBIST_FAIL reads it. reference_mem holds the SRAM's
  // words before the test and after it.
  logic [127:0] reference_mem [MBIST_WORDS];
  int reference_sram = -1;

  function automatic logic [31:0] march_reference(input int sram);
    logic [127:0] mask;
    logic [127:0] data;
    logic [31:0] record;
    int address;
    int word;
    int victim;
    sram_faults::access_t result;
    mask = width_mask(sram);
    record = '0;
    for (int number = 0; number < MBIST_BACKGROUNDS; number++) begin
      data = background(number) & mask;
      for (int element = 0; element < MBIST_ELEMENTS; element++) begin
        for (int step = 0; step < MBIST_WORDS; step++) begin
          address = march_address(element, step);
          word = sram_faults::word_of(sram, address);
          victim = sram_faults::victim_of(sram);
          if (element > 0) begin
            result = sram_faults::access(sram, word, reference_mem[word], 1'b0, '0, reference_mem[victim]);
            if (!record[23] && (result.read_data & mask) !== (march_read(element, data) & mask)) begin
              record = {8'd0, 1'b1, 3'd0, 4'(sram), 1'b0, 3'(number), 1'b0, 3'(element), 8'(address)};
            end
          end
          if (element < MBIST_ELEMENTS - 1) begin
            result = sram_faults::access(sram, word, reference_mem[word], 1'b1, march_write(element, data) & mask,
                                         reference_mem[victim]);
            reference_mem[word] = result.stored & mask;
            if (result.disturbs) reference_mem[victim] = result.victim & mask;
          end
        end
      end
    end
    return record;
  endfunction

  typedef enum int {
    FATE_WRITTEN,
    FATE_DROPPED,
    FATE_AFTER,
    FATE_OPEN
  } beat_fate_t;

  typedef struct {
    int sampled;
    logic [11:0] addr;
    logic [255:0] data;
  } held_beat_t;

  localparam int UNBOUNDED = 32'h3FFF_FFFF;
  // DROPS is judged once no local beat came in the last cycles before a read
  localparam int DROPS_SETTLE = 8;
  // QUEUED may still read 1 for a few cycles after the take
  localparam int QUEUED_SETTLE = 8;

  // The test in flight, from the edge that accepts its START. T is known
  // to lie between take_low and take_high, and each STATUS read narrows it.
  bit mbist_active = 1'b0;
  bit mbist_answered = 1'b0;
  int mbist_accepted = 0;
  int mbist_take_low = 0;
  int mbist_take_high = UNBOUNDED;
  int mbist_tests = 0;
  int mbist_starts_open = 0;
  bit mbist_refused = 1'b0;
  logic [8:0] mbist_fail_expected = '0;
  logic [31:0] mbist_record_expected = '0;
  held_beat_t mbist_held [$];
  int mbist_drop_edges [$];
  int mbist_beats_dropped = 0;
  int mbist_take_latency = -1;
  int last_push_edge = -1;

  // the result that the next START expects, set by the test
  logic [8:0] mbist_next_fail = '0;
  logic [31:0] mbist_next_record = '0;

  // what reads show until the next test is taken
  bit mbist_last_done = 1'b0;
  logic [8:0] mbist_last_fail = '0;
  int mbist_last_drops = 0;
  logic [31:0] mbist_last_record = '0;

  function automatic void forget_buffers();
    foreach (written[i]) written[i] = '0;
  endfunction

  function automatic beat_fate_t mbist_fate(input int sampled);
    if (!mbist_active || sampled <= mbist_accepted) return FATE_WRITTEN;
    if (!mbist_answered) return FATE_OPEN;
    if (sampled < mbist_take_low) return FATE_WRITTEN;
    if (sampled >= mbist_take_high && sampled < mbist_take_low + MBIST_CYCLES) return FATE_DROPPED;
    if (mbist_take_high < UNBOUNDED && sampled >= mbist_take_high + MBIST_CYCLES) return FATE_AFTER;
    return FATE_OPEN;
  endfunction

  function automatic void mbist_drop(input int sampled);
    mbist_drop_edges.push_back(sampled);
    mbist_beats_dropped++;
  endfunction

  // settle the beats held while T was open, oldest first
  function automatic void mbist_resolve();
    held_beat_t beat;
    beat_fate_t fate;
    while (mbist_held.size() != 0) begin
      beat = mbist_held[0];
      fate = mbist_fate(beat.sampled);
      if (fate == FATE_OPEN || fate == FATE_AFTER) return;
      void'(mbist_held.pop_front());
      if (fate == FATE_WRITTEN) apply_beat(beat.addr, beat.data);
      else mbist_drop(beat.sampled);
    end
  endfunction

  // DROPS as it stands after the edge, or -1 where a beat is too recent
  function automatic int mbist_drops_at(input int sampled);
    int count;
    foreach (mbist_held[i]) begin
      if (mbist_held[i].sampled <= sampled) return -1;
    end
    count = 0;
    foreach (mbist_drop_edges[i]) begin
      if (mbist_drop_edges[i] <= sampled && mbist_drop_edges[i] > sampled - DROPS_SETTLE) return -1;
      if (mbist_drop_edges[i] <= sampled) count++;
    end
    return count > 255 ? 255 : count;
  endfunction

  // A START was accepted at this edge. Its test starts to count once the
  // OKAY comes back.
  function automatic void mbist_start_accepted(input int accepted);
    mbist_starts_open++;
    if (mbist_active) return;
    mbist_active = 1'b1;
    mbist_answered = 1'b0;
    mbist_accepted = accepted;
    mbist_take_low = accepted + 1;
    mbist_take_high = UNBOUNDED;
    mbist_tests++;
    mbist_fail_expected = mbist_next_fail;
    mbist_record_expected = mbist_next_record;
    mbist_drop_edges.delete();
  endfunction

  function automatic void mbist_start_answered(input write_expect_t expect_value, input logic [1:0] resp);
    if (mbist_starts_open > 0) mbist_starts_open--;
    mbist_refused = resp !== RESP_OKAY;
    if (!mbist_active || mbist_answered || mbist_accepted != expect_value.accepted) begin
      if (resp === RESP_OKAY) fail("MBIST_CTRL.START got OKAY while a test was running");
      return;
    end
    if (resp !== RESP_OKAY) begin
      mbist_active = 1'b0;
      foreach (mbist_held[i]) apply_beat(mbist_held[i].addr, mbist_held[i].data);
      mbist_held.delete();
      return;
    end

    // a core reset since the START withdrew the test or aborted it
    if (expect_value.core_resets != core_resets || expect_value.core_in_reset) begin
      mbist_active = 1'b0;
      mbist_held.delete();
      forget_buffers();
      return;
    end
    mbist_answered = 1'b1;
    mbist_resolve();
  endfunction

  function automatic void mbist_narrow(input int low, input int high, input string why);
    if (low > mbist_take_low) mbist_take_low = low;
    if (high < mbist_take_high) mbist_take_high = high;
    if (mbist_take_low > mbist_take_high) begin
      fail($sformatf("%s: the test was taken after edge %0d and by edge %0d, which a test of %0d cycles from the START at edge %0d cannot meet",
                     why, mbist_take_low - 1, mbist_take_high, MBIST_CYCLES, mbist_accepted));
      mbist_take_low = mbist_take_high;
    end
    mbist_resolve();
  endfunction

  // the test is over: the buffers hold background 7 and the scale SRAMs 0
  function automatic void mbist_finish();
    logic [127:0] fill;
    mbist_resolve();
    if (mbist_held.size() != 0) begin
      fail($sformatf("bench: %0d load beats near the ends of the test could not be placed", mbist_held.size()));
      mbist_held.delete();
    end
    for (int sram = 0; sram < MBIST_SRAMS; sram++) begin
      fill = background(MBIST_BACKGROUNDS - 1) & width_mask(sram);
      for (int entry = 0; entry < MBIST_WORDS; entry++) begin
        set_shadow_word(sram, entry, sram == reference_sram ? reference_mem[entry] : fill);
      end
    end
    foreach (written[i]) written[i] = '1;
    mbist_active = 1'b0;
    mbist_last_done = 1'b1;
    mbist_last_fail = mbist_fail_expected;
    mbist_last_record = mbist_record_expected;
    mbist_last_drops = mbist_drop_edges.size() > 255 ? 255 : mbist_drop_edges.size();
  endfunction

  // A core reset aborts the test and clears its status
  function automatic void mbist_core_reset();
    if (mbist_active || mbist_starts_open > 0) forget_buffers();
    mbist_active = 1'b0;
    mbist_held.delete();
    mbist_drop_edges.delete();
    mbist_last_done = 1'b0;
    mbist_last_fail = '0;
    mbist_last_drops = 0;
    mbist_last_record = '0;
    mbist_tests++;
  endfunction

  // An AXI reset clears REFUSED and leaves a test that has been taken running
  function automatic void mbist_axi_reset();
    if (mbist_starts_open > 0 || mbist_active && (!mbist_answered || mbist_take_high > core_cycle)) begin
      fail("bench: an AXI reset met a START whose test may not have been taken yet");
    end
    mbist_starts_open = 0;
    mbist_refused = 1'b0;
  endfunction

  // the end of the test, once T is known
  function automatic void mbist_step();
    if (mbist_active && mbist_answered && mbist_take_high < UNBOUNDED && core_cycle >= mbist_take_high + MBIST_CYCLES) begin
      mbist_finish();
    end
  endfunction

  // what a read accepted at this edge must show
  function automatic mbist_view_t mbist_view(input int accepted, input int reset_state);
    mbist_view_t view;
    int sampled;
    sampled = accepted - 1;
    view.test = mbist_tests;
    view.sampled = sampled;
    view.refused = mbist_starts_open > 0 ? -1 : int'(mbist_refused);
    view.queued = mbist_starts_open > 0 || mbist_active && sampled < mbist_take_high + QUEUED_SETTLE || reset_state != 0 ? -1 : 0;
    view.busy = -1;
    view.done = -1;
    view.drops = -1;
    view.fail_mode = 0;
    view.fail = '0;
    view.record_mode = 0;
    view.record = '0;
    if (reset_state == 2 || mbist_active && !mbist_answered) return view;
    if (reset_state == 1 || !mbist_active || sampled < mbist_take_low) begin
      view.busy = 0;
      view.done = reset_state == 1 ? 0 : int'(mbist_last_done);
      view.drops = reset_state == 1 ? 0 : mbist_last_drops;
      view.fail_mode = 1;
      view.fail = reset_state == 1 ? '0 : mbist_last_fail;
      view.record_mode = 1;
      view.record = reset_state == 1 ? '0 : mbist_last_record;
      return view;
    end
    view.fail = mbist_fail_expected;
    view.record = mbist_record_expected;
    if (sampled >= mbist_take_high && sampled < mbist_take_low + MBIST_CYCLES) begin
      view.busy = 1;
      view.done = 0;
      view.drops = mbist_drops_at(sampled);
      view.fail_mode = mbist_fail_expected == 0 ? 1 : 2;
      view.record_mode = mbist_record_expected == 0 ? 1 : 2;
    end else if (mbist_take_high < UNBOUNDED && sampled >= mbist_take_high + MBIST_CYCLES) begin
      view.busy = 0;
      view.done = 1;
      view.drops = mbist_drops_at(sampled);
      view.fail_mode = 1;
      view.record_mode = 1;
    end else begin
      view.fail_mode = 2;
      view.record_mode = 2;
    end
    return view;
  endfunction

  function automatic bit field_differs(input int expected, input logic [31:0] value);
    return expected >= 0 && value !== 32'(expected);
  endfunction

  function automatic bit result_differs(input int mode, input logic [31:0] expected, input logic [31:0] value);
    if (mode == 1) return value !== expected;
    if (mode == 2) return value !== expected && value !== 0;
    return 1'b0;
  endfunction

  function automatic void check_mbist_status(input mbist_view_t view, input logic [31:0] status);
    int sampled;
    sampled = view.sampled;
    if ((status & 32'hFF00_E000) != 0 || ^status === 1'bx) begin
      fail($sformatf("MBIST_STATUS %h has reserved or unknown bits", status));
      return;
    end
    if (field_differs(view.busy, 32'(status[0])) || field_differs(view.done, 32'(status[1]))
        || field_differs(view.queued, 32'(status[2])) || field_differs(view.refused, 32'(status[3]))
        || result_differs(view.fail_mode, 32'(view.fail), 32'(status[12:4])) || field_differs(view.drops, 32'(status[23:16]))) begin
      fail($sformatf("MBIST_STATUS %h sampled after edge %0d: BUSY %0d DONE %0d QUEUED %0d REFUSED %0d FAIL %h DROPS %0d expected (-1 open)",
                     status, sampled, view.busy, view.done, view.queued, view.refused, view.fail, view.drops));
    end
    if (status[0] && status[1]) fail($sformatf("MBIST_STATUS %h has BUSY and DONE both set", status));

    // narrow T while the same test runs
    if (view.test != mbist_tests || !mbist_active || !mbist_answered || sampled < mbist_accepted) return;
    if (status[0]) mbist_narrow(0, sampled, "MBIST_STATUS.BUSY");
    if (status[1]) mbist_narrow(0, sampled - MBIST_CYCLES, "MBIST_STATUS.DONE");
    if (!status[0] && !status[1]) mbist_narrow(sampled + 1, UNBOUNDED, "MBIST_STATUS");
    if (status[0] && !status[1]) mbist_narrow(sampled - MBIST_CYCLES + 1, UNBOUNDED, "MBIST_STATUS.DONE");
  endfunction

  function automatic void check_mbist_record(input mbist_view_t view, input logic [31:0] record);
    if ((record & 32'hFF70_8800) != 0 || ^record === 1'bx) begin
      fail($sformatf("MBIST_FAIL %h has reserved or unknown bits", record));
    end else if (result_differs(view.record_mode, view.record, record)) begin
      fail($sformatf("MBIST_FAIL %h sampled after edge %0d, expected %h%s", record, view.sampled, view.record,
                     view.record_mode == 2 ? " or 0" : ""));
    end
  endfunction

  // a local beat on ld_in, sampled at the coming edge
  function automatic void observe_load();
    int target;
    beat_fate_t fate;
    held_beat_t beat;
    if (ld_in_valid !== 1'b1 || (ld_in_id != macro_id && ld_in_id != BROADCAST_ID)) return;
    target = int'(ld_in_addr[11:8]);
    if (target <= 5) local_writes++;

    // edges 2 and 3 after a release and the first three after a fall are order-free
    if ((!core_rst_n && core_since_fall >= 4) || (core_rst_n && core_since_release <= 1)) return;
    if (!core_rst_n || core_since_release < 4) begin
      if (target <= 6) fail($sformatf("bench: a local beat to target %0d fell in an order-free cycle", target));
      return;
    end

    // Push a channel-scale set as at any other time, because the test
    // drops buffer writes alone and DROPS does not count the push.
    if (target == int'(TARGET_CHANNEL_SCALE)) begin
      apply_beat(ld_in_addr, ld_in_data);
      last_push_edge = core_cycle;
      return;
    end

    // a beat that the test may drop waits until T is known
    fate = mbist_fate(core_cycle);
    if (fate == FATE_AFTER) mbist_step();
    if (fate == FATE_OPEN || mbist_held.size() != 0) begin
      beat.sampled = core_cycle;
      beat.addr = ld_in_addr;
      beat.data = ld_in_data;
      mbist_held.push_back(beat);
    end else if (fate == FATE_DROPPED) begin
      mbist_drop(core_cycle);
    end else begin
      apply_beat(ld_in_addr, ld_in_data);
    end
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
    if (pass_pops(run.config_value, pass_number)) begin
      sets_consumed++;
      if (credits_seen < sets_consumed) fail($sformatf("pass %0d of run %0d left its results before its credit pulse", pass_number, run.run));
    end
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

  // One credit pulse for each pop, so a pass's pulse comes before its
  // results and the pulses match the pops once the macro is idle.
  function automatic void observe_credit();
    bit arrived;
    if (!core_rst_n && core_since_fall >= 5 && chs_credit !== 1'b0) begin
      fail("chs_credit is not 0 during a core reset");
    end
    if (core_rst_n && chs_credit !== 1'b0 && chs_credit !== 1'b1) fail("chs_credit is unknown");
    if (core_rst_n && chs_credit === 1'b1) begin
      if (previous_credit) fail("chs_credit is 1 in two cycles in a row");
      credits_seen++;
      last_credit_cycle = core_cycle;
    end
    previous_credit = core_rst_n && chs_credit === 1'b1;

    // the loader's count starts again when the core reset ends
    if (!core_rst_n) begin
      credit_line.delete();
      loader_credits = CHS_DEPTH;
      return;
    end
    credit_line.push_back(chs_credit === 1'b1);
    while (credit_line.size() > credit_delay) begin
      arrived = credit_line.pop_front();
      if (arrived) loader_credits++;
    end
    if (loader_credits > CHS_DEPTH) fail($sformatf("bench: the loader holds %0d credits", loader_credits));
  endfunction

  function automatic bit start_in_flight(input int cycle);
    foreach (write_expects[i]) begin
      if (write_expects[i].is_start && !write_expects[i].check && write_expects[i].accepted <= cycle) return 1'b1;
    end
    return 1'b0;
  endfunction

  // The pass follows a last entry that issued in cycle previous, and its
  // other entries issue in each cycle without a write
  function automatic bit last_entry_waits(input int cycle, input int previous, input int previous_writes, input int entries);
    return cycle - 1 - previous - (writes_through[(cycle - 1) % HISTORY] - previous_writes) >= entries - 1;
  endfunction

  function automatic bit other_rules_free(input int cycle, input int previous);
    return cycle - previous >= LANES && !write_at[cycle % HISTORY] && kept_at[(cycle - 3) % HISTORY] > pops_at[cycle % HISTORY];
  endfunction

  // Each pass issued reserves LANES beats, and a transferred beat is free
  // again from the next cycle
  function automatic int free_beats(input int cycle, input int issued);
    return RESULT_DEPTH - LANES * issued + transfers_through[(cycle - 1) % HISTORY] - transfer_base;
  endfunction

  // 0 or 1 where the ports fix STALLED in that cycle, else -1
  function automatic int expected_stalled(input read_expect_t sample);
    int cycle;
    int pops;
    int owner;
    int done;
    int pass;
    int issued;
    int issue_cycle;
    int previous;
    int previous_writes;
    int entries;
    issue_run_t run;
    cycle = sample.cycle;
    if (sample.reset_state == 1) return 0;
    if (sample.reset_state == 2 || sample.core_resets != core_resets || !issue_known || cycle < issue_known_from) return -1;
    if (cycle < 4 || core_cycle <= cycle || core_cycle - cycle > HISTORY - 8) return -1;

    // find the run that issues in this cycle
    pops = pops_at[cycle % HISTORY];
    owner = -1;
    foreach (issue_runs[r]) begin
      if (pops >= issue_runs[r].first_pop && pops < issue_runs[r].first_pop + sets_of_run(issue_runs[r].config_value)) owner = r;
    end
    if (owner < 0) return pops >= pops_planned && !start_in_flight(cycle) ? 0 : -1;

    // start from the pop before this cycle, or from the predecessor's last
    // entry when the run was queued in time
    run = issue_runs[owner];
    entries = int'(run.config_value.entries);
    done = pops - run.first_pop;
    if (pops == 0) return -1;
    previous = pop_cycles[pops - 1] - 1;
    previous_writes = pop_writes[pops - 1];
    if (done == 0 && (owner == 0 || previous < run.accepted + 2)) return -1;
    pass = done * int'(run.config_value.group);
    issued = pass;
    for (int r = 0; r < owner; r++) issued += int'(issue_runs[r].config_value.passes);

    // step over the passes that share a set, which give no pulse
    while (!pass_pops(run.config_value, pass)) begin
      if (cycle - previous > HISTORY - 8) return -1;
      issue_cycle = -1;
      for (int earlier = previous + 1; earlier < cycle && issue_cycle < 0; earlier++) begin
        if (last_entry_waits(earlier, previous, previous_writes, entries) && other_rules_free(earlier, previous)
            && free_beats(earlier, issued) >= LANES) begin
          issue_cycle = earlier;
        end
      end
      if (issue_cycle < 0) break;
      previous = issue_cycle;
      previous_writes = writes_through[issue_cycle % HISTORY];
      pass++;
      issued++;
    end

    if (!last_entry_waits(cycle, previous, previous_writes, entries)) return 0;
    return free_beats(cycle, issued) < LANES;
  endfunction

  function automatic void check_stalled(input read_expect_t sample, input logic [31:0] status);
    int expected;
    expected = expected_stalled(sample);
    if (expected < 0) begin
      stalled_reads[2]++;
    end else begin
      stalled_reads[expected]++;
      if (status[3] !== 1'(expected)) begin
        fail($sformatf("STATUS %h sampled in cycle %0d: STALLED is %b, expected %0d", status, sample.cycle, status[3], expected));
      end
    end
  endfunction

  // Record the cycle for the model. A local write on ld_in in cycle n
  // takes cycle n+2, and a push is in the queue from cycle n+3.
  function automatic void observe_issue();
    int cycle;
    cycle = core_cycle;
    write_at[(cycle + 2) % HISTORY] = ld_in_valid === 1'b1 && (ld_in_id == macro_id || ld_in_id == BROADCAST_ID)
                                      && ld_in_addr[11:8] <= 4'd5;
    if (write_at[cycle % HISTORY]) write_total++;
    writes_through[cycle % HISTORY] = write_total;
    kept_at[cycle % HISTORY] = chs_history.size();
    pops_at[cycle % HISTORY] = credits_seen;
    if (res_valid === 1'b1 && res_ready === 1'b1) transfer_total++;
    if (!core_rst_n) transfer_base = transfer_total;
    transfers_through[cycle % HISTORY] = transfer_total;
    while (pop_cycles.size() < credits_seen) begin
      pop_cycles.push_back(cycle);
      pop_writes.push_back(writes_through[(cycle - 1) % HISTORY]);
    end

    // take the runs up again once the macro is idle after an AXI reset
    if (!issue_known && core_rst_n && expected_runs.size() == 0 && !start_in_flight(cycle)) begin
      forget_issue();
      pops_planned = credits_seen;
      issue_known = 1'b1;
      issue_known_from = cycle + 1;
    end
  endfunction

  function automatic void axi_reset_edge();
    foreach (reg_model[i]) reg_model[i] = '0;
    read_expects.delete();
    foreach (write_expects[i]) begin
      if (write_expects[i].is_start && write_expects[i].core_resets == core_resets && !write_expects[i].core_in_reset) begin
        register_run(write_expects[i].config_value, 1'b1, 1'b0, write_expects[i].accepted);
      end
    end
    write_expects.delete();
    issue_known = 1'b0;
    mbist_axi_reset();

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
      read_expect.cycle = core_cycle;
      read_expect.core_resets = core_resets;
      read_expect.reset_state = core_rst_n ? 0 : core_since_fall >= 5 ? 1 : 2;
      read_expect.addr = s_axi_araddr;
      last_ar_core = core_cycle;
      reads_accepted++;
      if (s_axi_araddr == REG_STATUS || s_axi_araddr == REG_MBIST_STATUS || s_axi_araddr == REG_MBIST_FAIL) begin
        read_expect.check_data = 1'b0;
        read_expect.view = mbist_view(core_cycle, read_expect.reset_state);
      end else if (s_axi_araddr == REG_INFO) begin
        read_expect.data = {12'd0, REVISION, 4'd0, 4'(LANES), 4'd0, macro_id};
      end else if (s_axi_araddr == REG_MBIST_CTRL) begin
        read_expect.data = '0;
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
      write_expect.accepted = core_cycle;
      write_expect.config_value = model_config();
      write_expect.is_mbist_start = 1'b0;
      write_expect.addr = s_axi_awaddr;
      writes_accepted++;
      last_aw_core = core_cycle;
      if (s_axi_awaddr == REG_CTRL && s_axi_wstrb[0] && s_axi_wdata[0]) begin
        write_expect.is_start = 1'b1;
        if (config_valid(write_expect.config_value)) begin
          write_expect.check = 1'b0;
        end else begin
          write_expect.resp = RESP_SLVERR;
        end
      end

      // whether START is taken depends on the core, and the tests judge it
      if (s_axi_awaddr == REG_MBIST_CTRL && s_axi_wstrb[0] && s_axi_wdata[0]) begin
        write_expect.is_mbist_start = 1'b1;
        write_expect.check = 1'b0;
        mbist_start_accepted(core_cycle);
      end

      // the register map gives no response for a write of a self-test result
      if (s_axi_awaddr == REG_MBIST_STATUS || s_axi_awaddr == REG_MBIST_FAIL) write_expect.check = 1'b0;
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
        write_log.push_back('{write_expect.addr, s_axi_bresp, write_expect.accepted});
        if (write_expect.check && s_axi_bresp !== write_expect.resp) begin
          fail($sformatf("BRESP is %b, expected %b", s_axi_bresp, write_expect.resp));
        end
        if (write_expect.is_mbist_start) mbist_start_answered(write_expect, s_axi_bresp);
        if (write_expect.is_start && s_axi_bresp == RESP_OKAY && write_expect.core_resets == core_resets && !write_expect.core_in_reset) begin
          register_run(write_expect.config_value, 1'b0, write_expect.from_file, write_expect.accepted);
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
        if (read_expect.addr == REG_MBIST_STATUS) begin
          check_mbist_status(read_expect.view, s_axi_rdata);
        end else if (read_expect.addr == REG_MBIST_FAIL) begin
          check_mbist_record(read_expect.view, s_axi_rdata);
        end else if (read_expect.check_data && s_axi_rdata !== read_expect.data) begin
          if (read_expect.data[19:16] != 4'd0 && s_axi_rresp === RESP_OKAY) begin
            fail($sformatf("INFO is %h, expected %h: REV %0d, expected %0d", s_axi_rdata, read_expect.data,
                           s_axi_rdata[19:16], read_expect.data[19:16]));
          end else begin
            fail($sformatf("RDATA is %h, expected %h", s_axi_rdata, read_expect.data));
          end
        end
        if (read_expect.addr == REG_STATUS && (s_axi_rdata & 32'hFF00_0080) != 0) begin
          fail($sformatf("STATUS %h has reserved bits set", s_axi_rdata));
        end
        if (read_expect.addr == REG_STATUS && s_axi_rresp === RESP_OKAY) check_stalled(read_expect, s_axi_rdata);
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

    // axi_clk rises with the next core_clk edge when it is low now. In scan
    // mode the control registers run on core_clk, and the test that drives
    // them checks its own transfer.
    if (!axi_clk) axi_edge_seen = core_cycle;
    if (!axi_clk && !scan_access) check_axi();
    check_forwarding();
    mbist_step();
    observe_load();
    check_results();
    observe_credit();
    loader_step();
    observe_issue();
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
    fill = chs_history.size() - credits_seen;
    if (status[0] != 1'(busy) || status[1] != 1'(queued) || status[2] != 1'b0 || int'(status[6:4]) != fill
        || int'(status[15:8]) != drops_model || status[23:16] != 8'(runs_model)) begin
      fail($sformatf("%s: STATUS %h, expected BUSY %0d QUEUED %0d CHS_FILL %0d DROPS %0d RUNS %0d",
                     when, status, busy, queued, fill, drops_model, runs_model % 256));
    end
    if (busy == 0 && queued == 0 && credits_seen != sets_consumed) begin
      fail($sformatf("%s: %0d credit pulses for %0d pops", when, credits_seen, sets_consumed));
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

        // sets wait for a credit
        if (case_words[index][267:264] == TARGET_CHANNEL_SCALE) begin
          while (loader_credits <= 0) tick();
          loader_credits--;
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
  task automatic release_axi_reset_with_requests(input logic [11:0] read_addr);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = REG_WGT_STEP;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'(random_below(256));
    s_axi_wstrb = 4'hF;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = read_addr;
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
  task automatic axi_reset_pulse(input int extra = 0, input logic [11:0] read_addr = REG_INFO);
    @(posedge core_clk);
    #(real'(random_range(20, 400)) / 1000.0);
    axi_rst_n = 1'b0;
    axi_abort = 1'b1;
    repeat (8 + extra) @(posedge axi_clk);
    #(TEST_NS);
    axi_abort = 1'b0;
    release_axi_reset_with_requests(read_addr);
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
    int window_writes;
    int write_entry;
    int write_target;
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

    // the loader keeps the queue full from before the first start
    total = RUNS * PASSES;
    pusher_left = total;
    pusher_on = 1'b1;
    core_wait(8);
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
        end
      end
      begin
        window_writes = 0;
        write_entry = PASSES * 6;
        write_target = 0;
        foreign_percent = 30;
        while (passes_done < total - 60) begin
          tick();

          // weights of a next layer, away from the entries in use
          if (passes_done >= 60 && write_entry < 256 && bus_queue.size() == 0 && random_below(3) == 0) begin
            queue_beat(local_id(), {4'(write_target == 0 ? 2 : write_target == 1 ? 3 : 5), 8'(write_entry)}, random256());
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

    $display("scales: a push into a full queue while idle, after %0d sets", CHS_DEPTH);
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

    // Sums of a few units keep their results below saturation up to the
    // exponent where every nonzero sum saturates
    $display("scales: sums of a few units against exponents 128 to 141");
    pusher_on = 1'b0;
    while (chs_history.size() - sets_consumed > 0) run_and_wait(make_config(1, 2, 1, 0, 0, 0, 0));
    for (int entry = 200; entry < 232; entry++) begin
      queue_beat(local_id(), {4'd0, 8'(entry)}, small_vectors(1'b0));
      queue_beat(local_id(), {4'd1, 8'(entry)}, small_vectors(1'b0));
      queue_beat(local_id(), {4'd2, 8'(entry)}, small_vectors(1'b1));
      queue_beat(local_id(), {4'd3, 8'(entry)}, small_vectors(1'b1));
      queue_beat(local_id(), {4'd4, 8'(entry)}, {random256()[255:32], 32'h1111_1111});
      queue_beat(local_id(), {4'd5, 8'(entry)}, {random256()[255:32], 32'h1111_1111});
    end
    wait_bus_idle();
    start_run(make_config(8, 4, 1, 200, 4, 200, 4));
    repeat (8) push_set(large_set());
    wait_idle();

    $display("scales: DROPS stops at 255");
    fill_queue();
    for (int count = 0; count < 260; count++) begin
      drop_pushes++;
      queue_beat(local_id(), {TARGET_CHANNEL_SCALE, 8'(count)}, random256());
    end
    wait_bus_idle();
    check_status("after 260 dropped pushes");
    run_and_wait(make_config(3, 6, 2, 44, 0, 44, 0));
    check_status("after the scales tests");
  endtask

  // vectors with element 0 alone set, to 0 to 3 for activations and -2 to 2 for weights
  function automatic logic [255:0] small_vectors(input bit signed_weights);
    logic [255:0] data;
    data = '0;
    for (int vector = 0; vector < 4; vector++) begin
      data[64*vector +: 4] = signed_weights ? 4'(random_range(-2, 2)) : 4'(random_below(4));
    end
    return data;
  endfunction

  // scales of either sign with exponents from 128 to 141
  function automatic logic [95:0] large_set();
    logic [95:0] scales;
    for (int lane = 0; lane < LANES; lane++) begin
      scales[16*lane +: 16] = {random32()[0], 8'(128 + random_below(14)), 7'(random32())};
    end
    return scales;
  endfunction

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
      if (loader_credits > 0) begin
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
    logic [11:0] unmapped [10] = '{12'h034, 12'h038, 12'h040, 12'h100, 12'h7FC, 12'hFFC, 12'h001, 12'h006, 12'h00B, 12'h02E};

    $display("axi: reset values");
    for (int offset = 0; offset <= int'(REG_MBIST_FAIL); offset += 4) begin
      axi_read(12'(offset), data, resp);
    end
    check_status("after the reset");

    $display("axi: writes and reads with random strobes and channel timing");
    for (int count = 0; count < 60; count++) begin
      axi_write(12'(4 * random_range(2, 8)), random32(), 4'(random32()), resp, random_below(4), random_below(4), random_below(3));
      axi_read(12'(4 * random_range(0, 12)), data, resp, random_below(2), random_below(3));
    end

    $display("axi: unmapped offsets and read-only registers");
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], random32(), 4'hF, resp);
      axi_read(unmapped[i], data, resp);
    end
    for (int count = 0; count < 10; count++) begin
      addr = 12'(4 * random_range(13, 1023));
      axi_write(addr, random32(), 4'hF, resp);
      axi_read(addr, data, resp);
    end
    axi_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF, resp);
    axi_write(REG_INFO, 32'hFFFF_FFFF, 4'hF, resp);
    axi_write(REG_MBIST_STATUS, 32'hFFFF_FFFF, 4'hF, resp);
    axi_write(REG_MBIST_FAIL, 32'hFFFF_FFFF, 4'hF, resp);
    for (int offset = 0; offset <= int'(REG_MBIST_FAIL); offset += 4) begin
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

  // A push on ld_in in cycle m is in the queue from cycle m+3, where a last
  // entry can take it, so it meets a pop of cycle m+2.
  localparam int LOAD_PORT_CYCLES = 3;
  localparam int PUSH_MEETS_QUEUE = LOAD_PORT_CYCLES - 1;

  // Full rate holds while the round trip from a pop to the arrival of the
  // next push is at most CHS_DEPTH x LANES cycles. Here it is the credit
  // register, the delay, the loader's cycle and the load port.
  localparam int CREDIT_REGISTER_CYCLES = 1;
  localparam int LOADER_CYCLES = 1;
  localparam int LONGEST_DELAY = CHS_DEPTH * LANES - CREDIT_REGISTER_CYCLES - LOADER_CYCLES - LOAD_PORT_CYCLES;

  // one run at P = LANES and G = 1, returning the widest spacing of its passes
  task automatic paced_run(input int passes, output int widest);
    int first;
    first = passes_done;
    run_and_wait(make_config(passes, LANES, 1, random_below(256), LANES, random_below(256), LANES));
    widest = 0;
    for (int number = first + 1; number < passes_done; number++) begin
      if (pass_end_cycles[number] - pass_end_cycles[number - 1] > widest) begin
        widest = pass_end_cycles[number] - pass_end_cycles[number - 1];
      end
    end
  endtask

  task automatic test_credit();
    localparam int PASSES = 300;
    int delays [2];
    int widest;
    int full_times;
    int empty_times;
    int fill;
    int last_fill;
    logic [31:0] status;

    load_entries(0, 256);
    delays = '{0, LONGEST_DELAY};
    foreach (delays[i]) begin
      credit_delay = delays[i];
      pusher_on = 1'b1;
      core_wait(40);

      $display("credit: delay %0d, a ready sink", credit_delay);
      paced_run(60, widest);
      $display("credit: delay %0d, passes at most %0d cycles apart", credit_delay, widest);
      if (widest != LANES) fail($sformatf("passes of %0d entries were up to %0d cycles apart with the credit delayed %0d cycles",
                                          LANES, widest, credit_delay));

      // The sink stalls for stretches and the loader pauses, so that the
      // queue runs full and empty.
      $display("credit: delay %0d, %0d passes with a stalling sink", credit_delay, PASSES);
      ready_burst = 80;
      ready_percent = 40;
      pusher_pause = 40;
      full_times = 0;
      empty_times = 0;
      last_fill = -1;
      start_run(make_config(PASSES, LANES, 1, random_below(256), LANES, random_below(256), LANES));
      while (expected_runs.size() != 0) begin
        read_status(status);
        fill = int'(status[6:4]);
        if (fill > CHS_DEPTH || status[15:8] != 8'(drops_model)) begin
          fail($sformatf("STATUS %h in a run paced by credits", status));
        end
        if (fill == CHS_DEPTH && last_fill != CHS_DEPTH) full_times++;
        if (fill == 0 && last_fill != 0) empty_times++;
        last_fill = fill;
      end
      ready_burst = 0;
      ready_percent = 100;
      pusher_pause = 0;
      wait_idle();
      $display("credit: delay %0d, the queue read full %0d times and empty %0d times", credit_delay, full_times, empty_times);
      if (full_times < 10 || empty_times < 10) begin
        fail($sformatf("the queue read full only %0d times and empty %0d times", full_times, empty_times));
      end
      check_status("after a run paced by credits");
    end

    // beyond the round trip the loader can no longer keep up
    credit_delay = LONGEST_DELAY + 1;
    core_wait(40);
    paced_run(60, widest);
    $display("credit: delay %0d, one over the longest, passes at most %0d cycles apart", credit_delay, widest);
    check_status("after the credit tests");
  endtask

  task automatic test_overflow();
    int extra;
    int seen;
    int pop_cycle;

    load_entries(0, 256);
    pusher_on = 1'b1;

    $display("overflow: pushes without credit while a stalled sink holds the queue full");
    ready_percent = 0;
    start_run(make_config(30, LANES, 1, 0, LANES, 0, LANES));
    do begin
      seen = credits_seen;
      core_wait(80);
    end while (credits_seen != seen || loader_credits != 0);
    pusher_on = 1'b0;
    wait_bus_idle();
    extra = random_range(3, 9);
    for (int count = 0; count < extra; count++) begin
      drop_pushes++;
      queue_beat(local_id(), {TARGET_CHANNEL_SCALE, 8'(random32())}, random256());
    end
    wait_bus_idle();
    core_wait(4);
    check_status($sformatf("after %0d pushes without credit", extra), 1, 0);
    pusher_on = 1'b1;
    ready_percent = 100;
    wait_idle();
    check_status("after the stall");

    // A push that meets the pop of a full queue in its cycle is kept, and one
    // that comes a cycle earlier is dropped.
    $display("overflow: a push without credit in each cycle around the pop of a full queue");
    for (int offset = -2; offset <= 1; offset++) begin
      pusher_on = 1'b0;
      fill_queue();
      start_run(make_config(3, 16, 1, 32 * (offset + 2), 16, 128 + 16 * offset, 16));

      // refill by the rule after pass 0, so the queue is full at pass 1's pop
      seen = credits_seen;
      while (credits_seen == seen) tick();
      pop_cycle = last_credit_cycle - CREDIT_REGISTER_CYCLES + 16;
      push_set(random_set());

      // a beat queued in cycle n is on ld_in in cycle n+1, and core_cycle counts at the falling edge
      while (core_cycle + 1 < pop_cycle + offset - PUSH_MEETS_QUEUE - 1) tick();
      if (offset < 0) begin
        $display("overflow: a push %0d cycles before the pop, to be dropped", -offset);
        drop_pushes++;
        queue_beat(local_id(), {TARGET_CHANNEL_SCALE, 8'(random32())}, random256());
      end else begin
        $display("overflow: a push %0d cycles after the pop, to be kept", offset);
        send_set(random_set());
      end
      while (credits_seen < seen + 2) tick();
      if (last_credit_cycle != pop_cycle + CREDIT_REGISTER_CYCLES) begin
        fail($sformatf("pass 1 popped %0d cycles after pass 0, not 16", last_credit_cycle - CREDIT_REGISTER_CYCLES - pop_cycle + 16));
      end
      wait_idle();
      check_status($sformatf("after a push %0d cycles from the pop", offset));
    end
    pusher_on = 1'b1;
    run_and_wait(make_config(8, LANES, 1, 40, LANES, 90, LANES));
    check_status("after the overflow tests");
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

  // read STATUS until STALLED reads the value
  task automatic wait_stalled(input bit value, input int cycles, input string when);
    logic [31:0] status;
    int limit;
    limit = core_cycle + cycles;
    do begin
      read_status(status);
    end while (status[3] !== value && core_cycle < limit);
    if (status[3] !== value) fail($sformatf("STALLED did not %s %s", value ? "rise" : "fall", when));
  endtask

  // read STATUS for a number of cycles, or until no run is left, and count STALLED at 1
  task automatic poll_stalled(input int cycles, input bit until_idle, output int reads, output int high);
    logic [31:0] status;
    int limit;
    limit = core_cycle + cycles;
    reads = 0;
    high = 0;
    while (until_idle ? expected_runs.size() != 0 : core_cycle < limit) begin
      read_status(status);
      reads++;
      if (status[3] === 1'b1) high++;
    end
  endtask

  task automatic test_stalled();
    int long_entries [3] = '{6, 16, 40};
    int reads;
    int high;
    int pops;
    logic [31:0] data;
    logic [1:0] resp;

    load_entries(0, 256);
    pusher_on = 1'b1;
    axi_read(REG_INFO, data, resp);

    $display("stalled: a ready sink never stalls passes of LANES entries or more");
    foreach (long_entries[i]) begin
      start_run(make_config(30, long_entries[i], 1, random_below(256), long_entries[i], random_below(256), long_entries[i]));
      poll_stalled(0, 1'b1, reads, high);
      $display("stalled: P = %0d, STALLED read 1 in %0d of %0d reads", long_entries[i], high, reads);
      if (high != 0) fail($sformatf("STALLED read 1 %0d times with a ready sink at P = %0d", high, long_entries[i]));
      wait_idle();
    end

    // The credits of the pass before come back as the spacing ends, so a
    // short pass waits for both.
    $display("stalled: passes shorter than LANES with a ready sink");
    for (int size = 1; size < LANES; size++) begin
      start_run(make_config(30, size, 1, random_below(256), size, random_below(256), size));
      poll_stalled(0, 1'b1, reads, high);
      $display("stalled: P = %0d, STALLED read 1 in %0d of %0d reads", size, high, reads);
      if (size == 1 && high == 0) fail("STALLED never read 1 at P = 1 while the spacing and the credits held the last entry");
      wait_idle();
    end

    $display("stalled: res_ready held low mid-run, then high again");
    start_run(make_config(40, 6, 1, 0, 6, 0, 6));
    core_wait(60);
    ready_percent = 0;
    wait_stalled(1'b1, 400, "while the sink held res_ready low");
    poll_stalled(200, 1'b0, reads, high);
    if (high != reads) fail($sformatf("STALLED read 0 in %0d of %0d reads while the sink held res_ready low", reads - high, reads));
    ready_percent = 100;
    wait_stalled(1'b0, 60, "once the sink took beats again");
    wait_idle();

    $display("stalled: short passes against a sink that stalls in bursts");
    ready_burst = 10;
    ready_percent = 45;
    for (int size = 1; size < LANES; size++) begin
      start_run(make_config(40, size, 1, random_below(256), size, random_below(256), size));
      poll_stalled(0, 1'b1, reads, high);
      $display("stalled: P = %0d, STALLED read 1 in %0d of %0d reads", size, high, reads);
      if (high == 0) fail($sformatf("STALLED never read 1 at P = %0d with a stalling sink", size));
      wait_idle();
    end
    ready_burst = 0;
    ready_percent = 100;

    // Three sets serve three passes, which leave too few beats free while
    // the sink is held. Once it takes them, the set alone holds the entry.
    $display("stalled: a missing set, with the sink held and then ready");
    pusher_on = 1'b0;
    while (chs_history.size() - sets_consumed > 0) begin
      run_and_wait(make_config(1, 2, 1, 0, 0, 0, 0));
    end
    repeat (3) push_set(random_set());
    wait_bus_idle();
    ready_percent = 0;
    start_run(make_config(6, 6, 1, 30, 6, 30, 6));
    wait_stalled(1'b1, 200, "with the queue empty and res_ready held low");
    ready_percent = 100;
    wait_stalled(1'b0, 60, "once the sink took beats again");
    poll_stalled(100, 1'b0, reads, high);
    if (high != 0) fail("STALLED read 1 with a ready sink while the queue held no set");
    push_set(random_set());
    pusher_on = 1'b1;
    wait_idle();

    $display("stalled: writes in every cycle of a stall");
    ready_percent = 0;
    start_run(make_config(20, 6, 1, 0, 6, 0, 6));
    wait_stalled(1'b1, 400, "before the writes");
    for (int count = 0; count < 150; count++) begin
      queue_beat(local_id(), {4'(random_below(6)), 8'(128 + random_below(128))}, random256());
    end
    core_wait(4);
    poll_stalled(120, 1'b0, reads, high);
    if (high != reads) fail($sformatf("STALLED read 0 in %0d of %0d reads while writes took the cycles of a stall", reads - high, reads));
    wait_bus_idle();
    ready_percent = 100;
    wait_stalled(1'b0, 60, "once the sink took beats again");
    wait_idle();

    $display("stalled: the beats of a finished run wait in the buffer");
    ready_percent = 0;
    start_run(make_config(3, 1, 1, 5, 1, 5, 1));
    core_wait(60);
    poll_stalled(150, 1'b0, reads, high);
    if (high != 0) fail("STALLED read 1 after the run's last entry issued");
    ready_percent = 100;
    wait_idle();

    // the fourth pass's first 39 entries issue while the credits are short
    $display("stalled: the entries of a long pass before its last one");
    ready_percent = 0;
    pops = credits_seen;
    start_run(make_config(5, 40, 1, 0, 40, 0, 40));
    while (credits_seen < pops + 3) tick();
    poll_stalled(30, 1'b0, reads, high);
    if (high != 0) fail("STALLED read 1 before the pass reached its last entry");
    wait_stalled(1'b1, 60, "at the long pass's last entry");
    ready_percent = 100;
    wait_idle();
    check_status("after the STALLED tests");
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

  // memory self-test steps

  // a self-test START that the core must take within this many cycles
  localparam int MBIST_TAKE_LIMIT = 100;
  localparam int MBIST_WINDOW = 48;

  task automatic mbist_start(output logic [1:0] resp);
    axi_write(REG_MBIST_CTRL, 32'h1 | (random32() & 32'hFFFF_FFFE), 4'h1 | 4'(random32()), resp);
  endtask

  task automatic read_mbist(output logic [31:0] status);
    logic [1:0] resp;
    axi_read(REG_MBIST_STATUS, status, resp);
  endtask

  task automatic read_mbist_record(output logic [31:0] record);
    logic [1:0] resp;
    axi_read(REG_MBIST_FAIL, record, resp);
  endtask

  // a START that must be refused, after which REFUSED reads 1
  task automatic mbist_refused_start(input string when);
    logic [1:0] resp;
    logic [31:0] status;
    mbist_start(resp);
    if (resp !== RESP_SLVERR) fail($sformatf("MBIST_CTRL.START %s got %b, not SLVERR", when, resp));
    read_mbist(status);
    if (status[3] !== 1'b1) fail($sformatf("REFUSED reads %b after a START %s", status[3], when));
  endtask

  task automatic mbist_wait_busy();
    logic [31:0] status;
    int limit;
    limit = mbist_accepted + MBIST_TAKE_LIMIT;
    do begin
      read_mbist(status);
    end while (status[0] !== 1'b1 && core_cycle < limit);
    if (status[0] !== 1'b1) fail($sformatf("the test of the START at edge %0d was not taken within %0d cycles", mbist_accepted, MBIST_TAKE_LIMIT));
  endtask

  // wait for DONE and read the result, which the model judges
  task automatic mbist_wait_done(output logic [31:0] status, output logic [31:0] record);
    int limit;
    while (core_cycle < mbist_accepted + MBIST_CYCLES - 40) tick();
    limit = mbist_accepted + MBIST_CYCLES + MBIST_TAKE_LIMIT;
    do begin
      read_mbist(status);
    end while (status[1] !== 1'b1 && core_cycle < limit);
    if (status[1] !== 1'b1) fail($sformatf("DONE did not rise within %0d cycles of the START at edge %0d", MBIST_CYCLES + MBIST_TAKE_LIMIT, mbist_accepted));
    read_mbist_record(record);
    while (mbist_active && core_cycle < limit + 20) tick();
    if (mbist_active) fail("bench: the test never ended in the model");
  endtask

  // The loader counts its credits again from the queue after a test, since
  // pushes that found the queue full return none.
  task automatic resync_loader();
    wait_bus_idle();
    core_wait(4);
    loader_credits = CHS_DEPTH - (chs_history.size() - credits_seen);
  endtask

  // Edges from the axi_clk edge after which a request's valid rises to the
  // edge that accepts it: the second axi_clk edge by the register map, and
  // as last measured
  int write_accept_delay = 4;
  int read_accept_delay = 4;
  bit read_delay_measured = 1'b0;

  task automatic wait_writes_idle();
    while (write_requests.size() != 0 || writes_done != writes_requested) tick();
  endtask

  // the edge after which the valids of a write driven now rise
  function automatic int write_raise_edge();
    return (core_cycle + 1 - axi_edge_seen) % 2 == 0 ? core_cycle + 1 : core_cycle + 2;
  endfunction

  // T of a self-test START driven now on an idle write channel, by the
  // delays last measured
  function automatic int predicted_take();
    return write_raise_edge() + write_accept_delay + mbist_take_latency;
  endfunction

  // a channel-scale push that the loader counts, sampled at this edge
  function automatic void schedule_push(input int sampled);
    loader_credits--;
    pushes_sent++;
    schedule_beat(sampled, local_id(), {TARGET_CHANNEL_SCALE, 8'(random32())}, {random256()[255:96], random_set()});
  endfunction

  // Drive one write, or two: the second's valids rise after the edge that
  // accepts the first, or gap axi_clk edges later.
  task automatic drive_writes(input logic [11:0] first_addr, input logic [11:0] second_addr, input bit two, input int gap,
                              output logic [1:0] first_resp, output logic [1:0] second_resp,
                              output int first_edge, output int second_edge);
    int accepted;
    int answered;
    int edges;
    int raised;
    first_resp = RESP_NONE;
    second_resp = RESP_NONE;
    first_edge = -1;
    second_edge = -1;
    wait_writes_idle();
    accepted = writes_accepted;
    answered = write_log.size();
    raised = write_raise_edge();
    after_axi_edge();
    if (core_cycle != raised) fail($sformatf("bench: the valids rise after edge %0d, not %0d", core_cycle, raised));
    s_axi_bready = 1'b1;
    s_axi_awaddr = first_addr;
    s_axi_wdata = 32'h1;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    for (edges = 0; edges < 20 && writes_accepted == accepted; edges++) after_axi_edge();
    if (two) begin
      if (gap > 0) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        repeat (gap) after_axi_edge();
      end
      s_axi_awaddr = second_addr;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      for (edges = 0; edges < 20 && writes_accepted == accepted + 1; edges++) after_axi_edge();
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    for (edges = 0; edges < 20 && write_log.size() < answered + 1 + int'(two); edges++) after_axi_edge();
    s_axi_bready = 1'b0;
    tick();
    if (write_log.size() < answered + 1 + int'(two)) begin
      fail("a write driven on the pins got no response");
      return;
    end
    first_resp = write_log[answered].resp;
    first_edge = write_log[answered].accepted;
    write_accept_delay = first_edge - raised;
    if (two) begin
      second_resp = write_log[answered + 1].resp;
      second_edge = write_log[answered + 1].accepted;
    end
  endtask

  // Drive one read, with ARVALID raised after the axi_clk edge that lies the
  // measured delay ahead of the edge that is to accept it (or the next one)
  task automatic drive_read(input logic [11:0] addr, input int accepted_at, output logic [31:0] data);
    int reads;
    int raised;
    int edges;
    bit answered;
    while (read_requests.size() != 0 || reads_done != reads_requested) tick();
    reads = reads_accepted;
    do after_axi_edge(); while (accepted_at >= 0 && core_cycle < accepted_at - read_accept_delay);
    raised = core_cycle;
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    for (edges = 0; edges < 20 && reads_accepted == reads; edges++) after_axi_edge();
    s_axi_arvalid = 1'b0;
    answered = 1'b0;
    data = '0;
    for (edges = 0; edges < 20 && !answered; edges++) begin
      before_axi_edge();
      if (s_axi_rvalid === 1'b1) begin
        answered = 1'b1;
        data = s_axi_rdata;
      end
      after_axi_edge();
    end
    s_axi_rready = 1'b0;
    if (!answered) fail($sformatf("a read of %h driven on the pins got no response", addr));
    read_accept_delay = last_ar_core - raised;
    read_delay_measured = 1'b1;
  endtask

  // a read accepted at this axi_clk edge
  task automatic read_at(input logic [11:0] addr, input int accepted_at, output logic [31:0] data);
    logic [31:0] info;
    if (!read_delay_measured) drive_read(REG_INFO, -1, info);
    if (core_cycle + 2 > accepted_at - read_accept_delay || (accepted_at - axi_edge_seen) % 2 != 0) begin
      fail($sformatf("bench: a read cannot be placed at edge %0d in cycle %0d", accepted_at, core_cycle));
    end
    drive_read(addr, accepted_at, data);
    if (last_ar_core != accepted_at) fail($sformatf("bench: a read aimed at edge %0d was accepted at edge %0d", accepted_at, last_ar_core));
  endtask

  // T from the DROPS of the beats that the start window held
  function automatic void mbist_pin_from_drops(input int sampled, input int drops);
    int count;
    int first;
    int last;
    first = -1;
    last = -1;
    for (int take = mbist_take_low; take <= mbist_take_high && take <= sampled; take++) begin
      count = 0;
      foreach (mbist_held[i]) begin
        if (mbist_held[i].sampled >= take && mbist_held[i].sampled <= sampled) count++;
      end
      foreach (mbist_drop_edges[i]) begin
        if (mbist_drop_edges[i] <= sampled) count++;
      end
      if (count == drops) begin
        if (first < 0) first = take;
        last = take;
      end
    end
    if (first < 0) begin
      fail($sformatf("DROPS %0d after edge %0d fits no take edge from %0d to %0d", drops, sampled, mbist_take_low, mbist_take_high));
    end else begin
      if (first != last) fail($sformatf("bench: the start window leaves T open from edge %0d to %0d", first, last));
      mbist_narrow(first, last, "MBIST_STATUS.DROPS");
    end
  endfunction

  // A clean test with local beats on every cycle around its START, which
  // DROPS places against T, and beats at edges T+20,484 to T+20,487, then
  // read back through runs. With pushes, four channel-scale sets land at T-3,
  // T-2, T+1 and T+2 and fill the queue, beats to unused targets at T-1 and T
  // keep T in reach of DROPS, pushes among the flood and at the last dropped
  // and first written edges find it full, and a CTRL.START follows the
  // self-test's START on the next edge that the channel allows.
  task automatic mbist_window_test(input bit pushes, input bit flood);
    logic [31:0] status;
    logic [31:0] record;
    logic [1:0] resp;
    logic [1:0] second_resp;
    int first_edge;
    int second_edge;
    int take;
    int done;
    int drops;
    int kept;
    int target;
    int planned;

    mbist_next_fail = '0;
    mbist_next_record = '0;
    reference_sram = -1;

    // room in the queue for the pushes around T
    while (chs_history.size() > sets_consumed) run_and_wait(make_config(1, 1, 1, 0, 0, 0, 0));
    resync_loader();
    if (pushes) write_config(make_config(2, 6, 1, 0, 6, 0, 6));
    kept = chs_history.size();
    // writes to the first entries and beats to the unused targets, but no pushes
    for (int count = 0; count < MBIST_WINDOW; count++) begin
      target = random_below(15);
      queue_beat(local_id(), {4'(target < 6 ? target : target + 1), 8'(random_below(4))}, random256());
    end
    planned = -1;
    if (pushes) begin
      wait_writes_idle();
      planned = predicted_take();
      schedule_push(planned - 3);
      schedule_push(planned - 2);
      schedule_beat(planned - 1, local_id(), {4'(7 + random_below(9)), 8'(random32())}, random256());
      schedule_beat(planned, local_id(), {4'(7 + random_below(9)), 8'(random32())}, random256());
      schedule_push(planned + 1);
      schedule_push(planned + 2);
    end
    drive_writes(REG_MBIST_CTRL, REG_CTRL, pushes, 0, resp, second_resp, first_edge, second_edge);
    if (resp !== RESP_OKAY) fail($sformatf("MBIST_CTRL.START got %b", resp));
    if (pushes) begin
      $display("mbist: MBIST_CTRL.START accepted at edge %0d, CTRL.START at edge %0d", first_edge, second_edge);
      if (second_resp !== RESP_SLVERR) fail($sformatf("CTRL.START right after an accepted MBIST_CTRL.START got %b", second_resp));
    end
    wait_bus_idle();
    core_wait(DROPS_SETTLE + 2);
    read_mbist(status);
    if (status[0] !== 1'b1) fail($sformatf("MBIST_STATUS %h after the start window: BUSY is not 1", status));
    mbist_pin_from_drops(last_ar_core - 1, int'(status[23:16]));
    take = mbist_take_low;
    done = take + MBIST_CYCLES;
    $display("mbist: START accepted at edge %0d, T at edge %0d, %0d of the window's beats dropped", first_edge, take, int'(status[23:16]));
    if (mbist_take_latency < 0) mbist_take_latency = take - first_edge;
    if (take - first_edge != mbist_take_latency) $display("mbist: T came %0d edges after START, %0d before", take - first_edge, mbist_take_latency);
    if (pushes && take != planned) fail($sformatf("bench: T at edge %0d, where the pushes were placed around edge %0d", take, planned));
    if (pushes && chs_history.size() != kept + 4) begin
      fail($sformatf("%0d of the four pushes at edges T-3, T-2, T+1 and T+2 entered the queue", chs_history.size() - kept));
    end

    // no run starts during the test, and a START is refused
    write_config(make_config(1, 6, 1, 0, 0, 0, 0));
    write_start(resp);
    if (resp !== RESP_SLVERR) fail($sformatf("CTRL.START during the test got %b", resp));
    mbist_refused_start("while a test runs");
    check_status("during the test");

    // The flood saturates DROPS. Its pushes find the queue full, so
    // STATUS.DROPS counts them instead.
    if (flood) begin
      core_wait(1000);
      for (int count = 0; count < 300; count++) begin
        target = random_below(16);
        if (target == int'(TARGET_CHANNEL_SCALE)) drop_pushes++;
        queue_beat(local_id(), {4'(target), 8'(random32())}, random256());
        if (random_below(3) == 0) queue_beat(foreign_id(), {4'(random_below(7)), 8'(random32())}, random256());
      end
      wait_bus_idle();
      core_wait(DROPS_SETTLE + 2);
      read_mbist(status);
      if (status[23:16] !== 8'd255) fail($sformatf("DROPS reads %0d after more than 255 dropped beats", status[23:16]));
      check_status("after the dropped beats");
    end

    // beats at the end of the test, written from edge T+20,486
    while (core_cycle < done - 40) tick();
    if (pushes) begin
      schedule_beat(done - 3, local_id(), {4'd0, 8'd252}, random256());
      schedule_beat(done - 2, local_id(), {4'd0, 8'd253}, random256());
      schedule_beat(done - 1, local_id(), {TARGET_CHANNEL_SCALE, 8'(random32())}, random256());
      schedule_beat(done, local_id(), {TARGET_CHANNEL_SCALE, 8'(random32())}, random256());
      schedule_beat(done + 1, local_id(), {4'd0, 8'd254}, random256());
      schedule_beat(done + 2, local_id(), {4'd0, 8'd255}, random256());
      drop_pushes += 2;
    end else begin
      schedule_beat(done - 3, local_id(), {TARGET_CHANNEL_SCALE, 8'(random32())}, {random256()[255:96], random_set()});
      for (int offset = -2; offset <= 1; offset++) begin
        schedule_beat(done + offset, local_id(), {4'd0, 8'(254 + offset)}, random256());
      end
      schedule_beat(done + 2, local_id(), {TARGET_CHANNEL_SCALE, 8'(random32())}, {random256()[255:96], random_set()});
      loader_credits -= 2;
      pushes_sent += 2;
    end

    // BUSY in the cycle before DONE rises, or DONE in the first cycle after
    if (pushes) begin
      read_at(REG_MBIST_STATUS, (done - axi_edge_seen) % 2 == 0 ? done + 2 : done + 1, status);
      if (status[1:0] !== 2'b10) fail($sformatf("MBIST_STATUS %h sampled at edge %0d, DONE edge %0d", status, last_ar_core - 1, done));
    end else begin
      read_at(REG_MBIST_STATUS, (done - axi_edge_seen) % 2 == 0 ? done : done - 1, status);
      if (status[1:0] !== 2'b01) fail($sformatf("MBIST_STATUS %h sampled at edge %0d, DONE edge %0d", status, last_ar_core - 1, done));
    end
    mbist_wait_done(status, record);
    drops = mbist_last_drops;
    $display("mbist: DONE %b, FAIL %h, DROPS %0d (%0d expected), MBIST_FAIL %h", status[1], status[12:4], status[23:16], drops, record);
    if (status[12:4] !== '0 || record[23] !== 1'b0) fail("the clean test failed");
    resync_loader();
    check_status("after the test");
  endtask

  // Runs that read the buffers back after a test: entries 252 to 255 keep
  // what the end of the test left in activation SRAMs 0 and 1, 0 to 15 keep
  // background 7 in every 128-bit SRAM, and 16 to 47 keep the scale SRAMs
  // at 0, one at a time
  task automatic mbist_read_back();
    for (int entry = 252; entry < 256; entry++) begin
      for (int target = 1; target < 6; target++) queue_beat(local_id(), {4'(target), 8'(entry)}, random256());
    end
    for (int entry = 0; entry < 16; entry++) begin
      queue_beat(local_id(), {4'd4, 8'(entry)}, random256());
      queue_beat(local_id(), {4'd5, 8'(entry)}, random256());
    end
    for (int entry = 16; entry < 48; entry++) begin
      for (int target = 0; target < 6; target++) begin
        if (target != (entry < 32 ? 4 : 5)) queue_beat(local_id(), {4'(target), 8'(entry)}, random256());
      end
    end
    wait_bus_idle();
    pusher_on = 1'b1;
    run_and_wait(make_config(4, 1, 1, 252, 1, 252, 1));
    run_and_wait(make_config(2, 8, 1, 0, 8, 0, 8));
    run_and_wait(make_config(2, 8, 2, 16, 8, 16, 8));
    run_and_wait(make_config(2, 8, 1, 32, 8, 32, 8));
    load_entries(64, 32);
    run_and_wait(make_config(4, 8, 1, 64, 8, 64, 8));
    pusher_on = 1'b0;
    wait_idle();
    check_status("after the runs that read the buffers back");
  endtask

  // MBIST_CTRL.START with scan_mode at 1. The control registers then run on
  // core_clk, and scan_mode changes only while both clocks are low.
  task automatic scan_mode_start(output logic [1:0] resp);
    bit accepted;
    int cycles;
    while (write_requests.size() != 0 || writes_done != writes_requested || read_requests.size() != 0 || reads_done != reads_requested) begin
      tick();
    end
    do @(negedge core_clk); while (axi_clk !== 1'b0);
    #(DRIVE_NS);
    scan_access = 1'b1;
    scan_mode = 1'b1;
    @(posedge core_clk);
    #(DRIVE_NS);
    s_axi_awaddr = REG_MBIST_CTRL;
    s_axi_wdata = 32'h1;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    accepted = 1'b0;
    for (cycles = 0; cycles < 20 && !accepted; cycles++) begin
      @(negedge core_clk);
      accepted = s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
      @(posedge core_clk);
      #(DRIVE_NS);
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    resp = RESP_NONE;
    for (cycles = 0; cycles < 20 && resp == RESP_NONE; cycles++) begin
      @(negedge core_clk);
      if (s_axi_bvalid === 1'b1) resp = s_axi_bresp;
      @(posedge core_clk);
      #(DRIVE_NS);
    end
    s_axi_bready = 1'b0;
    do @(negedge core_clk); while (axi_clk !== 1'b0);
    #(DRIVE_NS);
    scan_mode = 1'b0;
    tick();
    scan_access = 1'b0;
    if (!accepted) fail("the write of MBIST_CTRL in scan mode was not accepted");
    if (resp == RESP_NONE) fail("the write of MBIST_CTRL in scan mode got no response");
    mbist_refused = resp !== RESP_OKAY;
  endtask

  // A run that must finish, because the queue holds its sets. One that
  // waits for a set stops the bench here with the queue's state.
  localparam int SET_WAIT_LIMIT = 400;

  task automatic run_within_limit(input run_config_t config_value, input string what);
    logic [31:0] status;
    int limit;
    start_run(config_value);
    limit = core_cycle + SET_WAIT_LIMIT;
    while (expected_runs.size() != 0 && core_cycle < limit) tick();
    if (expected_runs.size() != 0) begin
      read_status(status);
      fail($sformatf("%s did not finish within %0d cycles: STATUS %h, CHS_FILL %0d, %0d of the bench's %0d sets popped, loader count %0d",
                     what, SET_WAIT_LIMIT, status, status[6:4], sets_consumed, chs_history.size(), loader_credits));
      finish_bench();
    end
    wait_idle();
  endtask

  // After both resets the loader fills the queue by its rule, and a run of
  // four passes empties it, so that the loader holds its four credits but
  // no sets when the test is taken. Its four pushes at edges T to T+3 must
  // enter the queue, or the runs after the test wait for sets forever.
  task automatic mbist_pushes_test();
    logic [31:0] status;
    logic [31:0] record;
    logic [1:0] resp;
    logic [1:0] second_resp;
    int first_edge;
    int second_edge;
    int pushed;
    int take;
    int done;
    int read_edge;

    // Take T at the edge after the START unless a test measured it, and
    // check that by BUSY or DONE at the end of the test.
    if (mbist_take_latency < 0) mbist_take_latency = 1;
    stop_traffic();
    fork
      core_reset_pulse();
      axi_reset_pulse();
    join
    restart_after_core_reset();

    // fill the queue by the rule, and let STATUS show the last push
    fill_queue();
    core_wait(DROPS_SETTLE);
    read_status(status);
    $display("mbist: queue filled, STATUS %h, loader count %0d", status, loader_credits);
    if (int'(status[6:4]) != CHS_DEPTH || loader_credits != 0) begin
      fail($sformatf("CHS_FILL %0d and a loader count of %0d after four pushes, expected %0d and 0", status[6:4], loader_credits, CHS_DEPTH));
    end

    // empty it with four passes of one entry
    load_entries(0, 4);
    run_and_wait(make_config(4, 1, 1, 0, 1, 0, 1));
    if (loader_credits != CHS_DEPTH) fail($sformatf("the loader counts %0d credits after four pops, expected %0d", loader_credits, CHS_DEPTH));
    check_status("after the run that emptied the queue");

    // measure the write channel's delay, then take the test with a push at
    // each edge from T to T+3
    drive_writes(REG_WGT_STEP, REG_WGT_STEP, 1'b0, 0, resp, second_resp, first_edge, second_edge);
    pushed = chs_history.size();
    wait_writes_idle();
    take = predicted_take();
    for (int offset = 0; offset < CHS_DEPTH; offset++) schedule_push(take + offset);
    drive_writes(REG_MBIST_CTRL, REG_MBIST_CTRL, 1'b0, 0, resp, second_resp, first_edge, second_edge);
    if (resp !== RESP_OKAY) fail($sformatf("MBIST_CTRL.START after the queue ran empty got %b", resp));
    if (first_edge + mbist_take_latency != take) fail($sformatf("bench: START accepted at edge %0d, not %0d", first_edge, take - mbist_take_latency));
    mbist_wait_busy();
    done = take + MBIST_CYCLES;
    $display("mbist: START accepted at edge %0d, T expected at edge %0d, last push sampled at edge %0d, loader count %0d",
             first_edge, take, last_push_edge, loader_credits);
    if (chs_history.size() != pushed + CHS_DEPTH || last_push_edge != take + CHS_DEPTH - 1) begin
      fail($sformatf("bench: %0d pushes, the last at edge %0d, where four were placed at edges %0d to %0d",
                     chs_history.size() - pushed, last_push_edge, take, take + CHS_DEPTH - 1));
    end

    // BUSY in the cycle before DONE rises, or DONE in the first cycle after
    read_edge = (done - axi_edge_seen) % 2 == 0 ? done : done + 1;
    read_at(REG_MBIST_STATUS, read_edge, status);
    if (status[1:0] !== (read_edge == done ? 2'b01 : 2'b10)) begin
      fail($sformatf("MBIST_STATUS %h sampled after edge %0d, with T expected at edge %0d", status, read_edge - 1, take));
    end
    mbist_wait_done(status, record);
    $display("mbist: DONE %b, FAIL %h, DROPS %0d after four pushes during the test", status[1], status[12:4], status[23:16]);
    if (status[1] !== 1'b1 || status[12:4] !== '0 || record[23] !== 1'b0) fail("the clean test with pushes failed");
    if (status[23:16] !== 8'd0) fail($sformatf("MBIST_STATUS.DROPS reads %0d after a test that only pushes met, expected 0", status[23:16]));
    read_status(status);
    if (int'(status[6:4]) != CHS_DEPTH) begin
      fail($sformatf("CHS_FILL reads %0d after the test, expected the %0d sets pushed during it", status[6:4], CHS_DEPTH));
    end
    check_status("after the test with pushes");

    // the runs after the test use the four sets, and each pop returns a credit
    $display("mbist: runs of one pass and of three after the test, from the sets pushed during it");
    load_entries(0, 16);
    run_within_limit(make_config(1, 4, 1, 0, 4, 0, 4), "the run of one pass after the test");
    if (loader_credits != 1) fail($sformatf("the loader counts %0d credits after the first pop, expected 1", loader_credits));
    run_within_limit(make_config(3, 4, 1, 4, 4, 4, 4), "the run of three passes after the test");
    if (loader_credits != CHS_DEPTH) fail($sformatf("the loader counts %0d credits after four pops, expected %0d", loader_credits, CHS_DEPTH));
    check_status("after the runs that used the pushes of the test");
  endtask

  task automatic test_mbist();
    logic [31:0] status;
    logic [31:0] record;
    logic [31:0] data;
    logic [1:0] resp;
    logic [1:0] second_resp;
    int first_edge;
    int second_edge;
    int reset_cycle;
    int release_edge;
    int runs;

    load_entries(0, 256);

    $display("mbist: registers after reset, and writes with START at 0");
    axi_read(REG_MBIST_CTRL, data, resp);
    read_mbist(status);
    read_mbist_record(record);
    axi_write(REG_MBIST_CTRL, 32'h0, 4'hF, resp);
    axi_write(REG_MBIST_CTRL, 32'h1, 4'hE, resp);
    axi_write(REG_MBIST_CTRL, 32'hFFFF_FFFE, 4'hF, resp);
    core_wait(40);
    read_mbist(status);
    if (status !== '0) fail($sformatf("MBIST_STATUS %h after writes without START", status));

    $display("mbist: START refused with scan_mode at 1");
    scan_mode_start(resp);
    if (resp !== RESP_SLVERR) fail($sformatf("MBIST_CTRL.START with scan_mode at 1 got %b", resp));
    read_mbist(status);
    if (status[3] !== 1'b1) fail("REFUSED is not 1 after a START in scan mode");

    $display("mbist: START refused while a run is queued, busy, or holds its results");
    pusher_on = 1'b1;
    start_run(make_config(6, 32, 1, 0, 32, 0, 32));
    start_run(make_config(2, 16, 1, 100, 16, 100, 16));
    read_status(status);
    if (status[1:0] != 2'b11) fail($sformatf("STATUS %h with a run queued", status));
    mbist_refused_start("while a run is queued");
    do read_status(status); while (status[1]);
    mbist_refused_start("while a run is busy");
    wait_idle();
    ready_percent = 0;
    read_status(status);
    runs = int'(status[23:16]);
    start_run(make_config(2, 6, 1, 0, 6, 0, 6));
    do read_status(status); while (int'(status[23:16]) == runs);
    if (status[0] !== 1'b1) fail($sformatf("STATUS %h while the run's results wait", status));
    mbist_refused_start("while a run's results wait in the macro");
    ready_percent = 100;
    wait_idle();
    pusher_on = 1'b0;
    resync_loader();

    $display("mbist: a clean test, with load beats around its start and its end");
    mbist_window_test(1'b0, 1'b0);
    mbist_read_back();

    $display("mbist: MBIST_CTRL.START right after CTRL.START, and later");
    pusher_on = 1'b1;
    write_config(make_config(3, 16, 1, 0, 16, 0, 16));
    for (int gap = 0; gap < 4; gap++) begin
      drive_writes(REG_CTRL, REG_MBIST_CTRL, 1'b1, gap, resp, second_resp, first_edge, second_edge);
      $display("mbist: CTRL.START at edge %0d, MBIST_CTRL.START at edge %0d", first_edge, second_edge);
      if (resp !== RESP_OKAY || second_resp !== RESP_SLVERR) begin
        fail($sformatf("CTRL.START got %b and MBIST_CTRL.START %0d edges later %b", resp, second_edge - first_edge, second_resp));
      end
      wait_idle();
    end
    pusher_on = 1'b0;
    resync_loader();

    $display("mbist: CTRL.START right after MBIST_CTRL.START, in a test with pushes at T and DROPS saturated");
    mbist_window_test(1'b1, 1'b1);
    mbist_read_back();

    $display("mbist: a second START right behind the first, then a core reset in mid-test");
    drive_writes(REG_MBIST_CTRL, REG_MBIST_CTRL, 1'b1, 0, resp, second_resp, first_edge, second_edge);
    if (resp !== RESP_OKAY || second_resp !== RESP_SLVERR) fail($sformatf("two STARTs got %b and %b", resp, second_resp));
    mbist_wait_busy();
    core_wait(random_range(100, 5000));
    stop_traffic();
    reset_cycle = core_cycle;
    assert_core_reset();
    core_wait(6);
    read_mbist(status);
    if (status[1:0] !== 2'b00 || status[12:4] !== '0 || status[23:16] !== '0) fail($sformatf("MBIST_STATUS %h in a core reset", status));
    read_mbist_record(record);
    do read_status(status); while (!status[2]);
    mbist_refused_start("in a core reset");
    while (core_cycle < reset_cycle + 16) tick();
    core_rst_n = 1'b1;
    release_edge = core_cycle + 1;
    schedule_beat(release_edge + 4, local_id(), {4'd0, 8'd200}, random256());
    restart_after_core_reset();
    read_mbist(status);
    read_mbist_record(record);
    if (status[3] !== 1'b1) fail("REFUSED did not stay 1 through a core reset");
    for (int target = 1; target < 6; target++) queue_beat(local_id(), {4'(target), 8'd200}, random256());
    wait_bus_idle();
    pusher_on = 1'b1;
    run_and_wait(make_config(1, 1, 1, 200, 0, 200, 0));
    pusher_on = 1'b0;
    resync_loader();

    $display("mbist: an AXI reset in mid-test, with requests held through its end");
    mbist_start(resp);
    if (resp !== RESP_OKAY) fail($sformatf("MBIST_CTRL.START after the core reset got %b", resp));
    read_mbist(status);
    mbist_wait_busy();
    mbist_refused_start("while a test runs");
    core_wait(random_range(100, 5000));
    axi_reset_pulse(random_below(4), REG_MBIST_STATUS);
    read_mbist(status);
    if (status[0] !== 1'b1 || status[3] !== 1'b0) fail($sformatf("MBIST_STATUS %h after an AXI reset in mid-test", status));
    mbist_wait_done(status, record);
    if (status[1] !== 1'b1 || status[12:4] !== '0 || record !== '0) fail($sformatf("MBIST_STATUS %h and MBIST_FAIL %h after the AXI reset", status, record));
    load_entries(0, 64);
    pusher_on = 1'b1;
    run_and_wait(make_config(4, 16, 2, 0, 16, 48, 0));
    check_status("after the self-test tests");

    $display("mbist: pushes from edge T on, sent by the loader rule after both resets");
    mbist_pushes_test();
  endtask

  // a fault in one SRAM, from this run's draws
  function automatic int draw_word();
    if (random_below(4) == 0) return random_below(2) == 0 ? 0 : MBIST_WORDS - 1;
    return random_below(MBIST_WORDS);
  endfunction

  function automatic sram_faults::fault_t draw_fault(input int sram, input int kind);
    sram_faults::fault_t fault;
    int width;
    width = sram_faults::width_of(sram);
    fault.kind = sram_faults::fault_class_t'(kind);
    fault.sram = sram;
    fault.word = draw_word();
    do fault.other_word = draw_word(); while (fault.other_word == fault.word);
    fault.bit_index = random_below(width);

    // Draw the two bits of a coupling within a word with equal parity, so
    // that the solid and checkerboard backgrounds alone would miss it
    do begin
      fault.victim_bit = random_below(width);
    end while (fault.victim_bit == fault.bit_index || kind == sram_faults::BIT_COUPLING && (fault.victim_bit - fault.bit_index) % 2 != 0);
    fault.rising = random_below(2) == 1;
    fault.value = random_below(2) == 1;
    return fault;
  endfunction

  // A test with one fault in one SRAM: FAIL has that SRAM's bit alone, and
  // MBIST_FAIL gives the first failing read that the reference finds
  task automatic mbist_fault_test(input int sram, input int kind);
    sram_faults::fault_t fault;
    logic [31:0] expected;
    logic [31:0] status;
    logic [31:0] record;
    logic [1:0] resp;
    fault = draw_fault(sram, kind);
    for (int entry = 0; entry < MBIST_WORDS; entry++) begin
      if (written[entry][target_of(sram)] !== 1'b1) begin
        fail($sformatf("bench: entry %0d of SRAM %0d is not known before its test", entry, sram));
        return;
      end
      reference_mem[entry] = shadow_word(sram, entry) & width_mask(sram);
    end
    sram_faults::fault = fault;
    expected = march_reference(sram);
    $display("mbist faults: SRAM %0d (%s), %s: %s, FAIL %03h, MBIST_FAIL %h (address %0d, element %0d, background %0d)",
             sram, sram_faults::sram_name(sram), sram_faults::class_name(fault.kind), sram_faults::describe(fault), 9'(1 << sram),
             expected, expected[7:0], expected[10:8], expected[14:12]);
    if (expected[23] !== 1'b1) fail($sformatf("bench: the reference finds no failure for %s", sram_faults::describe(fault)));
    if (kind == sram_faults::BIT_COUPLING && expected[14:12] < 2) fail("bench: the backgrounds before 2 found a coupling of bits of one parity");
    reference_sram = sram;
    mbist_next_fail = 9'(1 << sram);
    mbist_next_record = expected;
    mbist_start(resp);
    if (resp !== RESP_OKAY) fail($sformatf("MBIST_CTRL.START got %b", resp));
    mbist_wait_busy();
    mbist_wait_done(status, record);
    if (status[12:4] !== 9'(1 << sram) || record !== expected) begin
      fail($sformatf("the test of SRAM %0d with %s gave FAIL %03h and MBIST_FAIL %h, expected %03h and %h",
                     sram, sram_faults::describe(fault), status[12:4], record, 9'(1 << sram), expected));
    end
    sram_faults::fault.kind = sram_faults::NO_FAULT;
    reference_sram = -1;
    mbist_next_fail = '0;
    mbist_next_record = '0;
  endtask

  // Each SRAM in turn gets fault class (SRAM + seed) mod 5, after a clean
  // test, so that seeds 1 to 5 cover every pair
  task automatic test_mbist_faults();
    logic [31:0] status;
    logic [31:0] record;
    logic [1:0] resp;
    $display("mbist faults: a clean test");
    mbist_start(resp);
    if (resp !== RESP_OKAY) fail($sformatf("MBIST_CTRL.START got %b", resp));
    mbist_wait_busy();
    mbist_wait_done(status, record);
    for (int sram = 0; sram < MBIST_SRAMS; sram++) begin
      mbist_fault_test(sram, (sram + seed) % sram_faults::FAULT_CLASSES);
    end
    load_entries(0, 32);
    pusher_on = 1'b1;
    run_and_wait(make_config(4, 8, 1, 0, 8, 0, 8));
    check_status("after the fault tests");
  endtask

  // main sequence

  // one test of the run
  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "passes": test_passes();
      "scales": test_scales();
      "load": test_load();
      "sink": test_sink();
      "axi": test_axi();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "both_resets": test_both_resets();
      "credit": test_credit();
      "overflow": test_overflow();
      "stalled": test_stalled();
      "mbist": test_mbist();
      "mbist_faults": test_mbist_faults();
      "mbist_pushes": mbist_pushes_test();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // A run names one test or several joined by +, such as scales+overflow
  string test_names [$];

  function automatic void split_tests();
    int first;
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name.getc(i) == "+") begin
        test_names.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  function automatic real watchdog_of(input string name);
    if (name == "workload") return 20.0;
    if (name == "mbist") return 160.0;
    if (name == "mbist_faults") return 250.0;
    if (name == "mbist_pushes") return 40.0;
    return 60.0;
  endfunction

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
    split_tests();
    watchdog_us = 0.0;
    foreach (test_names[i]) watchdog_us += watchdog_of(test_names[i]);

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

    foreach (test_names[i]) run_test(test_names[i]);

    core_wait(20);
    if (expected_runs.size() != 0) fail($sformatf("%0d runs never finished", expected_runs.size()));
    if (read_expects.size() != 0 || write_expects.size() != 0) fail("AXI responses never came");
    if (mbist_active || mbist_held.size() != 0) fail("bench: a self-test never ended");
    $display("%0d passes and %0d beats checked, %0d runs withdrawn by AXI resets, %0d local writes, %0d core cycles",
             passes_done, beats_taken, optional_runs_dropped, local_writes, core_cycle);
    $display("STALLED judged on %0d STATUS reads at 1 and %0d at 0, %0d left open",
             stalled_reads[1], stalled_reads[0], stalled_reads[2]);
    $display("%0d local beats dropped by self-tests", mbist_beats_dropped);
    finish_bench();
  end

endmodule
