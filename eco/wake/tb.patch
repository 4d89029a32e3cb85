diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -88,7 +88,9 @@
 taken.
 
 The power model checks that ``pwr_ack`` rises only while ``pwr_req`` is high,
-at least 16 cycles after both ``pwr_req`` and ``pwr_good`` are high, and only
+after a whole wake of 64 cycles with both ``pwr_req`` and ``pwr_good`` high
+(the wake is measured on ``pwr_req`` as it was two edges before the rise and
+on ``pwr_good`` as it was four edges before, the sequencer's own delays), and only
 on a rail that has been seen low since the last switch-off (chip reset counts
 as seen low). ``pwr_ack`` may fall only after ``pwr_req`` has fallen, after
 ``pwr_good`` has been low at two edges in a row, or in reset.
@@ -101,14 +103,20 @@
 and SRAM wrappers by hierarchical name, so they cannot see a netlist, and
 sign-off forbids a bench that reaches inside the design: its builds, the
 gate-level runs and its mutant runs on a flattened copy all leave them out.
-Each probe checks three power rules of the specification and fails the run
+Each probe checks four power rules of the specification and fails the run
 on the first break of each:
 
 * the engine's gated clock has no rising edge while the engine is off, that
   is once ``pwr_good`` has been low for six edges in a row (two to
   synchronize it, two to confirm the loss, one for the registered enable), or
-  ``pwr_req`` and ``pwr_ack`` both low for 24, which outlasts a wake of 16
+  ``pwr_req`` and ``pwr_ack`` both low for 72, which outlasts a wake of 64
   cycles that ``pwr_req`` left during its course,
+* each wake gives the engine 64 rising edges of its clock with ``rst`` high,
+  whether it ends in run or in off, unless a loss of ``pwr_good`` or a chip
+  reset cuts it, and an engine leaves reset only after at least 16 of those
+  edges have come 43 cycles or more after ``pwr_good`` rose, when the rail
+  at the farthest engines has settled (a rise counts only after a low of two
+  samples, which the sequencer would confirm),
 * at an edge of the engine's clock with ``rst`` high at that edge and the one
   before, no SRAM of the engine is enabled (the first edge in reset may still
   see enables from before the clock stopped),
diff -ruN a/tb/doa_tb.sv b/tb/doa_tb.sv
--- a/tb/doa_tb.sv
+++ b/tb/doa_tb.sv
@@ -126,13 +126,13 @@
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
@@ -148,6 +148,8 @@
       .engine_off(engine_off), \
       .engine_clk(dut.u_clock_gate``E.clk_gated), \
       .rst(dut.u_engine``E.rst), \
+      .pwr_good(pwr_good), \
+      .in_reset(in_reset), \
       .enables({dut.u_engine``E.u_load.u_snapshot0.enable, dut.u_engine``E.u_load.u_snapshot1.enable, \
                 dut.u_engine``E.u_load.u_channel_table.enable, \
                 `DOA_TB_LANE(E, 0).u_spectrum.read_enable, `DOA_TB_LANE(E, 0).u_spectrum.write_enable, \
diff -ruN a/tb/doa_tb_pkg.sv b/tb/doa_tb_pkg.sv
--- a/tb/doa_tb_pkg.sv
+++ b/tb/doa_tb_pkg.sv
@@ -8,6 +8,11 @@
   localparam int BURSTS = 256;
   localparam int BURST_BEATS = 16;
 
+  // wake of the sequencer, and the rail's settling time after pwr_good rises
+  localparam int WAKE_CYCLES = 64;
+  localparam int SETTLE_CYCLES = 43;
+  localparam int SETTLED_RESET_EDGES = 16;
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
diff -ruN a/tb/doa_tb_probes.sv b/tb/doa_tb_probes.sv
--- a/tb/doa_tb_probes.sv
+++ b/tb/doa_tb_probes.sv
@@ -15,6 +15,8 @@
   input logic engine_off,
   input logic engine_clk,
   input logic rst,
+  input logic pwr_good,
+  input logic in_reset,
   input logic [14:0] enables,
   input logic [3:0] response_write,
   input logic [6:0] response_address [4]
@@ -26,6 +28,7 @@
   int clock_faults = 0;
   int enable_faults = 0;
   int write_faults = 0;
+  int wake_faults = 0;
 
   // The clock gate is closed while the engine is off
   always @(posedge engine_clk) begin
@@ -64,5 +67,81 @@
     rst_before = rst;
   end
 
+  // Count the engine's reset edges in each wake
+  // An edge is judged by rst as sampled in the middle of the cycle before
+  // it, away from the sequencer's own edge. The rail is settled 43 cycles
+  // after pwr_good rises, and a wake must give 16 reset edges after that.
+  // A wake that no loss of pwr_good and no chip reset cuts lasts exactly
+  // WAKE_CYCLES edges, whether it ends in run or in off.
+  realtime rail_rise = 0;
+  realtime clock_period = 0;
+  realtime last_clock = 0;
+  realtime edge_time = 0;
+  logic rst_sample = 1'b0;
+  logic reset_at_edge = 1'b0;
+  bit edge_seen = 0;
+  bit wake_cut = 0;
+  int wake_edges = 0;
+  int settled_edges = 0;
+  int low_samples = 2;
+
+  always @(posedge clk) begin
+    if (last_clock > 0) begin
+      clock_period = $realtime - last_clock;
+    end
+    last_clock = $realtime;
+  end
+
+  // Take a rise of pwr_good as a new rail only after a low that the sequencer confirms
+  always @(posedge pwr_good) begin
+    if (low_samples >= 2) begin
+      rail_rise = $realtime;
+    end
+  end
+
+  always @(posedge engine_clk) begin
+    edge_seen = 1;
+    edge_time = $realtime;
+    reset_at_edge = rst_sample;
+  end
+
+  always @(negedge clk) begin
+    low_samples = pwr_good === 1'b1 ? 0 : low_samples + 1;
+    if (edge_seen && reset_at_edge === 1'b1) begin
+      wake_edges++;
+      if (edge_time - rail_rise >= SETTLE_CYCLES * clock_period) begin
+        settled_edges++;
+      end
+    end else if (wake_edges > 0) begin
+      if (armed && !wake_cut && wake_edges != WAKE_CYCLES) begin
+        wake_fault($sformatf("probe: engine %0d's wake ended at cycle %0d after %0d reset edges, expected %0d",
+                             ENGINE, cycle, wake_edges, WAKE_CYCLES));
+      end
+      if (armed && edge_seen && settled_edges < SETTLED_RESET_EDGES) begin
+        wake_fault($sformatf("probe: engine %0d left reset at cycle %0d after %0d reset edges on a settled rail, expected %0d",
+                             ENGINE, cycle, settled_edges, SETTLED_RESET_EDGES));
+      end
+      if (ENGINE == 0) begin
+        note($sformatf("probe: engine 0's wake ended at cycle %0d, %0d reset edges, %0d on a settled rail%s",
+                       cycle, wake_edges, settled_edges, edge_seen ? "" : ", clock stopped"));
+      end
+      wake_edges = 0;
+      settled_edges = 0;
+      wake_cut = 0;
+    end
+    if (wake_edges > 0 && (pwr_good !== 1'b1 || in_reset)) begin
+      wake_cut = 1;
+    end
+    rst_sample = rst;
+    edge_seen = 0;
+  end
+
+  function automatic void wake_fault(input string text);
+    wake_faults++;
+    if (wake_faults <= 4) begin
+      fail(text);
+    end
+  endfunction
+
 endmodule
 `endif
