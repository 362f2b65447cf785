// Scan capture bench
`timescale 1ns / 1ps

module scan_capture_tb;

  // Chains, and every flop of them in order from its scan input
  `include "chains.svh"
  `include "flops.svh"

  localparam realtime PERIOD = 4.0;
  localparam int LISTED = 20;

  logic              core_clk = 1'b0;
  logic              axi_clk;
  logic              scan_en = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs, set to random values before the load and held
`ifdef BLOCK_LEVEL
  logic         rst_n;
  logic         in_valid;
  logic         in_first;
  logic         in_last;
  logic [383:0] in_wgt;
  logic [23:0]  in_wgt_scale;
  logic [63:0]  in_act;
  logic [3:0]   in_act_scale;
  logic [95:0]  in_chs;
  logic         out_valid;
  logic [7:0]   out_data;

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

  function automatic void drive_inputs();
    void'(std::randomize(rst_n, in_valid, in_first, in_last, in_wgt, in_wgt_scale, in_act, in_act_scale, in_chs));
  endfunction

  function automatic bit set_input(string name, logic [383:0] value);
    case (name)
      "rst_n":        rst_n = value;
      "in_valid":     in_valid = value;
      "in_first":     in_first = value;
      "in_last":      in_last = value;
      "in_wgt":       in_wgt = value;
      "in_wgt_scale": in_wgt_scale = value;
      "in_act":       in_act = value;
      "in_act_scale": in_act_scale = value;
      "in_chs":       in_chs = value;
      default:        return 1'b0;
    endcase
    return 1'b1;
  endfunction
`else
  logic         core_rst_n;
  logic         axi_rst_n;
  logic [3:0]   macro_id;
  logic         ld_in_valid;
  logic [3:0]   ld_in_id;
  logic [11:0]  ld_in_addr;
  logic [255:0] ld_in_data;
  logic         res_ready;
  logic         s_axi_awvalid;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bready;
  logic         s_axi_arvalid;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rready;
  logic         ld_out_valid;
  logic [3:0]   ld_out_id;
  logic [11:0]  ld_out_addr;
  logic [255:0] ld_out_data;
  logic         res_valid;
  logic         res_last;
  logic [63:0]  res_data;
  logic         chs_credit;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  vsma dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .macro_id      (macro_id),
    .ld_in_valid   (ld_in_valid),
    .ld_in_id      (ld_in_id),
    .ld_in_addr    (ld_in_addr),
    .ld_in_data    (ld_in_data),
    .ld_out_valid  (ld_out_valid),
    .ld_out_id     (ld_out_id),
    .ld_out_addr   (ld_out_addr),
    .ld_out_data   (ld_out_data),
    .res_valid     (res_valid),
    .res_last      (res_last),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .chs_credit    (chs_credit),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  function automatic void drive_inputs();
    void'(std::randomize(core_rst_n, axi_rst_n, macro_id, ld_in_valid, ld_in_id, ld_in_addr, ld_in_data,
                         res_ready, s_axi_awvalid, s_axi_awaddr, s_axi_wvalid, s_axi_wdata, s_axi_wstrb,
                         s_axi_bready, s_axi_arvalid, s_axi_araddr, s_axi_rready));
  endfunction

  function automatic bit set_input(string name, logic [383:0] value);
    case (name)
      "core_rst_n":    core_rst_n = value;
      "axi_rst_n":     axi_rst_n = value;
      "macro_id":      macro_id = value;
      "ld_in_valid":   ld_in_valid = value;
      "ld_in_id":      ld_in_id = value;
      "ld_in_addr":    ld_in_addr = value;
      "ld_in_data":    ld_in_data = value;
      "res_ready":     res_ready = value;
      "s_axi_awvalid": s_axi_awvalid = value;
      "s_axi_awaddr":  s_axi_awaddr = value;
      "s_axi_wvalid":  s_axi_wvalid = value;
      "s_axi_wdata":   s_axi_wdata = value;
      "s_axi_wstrb":   s_axi_wstrb = value;
      "s_axi_bready":  s_axi_bready = value;
      "s_axi_arvalid": s_axi_arvalid = value;
      "s_axi_araddr":  s_axi_araddr = value;
      "s_axi_rready":  s_axi_rready = value;
      default:         return 1'b0;
    endcase
    return 1'b1;
  endfunction
`endif

  always #(PERIOD / 2) core_clk = ~core_clk;

  // Fill each memory and its read port with random words before the first
  // edge, because the models start unknown and a capture takes their read
  // data. Fill them again once the chains are loaded, because the load
  // writes unknown data into the memories wherever a write enable is
  // already set and the write data is not yet loaded, and a read of such a
  // word before the capture edge leaves the read registers unknown. Force
  // and release leave the words in place without writing the model's
  // variables from a second process.
  localparam int MEMORY_WORDS = 256;
  logic [127:0] words [MEMORY_WORDS + 1];
  event fill_memories;
  initial begin
    #(PERIOD / 8);
    -> fill_memories;
  end

  // Probe the data pin, state and clock pin of every flop. The flop list is
  // read a second time for this, with SCAN_FLOP defined.
  wire [FLOPS-1:0] flop_data;
  wire [FLOPS-1:0] flop_state;
  wire [FLOPS-1:0] flop_clock;
`define SCAN_FLOP(index, path, pin, inverted) \
  assign flop_data[index] = dut.path .D; \
  assign flop_state[index] = dut.path .pin ^ inverted; \
  assign flop_clock[index] = dut.path .CLK;
`define SCAN_MEMORY(path) \
  for (genvar address = 0; address < MEMORY_WORDS; address++) begin \
    always @(fill_memories) begin \
      force dut.path .mem[address] = words[address]; \
      release dut.path .mem[address]; \
    end \
  end \
  always @(fill_memories) begin \
    force dut.path .rd_out = words[MEMORY_WORDS]; \
    release dut.path .rd_out; \
  end
  `include "flops.svh"
`undef SCAN_FLOP
`undef SCAN_MEMORY

  // Count the rising edges at each clock pin while the capture is open
  bit capturing;
  int rises [FLOPS];
  for (genvar index = 0; index < FLOPS; index++) begin : g_flop
    always @(posedge flop_clock[index]) begin
      if (capturing) begin
        rises[index]++;
      end
    end
  end

  int   axi_level;
  int   cycles;
  int   clocked;
  int   held;
  int   wrong_load;
  int   unknown;
  int   pulsed;
  int   wrong;
  int   disagree;
  logic driven [CHAINS][];
  logic seen [CHAINS][];
  logic data [FLOPS];
  logic state [FLOPS];
  logic expected [FLOPS];
  string faults;

  // Tests of the fault grade, read from +patterns=FILE in place of random
  // loads: the port values, the state loaded into each flop and what each
  // flop must hold after the capture (x where the grade cannot tell)
  string           pattern_path;
  int              pattern_file;
  int              patterns = 1;
  logic [FLOPS-1:0] given_load;
  logic [FLOPS-1:0] given_capture;

  // Shift once: sample each scan output and drive a random or given scan
  // input, a quarter period after the falling edge as in the shift bench
  task automatic shift(int cycle, bit record);
    @(negedge core_clk);
    #(PERIOD / 4);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (record) begin
        seen[chain][cycle] = scan_out[chain];
      end else if (pattern_file == 0) begin
        driven[chain][cycle] = 1'($urandom);
      end
      scan_in[chain] = record ? 1'($urandom) : driven[chain][cycle];
    end
  endtask

  // Read one test: its ports, then the load and capture of every flop
  task automatic read_pattern(int number);
    string word;
    string source;
    string name;
    logic [383:0] value;
    void'($fscanf(pattern_file, "%s", word));
    void'($fscanf(pattern_file, "%s", source));
    if (word != "pattern") begin
      $fatal(1, "scan_capture: FAIL: %s holds no test %0d", pattern_path, number);
    end
    forever begin
      void'($fscanf(pattern_file, "%s", word));
      if (word == "input") begin
        if ($fscanf(pattern_file, "%s %h", name, value) != 2 || !set_input(name, value)) begin
          $fatal(1, "scan_capture: FAIL: test %0d sets %s, which is no input", number, name);
        end
      end else if (word == "load" && $fscanf(pattern_file, "%b", given_load) == 1) begin
        continue;
      end else if (word == "capture" && $fscanf(pattern_file, "%b", given_capture) == 1) begin
        break;
      end else begin
        $fatal(1, "scan_capture: FAIL: cannot read '%s' in test %0d of %s", word, number, pattern_path);
      end
    end
    for (int index = 0; index < FLOPS; index++) begin
      automatic int chain = FLOP_CHAIN[index];
      driven[chain][cycles - 1 - FLOP_POSITION[index]] = given_load[index] ^ INVERTED[chain] ^ FLOP_INVERTED[index];
    end
    $display("scan_capture: test %0d (%s) read from %s", number, source, pattern_path);
  endtask

  // Load the chains, capture once and unload
  task automatic capture_once(int number);
    clocked = 0;
    held = 0;
    for (int index = 0; index < FLOPS; index++) begin
      rises[index] = 0;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      shift(cycle, 1'b0);
      if (cycle % 500 == 499) begin
        $display("scan_capture: %0d load cycles shifted", cycle + 1);
      end
    end

    // Open the capture cycle, fill the memories again after the last shift
    // edge, and record each flop just before its edge
    @(negedge core_clk);
    #(PERIOD / 4);
    scan_en = 1'b0;
    -> fill_memories;
    #(PERIOD / 8);
    for (int index = 0; index < FLOPS; index++) begin
      automatic int chain = FLOP_CHAIN[index];
      automatic logic loaded = driven[chain][cycles - 1 - FLOP_POSITION[index]] ^ INVERTED[chain] ^
                               FLOP_INVERTED[index];
      data[index] = flop_data[index];
      state[index] = flop_state[index];
      if (state[index] !== loaded) begin
        wrong_load++;
        if (wrong_load <= LISTED) begin
          $display("scan_capture: %s (chain %0d, position %0d) holds %b after the load, expected %b",
                   FLOP_NAME[index], chain, FLOP_POSITION[index], state[index], loaded);
        end
      end
    end
    $display("scan_capture: %0d of %0d flops hold the loaded pattern", FLOPS - wrong_load, FLOPS);
    capturing = 1'b1;

    // Close it at the next falling edge and start the unload
    @(negedge core_clk);
    #(PERIOD / 4);
    capturing = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain][0] = scan_out[chain];
    end
    scan_en = 1'b1;
    $display("scan_capture: captured with scan_en low for one core_clk edge");

    // Work out each flop's captured value
    for (int index = 0; index < FLOPS; index++) begin
      if (rises[index] == 1) begin
        clocked++;
        expected[index] = data[index];
      end else if (rises[index] == 0) begin
        held++;
        expected[index] = state[index];
      end else begin
        pulsed++;
        expected[index] = 1'bx;
        $display("scan_capture: %s saw %0d clock edges in the capture cycle", FLOP_NAME[index], rises[index]);
      end
      if (rises[index] <= 1 && $isunknown(expected[index])) begin
        unknown++;
        if (unknown <= LISTED) begin
          $display("scan_capture: %s (%s) has an unknown %s", FLOP_NAME[index], rises[index] ? "clocked" : "held",
                   rises[index] ? "data input" : "state");
        end
      end
    end
    $display("scan_capture: %0d flops clocked, %0d held", clocked, held);

    // Unload every chain
    for (int cycle = 1; cycle < cycles; cycle++) begin
      shift(cycle, 1'b1);
      if (cycle % 500 == 499) begin
        $display("scan_capture: %0d unload cycles shifted", cycle + 1);
      end
    end

    // Compare each flop with the bit that left its chain for it, and with
    // the grade's value where a test gives one
    for (int index = 0; index < FLOPS; index++) begin
      automatic int chain = FLOP_CHAIN[index];
      automatic int cycle = LENGTH[chain] - 1 - FLOP_POSITION[index];
      automatic logic want = expected[index] ^ FLOP_INVERTED[index];
      automatic logic took = seen[chain][cycle] ^ FLOP_INVERTED[index];
      if (seen[chain][cycle] !== want) begin
        wrong++;
        if (wrong <= LISTED) begin
          $display("scan_capture: %s (chain %0d, position %0d, %s) captured %b, expected %b", FLOP_NAME[index],
                   chain, FLOP_POSITION[index], rises[index] == 1 ? "clocked" : "held", took, expected[index]);
        end
      end
      if (pattern_file != 0 && !$isunknown(given_capture[index]) && took !== given_capture[index]) begin
        disagree++;
        if (disagree <= LISTED) begin
          $display("scan_capture: test %0d: %s captured %b, the fault grade gives %b", number, FLOP_NAME[index],
                   took, given_capture[index]);
        end
      end
    end
    $display("scan_capture: %0d flops compared, %0d clocked, %0d held, %0d wrong", FLOPS, clocked, held, wrong);
  endtask

  initial begin
    cycles = LENGTH.max()[0];
    for (int chain = 0; chain < CHAINS; chain++) begin
      driven[chain] = new[cycles];
      seen[chain] = new[cycles];
    end
    // Hold axi_clk still at the level asked for
    if (!$value$plusargs("axi_level=%d", axi_level)) begin
      axi_level = 0;
    end
    axi_clk = axi_level[0];
    if ($value$plusargs("patterns=%s", pattern_path)) begin
      pattern_file = $fopen(pattern_path, "r");
      if (pattern_file == 0 || $fscanf(pattern_file, "patterns %d", patterns) != 1 || patterns < 1) begin
        $fatal(1, "scan_capture: FAIL: cannot read the tests in %s", pattern_path);
      end
    end
    foreach (words[address]) begin
      words[address] = {$urandom, $urandom, $urandom, $urandom};
    end
    $display("scan_capture: %0d chains, %0d flops, %0d memories, %0d load and %0d unload cycles at %0.0f MHz, axi_clk held at %0d",
             CHAINS, FLOPS, MEMORIES, cycles, cycles, 1000.0 / PERIOD, axi_level);

    // Capture once from a random load, or once for each test
    for (int number = 0; number < patterns; number++) begin
      drive_inputs();
      if (pattern_file != 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int cycle = 0; cycle < cycles; cycle++) begin
            driven[chain][cycle] = 1'($urandom);
          end
        end
        read_pattern(number);
      end
      capture_once(number);
    end

    // Name every kind of fault found
    if (FLOPS == 0) begin
      faults = {faults, ", no flops compared"};
    end
    if (wrong_load) begin
      faults = {faults, $sformatf(", %0d flops do not hold the loaded pattern", wrong_load)};
    end
    if (unknown) begin
      faults = {faults, $sformatf(", %0d flops have an unknown data input or state", unknown)};
    end
    if (pulsed) begin
      faults = {faults, $sformatf(", %0d flops saw more than one clock edge", pulsed)};
    end
    if (wrong) begin
      faults = {faults, $sformatf(", %0d of %0d flops captured a wrong value", wrong, FLOPS)};
    end
    if (disagree) begin
      faults = {faults, $sformatf(", %0d flop captures in %0d tests differ from the fault grade", disagree, patterns)};
    end

    if (faults.len()) begin
      $error("scan_capture: FAIL: %s", faults.substr(2, faults.len() - 1));
    end else if (pattern_file != 0) begin
      $display("scan_capture: PASS: %0d tests of the fault grade, %0d flops each, agree with the simulation, axi_clk at %0d",
               patterns, FLOPS, axi_level);
    end else begin
      $display("scan_capture: PASS: %0d flops in %0d chains capture their data or hold, %0d clocked, %0d held, axi_clk at %0d",
               FLOPS, CHAINS, clocked, held, axi_level);
    end
    $finish;
  end

endmodule
