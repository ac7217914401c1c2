diff -ruN a/rtl/srch_pathlist.sv b/rtl/srch_pathlist.sv
--- a/rtl/srch_pathlist.sv	2026-12-23 12:42:31.264000038 +0000
+++ b/rtl/srch_pathlist.sv	2026-12-23 12:42:31.267703353 +0000
@@ -13,9 +13,8 @@
 
   localparam int ENTRIES = 16;
 
-  // merge rule, the only values that revision B changes
-  localparam logic [14:0] MERGE_DISTANCE = 15'd32;
-  localparam logic        CANDIDATE_WINS_TIE = 1'b1;
+  // merge distance, 1/32 chip
+  localparam logic [14:0] MERGE_DISTANCE = 15'd24;
 
   logic [13:0] delay_q  [ENTRIES];
   logic [31:0] energy_q [ENTRIES];
@@ -41,10 +40,13 @@
 
       energy_greater[i] = cand_energy > energy_q[i];
       energy_equal[i] = cand_energy == energy_q[i];
-      energy_wins[i] = energy_greater[i] | (energy_equal[i] & CANDIDATE_WINS_TIE);
 
       // list order: energy descending, then delay ascending
       goes_before[i] = ~valid_q[i] | energy_greater[i] | (energy_equal[i] & delay_above[i][14]);
+
+      // A merge keeps whichever of the pair sorts first. Only valid entries
+      // reach the merge set, so the insertion compare serves unchanged.
+      energy_wins[i] = goes_before[i];
     end
   end
 
