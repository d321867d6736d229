diff -ruN a/rtl/cfg_handler.sv b/rtl/cfg_handler.sv
--- a/rtl/cfg_handler.sv	2026-12-26 20:53:06.770252619 +0000
+++ b/rtl/cfg_handler.sv	2026-12-26 20:53:26.629712327 +0000
@@ -24,7 +24,7 @@
   output logic        cfg_access_request,
   output logic [3:0]  cfg_access_target,
   output logic        cfg_access_write,
-  output logic [7:0]  cfg_access_address,
+  output logic [9:0]  cfg_access_address,
   output logic [63:0] cfg_access_data,
   input  logic        ringlet0_cfg_ack,
   input  logic [63:0] ringlet0_cfg_read_data,
@@ -69,7 +69,7 @@
   logic [3:0]   opcode;
   logic [3:0]   target;
   logic [7:0]   tag;
-  logic [7:0]   address;
+  logic [9:0]   address;
   logic         address_high;
   logic [63:0]  write_data;
   logic [63:0]  response_data;
@@ -118,10 +118,10 @@
     refused = !well_formed | address_high;
     case (target)
       // status (address 6) is read-only: a write to it is refused, as a write to a counter is
-      TARGET_REGISTERS: refused = refused | (address > 8'd6) | (is_write & (address == 8'd6));
-      TARGET_COUNTERS0: refused = refused | is_write | (address > 8'd12);
-      TARGET_COUNTERS1: refused = refused | is_write | (address > 8'd12);
-      TARGET_CLIENT_COUNTERS: refused = refused | is_write | (address > 8'd3);
+      TARGET_REGISTERS: refused = refused | (address > 10'd6) | (is_write & (address == 10'd6));
+      TARGET_COUNTERS0: refused = refused | is_write | (address > 10'd12);
+      TARGET_COUNTERS1: refused = refused | is_write | (address > 10'd12);
+      TARGET_CLIENT_COUNTERS: refused = refused | is_write | (address > 10'd3);
       default: ;
     endcase
   end
@@ -303,12 +303,12 @@
 
   always_ff @(posedge address_clk or negedge rst_n) begin
     if (!rst_n) begin
-      address <= 8'd0;
+      address <= 10'd0;
       address_high <= 1'b0;
       read_index <= 4'd0;
     end else begin
-      address <= cfg_in_data[7:0];
-      address_high <= |cfg_in_data[15:8];
+      address <= cfg_in_data[9:0];
+      address_high <= target == TARGET_FILTER ? |cfg_in_data[15:10] : |cfg_in_data[15:8];
       read_index <= cfg_in_data[3:0];
     end
   end
@@ -353,35 +353,35 @@
 
   clock_gate u_station_high_gate (
     .clk      (clk),
-    .enable   (register_write && address == 8'd0),
+    .enable   (register_write && address == 10'd0),
     .scan_en  (scan_en),
     .clk_gated(station_high_clk)
   );
 
   clock_gate u_station_middle_gate (
     .clk      (clk),
-    .enable   (register_write && address == 8'd1),
+    .enable   (register_write && address == 10'd1),
     .scan_en  (scan_en),
     .clk_gated(station_middle_clk)
   );
 
   clock_gate u_station_low_gate (
     .clk      (clk),
-    .enable   (register_write && address == 8'd2),
+    .enable   (register_write && address == 10'd2),
     .scan_en  (scan_en),
     .clk_gated(station_low_clk)
   );
 
   clock_gate u_station_count_gate (
     .clk      (clk),
-    .enable   (register_write && address == 8'd3),
+    .enable   (register_write && address == 10'd3),
     .scan_en  (scan_en),
     .clk_gated(station_count_clk)
   );
 
   clock_gate u_cleave_point_gate (
     .clk      (clk),
-    .enable   (register_write && address == 8'd4),
+    .enable   (register_write && address == 10'd4),
     .scan_en  (scan_en),
     .clk_gated(cleave_point_clk)
   );
@@ -432,7 +432,7 @@
     if (!rst_n) begin
       configured <= 1'b0;
       default_ringlet <= 1'b0;
-    end else if (register_write && address == 8'd5) begin
+    end else if (register_write && address == 10'd5) begin
       configured <= write_data[0];
       default_ringlet <= write_data[1];
     end
diff -ruN a/rtl/group_filter.sv b/rtl/group_filter.sv
--- a/rtl/group_filter.sv	2026-12-26 20:53:06.770066029 +0000
+++ b/rtl/group_filter.sv	2026-12-26 20:53:19.531508303 +0000
@@ -17,7 +17,7 @@
   input  logic        cfg_access_request,
   input  logic [3:0]  cfg_access_target,
   input  logic        cfg_access_write,
-  input  logic [7:0]  cfg_access_address,
+  input  logic [9:0]  cfg_access_address,
   // the filter is 32 bits wide, so the upper half of the bus is not used
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [63:0] cfg_access_data,
@@ -28,30 +28,30 @@
 
   logic        slot;
 
-  logic [7:0]  word0_now;
+  logic [9:0]  word0_now;
   logic [4:0]  bit0_now;
-  logic [7:0]  word0_held;
+  logic [9:0]  word0_held;
   logic [4:0]  bit0_held;
   logic        pending0;
   logic        read0;
-  logic [7:0]  read0_word;
+  logic [9:0]  read0_word;
   logic [4:0]  read0_bit;
   logic        read0_done;
 
-  logic [7:0]  word1_now;
+  logic [9:0]  word1_now;
   logic [4:0]  bit1_now;
-  logic [7:0]  word1_held;
+  logic [9:0]  word1_held;
   logic [4:0]  bit1_held;
   logic        pending1;
   logic        read1;
-  logic [7:0]  read1_word;
+  logic [9:0]  read1_word;
   logic [4:0]  read1_bit;
   logic        read1_done;
 
   logic        cfg_serve;
   logic        cfg_reading;
   logic        filter_enable;
-  logic [7:0]  filter_address;
+  logic [9:0]  filter_address;
   logic [31:0] filter_data;
   logic        capture_clk;
   logic [31:0] capture_data;
@@ -122,7 +122,7 @@
     end
   end
 
-  sram_sp_256x32 u_filter (
+  sram_sp_1024x32 u_filter (
     .clk        (clk),
     .scan_en    (scan_en),
     .enable     (filter_enable),
diff -ruN a/rtl/rpr_fsu.sv b/rtl/rpr_fsu.sv
--- a/rtl/rpr_fsu.sv	2026-12-26 20:53:06.770161628 +0000
+++ b/rtl/rpr_fsu.sv	2026-12-26 20:53:19.531344496 +0000
@@ -115,7 +115,7 @@
   logic        cfg_access_request;
   logic [3:0]  cfg_access_target;
   logic        cfg_access_write;
-  logic [7:0]  cfg_access_address;
+  logic [9:0]  cfg_access_address;
   logic [63:0] cfg_access_data;
   logic        ringlet0_access_request;
   logic [3:0]  ringlet0_access_target;
@@ -130,7 +130,7 @@
   logic        filter_access_request;
   logic [3:0]  filter_access_target;
   logic        filter_access_write;
-  logic [7:0]  filter_access_address;
+  logic [9:0]  filter_access_address;
   logic [63:0] filter_access_data;
   logic        ringlet0_cfg_ack;
   logic [63:0] ringlet0_cfg_read_data;
@@ -304,7 +304,7 @@
     .rst_n       (rst_n),
     .test_mode   (test_mode),
     .running_next(cfg_running_next),
-    .signal_in   ({cfg_access_request, cfg_access_target, cfg_access_write, cfg_access_address, cfg_access_data}),
+    .signal_in   ({cfg_access_request, cfg_access_target, cfg_access_write, cfg_access_address[7:0], cfg_access_data}),
     .signal_out  ({ringlet0_access_request, ringlet0_access_target, ringlet0_access_write, ringlet0_access_address, ringlet0_access_data})
   );
 
@@ -315,12 +315,12 @@
     .rst_n       (rst_n),
     .test_mode   (test_mode),
     .running_next(cfg_running_next),
-    .signal_in   ({cfg_access_request, cfg_access_target, cfg_access_write, cfg_access_address, cfg_access_data}),
+    .signal_in   ({cfg_access_request, cfg_access_target, cfg_access_write, cfg_access_address[7:0], cfg_access_data}),
     .signal_out  ({ringlet1_access_request, ringlet1_access_target, ringlet1_access_write, ringlet1_access_address, ringlet1_access_data})
   );
 
   hold_gate #(
-    .WIDTH(78)
+    .WIDTH(80)
   ) u_filter_access_hold (
     .clk         (clk_cfg),
     .rst_n       (rst_n),
diff -ruN a/rtl/rpr_fsu_pkg.sv b/rtl/rpr_fsu_pkg.sv
--- a/rtl/rpr_fsu_pkg.sv	2026-12-26 20:53:06.770188389 +0000
+++ b/rtl/rpr_fsu_pkg.sv	2026-12-26 20:53:14.384179157 +0000
@@ -87,16 +87,16 @@
     return folded[15:8] ^ folded[7:0];
   endfunction
 
-  function automatic logic [7:0] filter_word(input logic [47:0] destination);
+  function automatic logic [9:0] filter_word(input logic [47:0] destination);
     logic [15:0] folded;
     folded = fold(destination);
-    return folded[15:8] ^ folded[7:0];
+    return folded[15:6] ^ {5'd0, folded[4:0]};
   endfunction
 
   function automatic logic [4:0] filter_bit(input logic [47:0] destination);
     logic [15:0] folded;
     folded = fold(destination);
-    return folded[12:8] ^ folded[4:0];
+    return folded[9:5] ^ folded[4:0];
   endfunction
 
 endpackage
diff -ruN a/rtl/sram_sp_1024x32.sv b/rtl/sram_sp_1024x32.sv
--- a/rtl/sram_sp_1024x32.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/sram_sp_1024x32.sv	2026-12-26 20:53:19.531624701 +0000
@@ -0,0 +1,40 @@
+module sram_sp_1024x32 (
+  input  logic        clk,
+  input  logic        scan_en,
+  input  logic        enable,
+  input  logic        write,
+  input  logic [9:0]  address,
+  input  logic [31:0] write_data,
+  output logic [31:0] read_data
+);
+
+  logic memory_enable;
+  logic write_enable;
+  logic read_enable;
+
+  // held off during scan shift, so shifted patterns never reach the array
+  assign memory_enable = enable & ~scan_en;
+  assign write_enable = memory_enable & write;
+  assign read_enable = memory_enable & ~write;
+
+  RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
+    .A_CLK      (clk),
+    .A_MEN      (memory_enable),
+    .A_WEN      (write_enable),
+    .A_REN      (read_enable),
+    .A_ADDR     (address),
+    .A_DIN      (write_data),
+    .A_DLY      (1'b1),
+    .A_DOUT     (read_data),
+    .A_BM       ({32{1'b1}}),
+    .A_BIST_CLK (1'b0),
+    .A_BIST_EN  (1'b0),
+    .A_BIST_MEN (1'b0),
+    .A_BIST_WEN (1'b0),
+    .A_BIST_REN (1'b0),
+    .A_BIST_ADDR(10'd0),
+    .A_BIST_DIN ({32{1'b0}}),
+    .A_BIST_BM  ({32{1'b0}})
+  );
+
+endmodule
