// Channel-scale queue
module vsma_channel_scales
  import vsma_pkg::*;
(
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                push,
  input  logic [CHS_BITS-1:0] push_data,
  input  logic                select,
  input  logic                pop,
  output logic                available,
  output logic [CHS_BITS-1:0] pass_chs,
  output logic [1:0]          fill,
  output logic [7:0]          drops
);

  logic [1:0][CHS_BITS-1:0] entries;
  logic                     head;
  logic                     tail;
  logic                     accept;
  logic                     clk_pass;

  // Let a pop in the same cycle free the slot for the push
  assign accept = push & ((fill != 2'd2) | pop);

  // Hold the queued sets
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic                clk_entry;
    logic [CHS_BITS-1:0] entry;

    vsma_clock_gate u_gate_entry (
      .clk         (core_clk),
      .enable      (accept & (tail == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      entry <= push_data;
    end

    assign entries[i] = entry;
  end

  // Track the pointers, fill level and drops. Availability is kept as a register for the issue
  // path, with the late pop choosing last.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head <= 1'b0;
      tail <= 1'b0;
      fill <= 2'd0;
      available <= 1'b0;
      drops <= 8'd0;
    end else begin
      available <= pop ? ((fill == 2'd2) | push) : ((fill != 2'd0) | push);
      if (accept) begin
        tail <= !tail;
      end
      if (pop) begin
        head <= !head;
      end
      fill <= fill + 2'(accept) - 2'(pop);
      if (push && !accept && drops != 8'hFF) begin
        drops <= drops + 8'd1;
      end
    end
  end

  // Copy the head set for the pass whose last entry issues
  vsma_clock_gate u_gate_pass (
    .clk         (core_clk),
    .enable      (select),
    .test_enable (scan_en),
    .gated_clk   (clk_pass)
  );

  always_ff @(posedge clk_pass) begin
    pass_chs <= entries[head];
  end

endmodule
