diff -ruN a/rtl/doa_pkg.sv b/rtl/doa_pkg.sv
--- a/rtl/doa_pkg.sv
+++ b/rtl/doa_pkg.sv
@@ -16,12 +16,14 @@
   localparam logic [7:0] ADDR_THRESHOLD = 8'h00;
   localparam logic [7:0] ADDR_MAX_TARGETS = 8'h01;
   localparam logic [7:0] ADDR_PSF_SCALE = 8'h02;
+  localparam logic [7:0] ADDR_DYNAMIC_RANGE = 8'h03;
   localparam logic [7:0] ADDR_CLEAR = 8'hFF;
 
   // configuration defaults
   localparam logic [31:0] DEFAULT_THRESHOLD = 32'h0000_0400;
   localparam logic [3:0] DEFAULT_MAX_TARGETS = 4'd8;
   localparam logic [15:0] DEFAULT_PSF_SCALE = 16'h00AB;
+  localparam logic [3:0] DEFAULT_DYNAMIC_RANGE = 4'd0;
 
   // result beat kinds, bits 28:27
   localparam logic [1:0] RESULT_TARGET = 2'd0;
diff -ruN a/rtl/engine/doa_engine.sv b/rtl/engine/doa_engine.sv
--- a/rtl/engine/doa_engine.sv
+++ b/rtl/engine/doa_engine.sv
@@ -38,6 +38,9 @@
   logic cell_ready;
   logic [31:0] cell_threshold;
   logic [3:0] cell_max_targets;
+  logic [3:0] cell_dynamic_range;
+  logic first_target;
+  logic [5:0] first_exponent;
   logic [31:0] cell_tag;
   logic cell_malformed;
   logic table_valid;
@@ -111,6 +114,7 @@
     .cell_ready(cell_ready),
     .cell_threshold(cell_threshold),
     .cell_max_targets(cell_max_targets),
+    .cell_dynamic_range(cell_dynamic_range),
     .cell_tag(cell_tag),
     .cell_malformed(cell_malformed),
     .table_valid(table_valid),
@@ -144,6 +148,7 @@
     .cell_ready(cell_ready),
     .cell_threshold(cell_threshold),
     .cell_max_targets(cell_max_targets),
+    .cell_dynamic_range(cell_dynamic_range),
     .cell_tag(cell_tag),
     .cell_malformed(cell_malformed),
     .table_valid(table_valid),
@@ -172,6 +177,8 @@
     .write_end(write_end),
     .write_tag(write_tag),
     .write_ready(write_ready),
+    .first_target(first_target),
+    .first_exponent(first_exponent),
     .buffer_busy(buffer_busy),
     .busy(busy)
   );
@@ -249,6 +256,8 @@
     .write_end(write_end),
     .write_tag(write_tag),
     .write_ready(write_ready),
+    .first_target(first_target),
+    .first_exponent(first_exponent),
     .result_ready(result_ready),
     .result_valid(result_valid),
     .result_last(result_last),
diff -ruN a/rtl/engine/doa_load.sv b/rtl/engine/doa_load.sv
--- a/rtl/engine/doa_load.sv
+++ b/rtl/engine/doa_load.sv
@@ -22,6 +22,7 @@
   output logic cell_ready,
   output logic [31:0] cell_threshold,
   output logic [3:0] cell_max_targets,
+  output logic [3:0] cell_dynamic_range,
   output logic [31:0] cell_tag,
   output logic cell_malformed,
   output logic table_valid,
@@ -45,6 +46,7 @@
   logic [1:0] half_full;
   logic [31:0] shadow_threshold [2];
   logic [3:0] shadow_max_targets [2];
+  logic [3:0] shadow_dynamic_range [2];
   logic [31:0] shadow_tag [2];
   logic [1:0] shadow_malformed;
 
@@ -106,6 +108,7 @@
     if (header_snapshot) begin
       shadow_threshold[load_half] <= load_data[95:64];
       shadow_max_targets[load_half] <= load_data[7:4];
+      shadow_dynamic_range[load_half] <= load_data[11:8];
       shadow_tag[load_half] <= load_data[63:32];
     end
     if (snapshot_end) begin
@@ -291,6 +294,7 @@
   assign cell_ready = half_full[process_half];
   assign cell_threshold = shadow_threshold[process_half];
   assign cell_max_targets = shadow_max_targets[process_half];
+  assign cell_dynamic_range = shadow_dynamic_range[process_half];
   assign cell_tag = shadow_tag[process_half];
   assign cell_malformed = shadow_malformed[process_half];
   assign loading = header || snapshot_open || table_open || finish_pending || remaining != 3'd0;
diff -ruN a/rtl/engine/doa_loop_control.sv b/rtl/engine/doa_loop_control.sv
--- a/rtl/engine/doa_loop_control.sv
+++ b/rtl/engine/doa_loop_control.sv
@@ -8,6 +8,7 @@
   input logic cell_ready,
   input logic [31:0] cell_threshold,
   input logic [3:0] cell_max_targets,
+  input logic [3:0] cell_dynamic_range,
   input logic [31:0] cell_tag,
   input logic cell_malformed,
   input logic table_valid,
@@ -42,6 +43,8 @@
   output logic write_end,
   output logic [31:0] write_tag,
   input logic write_ready,
+  input logic first_target,
+  input logic [5:0] first_exponent,
   input logic buffer_busy,
 
   output logic busy
@@ -62,7 +65,9 @@
   logic start_cell;
   logic start_issue;
   logic decide;
-  logic above_threshold;
+  logic over_threshold;
+  logic range_stop;
+  logic accept;
   logic last_target;
   logic start_pass;
   logic end_cell;
@@ -83,6 +88,12 @@
 
   logic [31:0] threshold;
   logic [3:0] max_targets;
+  logic [3:0] dynamic_range;
+  logic range_pending;
+  logic [5:0] first_level;
+  logic [6:0] range_exponent;
+  logic range_armed;
+  logic [63:0] range_bound;
   logic [3:0] count;
   logic [2:0] refuse_reason;
 
@@ -93,9 +104,11 @@
 
   // Decide on each peak as soon as it is final
   assign decide = state == SEARCH && peak_ready && write_ready;
-  assign above_threshold = peak.magnitude >= {16'd0, threshold, 16'd0};
+  assign over_threshold = peak.magnitude >= {16'd0, threshold, 16'd0};
+  assign range_stop = range_armed && (peak.magnitude & range_bound) == 64'd0;
+  assign accept = over_threshold && !range_stop;
   assign last_target = count + 4'd1 == max_targets;
-  assign start_pass = decide && above_threshold && !last_target;
+  assign start_pass = decide && accept && !last_target;
   assign end_cell = decide && !start_pass;
   assign refuse_write = state == REFUSE && write_ready;
   assign peak_taken = decide;
@@ -153,6 +166,7 @@
         max_targets <= cell_max_targets;
       end
       write_tag <= cell_tag;
+      dynamic_range <= cell_dynamic_range;
       refuse_reason <= cell_malformed ? doa_pkg::REASON_MALFORMED : doa_pkg::REASON_TABLE;
     end
   end
@@ -162,11 +176,48 @@
       count <= 4'd0;
     end else if (start_cell) begin
       count <= 4'd0;
-    end else if (decide && above_threshold) begin
+    end else if (decide && accept) begin
       count <= count + 4'd1;
     end
   end
 
+  // Take the stop bound from the first target, off the loop
+  // With k = e(M1) - 2D, e(M*) + 2D < e(M1) holds exactly when k >= 1 and
+  // M* < 2^k, so the decide cycle only masks the held peak. The bound takes
+  // two cycles after the first target is staged, and the next decide comes at
+  // least a subtraction pass later.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      range_pending <= 1'b0;
+    end else begin
+      range_pending <= first_target && !start_cell;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (first_target) begin
+      first_level <= first_exponent;
+    end
+  end
+
+  assign range_exponent = {1'b0, first_level} - {2'd0, dynamic_range, 1'b0};
+
+  always_ff @(posedge clk) begin
+    if (rst || start_cell) begin
+      range_armed <= 1'b0;
+    end else if (range_pending) begin
+      range_armed <= dynamic_range != 4'd0 && !range_exponent[6] && range_exponent != 7'd0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (range_pending) begin
+      for (int b = 0; b < 64; b++) begin
+        range_bound[b] <= 7'(b) >= range_exponent;
+      end
+    end
+  end
+
   // Step through channels, row groups and bins for the filter and the fill
   assign issue_end = issue_channel == LAST_CHANNEL && issue_group == LAST_GROUP && issue_bin == LAST_BIN;
 
@@ -292,7 +343,7 @@
       write_end = 1'b1;
       write_entry.kind = doa_pkg::RESULT_REFUSED;
       write_entry.index = refuse_reason;
-    end else if (decide && above_threshold) begin
+    end else if (decide && accept) begin
       write_valid = 1'b1;
       write_end = last_target;
       write_entry.kind = doa_pkg::RESULT_TARGET;
diff -ruN a/rtl/engine/doa_target_buffer.sv b/rtl/engine/doa_target_buffer.sv
--- a/rtl/engine/doa_target_buffer.sv
+++ b/rtl/engine/doa_target_buffer.sv
@@ -10,6 +10,8 @@
   input logic write_end,
   input logic [31:0] write_tag,
   output logic write_ready,
+  output logic first_target,
+  output logic [5:0] first_exponent,
 
   input logic result_ready,
   output logic result_valid,
@@ -67,6 +69,9 @@
     .level(stage_level)
   );
 
+  assign first_target = stage_valid && stage_entry.kind == doa_pkg::RESULT_TARGET && stage_entry.index == 3'd0;
+  assign first_exponent = stage_level[LEVEL_WIDTH-1:9];
+
   // Store entries in the order found
   always_ff @(posedge clk) begin
     if (stage_valid) begin
diff -ruN a/rtl/top/doa_config.sv b/rtl/top/doa_config.sv
--- a/rtl/top/doa_config.sv
+++ b/rtl/top/doa_config.sv
@@ -1,9 +1,11 @@
 // Staging and committed configuration
 module doa_config
   import doa_pkg::ADDR_CLEAR,
+    doa_pkg::ADDR_DYNAMIC_RANGE,
     doa_pkg::ADDR_MAX_TARGETS,
     doa_pkg::ADDR_PSF_SCALE,
     doa_pkg::ADDR_THRESHOLD,
+    doa_pkg::DEFAULT_DYNAMIC_RANGE,
     doa_pkg::DEFAULT_MAX_TARGETS,
     doa_pkg::DEFAULT_PSF_SCALE,
     doa_pkg::DEFAULT_THRESHOLD;
@@ -19,15 +21,18 @@
 
   output logic [31:0] threshold,
   output logic [3:0] max_targets,
-  output logic [15:0] psf_scale
+  output logic [15:0] psf_scale,
+  output logic [3:0] dynamic_range
 );
 
   logic [31:0] staging_threshold;
   logic [3:0] staging_max_targets;
   logic [15:0] staging_psf_scale;
+  logic [3:0] staging_dynamic_range;
   logic [31:0] next_threshold;
   logic [3:0] next_max_targets;
   logic [15:0] next_psf_scale;
+  logic [3:0] next_dynamic_range;
   logic commit;
 
   // Apply this beat to the staging set
@@ -35,19 +40,23 @@
     next_threshold = staging_threshold;
     next_max_targets = staging_max_targets;
     next_psf_scale = staging_psf_scale;
+    next_dynamic_range = staging_dynamic_range;
     if (defaults_commit) begin
       next_threshold = DEFAULT_THRESHOLD;
       next_max_targets = DEFAULT_MAX_TARGETS;
       next_psf_scale = DEFAULT_PSF_SCALE;
+      next_dynamic_range = DEFAULT_DYNAMIC_RANGE;
     end else if (register_write) begin
       unique case (register_address)
         ADDR_THRESHOLD: next_threshold = register_value;
         ADDR_MAX_TARGETS: next_max_targets = register_value[3:0];
         ADDR_PSF_SCALE: next_psf_scale = register_value[15:0];
+        ADDR_DYNAMIC_RANGE: next_dynamic_range = register_value[3:0];
         ADDR_CLEAR: begin
           next_threshold = DEFAULT_THRESHOLD;
           next_max_targets = DEFAULT_MAX_TARGETS;
           next_psf_scale = DEFAULT_PSF_SCALE;
+          next_dynamic_range = DEFAULT_DYNAMIC_RANGE;
         end
         default: begin
         end
@@ -63,17 +72,21 @@
       staging_threshold <= DEFAULT_THRESHOLD;
       staging_max_targets <= DEFAULT_MAX_TARGETS;
       staging_psf_scale <= DEFAULT_PSF_SCALE;
+      staging_dynamic_range <= DEFAULT_DYNAMIC_RANGE;
       threshold <= DEFAULT_THRESHOLD;
       max_targets <= DEFAULT_MAX_TARGETS;
       psf_scale <= DEFAULT_PSF_SCALE;
+      dynamic_range <= DEFAULT_DYNAMIC_RANGE;
     end else begin
       staging_threshold <= next_threshold;
       staging_max_targets <= next_max_targets;
       staging_psf_scale <= next_psf_scale;
+      staging_dynamic_range <= next_dynamic_range;
       if (commit) begin
         threshold <= next_threshold;
         max_targets <= next_max_targets;
         psf_scale <= next_psf_scale;
+        dynamic_range <= next_dynamic_range;
       end
     end
   end
diff -ruN a/rtl/top/doa_dispatch.sv b/rtl/top/doa_dispatch.sv
--- a/rtl/top/doa_dispatch.sv
+++ b/rtl/top/doa_dispatch.sv
@@ -17,6 +17,7 @@
 
   input logic [31:0] threshold,
   input logic [3:0] max_targets,
+  input logic [3:0] dynamic_range,
   input logic [15:0] psf_scale,
 
   input logic dispatch_enable,
@@ -82,7 +83,7 @@
   assign take_snapshot = send & beat_first & ~beat_table;
 
   // Stamp the committed set into headers
-  assign snapshot_header = {32'd0, threshold, beat_data[63:32], 24'd0, max_targets, KIND_SNAPSHOT};
+  assign snapshot_header = {32'd0, threshold, beat_data[63:32], 20'd0, dynamic_range, max_targets, KIND_SNAPSHOT};
   assign table_header = {96'd0, psf_scale, 12'd0, KIND_TABLE};
   assign outgoing = beat_first ? (beat_table ? table_header : snapshot_header) : beat_data;
 
diff -ruN a/rtl/top/doa_top.sv b/rtl/top/doa_top.sv
--- a/rtl/top/doa_top.sv
+++ b/rtl/top/doa_top.sv
@@ -42,6 +42,7 @@
   logic register_commit;
   logic defaults_commit;
   logic [31:0] threshold;
+  logic [3:0] dynamic_range;
   logic [3:0] max_targets;
   logic [15:0] psf_scale;
 
@@ -130,7 +131,8 @@
     .defaults_commit(defaults_commit),
     .threshold(threshold),
     .max_targets(max_targets),
-    .psf_scale(psf_scale)
+    .psf_scale(psf_scale),
+    .dynamic_range(dynamic_range)
   );
 
   // Distributor
@@ -146,6 +148,7 @@
     .beat_ready(beat_ready),
     .threshold(threshold),
     .max_targets(max_targets),
+    .dynamic_range(dynamic_range),
     .psf_scale(psf_scale),
     .dispatch_enable(dispatch_enable),
     .engines_running(engines_running),
