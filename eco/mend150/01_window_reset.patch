--- a/rtl/ringlet_lookup.sv
+++ b/rtl/ringlet_lookup.sv
@@ -6,6 +6,8 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
+  input  logic        hold_rst_n,
+  input  logic        shift,
 
   // configuration values
   input  logic [47:0] station_address,
@@ -216,10 +218,14 @@
 
   assign cross_write = cross_offered & ~read_needed & ~write_back;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  // A cross write that waits when the hold starts is made once the domain leaves
+  // reset, because the other table already holds the update. So the flag and the
+  // update registers keep their values through the domain clear, and the flag takes
+  // no new offer while the window memories are off.
+  always_ff @(posedge clk or negedge hold_rst_n) begin
+    if (!hold_rst_n) begin
       cross_pending <= 1'b0;
-    end else begin
+    end else if (!scan_en) begin
       cross_pending <= cross_offered & ~cross_write & ~cross_drop;
     end
   end
@@ -418,12 +424,12 @@
   clock_gate u_update_gate (
     .clk       (clk),
     .enable    (decide_update),
-    .scan_en   (scan_en),
+    .scan_en   (shift),
     .clk_gated (update_clk)
   );
 
-  always_ff @(posedge update_clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge update_clk or negedge hold_rst_n) begin
+    if (!hold_rst_n) begin
       update_index <= 8'd0;
       update_value <= 32'd0;
     end else begin
--- a/rtl/rpr_fsu.sv
+++ b/rtl/rpr_fsu.sv
@@ -479,6 +479,8 @@
     .clk                  (clk_ringlet),
     .rst_n                (ringlet_rst_n),
     .scan_en              (ringlet_memory_off),
+    .hold_rst_n           (rst_n),
+    .shift                (scan_en),
     .station_address      (ringlet0_station_address),
     .configured           (ringlet0_configured),
     .table_read           (ringlet0_table_read),
@@ -686,6 +688,8 @@
     .clk                  (clk_ringlet),
     .rst_n                (ringlet_rst_n),
     .scan_en              (ringlet_memory_off),
+    .hold_rst_n           (rst_n),
+    .shift                (scan_en),
     .station_address      (ringlet1_station_address),
     .configured           (ringlet1_configured),
     .table_read           (ringlet1_table_read),
