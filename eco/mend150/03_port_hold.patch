--- a/rtl/add_dispatch.sv
+++ b/rtl/add_dispatch.sv
@@ -3,6 +3,9 @@
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        hold_rst_n,
+  input  logic        test_mode,
+  input  logic        running_next,
   input  logic        scan_en,
 
   // client add port
@@ -321,9 +324,24 @@
   assign ready_accept = (room_accept | ~writable) == 2'b11;
   assign ready_accept_last = configured_core && writable == 2'b11 && room_accept_last == 2'b11;
 
+  // The hold takes ready low at the edge after it starts, through a timed path, so
+  // the domain clear that follows changes nothing that the client samples.
+  logic port_running;
+
+  hold_gate u_port_hold (
+    .clk         (clk),
+    .rst_n       (hold_rst_n),
+    .test_mode   (test_mode),
+    .running_next(running_next),
+    .signal_in   (1'b1),
+    .signal_out  (port_running)
+  );
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       client_add_ready <= 1'b0;
+    end else if (!port_running) begin
+      client_add_ready <= 1'b0;
     end else if (!accept) begin
       client_add_ready <= ready_idle;
     end else if (client_add_last) begin
--- a/rtl/copy_merge.sv
+++ b/rtl/copy_merge.sv
@@ -414,6 +414,19 @@
     end
   end
 
+  // The hold takes the port to idle at the edge after it starts, through timed paths,
+  // so the domain clear that follows changes nothing that the client samples.
+  logic port_running;
+
+  hold_gate u_port_hold (
+    .clk         (clk_core),
+    .rst_n       (rst_n),
+    .test_mode   (test_mode),
+    .running_next(core_running_next),
+    .signal_in   (1'b1),
+    .signal_out  (port_running)
+  );
+
   always_ff @(posedge clk_core or negedge core_rst_n) begin
     if (!core_rst_n) begin
       client_copy_ringlet <= 1'b0;
@@ -421,6 +434,8 @@
       client_copy_last <= 1'b0;
       client_copy_bytes <= 3'd0;
       client_copy_data <= 64'd0;
+    end else if (!port_running) begin
+      {client_copy_ringlet, client_copy_first, client_copy_last, client_copy_bytes, client_copy_data} <= '0;
     end else if (port_free && port_fill) begin
       {client_copy_ringlet, client_copy_first, client_copy_last, client_copy_bytes, client_copy_data} <= port_next;
     end
@@ -431,7 +446,9 @@
       client_copy_valid <= 1'b0;
       copy_sent_event <= 1'b0;
     end else begin
-      if (port_free) begin
+      if (!port_running) begin
+        client_copy_valid <= 1'b0;
+      end else if (port_free) begin
         client_copy_valid <= port_fill;
       end
       copy_sent_event <= client_copy_valid && client_copy_ready && client_copy_last;
--- a/rtl/pass_through.sv
+++ b/rtl/pass_through.sv
@@ -1,11 +1,28 @@
 module pass_through (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         hold_rst_n,
+  input  logic         test_mode,
+  input  logic         running_next,
   input  logic [143:0] pass_in,
   output logic [143:0] pass_out
 );
 
   logic [143:0] stage;
+  logic [143:0] stage_held;
+
+  // The hold takes pass_out to 0 at the edge after it starts, through timed paths, so
+  // the domain clear that follows changes no bit that the neighbour samples.
+  hold_gate #(
+    .WIDTH(144)
+  ) u_out_hold (
+    .clk         (clk),
+    .rst_n       (hold_rst_n),
+    .test_mode   (test_mode),
+    .running_next(running_next),
+    .signal_in   (stage),
+    .signal_out  (stage_held)
+  );
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -13,7 +30,7 @@
       pass_out <= 144'd0;
     end else begin
       stage <= pass_in;
-      pass_out <= stage;
+      pass_out <= stage_held;
     end
   end
 
--- a/rtl/rpr_fsu.sv
+++ b/rtl/rpr_fsu.sv
@@ -923,6 +923,9 @@
   add_dispatch u_add_dispatch (
     .clk                (clk_root),
     .rst_n              (core_rst_n),
+    .hold_rst_n         (rst_n),
+    .test_mode          (test_mode),
+    .running_next       (core_running_next),
     .scan_en            (scan_en),
     .client_add_valid   (client_add_valid),
     .client_add_ready   (client_add_ready),
@@ -998,10 +1001,13 @@
 
   // traffic manager bus
   pass_through u_pass_through (
-    .clk     (clk_root),
-    .rst_n   (core_rst_n),
-    .pass_in (pass_in),
-    .pass_out(pass_out)
+    .clk         (clk_root),
+    .rst_n       (core_rst_n),
+    .hold_rst_n  (rst_n),
+    .test_mode   (test_mode),
+    .running_next(core_running_next),
+    .pass_in     (pass_in),
+    .pass_out    (pass_out)
   );
 
 endmodule
