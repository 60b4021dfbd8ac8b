diff -ru a/rtl/dpam_top.v b/rtl/dpam_top.v
--- a/rtl/dpam_top.v	2026-12-21 07:49:14.794682497 +0000
+++ b/rtl/dpam_top.v	2026-12-21 07:49:17.264263323 +0000
@@ -103,6 +103,7 @@
   wire        copy_busy;
   wire [3:0]  copy_targets;
   wire [1:0]  capture_select;
+  wire [2:0]  capture_decimate;
   wire        capture_arm;
   wire        capture_stop;
   wire        command_pending;
@@ -143,6 +144,7 @@
     .copy_busy(copy_busy),
     .copy_targets(copy_targets),
     .capture_select(capture_select),
+    .capture_decimate(capture_decimate),
     .capture_arm(capture_arm),
     .capture_stop(capture_stop),
     .command_pending(command_pending),
@@ -231,6 +233,7 @@
     .arm(capture_arm),
     .stop(capture_stop),
     .select(capture_select),
+    .decimate(capture_decimate),
     .command_pending(capture_pending),
     .capture_active(capture_active),
     .capture_done(capture_done),
diff -ru a/rtl/dpam_top_capture.v b/rtl/dpam_top_capture.v
--- a/rtl/dpam_top_capture.v	2026-12-21 07:49:14.794796189 +0000
+++ b/rtl/dpam_top_capture.v	2026-12-21 08:05:15.364021219 +0000
@@ -1,10 +1,11 @@
 // Capture buffer
 //
 // The port samples of every chain, qualified by its run pin, are tapped into
-// a delay line that meets the selected chain's cap_data, so each accepted
-// pair of an armed capture becomes one entry of four 256x128 SRAMs. All of
-// it sits behind the capture gate, which stays open for the whole capture,
-// so the stamp is a free-running count offset by the delay of the line.
+// a delay line that meets the selected chain's cap_data. An armed capture
+// numbers the accepted pairs that leave the line and writes every 2^DECIMATE-th
+// one, from pair 0, as one entry of four 256x128 SRAMs. All of it sits behind
+// the capture gate, which stays open for the whole capture, so the stamp is a
+// free-running count offset by the delay of the line.
 module dpam_top_capture (
   input  wire         clk,
   input  wire         reset_n,
@@ -15,6 +16,7 @@
   input  wire         arm,
   input  wire         stop,
   input  wire [1:0]   select,
+  input  wire [2:0]   decimate,
   output wire         command_pending,
   output wire         capture_active,
   output reg          capture_done,
@@ -132,6 +134,39 @@
   assign entry_valid = line_valid[LINE-1] & line_flag[LINE-1];
   assign entry_sample = line_sample[48*LINE-1 -: 48];
 
+  // Decimation
+  // The register file's DECIMATE changes on a stopping write while the
+  // capture can still record for a cycle, so we keep our own copy from the
+  // arm. pair_taken tells whether pair pair_count, the next to leave the
+  // line, is recorded, and is set a pair ahead to keep the record path short.
+  // The following pair is taken when the low DECIMATE bits of this one are
+  // all ones. A stop clears pair_taken, because a pair that leaves the line
+  // while the stop takes effect is not counted and would land on entry COUNT.
+  reg  [2:0] armed_decimate;
+  reg  [6:0] pair_count;
+  reg        pair_taken;
+  wire [6:0] pair_high_bits;
+
+  assign pair_high_bits = 7'h7F << armed_decimate;
+
+  always @(posedge capture_clk) begin
+    if (arm_pending) begin
+      armed_decimate <= decimate;
+    end
+  end
+
+  always @(posedge capture_clk) begin
+    if (arm_pending) begin
+      pair_count <= 7'd0;
+      pair_taken <= 1'b1;
+    end else if (stop) begin
+      pair_taken <= 1'b0;
+    end else if (entry_valid) begin
+      pair_count <= pair_count + 7'd1;
+      pair_taken <= &(pair_count | pair_high_bits);
+    end
+  end
+
   // Corrected samples of the selected chain
   reg [63:0] corrected;
 
@@ -145,7 +180,7 @@
   reg  [15:0] stamp;
   wire        record;
 
-  assign record = active & entry_valid;
+  assign record = active & entry_valid & pair_taken;
 
   always @(posedge capture_clk) begin
     if (!reset_n) begin
diff -ru a/rtl/dpam_top_regs.v b/rtl/dpam_top_regs.v
--- a/rtl/dpam_top_regs.v	2026-12-21 07:49:14.794947828 +0000
+++ b/rtl/dpam_top_regs.v	2026-12-21 07:49:17.263881178 +0000
@@ -30,6 +30,7 @@
   input  wire [3:0]  copy_targets,
 
   output reg  [1:0]  capture_select,
+  output reg  [2:0]  capture_decimate,
   output reg         capture_arm,
   output reg         capture_stop,
   input  wire        command_pending,
@@ -106,7 +107,7 @@
 
   assign copy_targets_visible = copy_busy ? copy_targets : 4'd0;
   assign status_value = {14'd0, capture_done, capture_active, 4'd0, copy_targets_visible, 3'd0, copy_busy, active};
-  assign cap_ctrl_value = {23'd0, capture_active, 6'd0, capture_select};
+  assign cap_ctrl_value = {23'd0, capture_active, 1'd0, capture_decimate, 2'd0, capture_select};
   assign cap_status_value = {14'd0, capture_done, capture_active, 5'd0, capture_count};
 
   reg [31:0] register_value;
@@ -137,11 +138,13 @@
   wire [3:0] write_run;
   wire [3:0] write_targets;
   wire       write_arm;
+  wire [2:0] write_decimate;
   reg        register_write_refused;
 
   assign write_run = command_data[3:0];
   assign write_targets = command_data[3:0];
   assign write_arm = command_data[8];
+  assign write_decimate = command_data[6:4];
 
   always @* begin
     case (command_address[2:0])
@@ -312,10 +315,12 @@
   always @(posedge clk) begin
     if (!reset_n) begin
       capture_select <= 2'd0;
+      capture_decimate <= 3'd0;
       capture_arm <= 1'b0;
       capture_stop <= 1'b0;
     end else if (execute_write && command_address[2:0] == CAP_CTRL) begin
       capture_select <= command_data[1:0];
+      capture_decimate <= write_decimate;
       capture_arm <= write_arm;
       capture_stop <= ~write_arm;
     end else begin
