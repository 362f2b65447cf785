// Pass sequencer
module vsma_sequencer
  import vsma_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        axi_rst_n,
  input  logic        start_request,
  input  logic [15:0] queued_last_pass,
  input  logic [7:0]  queued_last_entry,
  input  logic [15:0] queued_group_last,
  input  logic [7:0]  queued_act_base,
  input  logic [7:0]  queued_act_step,
  input  logic [7:0]  queued_wgt_base,
  input  logic [7:0]  queued_wgt_step,
  input  logic        write_cycle,
  input  logic        chs_available,
  input  logic        credit_ok,
  input  logic        results_pending,
  output logic        start_ack,
  output logic        issue,
  output logic        issue_first,
  output logic        issue_last,
  output logic [7:0]  act_entry,
  output logic [7:0]  wgt_entry,
  output logic        pass_done,
  output logic        chs_pop,
  output logic        busy,
  output logic        stalled,
  output logic [7:0]  runs
);

  logic        active;
  logic        request_pending;
  logic        start_ready;
  logic        start_next;
  logic        step;
  logic        take;
  logic        run_end;
  logic        last_ready;
  logic        pass_last;
  logic        group_last;
  logic        spacing_done;
  logic [2:0]  spacing;
  logic [7:0]  entry_left;
  logic [15:0] pass_left;
  logic [15:0] group_left;
  logic [7:0]  act_pass_base;
  logic [7:0]  wgt_pass_base;
  logic [7:0]  act_next_pass;
  logic [7:0]  wgt_next_pass;

  logic [7:0]  last_entry;
  logic [15:0] run_group_last;
  logic [7:0]  act_step;
  logic [7:0]  wgt_step;
  logic        single_entry;
  logic        single_group;
  logic        clk_run;

  // Apply the issue rules
  assign last_ready = spacing_done & credit_ok & chs_available;
  assign issue = active & !write_cycle & (!issue_last | last_ready);
  assign pass_done = issue & issue_last;
  assign run_end = pass_done & pass_last;
  assign chs_pop = pass_done & (group_last | pass_last);

  // Take a queued run when idle or with the running run's last entry
  assign request_pending = start_request ^ start_ack;
  assign start_ready = request_pending & axi_rst_n;
  assign start_next = start_ready & (!active | (issue_last & pass_last));
  assign step = issue | (!active & start_ready);
  assign take = start_next & step;

  // Withdraw the pending request in a reset of either domain
  always_ff @(posedge core_clk) begin
    if (!rst_n || !axi_rst_n || take) begin
      start_ack <= start_request;
    end
  end

  // Track the run and the drain spacing
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      spacing <= 3'd0;
      spacing_done <= 1'b1;
      runs <= 8'd0;
    end else begin
      if (take) begin
        active <= 1'b1;
      end else if (run_end) begin
        active <= 1'b0;
      end
      if (pass_done) begin
        spacing <= 3'(LANES - 1);
      end else if (!spacing_done) begin
        spacing <= spacing - 3'd1;
      end
      spacing_done <= !pass_done & (spacing <= 3'd1);
      if (run_end) begin
        runs <= runs + 8'd1;
      end
    end
  end

  assign busy = active | results_pending;

  // Flag a last entry that waits with fewer than LANES beats free. A write,
  // the pass spacing or a missing set may hold it in the same cycle, and it
  // still counts, because the entry waits for the credits either way.
  assign stalled = active & issue_last & !credit_ok;

  // Copy the run parameters when the run is taken
  vsma_clock_gate u_gate_run (
    .clk         (core_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (clk_run)
  );

  always_ff @(posedge clk_run) begin
    last_entry <= queued_last_entry;
    run_group_last <= queued_group_last;
    act_step <= queued_act_step;
    wgt_step <= queued_wgt_step;
    single_entry <= queued_last_entry == 8'd0;
    single_group <= queued_group_last == 16'd0;
  end

  // Step through the entries and passes. Every next state is prepared from registers, so the late
  // issue only decides whether it is taken. The last-entry, last-pass and last-in-group flags are
  // registers too, compared a cycle ahead.
  assign act_next_pass = act_pass_base + act_step;
  assign wgt_next_pass = wgt_pass_base + wgt_step;

  always_ff @(posedge core_clk) begin
    if (step) begin
      if (start_next) begin
        issue_first <= 1'b1;
        issue_last <= queued_last_entry == 8'd0;
        pass_last <= queued_last_pass == 16'd0;
        group_last <= queued_group_last == 16'd0;
        entry_left <= queued_last_entry;
        pass_left <= queued_last_pass;
        group_left <= queued_group_last;
        act_entry <= queued_act_base;
        act_pass_base <= queued_act_base;
        wgt_entry <= queued_wgt_base;
        wgt_pass_base <= queued_wgt_base;
      end else if (issue_last) begin
        issue_first <= 1'b1;
        issue_last <= single_entry;
        pass_last <= pass_left == 16'd1;
        group_last <= group_last ? single_group : group_left == 16'd1;
        entry_left <= last_entry;
        pass_left <= pass_left - 16'd1;
        group_left <= group_last ? run_group_last : group_left - 16'd1;
        act_entry <= act_next_pass;
        act_pass_base <= act_next_pass;
        wgt_entry <= wgt_next_pass;
        wgt_pass_base <= wgt_next_pass;
      end else begin
        issue_first <= 1'b0;
        issue_last <= entry_left == 8'd1;
        entry_left <= entry_left - 8'd1;
        act_entry <= act_entry + 8'd1;
        wgt_entry <= wgt_entry + 8'd1;
      end
    end
  end

endmodule
