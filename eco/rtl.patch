diff -ru a/rtl/gce.sv b/rtl/gce.sv
--- a/rtl/gce.sv
+++ b/rtl/gce.sv
@@ -93,6 +93,7 @@
   logic [31:0] access_rdata;
   logic        access_refused;
   logic        late_sof_toggle;
+  logic        frame_skipped_toggle;
   logic        swap_toggle;
   logic        status_solver_busy;
   logic        status_table_ready;
@@ -121,6 +122,7 @@
     .access_rdata         (access_rdata),
     .access_refused       (access_refused),
     .late_sof_toggle      (late_sof_toggle),
+    .frame_skipped_toggle (frame_skipped_toggle),
     .swap_toggle          (swap_toggle),
     .status_solver_busy   (status_solver_busy),
     .status_table_ready   (status_table_ready),
@@ -158,6 +160,7 @@
   logic                   hist_held;
   logic                   access_busy;
   logic                   late_sof;
+  logic                   frame_skipped;
 
   gce_pix_config pix_config (
     .clk                  (clk_pix),
@@ -175,6 +178,7 @@
     .access_rdata         (access_rdata),
     .access_refused       (access_refused),
     .late_sof_toggle      (late_sof_toggle),
+    .frame_skipped_toggle (frame_skipped_toggle),
     .swap_toggle          (swap_toggle),
     .status_solver_busy   (status_solver_busy),
     .status_table_ready   (status_table_ready),
@@ -208,7 +212,8 @@
     .frame_counted        (frame_counted),
     .frame_busy           (frame_busy),
     .hist_held            (hist_held),
-    .late_sof             (late_sof)
+    .late_sof             (late_sof),
+    .frame_skipped        (frame_skipped)
   );
 
   // pixel path
@@ -299,6 +304,7 @@
     .hist_rdata           (hist_rdata),
     .frame_counted        (frame_counted),
     .late_sof             (late_sof),
+    .frame_skipped        (frame_skipped),
     .solver_busy          (solver_busy),
     .hist_held            (hist_held),
     .count_start          (count_start),
diff -ru a/rtl/gce_hist.sv b/rtl/gce_hist.sv
--- a/rtl/gce_hist.sv
+++ b/rtl/gce_hist.sv
@@ -29,6 +29,7 @@
   // status
   output logic                     frame_counted,
   output logic                     late_sof,
+  output logic                     frame_skipped,
 
   // solver control
   output logic                     count_start,
@@ -150,6 +151,7 @@
   logic [11:0]  line_next;
   logic         frame_start;
   logic         frame_late;
+  logic         frame_skip;
   logic         counting;
   logic         count_pixel;
   logic         line_end;
@@ -162,6 +164,12 @@
   assign frame_start = in_de & in_sof & (frame_state == FRAME_IDLE) & ~solver_busy & ~|solver_was_busy & ~hist_held
                      & stats_enable;
   assign frame_late = in_de & in_sof & (frame_state == FRAME_COUNT);
+
+  // A SOF that only the unfinished run of the last counted frame turns away. In FRAME_SOLVE and
+  // FRAME_DISCARD the counts still drain into the start of that run, before solver_busy rises.
+  assign frame_skip = in_de & in_sof & (frame_state != FRAME_COUNT) & ~hist_held & stats_enable
+                    & ((frame_state != FRAME_IDLE) | solver_busy | |solver_was_busy);
+
   assign counting = frame_start | ((frame_state == FRAME_COUNT) & ~frame_late);
   assign count_pixel = in_de & counting;
   assign line_end = count_pixel & in_eol;
@@ -180,10 +188,12 @@
       line <= '0;
       count_start <= 1'b0;
       late_sof <= 1'b0;
+      frame_skipped <= 1'b0;
     end else begin
       solver_was_busy <= {solver_was_busy[SWAP_LEAD-2:0], solver_busy};
       count_start <= frame_start;
       late_sof <= frame_late;
+      frame_skipped <= frame_skip;
 
       if (line_end)
         line <= line_next;
diff -ru a/rtl/gce_pix_config.sv b/rtl/gce_pix_config.sv
--- a/rtl/gce_pix_config.sv
+++ b/rtl/gce_pix_config.sv
@@ -20,6 +20,7 @@
 
   // status to the ring domain
   output logic                   late_sof_toggle,
+  output logic                   frame_skipped_toggle,
   output logic                   swap_toggle,
   output logic                   status_solver_busy,
   output logic                   status_table_ready,
@@ -59,7 +60,8 @@
   input  logic                   frame_counted,
   input  logic                   frame_busy,
   input  logic                   hist_held,
-  input  logic                   late_sof
+  input  logic                   late_sof,
+  input  logic                   frame_skipped
 );
 
   localparam logic [1:0] TARGET_TABLE = 2'd0;
@@ -318,9 +320,11 @@
   always_ff @(posedge clk) begin
     if (hold) begin
       late_sof_toggle <= 1'b0;
+      frame_skipped_toggle <= 1'b0;
       swap_toggle <= 1'b0;
     end else begin
       late_sof_toggle <= late_sof_toggle ^ late_sof;
+      frame_skipped_toggle <= frame_skipped_toggle ^ frame_skipped;
       swap_toggle <= swap_toggle ^ table_swap;
     end
   end
diff -ru a/rtl/gce_regs.sv b/rtl/gce_regs.sv
--- a/rtl/gce_regs.sv
+++ b/rtl/gce_regs.sv
@@ -32,6 +32,7 @@
 
   // pixel-domain status
   input  logic                     late_sof_toggle,
+  input  logic                     frame_skipped_toggle,
   input  logic                     swap_toggle,
   input  logic                     status_solver_busy,
   input  logic                     status_table_ready,
@@ -474,6 +475,8 @@
   logic hist_held_synced;
   logic late_sof_synced;
   logic late_sof_last;
+  logic frame_skipped_synced;
+  logic frame_skipped_last;
   logic swap_synced;
   logic swap_last;
 
@@ -507,6 +510,12 @@
     .q(late_sof_synced)
   );
 
+  gce_sync frame_skipped_sync (
+    .clk(clk),
+    .d(frame_skipped_toggle),
+    .q(frame_skipped_synced)
+  );
+
   gce_sync swap_sync (
     .clk(clk),
     .d(swap_toggle),
@@ -515,12 +524,13 @@
 
   always_ff @(posedge clk) begin
     late_sof_last <= late_sof_synced;
+    frame_skipped_last <= frame_skipped_synced;
     swap_last <= swap_synced;
   end
 
   // sticky status
-  logic [4:0] sticky;
-  logic [4:0] sticky_set;
+  logic [5:0] sticky;
+  logic [5:0] sticky_set;
 
   assign sticky_set[0] = ((write_staging | write_commit) & commit_pending)
                        | (write_access_regs & access_busy);
@@ -528,12 +538,13 @@
   assign sticky_set[2] = access_acked & access_refused;
   assign sticky_set[3] = !ring_hold & (late_sof_synced != late_sof_last);
   assign sticky_set[4] = !ring_hold & (swap_synced != swap_last);
+  assign sticky_set[5] = !ring_hold & (frame_skipped_synced != frame_skipped_last);
 
   always_ff @(posedge clk) begin
     if (rst[RST_ACCESS_ADDR]) begin
       sticky <= '0;
     end else if (write_status) begin
-      sticky <= (sticky & ~reg_wdata[12:8]) | sticky_set;
+      sticky <= (sticky & ~reg_wdata[13:8]) | sticky_set;
     end else begin
       sticky <= sticky | sticky_set;
     end
@@ -551,7 +562,7 @@
       ADDR_KNEE_FRACTION: reg_rdata = {8'd0, knee_fraction};
       ADDR_LINE_COUNT: reg_rdata = {4'd0, line_count};
       ADDR_COMMIT: reg_rdata = {15'd0, commit_pending};
-      ADDR_STATUS: reg_rdata = {3'd0, sticky, 1'd0, hist_held_synced, frame_counted_synced, table_ready_synced,
+      ADDR_STATUS: reg_rdata = {2'd0, sticky, 1'd0, hist_held_synced, frame_counted_synced, table_ready_synced,
                                 solver_busy_synced, ring_hold, access_busy, commit_pending};
       ADDR_ACCESS_ADDR: reg_rdata = {2'd0, access_addr};
       ADDR_ACCESS_WDATA_LO: reg_rdata = access_wdata_lo;
