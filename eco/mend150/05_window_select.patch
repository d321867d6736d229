timing: ringlet 0's readiness selects ringlet 1's window result at its last gate

Run signoff_twentyfourth of release 2.1 read -0.071 ns after its last ECO round's route
on u_ringlet0_receive/hold_data[6][50] to u_ringlet1_lookup/update_value[1], the same
path as release 3.0's first run. The select between ringlet 1's two window tests moves
into a module of its own, which hierarchical synthesis keeps, so ringlet 0's late
readiness passes one AND and the select. Release 3.0's patch 04, unchanged.

diff -ruN p4a/rtl/ringlet_lookup.sv p4b/rtl/ringlet_lookup.sv
--- a/rtl/ringlet_lookup.sv
+++ b/rtl/ringlet_lookup.sv
@@ -368,7 +368,14 @@
     assign second_result = first_new ? after_new : after_old;
   end
 
-  assign {window_accept, window_update} = same_edge ? second_result : normal_result;
+  // The select stands in a module of its own, so that synthesis keeps ringlet 0's late
+  // readiness at the last gate of the update rather than deep inside the two tests.
+  window_select u_window_select (
+    .same_edge     (same_edge),
+    .second_result (second_result),
+    .normal_result (normal_result),
+    .result        ({window_accept, window_update})
+  );
 
   // receive decision
   // a duplicate goes on like any frame and loses only its copy
@@ -464,3 +471,14 @@
   assign cfg_read_data = cfg_ack ? capture_data : 64'd0;
 
 endmodule
+
+module window_select (
+  input  logic        same_edge,
+  input  logic [32:0] second_result,
+  input  logic [32:0] normal_result,
+  output logic [32:0] result
+);
+
+  assign result = same_edge ? second_result : normal_result;
+
+endmodule
