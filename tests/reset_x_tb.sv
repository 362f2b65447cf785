// Control outputs after reset, from an unknown start
`timescale 1ns / 1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 16;
  localparam int CHECKED_CYCLES = 200;

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // Every input other than clock and reset is held at an idle value
`ifdef BLOCK_LEVEL
  localparam int OUTPUTS = 1;
  localparam string NAMES [OUTPUTS] = '{"out_valid"};
  logic out_valid;
  logic [7:0] out_data;
  logic [1:0] scan_out;
  wire [OUTPUTS-1:0] control = {out_valid};

  vsma_tile dut (
    .core_clk     (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (1'b0),
    .scan_in      (2'b00),
    .scan_out     (scan_out),
    .in_valid     (1'b0),
    .in_first     (1'b0),
    .in_last      (1'b0),
    .in_wgt       ('0),
    .in_wgt_scale ('0),
    .in_act       ('0),
    .in_act_scale (4'h0),
    .in_chs       ('0),
    .out_valid    (out_valid),
    .out_data     (out_data)
  );
`else
  localparam int OUTPUTS = 9;
  localparam string NAMES [OUTPUTS] = '{"res_valid", "res_last", "ld_out_valid", "s_axi_awready",
                                        "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid",
                                        "chs_credit"};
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
  logic [15:0]  scan_out;
  wire [OUTPUTS-1:0] control = {chs_credit, s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready,
                                s_axi_awready, ld_out_valid, res_last, res_valid};

  vsma dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .macro_id      (4'h0),
    .ld_in_valid   (1'b0),
    .ld_in_id      (4'h0),
    .ld_in_addr    (12'h000),
    .ld_in_data    ('0),
    .ld_out_valid  (ld_out_valid),
    .ld_out_id     (ld_out_id),
    .ld_out_addr   (ld_out_addr),
    .ld_out_data   (ld_out_data),
    .res_valid     (res_valid),
    .res_last      (res_last),
    .res_data      (res_data),
    .res_ready     (1'b1),
    .chs_credit    (chs_credit),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'h000),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'h000),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );
`endif

  // Run axi_clk at half the rate of core_clk, rising with every second
  // core_clk edge, as the two clocks arrive at the pins
  always begin
    #0.445 core_clk = 1'b1;
    axi_clk = ~axi_clk;
    #0.444 core_clk = 1'b0;
  end

  int unknown [OUTPUTS];
  int failures;

  initial begin
    // Hold both resets for their shortest length, which is 16 core_clk
    // cycles, or 8 of axi_clk, and let them go together
    $display("reset_x: both resets low for %0d core_clk cycles from an unknown start", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("reset_x: resets released at %0.3f ns", $realtime);

    // Check every control output at each cycle after the release
    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      @(posedge core_clk);
      #0.2;
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        if ($isunknown(control[output_index])) begin
          if (!unknown[output_index]) begin
            $display("reset_x: %s is %b in cycle %0d after the release", NAMES[output_index],
                     control[output_index], cycle);
          end
          unknown[output_index]++;
        end
      end
    end

    // Report each output
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (unknown[output_index]) begin
        failures++;
        $display("reset_x: %s unknown in %0d of %0d cycles", NAMES[output_index], unknown[output_index],
                 CHECKED_CYCLES);
      end else begin
        $display("reset_x: %s known in all %0d cycles", NAMES[output_index], CHECKED_CYCLES);
      end
    end
    if (failures) begin
      $error("reset_x: FAIL: %0d of %0d control outputs unknown after reset", failures, OUTPUTS);
    end else begin
      $display("reset_x: PASS: all %0d control outputs known in the %0d cycles after reset", OUTPUTS,
               CHECKED_CYCLES);
    end
    $finish;
  end

endmodule
