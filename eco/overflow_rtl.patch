diff -ruN a/rtl/srch.sv b/rtl/srch.sv
--- a/rtl/srch.sv
+++ b/rtl/srch.sv
@@ -544,6 +544,7 @@
   logic [16*14-1:0]     list_delay;
   logic [16*32-1:0]     list_energy;
   logic [15:0]          list_valid;
+  logic                 list_overflow;
   logic                 report_start;
   logic [7:0]           report_slot;
   logic                 report_busy;
@@ -573,7 +574,8 @@
     .cand_energy (candidate_energy),
     .list_delay  (list_delay),
     .list_energy (list_energy),
-    .list_valid  (list_valid)
+    .list_valid  (list_valid),
+    .overflow    (list_overflow)
   );
 
   srch_report u_report (
@@ -584,6 +586,7 @@
     .list_delay  (list_delay),
     .list_energy (list_energy),
     .list_valid  (list_valid),
+    .overflow    (list_overflow),
     .rpt_data    (rpt_data),
     .rpt_valid   (rpt_valid),
     .rpt_ready   (rpt_ready),
diff -ruN a/rtl/srch_pathlist.sv b/rtl/srch_pathlist.sv
--- a/rtl/srch_pathlist.sv
+++ b/rtl/srch_pathlist.sv
@@ -8,7 +8,8 @@
   input  logic [31:0]     cand_energy,
   output logic [16*14-1:0] list_delay,
   output logic [16*32-1:0] list_energy,
-  output logic [15:0]     list_valid
+  output logic [15:0]     list_valid,
+  output logic            overflow
 );
 
   localparam int ENTRIES = 16;
@@ -187,4 +188,22 @@
 
   assign list_valid = valid_q;
 
+  // OVERFLOW
+  // Set when a candidate meets a full list with no listed path within the
+  // merge distance, so that it is dropped or pushes out the last path, and
+  // cleared with the list at the start of each peak scan.
+  logic overflow_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      overflow_q <= 1'b0;
+    end else if (clear) begin
+      overflow_q <= 1'b0;
+    end else if (cand_valid & list_full & ~any_near) begin
+      overflow_q <= 1'b1;
+    end
+  end
+
+  assign overflow = overflow_q;
+
 endmodule
diff -ruN a/rtl/srch_report.sv b/rtl/srch_report.sv
--- a/rtl/srch_report.sv
+++ b/rtl/srch_report.sv
@@ -7,6 +7,7 @@
   input  logic [16*14-1:0]  list_delay,
   input  logic [16*32-1:0]  list_energy,
   input  logic [15:0]       list_valid,
+  input  logic              overflow,
   output logic [63:0]       rpt_data,
   output logic              rpt_valid,
   input  logic              rpt_ready,
@@ -79,7 +80,10 @@
     end
   end
 
-  assign rpt_data = {word[59:52], 2'b00, word[51:46], word[45:14], 2'b00, word[13:0]};
+  // OVERFLOW (bit 54) comes from the path list's register, which holds still
+  // while a report is out, and is 0 in the NO_PATH word, since a list that has
+  // been full cannot become empty again within a window.
+  assign rpt_data = {word[59:52], 1'b0, overflow, word[51:46], word[45:14], 2'b00, word[13:0]};
 
   // Busy covers the start cycle, so it never drops between the scan and the report.
   assign busy = start | rpt_valid;
