diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -269,6 +269,15 @@
 The simulator and the commands behind the make targets are described in
 ``tools/README.rst``.
 
+``+cases`` also takes a list of folders separated by commas, such as
+``+cases=tests/cases,tests/cases/range``. The run then repeats its procedure
+on ``DIR/NAME`` of each folder in turn, and each folder's segments are checked
+against their own expected results. Between two folders the controller drops
+``pwr_req``, the rail goes down and ``rst_n`` falls, so that the next folder
+starts as a run does. The first folder gives the same results as a run of it
+alone. A mismatch in a later folder names that folder, and the watchdog's
+cycle limit counts over the whole run.
+
 Known limits
 ------------
 
diff -ruN a/tb/doa_tb.sv b/tb/doa_tb.sv
--- a/tb/doa_tb.sv
+++ b/tb/doa_tb.sv
@@ -37,6 +37,9 @@
   // run control
   string test = "";
   string cases = "tests/cases";
+  string roots [$];
+  string folder = "";
+  string label = "";
   int watchdog = 1500000;
   int stall_limit = 80000;
   int progress_mark = 0;
@@ -224,7 +227,7 @@
   // Case files
 
   function automatic string segment_path(input int number, input string direction);
-    return $sformatf("%s/%s/seg%0d.%s.hex", cases, test, number, direction);
+    return $sformatf("%s/seg%0d.%s.hex", folder, number, direction);
   endfunction
 
   function automatic bit segment_exists(input int number);
@@ -239,18 +242,18 @@
 
   task automatic load_source(input int number);
     bit ok;
-    u_source.load(segment_path(number, "in"), $sformatf("seg%0d", number), ok);
+    u_source.load(segment_path(number, "in"), $sformatf("%sseg%0d", label, number), ok);
     if (!ok) begin
-      stop($sformatf("%s seg%0d: cannot read the ingress beats", test, number));
+      stop($sformatf("%s seg%0d: cannot read the ingress beats", folder, number));
     end
     note($sformatf("seg%0d: %0d ingress beats in %0d packets", number, u_source.count, u_source.packets));
   endtask
 
   task automatic load_sink(input int number);
     bit ok;
-    u_sink.load(segment_path(number, "out"), $sformatf("seg%0d", number), ok);
+    u_sink.load(segment_path(number, "out"), $sformatf("%sseg%0d", label, number), ok);
     if (!ok) begin
-      stop($sformatf("%s seg%0d: cannot read the expected results", test, number));
+      stop($sformatf("%s seg%0d: cannot read the expected results", folder, number));
     end
     note($sformatf("seg%0d: %0d cells, %0d result beats expected", number, u_sink.bursts, u_sink.count));
   endtask
@@ -414,6 +417,27 @@
     end
   endtask
 
+  // Return to the state in which every run starts, with pwr_req low, the
+  // rail down and rst_n low. The gap, hold and stall settings of the last
+  // procedure are cleared as well, since the next one expects the defaults.
+  task automatic restart();
+    u_power.request(1'b0);
+    wait_ack(1'b0, 2000, "standby before the next folder");
+    u_power.rail(1'b0);
+    drive_reset(1'b0);
+    while (!in_reset) begin
+      @(posedge clk);
+    end
+    u_source.gap_percent = 0;
+    u_source.table_hold = 0;
+    u_sink.ready_mode = 0;
+    u_sink.ready_percent = 50;
+    u_sink.stall_burst = -1;
+    u_sink.stalled = 0;
+    wait_cycles(8);
+    note($sformatf("chip reset and rail down at cycle %0d before the next folder", cycle));
+  endtask
+
   // Segments
 
   task automatic run_segment(input int number);
@@ -432,7 +456,7 @@
       number++;
     end
     if (number == 0) begin
-      stop($sformatf("no segments in %s/%s", cases, test));
+      stop($sformatf("no segments in %s", folder));
     end
   endtask
 
@@ -930,6 +954,18 @@
     end
   endtask
 
+  // Split +cases at its commas into the case roots, which are run in turn.
+  function automatic void split_cases();
+    int start;
+    start = 0;
+    for (int i = 0; i <= cases.len(); i++) begin
+      if (i == cases.len() || cases[i] == ",") begin
+        roots.push_back(cases.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+  endfunction
+
   // Main
 
   initial begin
@@ -938,26 +974,36 @@
     end
     void'($value$plusargs("cases=%s", cases));
     void'($value$plusargs("watchdog=%d", watchdog));
-    note($sformatf("run %s from %s, clock %0.3f ns", test, cases, period_ns));
+    split_cases();
 
-    case (test)
-      "workload": run_workload();
-      "config", "table", "malformed": run_plain();
-      "early": run_early();
-      "backpressure": run_backpressure();
-      "pacing": run_pacing();
-      "cutoff": run_cutoff();
-      "standby": run_standby();
-      "reset": run_reset();
-      "fault": run_fault();
-      "sequence": run_sequence();
-      default: stop($sformatf("unknown test %s", test));
-    endcase
-
-    quiet_tail(500);
-    engine_summary();
-    note($sformatf("%s done at cycle %0d: %0d bursts, %0d beats received, %0d cycles with an unknown output", test,
-                   cycle, u_sink.bursts_total, u_sink.beats_total, u_protocol.unknown_cycles));
+    // Segments of a later root are labelled with their folder, so that a mismatch names it.
+    foreach (roots[r]) begin
+      if (r > 0) begin
+        restart();
+      end
+      folder = {roots[r], "/", test};
+      label = r == 0 ? "" : {folder, " "};
+      note($sformatf("run %s from %s, clock %0.3f ns", test, roots[r], period_ns));
+
+      case (test)
+        "workload": run_workload();
+        "config", "table", "malformed": run_plain();
+        "early": run_early();
+        "backpressure": run_backpressure();
+        "pacing": run_pacing();
+        "cutoff": run_cutoff();
+        "standby": run_standby();
+        "reset": run_reset();
+        "fault": run_fault();
+        "sequence": run_sequence();
+        default: stop($sformatf("unknown test %s", test));
+      endcase
+
+      quiet_tail(500);
+      engine_summary();
+      note($sformatf("%s done at cycle %0d: %0d bursts, %0d beats received, %0d cycles with an unknown output",
+                     folder, cycle, u_sink.bursts_total, u_sink.beats_total, u_protocol.unknown_cycles));
+    end
     run_complete = 1;
     $finish;
   end
