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
`endif

  always #(PERIOD / 2) core_clk = ~core_clk;

  // Fill each memory and its read port with random words before the first
  // edge, because the models start unknown and a capture takes their read
  // data. Force and release leave the words in place without writing the
  // model's variables from a second process.
  localparam int MEMORY_WORDS = 256;
  logic [127:0] words [MEMORY_WORDS + 1];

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
    initial begin \
      #(PERIOD / 8); \
      force dut.path .mem[address] = words[address]; \
      release dut.path .mem[address]; \
    end \
  end \
  initial begin \
    #(PERIOD / 8); \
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
  logic driven [CHAINS][];
  logic seen [CHAINS][];
  logic data [FLOPS];
  logic state [FLOPS];
  logic expected [FLOPS];
  string faults;

  // Shift once: sample each scan output and drive a random scan input, a
  // quarter period after the falling edge as in the shift bench
  task automatic shift(int cycle, bit record);
    @(negedge core_clk);
    #(PERIOD / 4);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (record) begin
        seen[chain][cycle] = scan_out[chain];
      end else begin
        driven[chain][cycle] = 1'($urandom);
      end
      scan_in[chain] = record ? 1'($urandom) : driven[chain][cycle];
    end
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
    drive_inputs();
    foreach (words[address]) begin
      words[address] = {$urandom, $urandom, $urandom, $urandom};
    end
    $display("scan_capture: %0d chains, %0d flops, %0d memories, %0d load and %0d unload cycles at %0.0f MHz, axi_clk held at %0d",
             CHAINS, FLOPS, MEMORIES, cycles, cycles, 1000.0 / PERIOD, axi_level);

    // Load a random pattern into every chain
    for (int cycle = 0; cycle < cycles; cycle++) begin
      shift(cycle, 1'b0);
      if (cycle % 500 == 499) begin
        $display("scan_capture: %0d load cycles shifted", cycle + 1);
      end
    end

    // Open the capture cycle and record each flop just before its edge
    @(negedge core_clk);
    #(PERIOD / 4);
    scan_en = 1'b0;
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

    // Compare each flop with the bit that left its chain for it
    for (int index = 0; index < FLOPS; index++) begin
      automatic int chain = FLOP_CHAIN[index];
      automatic int cycle = LENGTH[chain] - 1 - FLOP_POSITION[index];
      automatic logic want = expected[index] ^ FLOP_INVERTED[index];
      if (seen[chain][cycle] !== want) begin
        wrong++;
        if (wrong <= LISTED) begin
          $display("scan_capture: %s (chain %0d, position %0d, %s) captured %b, expected %b", FLOP_NAME[index],
                   chain, FLOP_POSITION[index], rises[index] == 1 ? "clocked" : "held",
                   seen[chain][cycle] ^ FLOP_INVERTED[index], expected[index]);
        end
      end
    end
    $display("scan_capture: %0d flops compared, %0d clocked, %0d held, %0d wrong", FLOPS, clocked, held, wrong);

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

    if (faults.len()) begin
      $error("scan_capture: FAIL: %s", faults.substr(2, faults.len() - 1));
    end else begin
      $display("scan_capture: PASS: %0d flops in %0d chains capture their data or hold, %0d clocked, %0d held, axi_clk at %0d",
               FLOPS, CHAINS, clocked, held, axi_level);
    end
    $finish;
  end

endmodule
