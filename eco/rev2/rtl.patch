diff -ru a/rtl/kou_apb_regs.v b/rtl/kou_apb_regs.v
--- a/rtl/kou_apb_regs.v
+++ b/rtl/kou_apb_regs.v
@@ -43,8 +43,9 @@
     localparam [9:0] WORD_TIES         = 10'd7;
     localparam [9:0] WORD_BATCH_CYCLES = 10'd8;
     localparam [9:0] WORD_SCRATCH      = 10'd9;
+    localparam [9:0] WORD_MAX_CYCLES   = 10'd10;
 
-    localparam [31:0] IDENTIFICATION   = 32'h4B4F5501;
+    localparam [31:0] IDENTIFICATION   = 32'h4B4F5502;
 
     // ------------------------------------------------------------------------
     // APB reset
@@ -71,6 +72,7 @@
     wire [31:0] snapshot_malformed;
     wire [31:0] snapshot_ties;
     wire [31:0] snapshot_batch_cycles;
+    wire [31:0] snapshot_max_batch_cycles;
     wire [3:0]  snapshot_status;
 
     kou_status_bridge u_status_bridge (
@@ -93,6 +95,7 @@
         .snapshot_malformed    (snapshot_malformed),
         .snapshot_ties         (snapshot_ties),
         .snapshot_batch_cycles (snapshot_batch_cycles),
+        .snapshot_max_batch_cycles (snapshot_max_batch_cycles),
         .snapshot_status       (snapshot_status)
     );
 
@@ -112,13 +115,14 @@
         .data_out (request_synced)
     );
 
-    // This side only follows request, so it holds no state of its own that a
-    // reset could leave stranded. An APB reset clears acknowledge, and the clk
-    // side then either keeps request high for a capture after the reset or
-    // completes the cycle and starts a new one.
+    // An APB reset holds acknowledge high, so the clk side, which this reset
+    // does not reach, drops request and loads no snapshot until the release.
+    // After it acknowledge falls, and the first word copied is loaded after
+    // the release. A reset to 0 would let the clk side load during the reset
+    // and hold that word, however old, for the first capture.
     always @(posedge pclk) begin
         if (!apb_rst_n) begin
-            request_seen <= 1'b0;
+            request_seen <= 1'b1;
         end else begin
             request_seen <= request_synced;
         end
@@ -134,6 +138,7 @@
     reg [31:0] copy_malformed;
     reg [31:0] copy_ties;
     reg [31:0] copy_batch_cycles;
+    reg [31:0] copy_max_batch_cycles;
     reg [3:0]  copy_status;
 
     always @(posedge pclk) begin
@@ -144,6 +149,7 @@
             copy_malformed <= 32'd0;
             copy_ties <= 32'd0;
             copy_batch_cycles <= 32'd0;
+            copy_max_batch_cycles <= 32'd0;
             copy_status <= 4'd0;
         end else if (snapshot_capture) begin
             copy_batches <= snapshot_batches;
@@ -152,6 +158,7 @@
             copy_malformed <= snapshot_malformed;
             copy_ties <= snapshot_ties;
             copy_batch_cycles <= snapshot_batch_cycles;
+            copy_max_batch_cycles <= snapshot_max_batch_cycles;
             copy_status <= snapshot_status;
         end
     end
@@ -206,6 +213,9 @@
                 read_data = scratch;
                 writable = 1'b1;
             end
+            WORD_MAX_CYCLES: begin
+                read_data = copy_max_batch_cycles;
+            end
             default: begin
                 mapped = 1'b0;
             end
diff -ru a/rtl/kou_status_bridge.v b/rtl/kou_status_bridge.v
--- a/rtl/kou_status_bridge.v
+++ b/rtl/kou_status_bridge.v
@@ -23,6 +23,7 @@
     output reg  [31:0] snapshot_malformed,
     output reg  [31:0] snapshot_ties,
     output reg  [31:0] snapshot_batch_cycles,
+    output reg  [31:0] snapshot_max_batch_cycles,
     output reg  [3:0]  snapshot_status
 );
 
@@ -72,6 +73,7 @@
     reg [31:0] count_malformed;
     reg [31:0] count_ties;
     reg [31:0] last_batch_cycles;
+    reg [31:0] max_batch_cycles;
 
     always @(posedge clk) begin
         if (rst) begin
@@ -81,10 +83,14 @@
             count_malformed <= 32'd0;
             count_ties <= 32'd0;
             last_batch_cycles <= 32'd0;
+            max_batch_cycles <= 32'd0;
         end else begin
             if (batch_event) begin
                 count_batches <= count_batches + 32'd1;
                 last_batch_cycles <= batch_cycles_input;
+                if (batch_cycles_input > max_batch_cycles) begin
+                    max_batch_cycles <= batch_cycles_input;
+                end
             end
             if (put_event) begin
                 count_puts <= count_puts + 32'd1;
@@ -125,6 +131,8 @@
     // A core reset drops request and freezes the snapshot. Within five pclk
     // periods pclk has finished any capture and followed request low, which
     // the minimum reset length covers, so the first load after reset is safe.
+    // An APB reset alone holds acknowledge high, so this side drops request
+    // and loads again only after that reset's release.
     wire snapshot_load = !rst && !snapshot_request && !acknowledge_synced;
 
     always @(posedge clk) begin
@@ -146,6 +154,7 @@
             snapshot_malformed <= count_malformed;
             snapshot_ties <= count_ties;
             snapshot_batch_cycles <= last_batch_cycles;
+            snapshot_max_batch_cycles <= max_batch_cycles;
             snapshot_status <= status_input;
         end
     end
