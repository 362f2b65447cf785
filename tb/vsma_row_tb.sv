// Smolyan-VSMA row of four copies
`timescale 1ns/1ps

`ifndef ROW_LINK
`define ROW_LINK vsma_row_link
`endif

package vsma_row_pkg;

  typedef struct {
    string path;
    int entry;
    logic [127:0] data;
  } buffer_write_t;

  buffer_write_t buffer_writes [$];

  function automatic void note_write(input string path, input int entry, input logic [127:0] data);
    buffer_write_t write;
    write.path = path;
    write.entry = entry;
    write.data = data;
    buffer_writes.push_back(write);
  endfunction

endpackage

// buffer writes of every copy, seen at the SRAM wrappers
module vsma_row_write_watch #(parameter int WIDTH = 128) (
  input logic             clk,
  input logic             enable,
  input logic             write,
  input logic [7:0]       address,
  input logic [WIDTH-1:0] write_data
);

  always @(posedge clk) begin
    if (enable === 1'b1 && write === 1'b1) begin
      vsma_row_pkg::note_write($sformatf("%m"), int'(address), 128'(write_data));
    end
  end

endmodule

bind vsma_sram_256x128 vsma_row_write_watch #(.WIDTH(128)) u_row_watch (
  .clk(clk), .enable(enable), .write(write), .address(address), .write_data(write_data));
bind vsma_sram_256x32 vsma_row_write_watch #(.WIDTH(32)) u_row_watch (
  .clk(clk), .enable(enable), .write(write), .address(address), .write_data(write_data));

// abutment of one copy's east pins to the next copy's west pins
module vsma_row_link #(parameter int POSITION = 0) (
  input  logic         core_clk,
  input  logic         in_valid,
  input  logic [3:0]   in_id,
  input  logic [11:0]  in_addr,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [3:0]   out_id,
  output logic [11:0]  out_addr,
  output logic [255:0] out_data
);

  assign out_valid = in_valid;
  assign out_id = in_id;
  assign out_addr = in_addr;
  assign out_data = in_data;

endmodule

module vsma_row_tb;
  import vsma_tb_pkg::*;

  localparam int COPIES = 4;
  localparam int MACROS = 9;
  localparam int WRITE_LIMIT = 8;
  localparam real DRIVE_NS = 0.1;
  localparam real TEST_NS = 0.2;

  // shared clocks and resets
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  real period_ns = 0.889;

  // load bus: bus[n] is copy n's west side
  logic bus_valid [COPIES+1];
  logic [3:0] bus_id [COPIES+1];
  logic [11:0] bus_addr [COPIES+1];
  logic [255:0] bus_data [COPIES+1];
  logic east_valid [COPIES];
  logic [3:0] east_id [COPIES];
  logic [11:0] east_addr [COPIES];
  logic [255:0] east_data [COPIES];

  // each copy's own ports
  logic res_valid [COPIES];
  logic res_last [COPIES];
  logic [63:0] res_data [COPIES];
  logic res_ready [COPIES];
  logic chs_credit [COPIES];
  logic s_axi_awvalid [COPIES];
  logic s_axi_awready [COPIES];
  logic [11:0] s_axi_awaddr [COPIES];
  logic s_axi_wvalid [COPIES];
  logic s_axi_wready [COPIES];
  logic [31:0] s_axi_wdata [COPIES];
  logic s_axi_bvalid [COPIES];
  logic s_axi_bready [COPIES];
  logic [1:0] s_axi_bresp [COPIES];
  logic s_axi_arvalid [COPIES];
  logic s_axi_arready [COPIES];
  logic [11:0] s_axi_araddr [COPIES];
  logic s_axi_rvalid [COPIES];
  logic s_axi_rready [COPIES];
  logic [31:0] s_axi_rdata [COPIES];
  logic [1:0] s_axi_rresp [COPIES];
  logic [15:0] scan_out [COPIES];

  initial begin
    bus_valid[0] = 1'b0;
    bus_id[0] = '0;
    bus_addr[0] = '0;
    bus_data[0] = '0;
    for (int copy = 0; copy < COPIES; copy++) begin
      res_ready[copy] = 1'b1;
      s_axi_awvalid[copy] = 1'b0;
      s_axi_awaddr[copy] = '0;
      s_axi_wvalid[copy] = 1'b0;
      s_axi_wdata[copy] = '0;
      s_axi_bready[copy] = 1'b0;
      s_axi_arvalid[copy] = 1'b0;
      s_axi_araddr[copy] = '0;
      s_axi_rready[copy] = 1'b0;
    end
  end

  for (genvar n = 0; n < COPIES; n++) begin : g_copy
    vsma u_vsma (
      .core_clk(core_clk),
      .axi_clk(axi_clk),
      .core_rst_n(core_rst_n),
      .axi_rst_n(axi_rst_n),
      .macro_id(4'(n)),
      .ld_in_valid(bus_valid[n]),
      .ld_in_id(bus_id[n]),
      .ld_in_addr(bus_addr[n]),
      .ld_in_data(bus_data[n]),
      .ld_out_valid(east_valid[n]),
      .ld_out_id(east_id[n]),
      .ld_out_addr(east_addr[n]),
      .ld_out_data(east_data[n]),
      .res_valid(res_valid[n]),
      .res_last(res_last[n]),
      .res_data(res_data[n]),
      .res_ready(res_ready[n]),
      .chs_credit(chs_credit[n]),
      .s_axi_awvalid(s_axi_awvalid[n]),
      .s_axi_awready(s_axi_awready[n]),
      .s_axi_awaddr(s_axi_awaddr[n]),
      .s_axi_wvalid(s_axi_wvalid[n]),
      .s_axi_wready(s_axi_wready[n]),
      .s_axi_wdata(s_axi_wdata[n]),
      .s_axi_wstrb(4'hF),
      .s_axi_bvalid(s_axi_bvalid[n]),
      .s_axi_bready(s_axi_bready[n]),
      .s_axi_bresp(s_axi_bresp[n]),
      .s_axi_arvalid(s_axi_arvalid[n]),
      .s_axi_arready(s_axi_arready[n]),
      .s_axi_araddr(s_axi_araddr[n]),
      .s_axi_rvalid(s_axi_rvalid[n]),
      .s_axi_rready(s_axi_rready[n]),
      .s_axi_rdata(s_axi_rdata[n]),
      .s_axi_rresp(s_axi_rresp[n]),
      .scan_en(1'b0),
      .scan_mode(1'b0),
      .scan_in(16'd0),
      .scan_out(scan_out[n])
    );

    `ROW_LINK #(.POSITION(n + 1)) u_link (
      .core_clk(core_clk),
      .in_valid(east_valid[n]),
      .in_id(east_id[n]),
      .in_addr(east_addr[n]),
      .in_data(east_data[n]),
      .out_valid(bus_valid[n + 1]),
      .out_id(bus_id[n + 1]),
      .out_addr(bus_addr[n + 1]),
      .out_data(bus_data[n + 1])
    );
  end

  // progress and misses
  int errors = 0;
  int seed = 1;
  int core_cycle = 0;
  bit finished = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 12) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void finish_row();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("ROW PASS");
      $finish;
    end else begin
      $fatal(1, "ROW FAIL: %0d misses", errors);
    end
  endfunction

  // own generator, as in the single-copy bench
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] random32();
    random_state = next_word(random_state);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  task automatic run_clocks();
    int period_ps;
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #(real'(period_ps / 2) / 1000.0);
      core_clk = 1'b1;
      axi_clk = !axi_clk;
      #(real'(period_ps - period_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
  endtask

  task automatic tick();
    @(posedge core_clk);
    #(TEST_NS);
  endtask

  // shadow buffers and sets of each copy

  logic [127:0] act_mem [COPIES][4][256];
  logic [31:0] act_scale_mem [COPIES][256];
  logic [127:0] wgt_mem [COPIES][3][256];
  logic [31:0] wgt_scale_mem [COPIES][256];
  logic [95:0] chs_history [COPIES][$];
  int sets_used [COPIES];

  // writes each copy owes its buffers, oldest first
  typedef struct packed {
    int entry;
    logic [127:0] data;
    int cycle;
  } owed_write_t;

  owed_write_t owed [COPIES*MACROS][$];
  int writes_checked = 0;

  // A copy under a memory self-test drops its local beats but channel-scale
  // pushes, and its buffer writes are the test's own
  bit testing [COPIES];
  int dropped [COPIES];

  // Read a queue of owed writes out, change the copy and store it back.
  // One simulator was seen to run push_back and pop_front on an element of
  // this array (36 queues, not a power of two) on an emptied copy of it, and
  // lost every other write owed there.
  function automatic void owe(input int copy, input int macro, input int entry, input logic [127:0] word);
    owed_write_t queue [$];
    queue = owed[copy * MACROS + macro];
    queue.push_back({entry, word, core_cycle});
    owed[copy * MACROS + macro] = queue;
  endfunction

  function automatic owed_write_t take_oldest(input int slot);
    owed_write_t queue [$];
    owed_write_t oldest;
    queue = owed[slot];
    oldest = queue.pop_front();
    owed[slot] = queue;
    return oldest;
  endfunction

  // a local beat at copy n's west pins, sampled at the next edge
  function automatic void observe_copy(input int copy);
    int target;
    int entry;
    logic [255:0] data;
    if (bus_valid[copy] !== 1'b1 || (int'(bus_id[copy]) != copy && bus_id[copy] != BROADCAST_ID)) return;
    target = int'(bus_addr[copy][11:8]);
    entry = int'(bus_addr[copy][7:0]);
    data = bus_data[copy];
    if (testing[copy] && target != int'(TARGET_CHANNEL_SCALE)) begin
      dropped[copy]++;
      return;
    end
    case (target)
      0, 1: begin
        act_mem[copy][2 * target][entry] = data[127:0];
        act_mem[copy][2 * target + 1][entry] = data[255:128];
        owe(copy, 2 * target, entry, data[127:0]);
        owe(copy, 2 * target + 1, entry, data[255:128]);
      end
      2: begin
        wgt_mem[copy][0][entry] = data[127:0];
        wgt_mem[copy][1][entry] = data[255:128];
        owe(copy, 4, entry, data[127:0]);
        owe(copy, 5, entry, data[255:128]);
      end
      3: begin
        wgt_mem[copy][2][entry] = data[127:0];
        owe(copy, 6, entry, data[127:0]);
      end
      4: begin
        act_scale_mem[copy][entry] = data[31:0];
        owe(copy, 7, entry, 128'(data[31:0]));
      end
      5: begin
        wgt_scale_mem[copy][entry] = data[31:0];
        owe(copy, 8, entry, 128'(data[31:0]));
      end
      6: chs_history[copy].push_back(data[95:0]);
      default: ;
    endcase
  endfunction

  // copy and macro from an instance path such as vsma_row_tb.g_copy[2]....u_act_mem_1.u_row_watch
  function automatic int copy_of(input string path);
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_copy[") return int'(path.getc(i + 7)) - 48;
    end
    return -1;
  endfunction

  function automatic bit has(input string path, input string name);
    for (int i = 0; i + name.len() <= path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int macro_of(input string path);
    string names [MACROS] = '{"u_act_mem_0", "u_act_mem_1", "u_act_mem_2", "u_act_mem_3",
                              "u_wgt_mem_0", "u_wgt_mem_1", "u_wgt_mem_2", "u_act_scale_mem", "u_wgt_scale_mem"};
    foreach (names[i]) begin
      if (has(path, names[i])) return i;
    end
    return -1;
  endfunction

  // every buffer write must be one that a beat addressed to its own copy asked for
  function automatic void check_writes();
    vsma_row_pkg::buffer_write_t write;
    owed_write_t expected;
    int copy;
    int macro;
    while (vsma_row_pkg::buffer_writes.size() != 0) begin
      write = vsma_row_pkg::buffer_writes.pop_front();
      copy = copy_of(write.path);
      macro = macro_of(write.path);
      if (copy < 0 || copy >= COPIES || macro < 0) begin
        fail($sformatf("row: a buffer write at %s that the bench cannot place", write.path));
        continue;
      end
      if (testing[copy]) continue;
      if (owed[copy * MACROS + macro].size() == 0) begin
        fail($sformatf("row: copy %0d wrote entry %0d of %s with no beat addressed to it", copy, write.entry, write.path));
        continue;
      end
      expected = take_oldest(copy * MACROS + macro);
      if (write.entry != expected.entry || write.data !== expected.data) begin
        fail($sformatf("row: copy %0d wrote entry %0d (%h) of macro %0d, its beat asked for entry %0d (%h)",
                       copy, write.entry, write.data, macro, expected.entry, expected.data));
      end
      writes_checked++;
    end
    for (int n = 0; n < COPIES; n++) begin
      for (int m = 0; m < MACROS; m++) begin
        if (owed[n * MACROS + m].size() != 0 && core_cycle - owed[n * MACROS + m][0].cycle > WRITE_LIMIT) begin
          fail($sformatf("row: copy %0d did not write entry %0d of macro %0d within %0d cycles", n, owed[n * MACROS + m][0].entry, m, WRITE_LIMIT));
          void'(take_oldest(n * MACROS + m));
        end
      end
    end
  endfunction

  // copy n's ld_in must be copy 0's, 2n cycles later, and the last copy's ld_out 2 cycles after its ld_in
  localparam int HISTORY = 2 * COPIES + 1;
  logic [272:0] west_history [HISTORY];
  int bus_checks = 0;

  function automatic void check_chain();
    logic [272:0] beat;
    for (int i = HISTORY - 1; i > 0; i--) west_history[i] = west_history[i - 1];
    west_history[0] = {bus_valid[0], bus_id[0], bus_addr[0], bus_data[0]};
    if (core_cycle < HISTORY + 4) return;
    for (int n = 1; n <= COPIES; n++) begin
      beat = west_history[2 * n];
      if (bus_valid[n] !== beat[272] || (beat[272] && {bus_id[n], bus_addr[n], bus_data[n]} !== beat[271:0])) begin
        fail($sformatf("row: %s is not copy 0's ld_in delayed by %0d cycles (valid %b, expected %b)",
                       n < COPIES ? $sformatf("copy %0d's ld_in", n) : "the last copy's ld_out", 2 * n, bus_valid[n], beat[272]));
      end
      bus_checks++;
    end
  endfunction

  // runs and results of each copy

  run_config_t run_of [COPIES];
  bit running [COPIES];
  int pass_number [COPIES];
  int beat_index [COPIES];
  int beats_taken [COPIES];
  logic [RESULTS*32-1:0] acc_now [COPIES];
  int ready_percent = 70;

  function automatic logic [RESULTS*32-1:0] pass_acc(input int copy, input run_config_t config_value, input int pass);
    int act_entry;
    int wgt_entry;
    logic [RESULTS*32-1:0] acc;
    acc = '0;
    for (int e = 0; e < int'(config_value.entries); e++) begin
      act_entry = (int'(config_value.act_base) + pass * int'(config_value.act_step) + e) % 256;
      wgt_entry = (int'(config_value.wgt_base) + pass * int'(config_value.wgt_step) + e) % 256;
      acc = add_sums(acc, entry_sums({wgt_mem[copy][2][wgt_entry], wgt_mem[copy][1][wgt_entry], wgt_mem[copy][0][wgt_entry]},
                                     wgt_scale_mem[copy][wgt_entry][LANES*4-1:0],
                                     {act_mem[copy][3][act_entry][127:64], act_mem[copy][2][act_entry][127:64],
                                      act_mem[copy][1][act_entry][127:64], act_mem[copy][0][act_entry][127:64],
                                      act_mem[copy][3][act_entry][63:0], act_mem[copy][2][act_entry][63:0],
                                      act_mem[copy][1][act_entry][63:0], act_mem[copy][0][act_entry][63:0]},
                                     act_scale_mem[copy][act_entry]));
    end
    return acc;
  endfunction

  function automatic void check_results(input int copy);
    run_config_t config_value;
    logic [63:0] expected;
    if (res_valid[copy] !== 1'b1 || res_ready[copy] !== 1'b1) return;
    if (!running[copy]) begin
      fail($sformatf("row: copy %0d sent a result beat with no run", copy));
      return;
    end
    config_value = run_of[copy];
    if (beat_index[copy] == 0) acc_now[copy] = pass_acc(copy, config_value, pass_number[copy]);
    if (sets_used[copy] >= chs_history[copy].size()) begin
      fail($sformatf("row: copy %0d sent a result before its set was pushed", copy));
      return;
    end
    expected = beat_of(acc_now[copy], chs_history[copy][sets_used[copy]], beat_index[copy]);
    if (res_data[copy] !== expected || res_last[copy] !== (beat_index[copy] == LANES - 1)) begin
      fail($sformatf("row: copy %0d pass %0d beat %0d is %h/%b, expected %h", copy, pass_number[copy], beat_index[copy],
                     res_data[copy], res_last[copy], expected));
    end
    beats_taken[copy]++;
    beat_index[copy]++;
    if (beat_index[copy] == LANES) begin
      beat_index[copy] = 0;
      if (pass_pops(config_value, pass_number[copy])) sets_used[copy]++;
      pass_number[copy]++;
      if (pass_number[copy] == int'(config_value.passes)) begin
        running[copy] = 1'b0;
        $display("row: copy %0d finished its run of %0d passes at cycle %0d", copy, pass_number[copy], core_cycle);
      end
    end
  endfunction

  // loader at copy 0's west, with one credit count for each copy

  typedef struct packed {
    logic [3:0] id;
    logic [11:0] addr;
    logic [255:0] data;
  } beat_t;

  beat_t bus_queue [$];
  int credits [COPIES];
  int sets_owed [COPIES];
  int pushes [COPIES];
  int broadcast_pushes = 0;
  bit loader_on = 1'b0;

  always @(posedge core_clk) begin
    beat_t beat;
    #(DRIVE_NS);
    if (bus_queue.size() != 0) begin
      beat = bus_queue.pop_front();
      bus_valid[0] = 1'b1;
      bus_id[0] = beat.id;
      bus_addr[0] = beat.addr;
      bus_data[0] = beat.data;
    end else begin
      bus_valid[0] = 1'b0;
      bus_id[0] = 4'(random32());
      bus_addr[0] = 12'(random32());
      bus_data[0] = spread256(random32());
    end
  end

  function automatic void queue_beat(input logic [3:0] id, input logic [11:0] addr, input logic [255:0] data);
    beat_t beat;
    beat.id = id;
    beat.addr = addr;
    beat.data = data;
    bus_queue.push_back(beat);
  endfunction

  function automatic void push_set(input logic [3:0] id);
    queue_beat(id, {TARGET_CHANNEL_SCALE, 8'(random32())}, {spread256(random32())[255:96], scale_set(random32())});
    for (int n = 0; n < COPIES; n++) begin
      if (id == BROADCAST_ID || int'(id) == n) begin
        credits[n]--;
        sets_owed[n]--;
        pushes[n]++;
      end
    end
  endfunction

  // broadcast when every copy is owed a set and has credit, else serve one copy
  function automatic void loader_step();
    bit all_ready;
    int copy;
    if (!loader_on || bus_queue.size() != 0) return;
    all_ready = 1'b1;
    for (int n = 0; n < COPIES; n++) begin
      if (credits[n] <= 0 || sets_owed[n] <= 0) all_ready = 1'b0;
    end
    if (all_ready && random_below(4) != 0) begin
      push_set(BROADCAST_ID);
      broadcast_pushes++;
      return;
    end
    copy = random_below(COPIES);
    if (credits[copy] > 0 && sets_owed[copy] > 0) push_set(4'(copy));
  endfunction

  always @(negedge core_clk) begin
    core_cycle++;
    for (int n = 0; n < COPIES; n++) begin
      if (core_rst_n && chs_credit[n] === 1'b1) credits[n]++;
      if (credits[n] > CHS_DEPTH) fail($sformatf("row: the loader holds %0d credits for copy %0d", credits[n], n));
      observe_copy(n);
      check_results(n);
    end
    check_chain();
    check_writes();
    loader_step();
  end

  always @(posedge core_clk) begin
    #(DRIVE_NS);
    for (int n = 0; n < COPIES; n++) res_ready[n] = random_below(100) < ready_percent;
  end

  // AXI4-Lite, one request at a time on each copy's port

  task automatic before_axi_edge();
    do @(negedge core_clk); while (axi_clk);
  endtask

  task automatic after_axi_edge();
    @(posedge axi_clk);
    #(DRIVE_NS);
  endtask

  task automatic axi_write(input int copy, input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
    bit accepted;
    s_axi_awvalid[copy] = 1'b1;
    s_axi_awaddr[copy] = addr;
    s_axi_wvalid[copy] = 1'b1;
    s_axi_wdata[copy] = data;
    accepted = 1'b0;
    while (!accepted) begin
      before_axi_edge();
      accepted = s_axi_awready[copy] === 1'b1 && s_axi_wready[copy] === 1'b1;
      after_axi_edge();
    end
    s_axi_awvalid[copy] = 1'b0;
    s_axi_wvalid[copy] = 1'b0;
    s_axi_bready[copy] = 1'b1;
    do begin
      before_axi_edge();
      accepted = s_axi_bvalid[copy] === 1'b1;
      resp = s_axi_bresp[copy];
      after_axi_edge();
    end while (!accepted);
    s_axi_bready[copy] = 1'b0;
  endtask

  task automatic axi_read(input int copy, input logic [11:0] addr, output logic [31:0] data);
    bit accepted;
    s_axi_arvalid[copy] = 1'b1;
    s_axi_araddr[copy] = addr;
    accepted = 1'b0;
    while (!accepted) begin
      before_axi_edge();
      accepted = s_axi_arready[copy] === 1'b1;
      after_axi_edge();
    end
    s_axi_arvalid[copy] = 1'b0;
    s_axi_rready[copy] = 1'b1;
    do begin
      before_axi_edge();
      accepted = s_axi_rvalid[copy] === 1'b1;
      data = s_axi_rdata[copy];
      after_axi_edge();
    end while (!accepted);
    s_axi_rready[copy] = 1'b0;
  endtask

  task automatic start_run(input int copy, input run_config_t config_value);
    logic [1:0] resp;
    axi_write(copy, REG_PASSES, 32'(config_value.passes), resp);
    axi_write(copy, REG_ENTRIES, 32'(config_value.entries), resp);
    axi_write(copy, REG_GROUP, 32'(config_value.group), resp);
    axi_write(copy, REG_ACT_BASE, 32'(config_value.act_base), resp);
    axi_write(copy, REG_ACT_STEP, 32'(config_value.act_step), resp);
    axi_write(copy, REG_WGT_BASE, 32'(config_value.wgt_base), resp);
    axi_write(copy, REG_WGT_STEP, 32'(config_value.wgt_step), resp);
    run_of[copy] = config_value;
    pass_number[copy] = 0;
    beat_index[copy] = 0;
    running[copy] = 1'b1;
    axi_write(copy, REG_CTRL, 32'h1, resp);
    if (resp !== RESP_OKAY) fail($sformatf("row: START of copy %0d got %b", copy, resp));
  endtask

  task automatic check_copy(input int copy);
    logic [31:0] data;
    axi_read(copy, REG_INFO, data);
    if (data[3:0] != 4'(copy)) fail($sformatf("row: copy %0d reads macro_id %0d", copy, data[3:0]));
    axi_read(copy, REG_STATUS, data);
    $display("row: copy %0d STATUS %h, %0d sets pushed to it", copy, data, pushes[copy]);
    if (data[1:0] != 2'b00 || data[6:4] != 3'(chs_history[copy].size() - sets_used[copy]) || data[15:8] != 8'd0 || data[23:16] != 8'd1) begin
      fail($sformatf("row: copy %0d STATUS %h after its run", copy, data));
    end
  endtask

  // loads for the row: a part for each copy, a part for all, and beats to no copy

  task automatic load_row();
    int id;
    for (int entry = 0; entry < 64; entry++) begin
      for (int copy = 0; copy < COPIES; copy++) begin
        queue_beat(4'(copy), {4'd0, 8'(entry)}, spread256(random32()));
        queue_beat(4'(copy), {4'd1, 8'(entry)}, spread256(random32()));
        queue_beat(4'(copy), {4'd4, 8'(entry)}, spread256(random32()));
      end
      queue_beat(BROADCAST_ID, {4'd2, 8'(entry)}, spread256(random32()));
      queue_beat(BROADCAST_ID, {4'd3, 8'(entry)}, spread256(random32()));
      queue_beat(BROADCAST_ID, {4'd5, 8'(entry)}, spread256(random32()));
    end

    // weights of a second layer for each copy, over the shared ones at 32 to 47
    for (int entry = 32; entry < 48; entry++) begin
      for (int copy = 0; copy < COPIES; copy++) begin
        for (int target = 2; target < 6; target += (target == 3 ? 2 : 1)) begin
          queue_beat(4'(copy), {4'(target), 8'(entry)}, spread256(random32()));
        end
      end
    end

    // IDs of no copy in this row, to every target
    for (int count = 0; count < 200; count++) begin
      id = 4 + random_below(11);
      queue_beat(4'(id), {4'(random_below(16)), 8'(random_below(64))}, spread256(random32()));
    end
    while (bus_queue.size() != 0) tick();
    repeat (2 * COPIES + WRITE_LIMIT) tick();
  endtask

  // A self-test in one copy while beats for every copy pass it: the copies
  // east of it write theirs, and it counts the local ones that it drops.
  // Two pushes to it during the test enter its queue and serve its run.
  localparam int TESTED = 1;
  localparam int TEST_LIMIT = 21000;

  task automatic test_one_copy();
    logic [31:0] status;
    logic [31:0] record;
    logic [1:0] resp;
    int limit;
    logic [3:0] ids [5] = '{4'd0, 4'd1, 4'd2, 4'd3, BROADCAST_ID};
    testing[TESTED] = 1'b1;
    axi_write(TESTED, REG_MBIST_CTRL, 32'h1, resp);
    if (resp !== RESP_OKAY) fail($sformatf("row: MBIST_CTRL.START of copy %0d got %b", TESTED, resp));
    limit = core_cycle + 100;
    do axi_read(TESTED, REG_MBIST_STATUS, status); while (status[0] !== 1'b1 && core_cycle < limit);
    if (status[0] !== 1'b1) fail($sformatf("row: copy %0d did not start its test", TESTED));
    for (int count = 0; count < 150; count++) begin
      queue_beat(ids[random_below(5)], {4'(random_below(6)), 8'(64 + random_below(64))}, spread256(random32()));
      if (count == 50 || count == 100) push_set(4'(TESTED));
    end
    while (bus_queue.size() != 0) tick();
    repeat (2 * COPIES + WRITE_LIMIT) tick();
    $display("row: %0d buffer writes checked in the other copies while copy %0d ran its test", writes_checked, TESTED);
    limit = core_cycle + TEST_LIMIT;
    do axi_read(TESTED, REG_MBIST_STATUS, status); while (status[1] !== 1'b1 && core_cycle < limit);
    axi_read(TESTED, REG_MBIST_FAIL, record);
    testing[TESTED] = 1'b0;
    $display("row: copy %0d MBIST_STATUS %h, MBIST_FAIL %h, %0d local beats dropped", TESTED, status, record, dropped[TESTED]);
    if (status[1:0] !== 2'b10 || status[12:4] !== '0 || int'(status[23:16]) != dropped[TESTED] || record !== '0) begin
      fail($sformatf("row: copy %0d ended its test with MBIST_STATUS %h and MBIST_FAIL %h, expected DONE, no FAIL and %0d dropped beats",
                     TESTED, status, record, dropped[TESTED]));
    end
    axi_read(TESTED, REG_STATUS, status);
    if (int'(status[6:4]) != chs_history[TESTED].size()) begin
      fail($sformatf("row: copy %0d holds %0d sets after the test, expected the %0d pushed during it",
                     TESTED, status[6:4], chs_history[TESTED].size()));
    end
    for (int n = 0; n < COPIES; n++) begin
      if (n != TESTED) begin
        axi_read(n, REG_MBIST_STATUS, status);
        if (status !== '0) fail($sformatf("row: copy %0d, which ran no test, reads MBIST_STATUS %h", n, status));
      end
    end
  endtask

  initial begin
    run_config_t configs [COPIES];
    real watchdog_us;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1234_5678;
    for (int n = 0; n < COPIES; n++) begin
      credits[n] = CHS_DEPTH;
      sets_used[n] = 0;
      running[n] = 1'b0;
      beats_taken[n] = 0;
      pushes[n] = 0;
      testing[n] = 1'b0;
      dropped[n] = 0;
    end
    watchdog_us = 110.0;
    fork
      run_clocks();
      begin
        #(watchdog_us * 1000.0);
        fail("row: watchdog, the runs did not finish");
        for (int n = 0; n < COPIES; n++) begin
          $display("row: copy %0d took %0d beats, %0d sets owed, %0d credits", n, beats_taken[n], sets_owed[n], credits[n]);
        end
        finish_row();
      end
    join_none

    $display("row: %0d copies, seed %0d, core_clk %0.3f ns", COPIES, seed, period_ns);
    repeat (20) tick();
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (20) tick();

    $display("row: a memory self-test in copy %0d with load beats for every copy", TESTED);
    test_one_copy();

    $display("row: loading each copy's activations, shared weights, own weights and beats to no copy");
    load_row();
    $display("row: %0d buffer writes checked, %0d cycles of the chain checked", writes_checked, bus_checks);

    // a run in each copy, on its own weights at 32 to 47 and the shared ones
    $display("row: a run in each copy, with sets pushed by credit");
    configs[0] = make_config(12, 6, 1, 0, 3, 0, 4);
    configs[1] = make_config(9, 8, 2, 5, 6, 20, 2);
    configs[2] = make_config(7, 16, 1, 16, 4, 32, 0);
    configs[3] = make_config(10, 6, 2, 40, 2, 26, 2);
    for (int n = 0; n < COPIES; n++) sets_owed[n] = sets_of_run(configs[n]);
    loader_on = 1'b1;
    fork
      begin
        for (int n = 0; n < COPIES; n++) begin
          fork
            automatic int copy = n;
            start_run(copy, configs[copy]);
          join_none
        end
        wait fork;
      end
    join
    while (running[0] || running[1] || running[2] || running[3]) tick();
    repeat (20) tick();
    for (int n = 0; n < COPIES; n++) check_copy(n);
    $display("row: %0d broadcast pushes, %0d buffer writes and %0d bus cycles checked", broadcast_pushes, writes_checked, bus_checks);
    if (broadcast_pushes == 0) fail("row: no broadcast push was made");
    finish_row();
  end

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

endmodule
