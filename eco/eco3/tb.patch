diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -88,9 +88,12 @@
 taken.
 
 The power model checks that ``pwr_ack`` rises only while ``pwr_req`` is high,
-at least 16 cycles after both ``pwr_req`` and ``pwr_good`` are high, and only
-on a rail that has been seen low since the last switch-off (chip reset counts
-as seen low). ``pwr_ack`` may fall only after ``pwr_req`` has fallen, after
+after a whole wake of 64 cycles with both ``pwr_req`` and ``pwr_good`` high,
+and only on a rail that has been seen low since the last switch-off (chip
+reset counts as seen low). The model sees the rise one edge late, and the
+sequencer takes ``pwr_good`` through two flops and then on two samples, so
+the wake is measured on ``pwr_req`` as it was two edges before the rise and
+on ``pwr_good`` as it was four edges before. ``pwr_ack`` may fall only after ``pwr_req`` has fallen, after
 ``pwr_good`` has been low at two edges in a row, or in reset.
 
 Power probes
@@ -107,7 +110,7 @@
 * the engine's gated clock has no rising edge while the engine is off, that
   is once ``pwr_good`` has been low for six edges in a row (two to
   synchronize it, two to confirm the loss, one for the registered enable), or
-  ``pwr_req`` and ``pwr_ack`` both low for 24, which outlasts a wake of 16
+  ``pwr_req`` and ``pwr_ack`` both low for 72, which outlasts a wake of 64
   cycles that ``pwr_req`` left during its course,
 * at an edge of the engine's clock with ``rst`` high at that edge and the one
   before, no SRAM of the engine is enabled (the first edge in reset may still
@@ -278,6 +281,79 @@
 alone. A mismatch in a later folder names that folder, and the watchdog's
 cycle limit counts over the whole run.
 
+``+results=DIR`` makes a run read the expected results of its first folder
+from ``DIR/NAME`` in place of the folder's own ``segN.out.hex``. A missing
+file fails the run as it does in the folder itself.
+
+Release 1.3
+-----------
+
+With the patches of release 1.3 the engines stay in wake for 64 cycles, and
+an empty beat carries the elevation, azimuth and level of its cell's peak.
+Three runs fold in cases of their own:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 12 48 40
+
+   * - run
+     - plusargs
+     - what the new folders add
+   * - ``config``
+     - ``+cases=tests/cases,tests/cases/range``
+       ``+results=tests/cases/peak_results``
+     - release 1.3's results of the released stream, whose one empty cell now
+       carries its peak
+   * - ``early``
+     - ``+cases=tests/cases,tests/cases/peak``
+       ``+results=tests/cases/peak_results``
+     - empty cells with the threshold one step above their peak, at azimuths
+       0 and 127 and every elevation, with ``dynamic_range`` 0, 1 and 15, a
+       flat spectrum whose peak is bin (0, 0) by the tie rule, a level below
+       ``2**9``, and release 1.3's results of the released stream
+   * - ``sequence``
+     - ``+cases=tests/cases,tests/cases/wake``
+     - the wake cases below
+
+The released folders keep release 1.2's expected results, in which an empty
+beat carries no peak, because the testbenches of releases 1.1 and 1.2 still
+read them. The patched generator writes release 1.3's results of every
+released stream whose empty beats change into
+``tests/cases/peak_results/NAME``, and the runs above read them with
+``+results``. Only ``config`` and ``early`` have such beats, and the
+generator stops if another released stream gains one. The comparison itself
+does not change: every beat, empty beats included, must equal the expected
+one once the engine field is masked. Every other result of release 1.3
+equals release 1.2's, so the other runs read the released folders as they
+are.
+
+A folder named ``wake`` takes the wake procedure of its run, which only
+``sequence`` has. The procedure counts wake cycles from the edge at which the
+sequencer starts the wake: the first edge after ``pwr_req`` rises on a good
+rail, the third after the rail rises with ``pwr_req`` high, or the first out
+of a chip reset. Wake cycle n lies between edges n - 1 and n, and
+``pwr_ack`` must rise exactly 64 cycles after the first edge. In turn:
+
+* seg0 is offered with the engines off. Its clear lands, and its first
+  snapshot waits at its header, which the skid buffer may hold, until the
+  wake is over. No beat may be taken in the wake. The snapshot then meets a
+  table that is not valid and is refused, and the rest of seg0 must match.
+* With ``pwr_req`` held high, ``pwr_good`` is lost in wake cycles 1, 17 and
+  60. Each loss is confirmed in the wake, so exactly one fault beat must
+  follow and ``pwr_ack`` must stay low. A loss in wake cycle 63 and losses
+  in the first and third cycles of run are confirmed after the wake, so
+  ``pwr_ack`` must rise at the end of the wake and fall with the fault. The
+  rail comes back after each fault beat, which starts the next wake.
+* ``pwr_req`` falls in wake cycle 10 and the rail goes off in wake cycle 40,
+  while the wake still runs, which must give one fault beat. In the next
+  wake ``pwr_req`` falls in wake cycle 20 and the rail goes off in wake cycle
+  100, after the wake has ended in off, which must give none.
+* ``rst_n`` falls in wake cycle 30 with ``pwr_req`` and the rail up. A whole
+  wake must follow the reset, and seg1, offered from the first cycle after
+  it, must match in full. seg0 ends with a non-default configuration and
+  seg1 has no clear, so seg1 also shows that the chip reset restored the
+  defaults.
+
 Known limits
 ------------
 
diff -ruN a/tb/doa_tb.sv b/tb/doa_tb.sv
--- a/tb/doa_tb.sv
+++ b/tb/doa_tb.sv
@@ -38,6 +38,8 @@
   string test = "";
   string cases = "tests/cases";
   string roots [$];
+  int root = 0;
+  string results = "";
   string folder = "";
   string label = "";
   int watchdog = 1500000;
@@ -129,13 +131,13 @@
   // Power probes on the RTL (make bench only, see doa_tb_probes.sv). An
   // engine is off once the rail has been down for six edges in a row (two
   // to synchronize pwr_good, two to confirm the loss, and the registered
-  // enable), or once pwr_req and pwr_ack have both been low for 24, which
-  // covers a wake of 16 cycles that pwr_req left during its course.
+  // enable), or once pwr_req and pwr_ack have both been low for 72, which
+  // covers a wake of 64 cycles that pwr_req left during its course.
   int rail_down_edges = 0;
   int released_edges = 0;
   logic engine_off;
 
-  assign engine_off = rail_down_edges >= 6 || released_edges >= 24;
+  assign engine_off = rail_down_edges >= 6 || released_edges >= WAKE_CYCLES + 8;
 
   always @(posedge clk) begin
     rail_down_edges <= (!scan_en && pwr_good === 1'b0) ? rail_down_edges + 1 : 0;
@@ -226,7 +228,11 @@
 
   // Case files
 
+  // +results=DIR takes the expected results of the first root from DIR.
   function automatic string segment_path(input int number, input string direction);
+    if (direction == "out" && root == 0 && results != "") begin
+      return $sformatf("%s/%s/seg%0d.out.hex", results, test, number);
+    end
     return $sformatf("%s/seg%0d.%s.hex", folder, number, direction);
   endfunction
 
@@ -843,6 +849,223 @@
     run_segment(2);
   endtask
 
+  // Wake of 64 cycles
+
+  // Edge at which the sequencer starts the current wake, in cycles
+  int wake_edge = 0;
+
+  // Wait until just after the given edge.
+  task automatic after_edge(input int edge_number);
+    while (cycle < edge_number) begin
+      @(posedge clk);
+      #(period_ns / 8.0);
+    end
+  endtask
+
+  // Raise pwr_req with the rail up and seen low; the next edge starts the wake.
+  task automatic wake_on_request();
+    u_power.request(1'b1);
+    wake_edge = cycle + 1;
+  endtask
+
+  // Raise the rail with pwr_req high; the synchronizer starts the wake three edges later.
+  task automatic wake_on_rail();
+    u_power.rail(1'b1);
+    wake_edge = cycle + 3;
+  endtask
+
+  // Change pwr_req or pwr_good just after the edge that begins wake cycle n.
+  task automatic in_wake_cycle(input int n, input bit rail, input logic level);
+    after_edge(wake_edge + n - 2);
+    if (rail) begin
+      u_power.rail(level);
+    end else begin
+      u_power.request(level);
+    end
+  endtask
+
+  // Check that pwr_ack rises exactly at the end of a whole wake.
+  task automatic check_wake(input string what);
+    int acks;
+    acks = u_power.ack_rises;
+    while (u_power.ack_rises == acks) begin
+      @(posedge clk);
+      if (cycle - wake_edge > 400) begin
+        stop($sformatf("%s: pwr_ack did not rise within 400 cycles of the wake's first edge %0d", what, wake_edge));
+      end
+    end
+    if (u_power.ack_rise_cycle - wake_edge != WAKE_CYCLES) begin
+      fail($sformatf("%s: pwr_ack rose %0d cycles after the wake's first edge %0d, expected %0d", what,
+                     u_power.ack_rise_cycle - wake_edge, wake_edge, WAKE_CYCLES));
+    end else begin
+      note($sformatf("%s: pwr_ack rose %0d cycles after the wake's first edge %0d", what, WAKE_CYCLES, wake_edge));
+    end
+    progress_mark = cycle;
+  endtask
+
+  // Wait for exactly one fault beat after a loss of pwr_good.
+  task automatic expect_fault(input string what, input int loss_cycle);
+    while (u_sink.fault_beats == 0) begin
+      @(posedge clk);
+      if (cycle - loss_cycle > 2000) begin
+        stop($sformatf("%s: no fault beat within 2000 cycles of the loss of pwr_good", what));
+      end
+    end
+    note($sformatf("%s: fault beat %0d cycles after the loss of pwr_good", what, cycle - loss_cycle));
+    quiet_tail(100);
+    if (pwr_ack !== 1'b0) begin
+      fail($sformatf("%s: pwr_ack still high at cycle %0d after the fault beat", what, cycle));
+    end
+  endtask
+
+  // Lose pwr_good in wake cycle n with pwr_req held high, then bring the rail back.
+  task automatic loss_in_wake(input int n);
+    int acks;
+    string what;
+
+    what = $sformatf("loss in wake cycle %0d", n);
+    acks = u_power.ack_rises;
+    u_sink.fault_beats = 0;
+    u_sink.fault_armed = 1;
+    in_wake_cycle(n, 1, 1'b0);
+    expect_fault(what, cycle);
+
+    // The loss is confirmed at edge n + 3 of the wake, which ends at edge 64.
+    if (n + 3 <= WAKE_CYCLES && u_power.ack_rises != acks) begin
+      fail($sformatf("%s: pwr_ack rose in a wake that lost pwr_good", what));
+    end
+    if (n + 3 > WAKE_CYCLES && (u_power.ack_rises != acks + 1 || u_power.ack_rise_cycle - wake_edge != WAKE_CYCLES)) begin
+      fail($sformatf("%s: pwr_ack did not rise at the end of the wake before the loss was confirmed", what));
+    end
+    u_sink.fault_armed = 0;
+    wait_cycles(50);
+    wake_on_rail();
+  endtask
+
+  // Lose pwr_good in run cycle n, after a whole wake with pwr_req held high.
+  task automatic loss_in_run(input int n);
+    int acks;
+    string what;
+
+    what = $sformatf("loss in run cycle %0d", n);
+    acks = u_power.ack_rises;
+    u_sink.fault_beats = 0;
+    u_sink.fault_armed = 1;
+    in_wake_cycle(WAKE_CYCLES + n, 1, 1'b0);
+    expect_fault(what, cycle);
+    if (u_power.ack_rises != acks + 1 || u_power.ack_rise_cycle - wake_edge != WAKE_CYCLES) begin
+      fail($sformatf("%s: pwr_ack did not rise at the end of the wake", what));
+    end
+    if (u_power.ack_fall_cycle <= u_power.ack_rise_cycle) begin
+      fail($sformatf("%s: pwr_ack did not fall with the fault", what));
+    end
+    u_sink.fault_armed = 0;
+    wait_cycles(50);
+  endtask
+
+  // Run the cases of tests/cases/wake/sequence.
+  task automatic run_wake();
+    int waiting;
+    int acks;
+    int first_cycle;
+
+    bench_start(0);
+
+    // seg0 is offered with the engines off. Its first snapshot waits at its
+    // header, which the ingress skid buffer may hold, through the whole wake.
+    load_source(0);
+    load_sink(0);
+    u_source.start();
+    wait_cycles(40);
+    u_power.rail(1'b1);
+    wait_cycles(8);
+    waiting = u_source.position;
+    if (waiting <= u_source.first_forwarded() || waiting > u_source.first_forwarded() + 2) begin
+      fail($sformatf("wake: %0d beats of seg0 taken with the engines off, its first snapshot starts at beat %0d",
+                     waiting, u_source.first_forwarded()));
+    end
+    wake_on_request();
+    check_wake("seg0");
+    wait_sent();
+    wait_results();
+    if (u_source.accepted_cycle[waiting] < wake_edge + WAKE_CYCLES) begin
+      fail($sformatf("wake: beat %0d of seg0 taken at cycle %0d, inside the wake from cycle %0d", waiting,
+                     u_source.accepted_cycle[waiting], wake_edge));
+    end else begin
+      note($sformatf("wake: seg0 went on at cycle %0d, after the wake", u_source.accepted_cycle[waiting]));
+    end
+
+    // losses of pwr_good in wake cycles 1, 17 and 60, and in 63, which is confirmed after pwr_ack rose
+    u_power.request(1'b0);
+    wait_ack(1'b0, 120000, "standby before the losses in wake");
+    rail_cycle(100);
+    wake_on_request();
+    loss_in_wake(1);
+    loss_in_wake(17);
+    loss_in_wake(60);
+    loss_in_wake(WAKE_CYCLES - 1);
+
+    // losses of pwr_good in the first and third cycles of run
+    loss_in_run(1);
+    wake_on_rail();
+    loss_in_run(3);
+
+    // pwr_req falls in wake cycle 10 and the rail goes off in wake cycle 40, while the wake still runs
+    acks = u_power.ack_rises;
+    wake_on_rail();
+    in_wake_cycle(10, 0, 1'b0);
+    u_sink.fault_beats = 0;
+    u_sink.fault_armed = 1;
+    in_wake_cycle(40, 1, 1'b0);
+    expect_fault("rail off in wake cycle 40 after pwr_req fell", cycle);
+    u_sink.fault_armed = 0;
+    wait_cycles(50);
+    u_power.rail(1'b1);
+    wait_cycles(50);
+
+    // pwr_req falls in wake cycle 20 and the rail goes off after the wake has ended in off
+    wake_on_request();
+    in_wake_cycle(20, 0, 1'b0);
+    u_sink.fault_beats = 0;
+    in_wake_cycle(100, 1, 1'b0);
+    quiet_tail(300);
+    if (u_sink.fault_beats != 0 || u_power.ack_rises != acks) begin
+      fail("wake: a fault beat or pwr_ack after pwr_req fell in a wake that ended before the rail went off");
+    end
+    u_power.rail(1'b1);
+    wait_cycles(20);
+
+    // chip reset in wake cycle 30, and seg1 from the first cycle after it
+    wake_on_request();
+    after_edge(wake_edge + 28);
+    drive_reset(1'b0);
+    note($sformatf("wake: rst_n falls in wake cycle %0d", cycle - wake_edge + 1));
+    while (!in_reset) begin
+      @(posedge clk);
+    end
+    load_source(1);
+    load_sink(1);
+    u_source.start();
+    wait_cycles(4);
+    drive_reset(1'b1);
+    while (in_reset) begin
+      @(posedge clk);
+    end
+    wait_cycles(2);
+
+    // release_cycle counts the edge before the first one out of reset, at
+    // which the sequencer starts the wake again
+    wake_edge = u_protocol.release_cycle + 1;
+    first_cycle = u_source.accepted_cycle[0];
+    if (first_cycle != u_protocol.release_cycle) begin
+      fail($sformatf("wake: seg1's first beat taken at cycle %0d, not in the first cycle after the reset (%0d)",
+                     first_cycle, u_protocol.release_cycle));
+    end
+    check_wake("seg1 after the reset");
+    wait_sent();
+    wait_results();
+  endtask
+
   // Cells of the last segment by engine, and the refusals of malformed snapshots among them
   task automatic engine_summary();
     int cells [8];
@@ -974,6 +1197,7 @@
     end
     void'($value$plusargs("cases=%s", cases));
     void'($value$plusargs("watchdog=%d", watchdog));
+    void'($value$plusargs("results=%s", results));
     split_cases();
 
     // Segments of a later root are labelled with their folder, so that a mismatch names it.
@@ -981,11 +1205,21 @@
       if (r > 0) begin
         restart();
       end
+      root = r;
       folder = {roots[r], "/", test};
       label = r == 0 ? "" : {folder, " "};
       note($sformatf("run %s from %s, clock %0.3f ns", test, roots[r], period_ns));
+      if (r == 0 && results != "") begin
+        note($sformatf("expected results from %s/%s", results, test));
+      end
 
-      case (test)
+      // A root named wake takes the wake procedure of its run.
+      if (roots[r].len() >= 4 && roots[r].substr(roots[r].len() - 4, roots[r].len() - 1) == "wake") begin
+        case (test)
+          "sequence": run_wake();
+          default: stop($sformatf("no wake procedure for test %s", test));
+        endcase
+      end else case (test)
         "workload": run_workload();
         "config", "table", "malformed": run_plain();
         "early": run_early();
diff -ruN a/tb/doa_tb_pkg.sv b/tb/doa_tb_pkg.sv
--- a/tb/doa_tb_pkg.sv
+++ b/tb/doa_tb_pkg.sv
@@ -8,6 +8,9 @@
   localparam int BURSTS = 256;
   localparam int BURST_BEATS = 16;
 
+  // engine clock cycles that the sequencer holds rst in a wake
+  localparam int WAKE_CYCLES = 64;
+
   // result beat fields
   localparam logic [63:0] ENGINE_FIELD = 64'h0000_0000_E000_0000;
   localparam logic [63:0] FAULT_WORD = 64'h0000_0000_1800_0000;
diff -ruN a/tb/doa_tb_power.sv b/tb/doa_tb_power.sv
--- a/tb/doa_tb_power.sv
+++ b/tb/doa_tb_power.sv
@@ -16,6 +16,8 @@
 
   // what the sequencer may know about the rail
   int good_high_edges = 0;
+  int good_high_before [4] = '{default: 0};
+  int request_high_before [2] = '{default: 0};
   int good_low_edges = 0;
   int request_high_edges = 0;
   bit rail_seen_low = 1;
@@ -59,6 +61,12 @@
 
   always @(posedge clk) begin
     // follow the inputs
+    for (int i = 3; i > 0; i--) begin
+      good_high_before[i] = good_high_before[i - 1];
+    end
+    good_high_before[0] = good_high_edges;
+    request_high_before[1] = request_high_before[0];
+    request_high_before[0] = request_high_edges;
     if (pwr_good === 1'b1) begin
       good_high_edges++;
       good_low_edges = 0;
@@ -81,7 +89,10 @@
       reset_seen = 1;
     end
 
-    // pwr_ack rises only on a request, on a rail seen low, after the wake
+    // pwr_ack rises only on a request, on a rail seen low, after the wake.
+    // The rise is seen one edge late. The sequencer takes pwr_req at the
+    // edge, and pwr_good through two flops and then on two samples, so the
+    // wake is measured on pwr_req two edges back and on pwr_good four.
     if (armed && pwr_ack === 1'b1 && ack_before !== 1'b1 && !in_reset) begin
       ack_rises++;
       ack_rise_cycle = cycle;
@@ -92,9 +103,9 @@
       if (!rail_seen_low) begin
         fail($sformatf("pwr_ack rose at cycle %0d on a rail not seen low since the last switch-off", cycle));
       end
-      if (good_high_edges < 16 || request_high_edges < 16) begin
-        fail($sformatf("pwr_ack rose at cycle %0d, %0d cycles after pwr_good and %0d after pwr_req; the wake holds rst for 16",
-                       cycle, good_high_edges, request_high_edges));
+      if (good_high_before[3] < WAKE_CYCLES || request_high_before[1] < WAKE_CYCLES) begin
+        fail($sformatf("pwr_ack rose at cycle %0d, %0d cycles after pwr_good and %0d after pwr_req; the wake holds rst for %0d",
+                       cycle, good_high_before[3], request_high_before[1], WAKE_CYCLES));
       end
       request_dropped = 0;
       rail_lost = 0;
