// Scan shift bench
`timescale 1ns / 1ps

module scan_shift_tb;

  // Chain count, lengths and polarities from the trace of the netlist
  `include "chains.svh"

  localparam realtime PERIOD = 4.0;
  localparam int EXTRA = 200;

  logic                core_clk = 1'b0;
  logic                axi_clk;
  logic                scan_en = 1'b1;
  logic                scan_mode = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;

  // Only the clocks and the scan ports are driven. Every flop takes its scan
  // input and every clock gate is open, so the functional inputs are left
  // open and the data that they would carry never reaches a chain.
`ifdef BLOCK_LEVEL
  vsma_tile dut (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  vsma dut (
    .core_clk  (core_clk),
    .axi_clk   (axi_clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  always #(PERIOD / 2) core_clk = ~core_clk;

  int    cycles;
  int    axi_level;
  string held;
  int    failures;
  logic  driven [CHAINS][];
  logic  seen [CHAINS][];

  // Report a chain whose output follows its input at another distance
  function automatic string distance(int chain);
    for (int delay = 0; delay < cycles - 32; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int cycle = delay; cycle < cycles && match; cycle++) begin
          match = seen[chain][cycle] === (driven[chain][cycle - delay] ^ polarity[0]);
        end
        if (match) begin
          return $sformatf("the pattern appears after %0d cycles%s", delay, polarity ? ", inverted" : "");
        end
      end
    end
    return "the pattern never appears";
  endfunction

  initial begin
    // Hold axi_clk still at the level asked for
    if (!$value$plusargs("axi_level=%d", axi_level)) begin
      axi_level = 0;
    end
    axi_clk = axi_level[0];
`ifdef BLOCK_LEVEL
    held = "";
`else
    held = $sformatf(", axi_clk held at %0d", axi_level);
`endif

    cycles = EXTRA;
    for (int chain = 0; chain < CHAINS; chain++) begin
      cycles = LENGTH[chain] + EXTRA > cycles ? LENGTH[chain] + EXTRA : cycles;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      driven[chain] = new[cycles];
      seen[chain] = new[cycles];
    end
    $display("scan_shift: %0d chains, %0d shift cycles at %0.0f MHz%s", CHAINS, cycles, 1000.0 / PERIOD, held);

    // Shift a random pattern through every chain at once. The output is
    // sampled and the next bit driven a quarter period after each falling
    // edge, once a lockup latch that opens on that edge has passed its bit.
    // The bit driven at cycle c must then appear at cycle c + LENGTH.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        driven[chain][cycle] = 1'($urandom);
        scan_in[chain] = driven[chain][cycle];
      end
      if (cycle % 500 == 499) begin
        $display("scan_shift: %0d cycles shifted", cycle + 1);
      end
    end

    // Compare each chain's output with its input, LENGTH cycles earlier
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int wrong = 0;
      automatic int first = -1;
      for (int cycle = LENGTH[chain]; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== (driven[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin
          wrong++;
          first = first < 0 ? cycle : first;
        end
      end
      if (wrong) begin
        failures++;
        $display("scan_shift: chain %0d of %0d flops: %0d of %0d bits wrong from cycle %0d, %s", chain,
                 LENGTH[chain], wrong, cycles - LENGTH[chain], first, distance(chain));
      end else begin
        $display("scan_shift: chain %0d shows the pattern after exactly %0d cycles", chain, LENGTH[chain]);
      end
    end

    if (failures) begin
      $error("scan_shift: FAIL: %0d of %0d chains do not shift their length", failures, CHAINS);
    end else begin
      $display("scan_shift: PASS: %0d chains of %0d to %0d flops shift exactly their length%s", CHAINS,
               LENGTH.min()[0], LENGTH.max()[0], held);
    end
    $finish;
  end

endmodule
