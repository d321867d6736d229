--- a/rtl/copy_writer.sv
+++ b/rtl/copy_writer.sv
@@ -28,14 +28,19 @@
   output logic [2:0]  commit_bytes,
 
   output logic        copied_event,
-  output logic        copy_drop_event
+  output logic        copy_drop_event,
+  output logic        copy_drop_twice
 );
 
   logic       copying;
   logic [8:0] write_pointer;
   logic [8:0] copy_start;
   logic       bank_full;
+  logic       first_copy;
   logic       start_copy;
+  logic [8:0] copy_start_next;
+  logic       dropped;
+  logic       dropped_twice;
   logic       next_beat;
   logic       abandon;
   logic       pointer_load;
@@ -46,14 +51,17 @@
   // when they differ in the wrap bit alone
   assign bank_full = (write_pointer[8] != bank_release[8]) & (write_pointer[7:0] == bank_release[7:0]);
 
-  assign start_copy = tail_valid & tail_first & decision_copy & ~copying
-                    & copy_open & descriptor_space & ~bank_full;
+  // A first beat that cuts a copy starts its own copy at the cut copy's start, in
+  // the cycle that abandons the cut one. The release never passes a copy's start, so
+  // the bank is never full there.
+  assign first_copy = tail_valid & tail_first & decision_copy;
+  assign start_copy = first_copy & copy_open & descriptor_space & (copying | ~bank_full);
   assign next_beat = tail_valid & ~tail_first & copying & copy_open & ~bank_full;
   assign abandon = copying & (~copy_open | (tail_valid & (tail_first | bank_full)));
 
   // bank write
   assign bank_write_enable = start_copy | next_beat;
-  assign bank_write_address = write_pointer[7:0];
+  assign bank_write_address = (tail_first & copying) ? copy_start[7:0] : write_pointer[7:0];
   assign bank_write_data = tail_data;
 
   // descriptor
@@ -63,20 +71,36 @@
   assign commit_bytes = tail_bytes;
 
   assign copied_event = commit;
-  assign copy_drop_event = abandon | (tail_valid & tail_first & decision_copy & ~start_copy);
+  // The cut copy and a new one that cannot start are two drops in one cycle. Drops
+  // are counted a cycle late, so that the count's carry chain starts at a flop.
+  assign dropped = abandon | (first_copy & ~start_copy);
+  assign dropped_twice = abandon & first_copy & ~start_copy;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      copy_drop_event <= 1'b0;
+      copy_drop_twice <= 1'b0;
+    end else begin
+      copy_drop_event <= dropped;
+      copy_drop_twice <= dropped_twice;
+    end
+  end
 
   // copy state
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       copying <= 1'b0;
-    end else if (abandon | commit) begin
+    end else if (commit) begin
       copying <= 1'b0;
     end else if (start_copy) begin
       copying <= 1'b1;
+    end else if (abandon) begin
+      copying <= 1'b0;
     end
   end
 
   // write pointer
+  assign copy_start_next = copy_start + 9'd1;
   assign pointer_load = bank_write_enable | abandon | ~copy_open;
 
   clock_gate u_pointer_gate (
@@ -92,7 +116,7 @@
     end else if (~copy_open) begin
       write_pointer <= 9'd0;
     end else if (abandon) begin
-      write_pointer <= copy_start;
+      write_pointer <= start_copy ? copy_start_next : copy_start;
     end else begin
       write_pointer <= write_pointer + 9'd1;
     end
@@ -101,7 +125,7 @@
   // copy start
   clock_gate u_start_gate (
     .clk       (clk),
-    .enable    (start_copy),
+    .enable    (start_copy & ~copying),
     .scan_en   (scan_en),
     .clk_gated (start_clk)
   );
--- a/rtl/counters.sv
+++ b/rtl/counters.sv
@@ -1,10 +1,12 @@
 module counters #(
-  parameter int COUNT = 13
+  parameter int COUNT = 13,
+  parameter logic [COUNT-1:0] TWICE = '0
 ) (
   input  logic             clk,
   input  logic             rst_n,
   input  logic             scan_en,
   input  logic [COUNT-1:0] increment,
+  input  logic [COUNT-1:0] increment_twice,
   input  logic [3:0]       read_index,
   output logic [31:0]      read_value
 );
@@ -26,7 +28,7 @@
       if (!rst_n) begin
         value <= 32'd0;
       end else begin
-        value <= value + 32'd1;
+        value <= value + ((TWICE[i] && increment_twice[i]) ? 32'd2 : 32'd1);
       end
     end
 
--- a/rtl/rpr_fsu.sv
+++ b/rtl/rpr_fsu.sv
@@ -436,6 +436,7 @@
   logic        ringlet0_transit_event;
   logic        ringlet0_copied_event;
   logic        ringlet0_copy_drop_event;
+  logic        ringlet0_copy_drop_twice;
 
   ringlet_receive u_ringlet0_receive (
     .clk               (clk_ringlet),
@@ -543,7 +544,8 @@
     .commit_beats      (ringlet0_commit_beats),
     .commit_bytes      (ringlet0_commit_bytes),
     .copied_event      (ringlet0_copied_event),
-    .copy_drop_event   (ringlet0_copy_drop_event)
+    .copy_drop_event   (ringlet0_copy_drop_event),
+    .copy_drop_twice   (ringlet0_copy_drop_twice)
   );
 
   sram_tp_256x32 u_ringlet0_copy_bank_low (
@@ -609,12 +611,14 @@
   assign ringlet0_events = {ringlet0_rule_events, ringlet0_copy_drop_event, ringlet0_copied_event, ringlet0_transit_event, ringlet0_frame_start};
 
   counters #(
-    .COUNT(rpr_fsu_pkg::RINGLET_EVENTS)
+    .COUNT(rpr_fsu_pkg::RINGLET_EVENTS),
+    .TWICE(13'(1) << rpr_fsu_pkg::EVENT_COPY_DROP)
   ) u_ringlet0_counters (
     .clk       (clk_ringlet),
     .rst_n     (ringlet_rst_n),
     .scan_en   (scan_en),
     .increment (ringlet0_events),
+    .increment_twice({9'd0, ringlet0_copy_drop_twice, 3'd0}),
     .read_index(read_index_outside),
     .read_value(ringlet0_read_value)
   );
@@ -645,6 +649,7 @@
   logic        ringlet1_transit_event;
   logic        ringlet1_copied_event;
   logic        ringlet1_copy_drop_event;
+  logic        ringlet1_copy_drop_twice;
 
   ringlet_receive u_ringlet1_receive (
     .clk               (clk_ringlet),
@@ -752,7 +757,8 @@
     .commit_beats      (ringlet1_commit_beats),
     .commit_bytes      (ringlet1_commit_bytes),
     .copied_event      (ringlet1_copied_event),
-    .copy_drop_event   (ringlet1_copy_drop_event)
+    .copy_drop_event   (ringlet1_copy_drop_event),
+    .copy_drop_twice   (ringlet1_copy_drop_twice)
   );
 
   sram_tp_256x32 u_ringlet1_copy_bank_low (
@@ -818,12 +824,14 @@
   assign ringlet1_events = {ringlet1_rule_events, ringlet1_copy_drop_event, ringlet1_copied_event, ringlet1_transit_event, ringlet1_frame_start};
 
   counters #(
-    .COUNT(rpr_fsu_pkg::RINGLET_EVENTS)
+    .COUNT(rpr_fsu_pkg::RINGLET_EVENTS),
+    .TWICE(13'(1) << rpr_fsu_pkg::EVENT_COPY_DROP)
   ) u_ringlet1_counters (
     .clk       (clk_ringlet),
     .rst_n     (ringlet_rst_n),
     .scan_en   (scan_en),
     .increment (ringlet1_events),
+    .increment_twice({9'd0, ringlet1_copy_drop_twice, 3'd0}),
     .read_index(read_index_outside),
     .read_value(ringlet1_read_value)
   );
@@ -983,6 +991,7 @@
     .rst_n     (core_rst_n),
     .scan_en   (scan_en),
     .increment (client_events),
+    .increment_twice('0),
     .read_index(read_index_outside),
     .read_value(client_read_value)
   );
