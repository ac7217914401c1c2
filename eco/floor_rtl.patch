diff -ruN a/rtl/srch.sv b/rtl/srch.sv
--- a/rtl/srch.sv	2026-12-23 12:42:31.243502313 +0000
+++ b/rtl/srch.sv	2026-12-23 12:42:31.249109246 +0000
@@ -85,7 +85,7 @@
   logic        capture_en_apb;
   logic        search_en_apb;
   logic        set_send;
-  logic [81:0] set_data;
+  logic [89:0] set_data;
   logic        set_busy;
   logic        stat_valid;
   logic [62:0] stat_data;
@@ -114,7 +114,7 @@
 
   // CROSSINGS
   logic        settings_valid;
-  logic [81:0] settings;
+  logic [89:0] settings;
   logic        status_send;
   logic [62:0] status_data;
   logic        status_busy;
@@ -122,7 +122,7 @@
   logic        search_en;
 
   srch_handshake #(
-    .WIDTH (82)
+    .WIDTH (90)
   ) u_settings_xfer (
     .src_clk   (pclk),
     .src_rst_n (apb_rst_n),
@@ -482,6 +482,7 @@
   logic        profile_write;
   logic        noise_clear;
   logic [7:0]  thr_mult;
+  logic [7:0]  thr_floor;
   logic [31:0] threshold;
   logic        peak_read;
   logic [8:0]  peak_address;
@@ -511,6 +512,7 @@
     .write_slot      (profile_write),
     .noise_clear     (noise_clear),
     .thr_mult        (thr_mult),
+    .thr_floor       (thr_floor),
     .threshold       (threshold),
     .peak_read       (peak_read),
     .peak_address    (peak_address),
@@ -601,6 +603,7 @@
     .settings_valid       (settings_valid),
     .settings_symbols     (settings[3:0]),
     .settings_thr_mult    (settings[81:74]),
+    .settings_thr_floor   (settings[89:82]),
     .search_ready         (search_ready),
     .search_pick          (search_pick),
     .side_state           (side_state),
@@ -624,6 +627,7 @@
     .profile_write        (profile_write),
     .noise_clear          (noise_clear),
     .thr_mult             (thr_mult),
+    .thr_floor            (thr_floor),
     .scan_start           (scan_start),
     .scan_done            (scan_done),
     .report_start         (report_start),
diff -ruN a/rtl/srch_apb.sv b/rtl/srch_apb.sv
--- a/rtl/srch_apb.sv	2026-12-23 12:42:31.243585158 +0000
+++ b/rtl/srch_apb.sv	2026-12-23 12:42:31.249177805 +0000
@@ -15,7 +15,7 @@
   output logic        capture_en,
   output logic        search_en,
   output logic        set_send,
-  output logic [81:0] set_data,
+  output logic [89:0] set_data,
   input  logic        set_busy,
   input  logic        stat_valid,
   input  logic [62:0] stat_data
@@ -29,6 +29,7 @@
   localparam logic [9:0] CODE_XF = 10'd4;
   localparam logic [9:0] CHIP = 10'd5;
   localparam logic [9:0] THR_MULT = 10'd6;
+  localparam logic [9:0] THR_FLOOR = 10'd7;
   localparam logic [9:0] STATUS = 10'd8;
   localparam logic [9:0] SLOTS = 10'd9;
   localparam logic [9:0] WINDOW_CYCLES = 10'd10;
@@ -67,7 +68,7 @@
 
   assign word = paddr[11:2];
   assign listed = word <= IRQ_ENABLE;
-  assign is_setting = (word >= SYMBOLS) && (word <= THR_MULT);
+  assign is_setting = (word >= SYMBOLS) && (word <= THR_FLOOR);
   assign is_read_only = (word >= STATUS) && (word <= PASS_CYCLES);
 
   // REGISTERS
@@ -77,6 +78,7 @@
   logic [17:0] code_xf;
   logic [15:0] chip;
   logic [7:0]  thr_mult;
+  logic [7:0]  thr_floor;
   logic        commit_waiting;
   logic        done;
   logic        done_enable;
@@ -149,6 +151,7 @@
       code_xf <= '0;
       chip <= '0;
       thr_mult <= '0;
+      thr_floor <= '0;
     end else if (write_ok) begin
       case (word)
         CTRL: begin
@@ -161,12 +164,13 @@
         CODE_XF: code_xf <= pwdata[17:0];
         CHIP: chip <= pwdata[15:0];
         THR_MULT: thr_mult <= pwdata[7:0];
+        THR_FLOOR: thr_floor <= pwdata[7:0];
         default: ;
       endcase
     end
   end
 
-  assign set_data = {thr_mult, chip, code_xf, code_y, code_x, symbols};
+  assign set_data = {thr_floor, thr_mult, chip, code_xf, code_y, code_x, symbols};
 
   // COMMIT
   // A loaded event that meets an accepted commit belongs to an older
@@ -266,6 +270,7 @@
       CODE_XF: read_word[17:0] = code_xf;
       CHIP: read_word[15:0] = chip;
       THR_MULT: read_word[7:0] = thr_mult;
+      THR_FLOOR: read_word[7:0] = thr_floor;
       STATUS: begin
         read_word[1:0] = side0_state & {2{core_live}};
         read_word[3:2] = side1_state & {2{core_live}};
@@ -280,7 +285,6 @@
       PASS_CYCLES: read_word[8:0] = pass_cycles & {9{core_live}};
       IRQ_STATUS: read_word[0] = done;
       IRQ_ENABLE: read_word[0] = done_enable;
-      // THR_FLOOR and unlisted words
       default: ;
     endcase
   end
diff -ruN a/rtl/srch_ctrl.sv b/rtl/srch_ctrl.sv
--- a/rtl/srch_ctrl.sv	2026-12-23 12:42:31.243962175 +0000
+++ b/rtl/srch_ctrl.sv	2026-12-23 12:42:31.249380946 +0000
@@ -10,6 +10,7 @@
   input  logic            settings_valid,
   input  logic [3:0]      settings_symbols,
   input  logic [7:0]      settings_thr_mult,
+  input  logic [7:0]      settings_thr_floor,
 
   input  logic            search_ready,
   input  logic            search_pick,
@@ -38,6 +39,7 @@
   output logic            profile_write,
   output logic            noise_clear,
   output logic [7:0]      thr_mult,
+  output logic [7:0]      thr_floor,
 
   output logic            scan_start,
   input  logic            scan_done,
@@ -82,6 +84,7 @@
       pending     <= 1'b0;
       symbols     <= 4'd1;
       thr_mult    <= '0;
+      thr_floor   <= '0;
       window_slot <= '0;
     end else begin
       if (apb_in_reset) begin
@@ -94,6 +97,7 @@
       if (window_start) begin
         symbols     <= settings_symbols;
         thr_mult    <= settings_thr_mult;
+        thr_floor   <= settings_thr_floor;
         window_slot <= side_slot[search_pick];
       end
     end
diff -ruN a/rtl/srch_profile.sv b/rtl/srch_profile.sv
--- a/rtl/srch_profile.sv	2026-12-23 12:42:31.244229055 +0000
+++ b/rtl/srch_profile.sv	2026-12-23 12:42:31.249717447 +0000
@@ -10,6 +10,7 @@
   input  logic        write_slot,
   input  logic        noise_clear,
   input  logic [7:0]  thr_mult,
+  input  logic [7:0]  thr_floor,
   output logic [31:0] threshold,
 
   input  logic        peak_read,
@@ -165,11 +166,22 @@
 
   assign noise_threshold = (scaled_mean[35:32] != 4'd0) ? 32'hffff_ffff : scaled_mean[31:0];
 
+  // FLOOR
+  // The floor is thr_floor x 4,096, so it wins exactly when the unsaturated
+  // sum is below 2^20 and its bits 19:12 are below thr_floor. The test runs
+  // beside the saturation mux, and bits 31:20 need no select because both
+  // sides are zero there whenever the floor wins.
+  logic floor_wins;
+
+  assign floor_wins = (scaled_mean[35:20] == 16'd0) && (scaled_mean[19:12] < thr_floor);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       threshold <= '0;
     end else begin
-      threshold <= noise_threshold;
+      threshold[31:20] <= noise_threshold[31:20];
+      threshold[19:12] <= floor_wins ? thr_floor : noise_threshold[19:12];
+      threshold[11:0]  <= floor_wins ? 12'd0 : noise_threshold[11:0];
     end
   end
 
