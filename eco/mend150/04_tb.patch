--- a/tb/rpr_fsu_tb.sv
+++ b/tb/rpr_fsu_tb.sv
@@ -235,6 +235,7 @@
     logic        scripted;
     logic        group_probe;
     logic        window_probe;
+    logic        cut;
   } frame_t;
 
   function automatic logic [63:0] beat_of(input frame_t frame, input int index);
@@ -929,7 +930,8 @@
     entry = '0;
     if (s_rx_valid[r] && ringlet_live) begin
       if (s_rx_first[r]) begin
-        if (assembly_open[r]) fail($sformatf("bench drove a first beat inside a frame on ringlet %0d", r));
+        if (assembly_open[r] && assembly_frame[r].cut && assembly_decided[r]) cut_assembly(r);
+        else if (assembly_open[r]) fail($sformatf("bench drove a first beat inside a frame on ringlet %0d", r));
         assembly_open[r] = 1'b1;
         assembly_frame[r] = s_rx_frame[r];
         assembly_serial[r] = next_serial;
@@ -1002,6 +1004,16 @@
     end
   endtask
 
+  // a frame cut after its decision keeps its counts and transit beats, and loses its copy
+  task automatic cut_assembly(input int r);
+    int serial;
+    serial = assembly_serial[r];
+    if (!decided[serial % SERIALS].copy) return;
+    copy_decisions_high[r]++;
+    if (!decided_copy_optional[serial % SERIALS]) copy_decisions[r]++;
+    count(r, 3, !decided_copy_optional[serial % SERIALS]);
+  endtask
+
   // Window probe frames are floods, so the copy port shows whether the window took them, since a
   // duplicate is sent on like an accepted frame. Outcomes must switch once from accepted to rejected.
   int probe_serial [$];
@@ -1066,13 +1078,13 @@
       frame = rx_current[r];
       rx_valid[r] = 1'b1;
       rx_first[r] = rx_beat[r] == 0;
-      rx_last[r] = rx_beat[r] == int'(frame.beats) - 1;
+      rx_last[r] = rx_beat[r] == int'(frame.beats) - 1 && !frame.cut;
       rx_bytes[r] = rx_last[r] ? frame.bytes : 3'd0;
       rx_data[r] = beat_of(frame, rx_beat[r]);
       drive_rx_frame[r] = frame;
       drive_rx_index[r] = rx_beat[r];
       rx_beat[r]++;
-      if (rx_last[r]) begin
+      if (rx_beat[r] == int'(frame.beats)) begin
         rx_busy[r] = 1'b0;
         rx_gap[r] = 0;
       end
@@ -2454,6 +2466,7 @@
     push_client(8, 1, 6);
     drain(80000);
     check_counters();
+    discard_count();
 
     // With station_count 1 and cleave_point 1 a flood goes to both ringlets (ttl 1 and 255) and any
     // other frame to none. Alternating the two keeps both add ports busy, so every client counter
@@ -2477,6 +2490,25 @@
     check_counters();
   endtask
 
+  // with station_count 1 and cleave_point 0 every ringlet that a frame targets gets a ttl of 0
+  task automatic discard_count();
+    logic [1:0] selects [3] = '{2'b01, 2'b11, 2'b00};
+    int discarded;
+    if (count_low[2][2] != count_high[2][2]) fail("add_discarded is not known before the discarded frames");
+    discarded = count_low[2][2];
+    cfg_write(0, 3, 8'd1);
+    cfg_write(0, 4, 8'd0);
+
+    // read after every frame, so that odd totals are checked too
+    foreach (selects[i]) begin
+      push_client(1, 1, 4);
+      client_queue[client_queue.size() - 1].select = selects[i];
+      drain();
+      expect_read(8, 2, 64'(discarded + i + 1), $sformatf("add_discarded after discarded client frame %0d of 3", i + 1));
+    end
+    check_counters();
+  endtask
+
   task automatic test_copy_order();
     start(16);
     setup_tables();
@@ -3668,8 +3700,10 @@
   localparam int COUNTER_RECEIVED = 0;
   localparam int COUNTER_TRANSIT = 1;
   localparam int COUNTER_COPIED = 2;
+  localparam int COUNTER_COPY_DROP = 3;
   localparam int COUNTER_SHORT = 4;
   localparam int COUNTER_DUPLICATE = 8;
+  localparam int COUNTER_STATION_MISS = 11;
   localparam int COUNTER_HOP_MISMATCH = 12;
 
   string counter_name [13] = '{"received", "transit", "copied", "copy_drop", "short", "header_error", "ttl_zero",
@@ -3833,11 +3867,162 @@
     check_status();
   endtask
 
+  // window update between the two tables at a clk_ringlet reset
+
+  // Ringlet r's frame from station S is decided at edge n + 7 and written back in cycle 8, the
+  // cycle of the other ringlet's table read for station T, so its write into the other table
+  // waits a cycle. The reset is first sampled at edge n + 9, between the two writes.
+  task automatic window_reset_case(input int r);
+    logic [47:0] source [2];
+    logic [7:0] index [2];
+    logic [7:0] hop [2];
+    logic [15:0] sequence_number [2];
+    logic [31:0] written [2];
+    logic [31:0] updated;
+    logic [63:0] value [2];
+    frame_t frame;
+    int start_edge;
+    string name;
+    name = $sformatf("window update of ringlet %0d at a clk_ringlet reset", r);
+
+    // stations S and T in both station tables
+    for (int s = 0; s < 2; s++) begin
+      do begin
+        source[s] = random_address();
+        index[s] = station_index(source[s]);
+      end while (index[s] == station_index(STATION) || s == 1 && index[1] == index[0]);
+      hop[s] = 8'(1 + below(20));
+      sequence_number[s] = 16'(random64());
+      written[s] = {sequence_number[s] - (s == 0 ? 16'd2 : 16'd1), 16'h0000};
+      cfg_write(1, index[s], {source[s], hop[s], 8'h01});
+      cfg_write(2, index[s], {source[s], hop[s], 8'h01});
+      cfg_write(3, index[s], written[s]);
+    end
+    updated = {sequence_number[0], 16'h0001};
+    drain();
+
+    // S on ringlet r from edge n, T on the other ringlet from edge n + 6
+    start_edge = ringlet_cycle + 16;
+    for (int s = 0; s < 2; s++) begin
+      frame = header_frame(8'd30, random_address(), source[s], 8'd30 + hop[s], 8'h00, sequence_number[s], 8);
+      frame.start_at = 32'(start_edge + 6 * s);
+      push_frame(s == 0 ? r : 1 - r, frame);
+    end
+    wait_ringlet_until(start_edge + 8);
+    if (!ringlet_edge || last_decision[r] != start_edge + 7 || model_window[index[0]] != updated) begin
+      fail($sformatf("%s: the frame from S was not accepted at edge n + 7", name));
+    end
+    if (!assembly_open[1 - r] || assembly_start[1 - r] != start_edge + 6) begin
+      fail($sformatf("%s: the frame from T did not start at edge n + 6", name));
+    end
+
+    // rst_ringlet_n first sampled low at edge n + 9, for the minimum length
+    drive_reset_levels(1'b1, 1'b1, 1'b0, 1'b1);
+    wait_ringlet_phase();
+    if (hold_at[1] != start_edge + 9) fail($sformatf("%s: the clk_ringlet hold did not start at edge n + 9", name));
+    wait_core(MINIMUM_RINGLET - 2);
+    drive_reset_levels(1'b1, 1'b1, 1'b1, 1'b1);
+    while (!ringlet_running) @(tick);
+
+    // both tables with S's update or both without it
+    cfg_read(3, index[0], value[0]);
+    cfg_read(4, index[0], value[1]);
+    if (value[0] !== value[1]) begin
+      fail($sformatf("%s: window entry %0d reads %h through target 3 and %h through target 4", name, index[0],
+                     value[0], value[1]));
+    end else if (value[0] !== 64'(written[0]) && value[0] !== 64'(updated)) begin
+      fail($sformatf("%s: window entry %0d reads %h, written %h or updated %h", name, index[0], value[0],
+                     written[0], updated));
+    end else begin
+      $display("%s: window entry %0d reads %h through both targets", name, index[0], value[0]);
+    end
+    model_window[index[0]] = value[0][31:0];
+    expect_read(3, index[1], 64'(written[1]), $sformatf("%s: ringlet 0 window entry of T", name));
+    expect_read(4, index[1], 64'(written[1]), $sformatf("%s: ringlet 1 window entry of T", name));
+  endtask
+
+  task automatic window_reset();
+    for (int r = 0; r < 2; r++) window_reset_case(r);
+    drain();
+    check_counters();
+    check_copy_sum();
+    check_status();
+  endtask
+
+  task automatic test_window_reset();
+    start(16);
+    configure(model_count, model_cleave, 1'b0);
+    window_reset();
+  endtask
+
+  // frame cut by a first beat after its decision
+
+  task automatic cut_frame_case(input int r, input int idle);
+    frame_t frame;
+    int delivered;
+    int limit;
+    string name;
+    name = $sformatf("ringlet %0d frame cut after its decision, %0d idle cycles", r, idle);
+    hop_case_start();
+    delivered = copy_delivered[r];
+
+    // eight beats of a flood, then a whole 9-beat flood
+    frame = header_frame(8'd20, random_address(), random_address(), 8'(random64()), 8'h20, 16'(random64()), 8);
+    frame.cut = 1'b1;
+    push_frame(r, frame);
+    frame = header_frame(8'd20, random_address(), random_address(), 8'(random64()), 8'h40, 16'(random64()), 9);
+    frame.gap = 16'(idle);
+    push_frame(r, frame);
+
+    // the whole frame must reach the copy port
+    while (rx_queue[r].size() > 0 || rx_busy[r]) @(tick);
+    limit = core_cycle + 200;
+    while (copy_delivered[r] == delivered && core_cycle < limit) @(tick);
+    if (copy_delivered[r] == delivered) begin
+      fail($sformatf("%s: the next frame was not copied", name));
+
+      // reported once here, not again by the drain
+      foreach (copy_queue[i]) begin
+        if (decided_frame[copy_queue[i].serial % SERIALS].id == frame.id) begin
+          copy_skip(copy_queue[i]);
+          copy_queue.delete(i);
+          break;
+        end
+      end
+    end
+
+    counts_expected[r][COUNTER_RECEIVED] = 2;
+    counts_expected[r][COUNTER_TRANSIT] = 2;
+    counts_expected[r][COUNTER_COPIED] = 1;
+    counts_expected[r][COUNTER_COPY_DROP] = 1;
+    counts_expected[r][COUNTER_STATION_MISS] = 2;
+    hop_case_check(name);
+  endtask
+
+  task automatic test_cut_frames();
+    start(16);
+    setup_tables();
+    configure(model_count, model_cleave, 1'b0);
+    for (int r = 0; r < 2; r++) begin
+      cut_frame_case(r, 0);
+      cut_frame_case(r, 3);
+    end
+    drain();
+    check_counters();
+    check_copy_sum();
+    check_status();
+  endtask
+
   task automatic run_tests();
     case (test_name)
       "workload": test_workload();
       "decisions": test_script("tests/cases/decisions.hex");
-      "window": test_window();
+      "window": begin
+        test_window();
+        window_reset();
+      end
+      "window_reset": test_window_reset();
+      "cut_frames": test_cut_frames();
       "short_frames": test_short_frames();
       "add_paths": test_add_paths();
       "copy_order": test_copy_order();
