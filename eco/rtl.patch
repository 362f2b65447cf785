--- a/rtl/vsma.sv
+++ b/rtl/vsma.sv
@@ -85,6 +85,7 @@
   logic                                 credit_ok;
   logic                                 results_pending;
   logic                                 busy;
+  logic                                 stalled;
   logic [7:0]                           runs;
 
   logic [COLUMNS-1:0]                   column_valid;
@@ -183,6 +184,7 @@
     .s_axi_rresp       (s_axi_rresp),
     .core_rst_n        (core_rst_q_n),
     .busy              (busy),
+    .stalled           (stalled),
     .chs_fill          (chs_fill),
     .drops             (drops),
     .runs              (runs),
@@ -224,6 +226,7 @@
     .pass_done         (pass_done),
     .chs_pop           (chs_pop),
     .busy              (busy),
+    .stalled           (stalled),
     .runs              (runs)
   );
 
--- a/rtl/vsma_axi_regs.sv
+++ b/rtl/vsma_axi_regs.sv
@@ -27,6 +27,7 @@
   output logic [1:0]  s_axi_rresp,
   input  logic        core_rst_n,
   input  logic        busy,
+  input  logic        stalled,
   input  logic [2:0]  chs_fill,
   input  logic [7:0]  drops,
   input  logic [7:0]  runs,
@@ -227,7 +228,7 @@
   assign s_axi_bresp = {write_slverr, 1'b0};
 
   // Return the read data
-  assign status = {runs, drops, 1'b0, chs_fill, 1'b0, !core_rst_n, queued, busy};
+  assign status = {runs, drops, 1'b0, chs_fill, stalled, !core_rst_n, queued, busy};
   vsma_revision u_revision (
     .revision (revision)
   );
--- a/rtl/vsma_revision.sv
+++ b/rtl/vsma_revision.sv
@@ -3,18 +3,23 @@
   output logic [3:0] revision
 );
 
+  localparam logic [3:0] REVISION = 4'd1;
+
   // Give each bit a tie-high and a tie-low cell side by side, so that a
   // metal change can move the bit to the other one. Both cells are kept,
   // and synthesis takes the bit as a signal, not as a constant.
   for (genvar b = 0; b < 4; b++) begin : g_bit
-    // verilator lint_off PINCONNECTEMPTY
+    logic high;
+    logic low;
+
     (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_tie_hi (
-      .H()
+      .H(high)
     );
-    // verilator lint_on PINCONNECTEMPTY
     (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_tie_lo (
-      .L(revision[b])
+      .L(low)
     );
+
+    assign revision[b] = REVISION[b] ? high : low;
   end
 
 endmodule
--- a/rtl/vsma_sequencer.sv
+++ b/rtl/vsma_sequencer.sv
@@ -27,6 +27,7 @@
   output logic        pass_done,
   output logic        chs_pop,
   output logic        busy,
+  output logic        stalled,
   output logic [7:0]  runs
 );
 
@@ -106,6 +107,11 @@
 
   assign busy = active | results_pending;
 
+  // Flag a last entry that waits with fewer than LANES beats free. A write,
+  // the pass spacing or a missing set may hold it in the same cycle, and it
+  // still counts, because the entry waits for the credits either way.
+  assign stalled = active & issue_last & !credit_ok;
+
   // Copy the run parameters when the run is taken
   vsma_clock_gate u_gate_run (
     .clk         (core_clk),
