diff -ruN a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -37,6 +37,11 @@
     print(v)' "$design" "$@"
 }
 
+# Each run gets the first clock's period, as the sign-off bench check gives it.
+if [ -f "$design" ]; then
+  period_ns=$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
+fi
+
 filelist=$work/srch_tb.f
 {
   echo "+define+FUNCTIONAL"
diff -ruN a/tb/srch_tb.sv b/tb/srch_tb.sv
--- a/tb/srch_tb.sv
+++ b/tb/srch_tb.sv
@@ -189,6 +189,8 @@
     #0.5;
     if (monitors_on && rpt_valid !== 1'b0)
       fail("rpt_valid did not drop when rst_core_n was asserted");
+    if (monitors_on && rpt_data[54] !== 1'b0)
+      fail("OVERFLOW (rpt_data[54]) did not drop when rst_core_n was asserted");
   end
 
   always @(negedge presetn) begin
@@ -2588,6 +2590,158 @@
       fail("the presetn sweep did not cross the window start");
   endtask
 
+  // OVERFLOW
+  // Waits until `taken` words have gone and the next one is offered, with
+  // rpt_ready low from then on.
+  task automatic hold_word(input int taken, input string label, output logic [63:0] word);
+    int waited;
+    ready_limit = taken;
+    waited = 0;
+    while (!(words_taken == taken && rpt_valid === 1'b1) && waited < 200000) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    if (words_taken != taken || rpt_valid !== 1'b1)
+      fail($sformatf("%s: no word held after %0d words", label, taken));
+    word = rpt_data;
+  endtask
+
+  task automatic expect_held(input logic [63:0] word, input bit overflow, input string label);
+    if (rpt_valid !== 1'b1 || rpt_data !== word)
+      fail($sformatf("%s: held word %s became valid=%b %s", label, word_text(word), rpt_valid, word_text(rpt_data)));
+    if (word[54] !== overflow)
+      fail($sformatf("%s: held word %s, expected OVERFLOW %0d", label, word_text(word), overflow));
+  endtask
+
+  // An overflowed report is held at its first word, then at its last while
+  // the next window, without overflow, is captured and correlated. Its
+  // peak scan must wait, so the held word keeps bit 54 set.
+  task automatic overflow_held();
+    int          slot_a;
+    int          slot_b;
+    int          first;
+    logic [63:0] word;
+    logic [31:0] status;
+    load_case(CASE_DROP17);
+    load_case(CASE_EXACT16);
+    program_settings(CASE_DROP17);
+    commit();
+    first = words_taken;
+    ready_limit = first;
+    stream_start(CASE_DROP17, -1, SNAPSHOT_SAMPLES, 1, 0);
+    stream_wait();
+    slot_a = take_strobe("overflowed report held");
+    fork
+      check_window(CASE_DROP17, slot_a, latest(stream_full_cycle[0], commit_cycle), "overflowed report held", 1'b1);
+      begin
+        hold_word(first, "first word held", word);
+        wait_core(3000);
+        expect_held(word, 1'b1, "first word held for 3000 cycles");
+
+        hold_word(first + report_words(CASE_DROP17) - 1, "last word held", word);
+        program_settings(CASE_EXACT16);
+        commit();
+        stream_start(CASE_EXACT16, -1, SNAPSHOT_SAMPLES, 1, 0);
+        stream_wait();
+        slot_b = take_strobe("snapshot behind the held word");
+        wait_status(SIDE_FREE, SIDE_FREE, 1, 0, 0, 0, 60000, "next window correlated behind the held word", status);
+        wait_core(2 * SCAN_CYCLES);
+        expect_held(word, 1'b1, "last word held over the next window's correlation");
+        ready_limit = 1 << 30;
+      end
+    join
+    check_window(CASE_EXACT16, slot_b, -1, "window after the held report");
+  endtask
+
+  // rst_core_n during an overflowed report, first with a word held, then
+  // with words flowing. The words taken before it are the case's own, the
+  // report falls to 0 with bit 54, no word or done event follows, and the
+  // next window (a seventeenth candidate that merges) is right.
+  task automatic overflow_core_reset();
+    int          slot;
+    int          first;
+    int          taken;
+    int          waited;
+    logic [63:0] word;
+    logic [63:0] expected;
+    string       label;
+    load_case(CASE_RAYS20);
+    load_case(CASE_MERGE17);
+    for (int k = 0; k < 2; k++) begin
+      label = k == 0 ? "rst_core_n with an overflowed word held" : "rst_core_n with overflowed words flowing";
+      program_settings(CASE_RAYS20);
+      commit();
+      first = words_taken;
+      ready_limit = first + (k == 0 ? 5 : 12);
+      ready_percent = 50;
+      stream_start(CASE_RAYS20, -1, SNAPSHOT_SAMPLES, 1, 0);
+      stream_wait();
+      slot = take_strobe(label);
+      if (k == 0) begin
+        hold_word(first + 5, label, word);
+        wait_core(100 + $urandom_range(400));
+      end else begin
+        waited = 0;
+        while (rpt_valid !== 1'b1 && waited < 200000) begin
+          @(posedge clk_core);
+          waited++;
+        end
+        wait_core(2 + $urandom_range(18));
+      end
+      if (rpt_valid !== 1'b1)
+        fail($sformatf("%s: no report word offered", label));
+
+      wait_clean(RESET_MIN_NS);
+      rst_core_n = 1'b0;
+      #(drive_delay);
+      if (rpt_valid !== 1'b0 || rpt_data !== 64'h0)
+        fail($sformatf("%s: report not cleared, valid=%b %s", label, rpt_valid, word_text(rpt_data)));
+      #(RESET_MIN_NS - drive_delay);
+      rst_core_n = 1'b1;
+      ready_limit = 1 << 30;
+
+      // words taken before the reset
+      taken = words_taken - first;
+      note($sformatf("%s: %0d of %0d words taken before the reset", label, taken, report_words(CASE_RAYS20)));
+      if (taken >= report_words(CASE_RAYS20) || (k == 0 && taken != 5) || rx_data.size() != taken)
+        fail($sformatf("%s: %0d words taken, %0d received", label, taken, rx_data.size()));
+      for (int i = 0; i < taken && rx_data.size() > 0; i++) begin
+        word = rx_data.pop_front();
+        void'(rx_valid_since.pop_front());
+        expected = case_report[CASE_RAYS20][i + 1];
+        expected[63:56] = 8'(slot);
+        if (word !== expected)
+          fail($sformatf("%s word %0d: got %s, expected %s", label, i, word_text(word), word_text(expected)));
+      end
+      rx_flush();
+
+      wait_core_release(label);
+      if (rpt_data !== 64'h0)
+        fail($sformatf("%s: rpt_data %s after the release", label, word_text(rpt_data)));
+      expect_quiet(2000, {label, ": no word after the reset"});
+      expect_status(SIDE_FREE, SIDE_FREE, 0, 0, 0, label);
+      reg_expect(REG_IRQ_STATUS, 32'h0, {label, ": no done event"});
+
+      program_settings(CASE_MERGE17);
+      commit();
+      stream_start(CASE_MERGE17, -1, SNAPSHOT_SAMPLES, 1, 0);
+      stream_wait();
+      slot = take_strobe({label, ", next window"});
+      check_window(CASE_MERGE17, slot, latest(stream_full_cycle[0], commit_cycle), {label, ", next window"}, 1'b1);
+    end
+  endtask
+
+  // The full list cases of revision A's run, the new cases back to back so
+  // that windows with and without overflow alternate, then back-pressure
+  // and core resets during overflowed reports.
+  task automatic test_overflow();
+    test_chain(CASE_FULL, CASE_MERGE10, -1);
+    test_sequence('{CASE_RAYS20, CASE_EXACT16, CASE_DROP17, CASE_MERGE17, CASE_PUSH17, CASE_LOSE17,
+                    CASE_APART25, CASE_EMPTY});
+    overflow_held();
+    overflow_core_reset();
+  endtask
+
   // RUN
   task automatic finish_run();
     if (finished)
@@ -2636,6 +2790,8 @@
       watchdog_us = 15000.0;
     if (test_name == "floor")
       watchdog_us = 15000.0;
+    if (test_name == "overflow")
+      watchdog_us = 15000.0;
     if ($value$plusargs("watchdog_us=%f", value))
       watchdog_us = value;
     void'($urandom(seed));
@@ -2667,6 +2823,7 @@
       "resets":    test_resets();
       "resetmin":  test_resetmin();
       "floor":     test_floor();
+      "overflow":  test_overflow();
       "merge": begin
         test_single(CASE_TIES);
         test_sequence('{CASE_MERGE23, CASE_MERGE24, CASE_MERGE25, CASE_TIE24, CASE_TIE25,
diff -ruN a/tb/srch_tb_pkg.sv b/tb/srch_tb_pkg.sv
--- a/tb/srch_tb_pkg.sv
+++ b/tb/srch_tb_pkg.sv
@@ -71,7 +71,14 @@
   localparam int CASE_MID24_P14   = 29;
   localparam int CASE_MID25_P14   = 30;
   localparam int CASE_FLOOR_LOW   = 31;
-  localparam int CASES            = 32;
+  localparam int CASE_RAYS20      = 32;
+  localparam int CASE_EXACT16     = 33;
+  localparam int CASE_DROP17      = 34;
+  localparam int CASE_PUSH17      = 35;
+  localparam int CASE_MERGE17     = 36;
+  localparam int CASE_LOSE17      = 37;
+  localparam int CASE_APART25     = 38;
+  localparam int CASES            = 39;
 
   localparam int SNAPSHOT_SAMPLES = 6144;
   localparam int SLOT_SAMPLES     = 5120;
@@ -126,16 +133,23 @@
       CASE_MID24_P14:   return "revb_merge_mid24_p14";
       CASE_MID25_P14:   return "revb_merge_mid25_p14";
       CASE_FLOOR_LOW:   return "revb_floor_low";
+      CASE_RAYS20:      return "revcm_rays20";
+      CASE_EXACT16:     return "revcm_exact16";
+      CASE_DROP17:      return "revcm_drop17";
+      CASE_PUSH17:      return "revcm_push17";
+      CASE_MERGE17:     return "revcm_merge17";
+      CASE_LOSE17:      return "revcm_merge17_lose";
+      CASE_APART25:     return "revcm_apart25";
       default:          return "unknown";
     endcase
   endfunction
 
-  // Each build reads its own report of a revb_ case, and the revision A
-  // cases carry their report under revision B's merge rule beside their own.
+  // Stepping C metal reads its own report of every earlier case, which
+  // carries OVERFLOW, and the revcm_ cases are its own.
   function automatic string report_file(int id);
     string name;
     name = case_name(id);
-    return name.substr(0, 4) == "revb_" ? {name, ".rpt.hex"} : {name, ".revb.rpt.hex"};
+    return name.substr(0, 5) == "revcm_" ? {name, ".rpt.hex"} : {name, ".revcm.rpt.hex"};
   endfunction
 
   function automatic int case_id(string name);
@@ -250,8 +264,8 @@
 
   // REPORT WORD
   function automatic string word_text(logic [63:0] word);
-    return $sformatf("delay=%0d energy=%0d index=%0d last=%0d no_path=%0d slot=%0d (0x%016h)",
-                     word[13:0], word[47:16], word[51:48], word[52], word[53], word[63:56], word);
+    return $sformatf("delay=%0d energy=%0d index=%0d last=%0d no_path=%0d overflow=%0d slot=%0d (0x%016h)",
+                     word[13:0], word[47:16], word[51:48], word[52], word[53], word[54], word[63:56], word);
   endfunction
 
 endpackage
