# ==============================================================================
# scan_hold.tests.patch : scan_hold test of the top's testbench
# ==============================================================================

--- a/tb/rtu_top_tb.sv
+++ b/tb/rtu_top_tb.sv
@@ -1805,6 +1805,77 @@
     ring_check("clean traffic through lane 5 after two clears");
   endtask
 
+  // --------------------------------------------------------------------------
+  // Scan enable in mid-traffic
+  // --------------------------------------------------------------------------
+
+  // The top still takes a handshake while its ready outputs read 0, so the
+  // bench stops its traffic for the window. In the RTL scan_en also opens
+  // every clock gate, and in the final netlist it shifts every chain, the
+  // ring's included, so the run goes on from both resets as a new part.
+  int scan_windows = 0;
+  int scan_samples = 0;
+  int scan_high [4];
+
+  task automatic scan_hold_sample(input string where);
+    logic  [3:0] outputs = {opd_replay, opd_ready, iss_ready, res_valid};
+    string       names [4] = '{"res_valid", "iss_ready", "opd_ready", "opd_replay"};
+    scan_samples++;
+    for (int index = 0; index < 4; index++)
+      if (outputs[index] !== 1'b0) begin
+        if (scan_high[index] == 0)
+          fail($sformatf("%s %b with scan_en high, %s", names[index], outputs[index], where));
+        scan_high[index]++;
+      end
+  endtask
+
+  task automatic scan_hold_window(input int cycles);
+    @(posedge core_clk);
+    scheduler_on = 1'b0;
+    @(negedge core_clk);
+    iss_valid = 1'b0;
+    opd_valid = 1'b0;
+    opd_last  = 1'b0;
+    scan_en   = 1'b1;
+    scan_windows++;
+    for (int step = 0; step < cycles; step++) begin
+      if (step > 0)
+        @(negedge core_clk);
+      #(core_period / 4.0);
+      scan_hold_sample($sformatf("cycle %0d of window %0d", step, scan_windows));
+    end
+    @(negedge core_clk);
+    scan_en = 1'b0;
+
+    for (int id = 0; id < query_count; id++)
+      query_done[id] = 1'b1;
+    orphan_request = 1'b0;
+    start_part();
+  endtask
+
+  // Box waves of two passes, then triangle waves of two passes. Each window
+  // opens at the sixth beat of the first pass of the last wave, so that a
+  // pass is open, a replay pending and the results of the wave before fall
+  // inside the window.
+  task automatic test_scan_hold();
+    int id;
+    for (int op = 0; op < 2; op++) begin
+      for (int wave = 0; wave < 3; wave++)
+        id = add_clean_wave(op[0], 32'hFFFF_FFFF);
+      while (!(stream_query == id && stream_beat >= 6))
+        @(negedge core_clk);
+      scan_hold_window(op ? 48 : 40);
+      for (int wave = 0; wave < 6; wave++)
+        void'(add_clean_wave(wave[0], 32'hFFFF_FFFF));
+      add_random_queries(8, 3);
+      wait_done();
+      ring_check($sformatf("after scan_en in %s traffic", op ? "triangle" : "box"));
+    end
+    $display("scan_en high in %0d samples of %0d windows, not 0 in res_valid %0d, iss_ready %0d, %s",
+             scan_samples, scan_windows, scan_high[0], scan_high[1],
+             $sformatf("opd_ready %0d, opd_replay %0d", scan_high[2], scan_high[3]));
+  endtask
+
   // ==========================================================================
   // Parts of a run
   // ==========================================================================
@@ -1922,6 +1993,7 @@
       "late_start":       test_late_start();
       "pass_gap":         test_pass_gap();
       "disabled_clear":   test_disabled_clear();
+      "scan_hold":        test_scan_hold();
       default:            fail($sformatf("unknown test %s", name));
     endcase
     $display("part %s done at cycle %0d, %0d errors so far", name, cycle, errors);
