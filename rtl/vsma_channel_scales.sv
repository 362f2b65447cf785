// Channel-scale queue
module vsma_channel_scales
  import vsma_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     push,
  input  logic [CHS_BITS-1:0]      push_data,
  input  logic                     select,
  input  logic                     pop,
  output logic                     available,
  output logic [CHS_BITS-1:0]      pass_chs,
  output logic [CHS_FILL_BITS-1:0] fill,
  output logic [7:0]               drops,
  output logic                     credit
);

  localparam logic [CHS_INDEX_BITS-1:0] LAST_INDEX = CHS_INDEX_BITS'(CHS_DEPTH - 1);
  localparam logic [CHS_FILL_BITS-1:0] FULL = CHS_FILL_BITS'(CHS_DEPTH);

  logic [CHS_DEPTH-1:0][CHS_BITS-1:0] entries;
  logic [CHS_INDEX_BITS-1:0]          head;
  logic [CHS_INDEX_BITS-1:0]          tail;
  logic                               accept;
  logic                               clk_pass;

  // Let a pop in the same cycle free the slot for the push
  assign accept = push & ((fill != FULL) | pop);

  // Hold the queued sets
  for (genvar i = 0; i < CHS_DEPTH; i++) begin : g_entry
    logic                clk_entry;
    logic [CHS_BITS-1:0] entry;

    vsma_clock_gate u_gate_entry (
      .clk         (core_clk),
      .enable      (accept & (tail == CHS_INDEX_BITS'(i))),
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
      head <= '0;
      tail <= '0;
      fill <= '0;
      available <= 1'b0;
      drops <= 8'd0;
    end else begin
      available <= pop ? ((fill > CHS_FILL_BITS'(1)) | push) : ((fill != '0) | push);
      if (accept) begin
        tail <= (tail == LAST_INDEX) ? '0 : tail + CHS_INDEX_BITS'(1);
      end
      if (pop) begin
        head <= (head == LAST_INDEX) ? '0 : head + CHS_INDEX_BITS'(1);
      end
      fill <= fill + CHS_FILL_BITS'(accept) - CHS_FILL_BITS'(pop);
      if (push && !accept && drops != 8'hFF) begin
        drops <= drops + 8'd1;
      end
    end
  end

  // Return a credit in the cycle after each pop
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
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
