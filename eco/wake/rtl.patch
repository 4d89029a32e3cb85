diff -ruN a/rtl/top/doa_power.sv b/rtl/top/doa_power.sv
--- a/rtl/top/doa_power.sv
+++ b/rtl/top/doa_power.sv
@@ -21,7 +21,10 @@
   output logic fault
 );
 
-  localparam logic [3:0] WAKE_CYCLES = 4'd15;
+  // The rail at the farthest engines settles up to 43 cycles after
+  // power-good, and an engine needs 16 reset edges on a settled rail, so the
+  // wake lasts 64 cycles.
+  localparam logic [5:0] WAKE_CYCLES = 6'd63;
 
   typedef enum logic [2:0] {
     OFF,
@@ -39,7 +42,7 @@
   logic seen_low;
   logic switch_off;
   logic acknowledge;
-  logic [3:0] wake_count;
+  logic [5:0] wake_count;
   logic engines_on;
 
   // Synchronize power-good
@@ -119,10 +122,10 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       state <= OFF;
-      wake_count <= 4'd0;
+      wake_count <= 6'd0;
     end else begin
       state <= state_next;
-      wake_count <= (state == WAKE) ? wake_count + 4'd1 : 4'd0;
+      wake_count <= (state == WAKE) ? wake_count + 6'd1 : 6'd0;
     end
   end
 
