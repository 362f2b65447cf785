--- a/design.json
+++ b/design.json
@@ -68,7 +68,8 @@
       "+test=axi_reset +seed=8",
       "+test=both_resets +seed=9",
       "+test=credit +seed=10",
-      "+test=overflow +seed=11"
+      "+test=overflow +seed=11",
+      "+test=stalled +seed=12"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/vsma_tb.sv
+++ b/tb/vsma_tb.sv
@@ -90,6 +90,9 @@
   // run settings
   string test_name = "workload";
   int seed = 1;
+
+  // release 1.3.1
+  localparam logic [3:0] REVISION = 4'd1;
   real period_ns = 0.889;
   int errors = 0;
 
@@ -276,8 +279,52 @@
     return acc;
   endfunction
 
-  function automatic void register_run(input run_config_t config_value, input bit optional, input bit from_file);
+  // STALLED model. Each STATUS read is judged on the cycle that it
+  // sampled, and is left open where the ports cannot place the sequencer.
+  localparam int HISTORY = 256;
+  localparam int RESULT_DEPTH = 21;
+
+  typedef struct {
+    run_config_t config_value;
+    int accepted;
+    int first_pop;
+  } issue_run_t;
+
+  issue_run_t issue_runs [$];
+  int pops_planned = 0;
+  int pop_cycles [$];
+  int pop_writes [$];
+  bit issue_known = 1'b1;
+  int issue_known_from = 0;
+  int write_total = 0;
+  bit write_at [HISTORY];
+  int writes_through [HISTORY];
+  int kept_at [HISTORY];
+  int pops_at [HISTORY];
+  int transfer_total = 0;
+  int transfer_base = 0;
+  int transfers_through [HISTORY];
+  int stalled_reads [3] = '{0, 0, 0};
+
+  function automatic void forget_issue();
+    transfer_base = transfer_total;
+    issue_runs.delete();
+    pop_cycles.delete();
+    pop_writes.delete();
+    pops_planned = 0;
+  endfunction
+
+  function automatic void register_run(input run_config_t config_value, input bit optional, input bit from_file,
+                                       input int accepted);
     run_t run;
+    issue_run_t issued;
+    if (!optional && issue_known) begin
+      issued.config_value = config_value;
+      issued.accepted = accepted;
+      issued.first_pop = pops_planned;
+      issue_runs.push_back(issued);
+      pops_planned += sets_of_run(config_value);
+    end
     run.run = ++run_count;
     run.config_value = config_value;
     run.optional = optional;
@@ -306,6 +353,8 @@
     runs_model = 0;
     credits_seen = 0;
     seen_new = 1'b0;
+    forget_issue();
+    issue_known = 1'b1;
   endfunction
 
   // load bus driver
@@ -454,6 +503,9 @@
     logic [31:0] data;
     logic [1:0] resp;
     bit check_data;
+    int cycle;
+    int core_resets;
+    int reset_state;
   } read_expect_t;
 
   typedef struct {
@@ -464,6 +516,7 @@
     int core_resets;
     bit core_in_reset;
     bit from_file;
+    int accepted;
   } write_expect_t;
 
   read_expect_t read_expects [$];
@@ -762,15 +815,140 @@
     if (loader_credits > CHS_DEPTH) fail($sformatf("bench: the loader holds %0d credits", loader_credits));
   endfunction
 
+  function automatic bit start_in_flight(input int cycle);
+    foreach (write_expects[i]) begin
+      if (write_expects[i].is_start && !write_expects[i].check && write_expects[i].accepted <= cycle) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // The pass follows a last entry that issued in cycle previous, and its
+  // other entries issue in each cycle without a write
+  function automatic bit last_entry_waits(input int cycle, input int previous, input int previous_writes, input int entries);
+    return cycle - 1 - previous - (writes_through[(cycle - 1) % HISTORY] - previous_writes) >= entries - 1;
+  endfunction
+
+  function automatic bit other_rules_free(input int cycle, input int previous);
+    return cycle - previous >= LANES && !write_at[cycle % HISTORY] && kept_at[(cycle - 3) % HISTORY] > pops_at[cycle % HISTORY];
+  endfunction
+
+  // Each pass issued reserves LANES beats, and a transferred beat is free
+  // again from the next cycle
+  function automatic int free_beats(input int cycle, input int issued);
+    return RESULT_DEPTH - LANES * issued + transfers_through[(cycle - 1) % HISTORY] - transfer_base;
+  endfunction
+
+  // 0 or 1 where the ports fix STALLED in that cycle, else -1
+  function automatic int expected_stalled(input read_expect_t sample);
+    int cycle;
+    int pops;
+    int owner;
+    int done;
+    int pass;
+    int issued;
+    int issue_cycle;
+    int previous;
+    int previous_writes;
+    int entries;
+    issue_run_t run;
+    cycle = sample.cycle;
+    if (sample.reset_state == 1) return 0;
+    if (sample.reset_state == 2 || sample.core_resets != core_resets || !issue_known || cycle < issue_known_from) return -1;
+    if (cycle < 4 || core_cycle <= cycle || core_cycle - cycle > HISTORY - 8) return -1;
+
+    // find the run that issues in this cycle
+    pops = pops_at[cycle % HISTORY];
+    owner = -1;
+    foreach (issue_runs[r]) begin
+      if (pops >= issue_runs[r].first_pop && pops < issue_runs[r].first_pop + sets_of_run(issue_runs[r].config_value)) owner = r;
+    end
+    if (owner < 0) return pops >= pops_planned && !start_in_flight(cycle) ? 0 : -1;
+
+    // start from the pop before this cycle, or from the predecessor's last
+    // entry when the run was queued in time
+    run = issue_runs[owner];
+    entries = int'(run.config_value.entries);
+    done = pops - run.first_pop;
+    if (pops == 0) return -1;
+    previous = pop_cycles[pops - 1] - 1;
+    previous_writes = pop_writes[pops - 1];
+    if (done == 0 && (owner == 0 || previous < run.accepted + 2)) return -1;
+    pass = done * int'(run.config_value.group);
+    issued = pass;
+    for (int r = 0; r < owner; r++) issued += int'(issue_runs[r].config_value.passes);
+
+    // step over the passes that share a set, which give no pulse
+    while (!pass_pops(run.config_value, pass)) begin
+      if (cycle - previous > HISTORY - 8) return -1;
+      issue_cycle = -1;
+      for (int earlier = previous + 1; earlier < cycle && issue_cycle < 0; earlier++) begin
+        if (last_entry_waits(earlier, previous, previous_writes, entries) && other_rules_free(earlier, previous)
+            && free_beats(earlier, issued) >= LANES) begin
+          issue_cycle = earlier;
+        end
+      end
+      if (issue_cycle < 0) break;
+      previous = issue_cycle;
+      previous_writes = writes_through[issue_cycle % HISTORY];
+      pass++;
+      issued++;
+    end
+
+    if (!last_entry_waits(cycle, previous, previous_writes, entries)) return 0;
+    return free_beats(cycle, issued) < LANES;
+  endfunction
+
+  function automatic void check_stalled(input read_expect_t sample, input logic [31:0] status);
+    int expected;
+    expected = expected_stalled(sample);
+    if (expected < 0) begin
+      stalled_reads[2]++;
+    end else begin
+      stalled_reads[expected]++;
+      if (status[3] !== 1'(expected)) begin
+        fail($sformatf("STATUS %h sampled in cycle %0d: STALLED is %b, expected %0d", status, sample.cycle, status[3], expected));
+      end
+    end
+  endfunction
+
+  // Record the cycle for the model. A local write on ld_in in cycle n
+  // takes cycle n+2, and a push is in the queue from cycle n+3.
+  function automatic void observe_issue();
+    int cycle;
+    cycle = core_cycle;
+    write_at[(cycle + 2) % HISTORY] = ld_in_valid === 1'b1 && (ld_in_id == macro_id || ld_in_id == BROADCAST_ID)
+                                      && ld_in_addr[11:8] <= 4'd5;
+    if (write_at[cycle % HISTORY]) write_total++;
+    writes_through[cycle % HISTORY] = write_total;
+    kept_at[cycle % HISTORY] = chs_history.size();
+    pops_at[cycle % HISTORY] = credits_seen;
+    if (res_valid === 1'b1 && res_ready === 1'b1) transfer_total++;
+    if (!core_rst_n) transfer_base = transfer_total;
+    transfers_through[cycle % HISTORY] = transfer_total;
+    while (pop_cycles.size() < credits_seen) begin
+      pop_cycles.push_back(cycle);
+      pop_writes.push_back(writes_through[(cycle - 1) % HISTORY]);
+    end
+
+    // take the runs up again once the macro is idle after an AXI reset
+    if (!issue_known && core_rst_n && expected_runs.size() == 0 && !start_in_flight(cycle)) begin
+      forget_issue();
+      pops_planned = credits_seen;
+      issue_known = 1'b1;
+      issue_known_from = cycle + 1;
+    end
+  endfunction
+
   function automatic void axi_reset_edge();
     foreach (reg_model[i]) reg_model[i] = '0;
     read_expects.delete();
     foreach (write_expects[i]) begin
       if (write_expects[i].is_start && write_expects[i].core_resets == core_resets && !write_expects[i].core_in_reset) begin
-        register_run(write_expects[i].config_value, 1'b1, 1'b0);
+        register_run(write_expects[i].config_value, 1'b1, 1'b0, write_expects[i].accepted);
       end
     end
     write_expects.delete();
+    issue_known = 1'b0;
 
     // a run that has shown no beat may still be queued, and the reset may withdraw it
     foreach (expected_runs[i]) begin
@@ -836,10 +1014,13 @@
       read_expect.resp = mapped(s_axi_araddr) ? RESP_OKAY : RESP_SLVERR;
       read_expect.check_data = 1'b1;
       read_expect.data = '0;
+      read_expect.cycle = core_cycle;
+      read_expect.core_resets = core_resets;
+      read_expect.reset_state = core_rst_n ? 0 : core_since_fall >= 5 ? 1 : 2;
       if (s_axi_araddr == REG_STATUS) begin
         read_expect.check_data = 1'b0;
       end else if (s_axi_araddr == REG_INFO) begin
-        read_expect.data = {20'd0, 4'(LANES), 4'd0, macro_id};
+        read_expect.data = {12'd0, REVISION, 4'd0, 4'(LANES), 4'd0, macro_id};
       end else if (mapped(s_axi_araddr)) begin
         read_expect.data = reg_model[index];
       end
@@ -856,6 +1037,7 @@
       write_expect.core_resets = core_resets;
       write_expect.core_in_reset = !core_rst_n;
       write_expect.from_file = start_from_file;
+      write_expect.accepted = core_cycle;
       write_expect.config_value = model_config();
       if (s_axi_awaddr == REG_CTRL && s_axi_wstrb[0] && s_axi_wdata[0]) begin
         write_expect.is_start = 1'b1;
@@ -880,7 +1062,7 @@
           fail($sformatf("BRESP is %b, expected %b", s_axi_bresp, write_expect.resp));
         end
         if (write_expect.is_start && s_axi_bresp == RESP_OKAY && write_expect.core_resets == core_resets && !write_expect.core_in_reset) begin
-          register_run(write_expect.config_value, 1'b0, write_expect.from_file);
+          register_run(write_expect.config_value, 1'b0, write_expect.from_file, write_expect.accepted);
         end
       end
     end
@@ -894,11 +1076,17 @@
           fail($sformatf("RRESP is %b, expected %b", s_axi_rresp, read_expect.resp));
         end
         if (read_expect.check_data && s_axi_rdata !== read_expect.data) begin
-          fail($sformatf("RDATA is %h, expected %h", s_axi_rdata, read_expect.data));
+          if (read_expect.data[19:16] != 4'd0 && s_axi_rresp === RESP_OKAY) begin
+            fail($sformatf("INFO is %h, expected %h: REV %0d, expected %0d", s_axi_rdata, read_expect.data,
+                           s_axi_rdata[19:16], read_expect.data[19:16]));
+          end else begin
+            fail($sformatf("RDATA is %h, expected %h", s_axi_rdata, read_expect.data));
+          end
         end
-        if (!read_expect.check_data && (s_axi_rdata & 32'hFF00_0088) != 0) begin
+        if (!read_expect.check_data && (s_axi_rdata & 32'hFF00_0080) != 0) begin
           fail($sformatf("STATUS %h has reserved bits set", s_axi_rdata));
         end
+        if (!read_expect.check_data && s_axi_rresp === RESP_OKAY) check_stalled(read_expect, s_axi_rdata);
       end
     end
 
@@ -933,6 +1121,7 @@
     check_results();
     observe_credit();
     loader_step();
+    observe_issue();
     if (!core_rst_n && core_since_fall == 4) clear_core_state();
   end
 
@@ -2284,6 +2473,145 @@
     end
   endtask
 
+  // read STATUS until STALLED reads the value
+  task automatic wait_stalled(input bit value, input int cycles, input string when);
+    logic [31:0] status;
+    int limit;
+    limit = core_cycle + cycles;
+    do begin
+      read_status(status);
+    end while (status[3] !== value && core_cycle < limit);
+    if (status[3] !== value) fail($sformatf("STALLED did not %s %s", value ? "rise" : "fall", when));
+  endtask
+
+  // read STATUS for a number of cycles, or until no run is left, and count STALLED at 1
+  task automatic poll_stalled(input int cycles, input bit until_idle, output int reads, output int high);
+    logic [31:0] status;
+    int limit;
+    limit = core_cycle + cycles;
+    reads = 0;
+    high = 0;
+    while (until_idle ? expected_runs.size() != 0 : core_cycle < limit) begin
+      read_status(status);
+      reads++;
+      if (status[3] === 1'b1) high++;
+    end
+  endtask
+
+  task automatic test_stalled();
+    int long_entries [3] = '{6, 16, 40};
+    int reads;
+    int high;
+    int pops;
+    logic [31:0] data;
+    logic [1:0] resp;
+
+    load_entries(0, 256);
+    pusher_on = 1'b1;
+    axi_read(REG_INFO, data, resp);
+
+    $display("stalled: a ready sink never stalls passes of LANES entries or more");
+    foreach (long_entries[i]) begin
+      start_run(make_config(30, long_entries[i], 1, random_below(256), long_entries[i], random_below(256), long_entries[i]));
+      poll_stalled(0, 1'b1, reads, high);
+      $display("stalled: P = %0d, STALLED read 1 in %0d of %0d reads", long_entries[i], high, reads);
+      if (high != 0) fail($sformatf("STALLED read 1 %0d times with a ready sink at P = %0d", high, long_entries[i]));
+      wait_idle();
+    end
+
+    // The credits of the pass before come back as the spacing ends, so a
+    // short pass waits for both.
+    $display("stalled: passes shorter than LANES with a ready sink");
+    for (int size = 1; size < LANES; size++) begin
+      start_run(make_config(30, size, 1, random_below(256), size, random_below(256), size));
+      poll_stalled(0, 1'b1, reads, high);
+      $display("stalled: P = %0d, STALLED read 1 in %0d of %0d reads", size, high, reads);
+      if (size == 1 && high == 0) fail("STALLED never read 1 at P = 1 while the spacing and the credits held the last entry");
+      wait_idle();
+    end
+
+    $display("stalled: res_ready held low mid-run, then high again");
+    start_run(make_config(40, 6, 1, 0, 6, 0, 6));
+    core_wait(60);
+    ready_percent = 0;
+    wait_stalled(1'b1, 400, "while the sink held res_ready low");
+    poll_stalled(200, 1'b0, reads, high);
+    if (high != reads) fail($sformatf("STALLED read 0 in %0d of %0d reads while the sink held res_ready low", reads - high, reads));
+    ready_percent = 100;
+    wait_stalled(1'b0, 60, "once the sink took beats again");
+    wait_idle();
+
+    $display("stalled: short passes against a sink that stalls in bursts");
+    ready_burst = 10;
+    ready_percent = 45;
+    for (int size = 1; size < LANES; size++) begin
+      start_run(make_config(40, size, 1, random_below(256), size, random_below(256), size));
+      poll_stalled(0, 1'b1, reads, high);
+      $display("stalled: P = %0d, STALLED read 1 in %0d of %0d reads", size, high, reads);
+      if (high == 0) fail($sformatf("STALLED never read 1 at P = %0d with a stalling sink", size));
+      wait_idle();
+    end
+    ready_burst = 0;
+    ready_percent = 100;
+
+    // Three sets serve three passes, which leave too few beats free while
+    // the sink is held. Once it takes them, the set alone holds the entry.
+    $display("stalled: a missing set, with the sink held and then ready");
+    pusher_on = 1'b0;
+    while (chs_history.size() - sets_consumed > 0) begin
+      run_and_wait(make_config(1, 2, 1, 0, 0, 0, 0));
+    end
+    repeat (3) push_set(random_set());
+    wait_bus_idle();
+    ready_percent = 0;
+    start_run(make_config(6, 6, 1, 30, 6, 30, 6));
+    wait_stalled(1'b1, 200, "with the queue empty and res_ready held low");
+    ready_percent = 100;
+    wait_stalled(1'b0, 60, "once the sink took beats again");
+    poll_stalled(100, 1'b0, reads, high);
+    if (high != 0) fail("STALLED read 1 with a ready sink while the queue held no set");
+    push_set(random_set());
+    pusher_on = 1'b1;
+    wait_idle();
+
+    $display("stalled: writes in every cycle of a stall");
+    ready_percent = 0;
+    start_run(make_config(20, 6, 1, 0, 6, 0, 6));
+    wait_stalled(1'b1, 400, "before the writes");
+    for (int count = 0; count < 150; count++) begin
+      queue_beat(local_id(), {4'(random_below(6)), 8'(128 + random_below(128))}, random256());
+    end
+    core_wait(4);
+    poll_stalled(120, 1'b0, reads, high);
+    if (high != reads) fail($sformatf("STALLED read 0 in %0d of %0d reads while writes took the cycles of a stall", reads - high, reads));
+    wait_bus_idle();
+    ready_percent = 100;
+    wait_stalled(1'b0, 60, "once the sink took beats again");
+    wait_idle();
+
+    $display("stalled: the beats of a finished run wait in the buffer");
+    ready_percent = 0;
+    start_run(make_config(3, 1, 1, 5, 1, 5, 1));
+    core_wait(60);
+    poll_stalled(150, 1'b0, reads, high);
+    if (high != 0) fail("STALLED read 1 after the run's last entry issued");
+    ready_percent = 100;
+    wait_idle();
+
+    // the fourth pass's first 39 entries issue while the credits are short
+    $display("stalled: the entries of a long pass before its last one");
+    ready_percent = 0;
+    pops = credits_seen;
+    start_run(make_config(5, 40, 1, 0, 40, 0, 40));
+    while (credits_seen < pops + 3) tick();
+    poll_stalled(30, 1'b0, reads, high);
+    if (high != 0) fail("STALLED read 1 before the pass reached its last entry");
+    wait_stalled(1'b1, 60, "at the long pass's last entry");
+    ready_percent = 100;
+    wait_idle();
+    check_status("after the STALLED tests");
+  endtask
+
   task automatic test_both_resets();
     logic [31:0] data;
     logic [1:0] resp;
@@ -2367,6 +2695,7 @@
       "both_resets": test_both_resets();
       "credit": test_credit();
       "overflow": test_overflow();
+      "stalled": test_stalled();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -2375,6 +2704,8 @@
     if (read_expects.size() != 0 || write_expects.size() != 0) fail("AXI responses never came");
     $display("%0d passes and %0d beats checked, %0d runs withdrawn by AXI resets, %0d local writes, %0d core cycles",
              passes_done, beats_taken, optional_runs_dropped, local_writes, core_cycle);
+    $display("STALLED judged on %0d STATUS reads at 1 and %0d at 0, %0d left open",
+             stalled_reads[1], stalled_reads[0], stalled_reads[2]);
     finish_bench();
   end
 
