diff -ruN a/tb/rpr_fsu_tb.sv b/tb/rpr_fsu_tb.sv
--- a/tb/rpr_fsu_tb.sv	2026-12-26 21:12:56.789850235 +0000
+++ b/tb/rpr_fsu_tb.sv	2026-12-26 21:12:56.790892446 +0000
@@ -12,6 +12,7 @@
   localparam int CROSSING_GRACE = 6;
   localparam int SOURCES = 6;
   localparam int GROUPS = 4;
+  localparam int FILTER_WORDS = 1024;
   localparam int SERIALS = 4096;
   localparam logic [47:0] STATION = 48'h02005E102030;
   localparam int SCRIPT_LINES = 8192;
@@ -207,10 +208,16 @@
     return folded[15:8] ^ folded[7:0];
   endfunction
 
+  function automatic logic [9:0] filter_word(input logic [47:0] destination);
+    logic [15:0] folded;
+    folded = fold(destination);
+    return folded[15:6] ^ {5'd0, folded[4:0]};
+  endfunction
+
   function automatic logic [4:0] filter_bit(input logic [47:0] destination);
     logic [15:0] folded;
     folded = fold(destination);
-    return folded[12:8] ^ folded[4:0];
+    return folded[9:5] ^ folded[4:0];
   endfunction
 
   function automatic logic [63:0] payload(input logic [31:0] id, input int index);
@@ -254,8 +261,8 @@
   logic [63:0] model_station [2][256];
   logic        model_station_known [2][256];
   logic [31:0] model_window [256];
-  logic [31:0] model_filter [256];
-  logic        model_filter_known [256];
+  logic [31:0] model_filter [FILTER_WORDS];
+  logic        model_filter_known [FILTER_WORDS];
 
   function automatic logic [47:0] model_station_address();
     return {model_register[0], model_register[1], model_register[2]};
@@ -362,7 +369,7 @@
       if (flood) begin
         group_copy = 1'b1;
       end else if (destination[40]) begin
-        word = model_filter[station_index(destination)];
+        word = model_filter[filter_word(destination)];
         group_copy = word[filter_bit(destination)];
       end
     end
@@ -1473,7 +1480,7 @@
     if (target == 0) return address < 7 ? 64'(model_register[address]) : '0;
     if (target <= 2) return model_station[target - 1][address[7:0]];
     if (target <= 4) return 64'(model_window[address[7:0]]);
-    return 64'(model_filter[address[7:0]]);
+    return 64'(model_filter[address[9:0]]);
   endfunction
 
   task automatic cfg_edge_monitor();
@@ -1653,7 +1660,7 @@
     if (!refused && opcode == 4'd2) words = target == 0 ? 1 : (target <= 2 ? 4 : 2);
     response_header = {opcode, refused ? 4'd1 : 4'd0, tag};
     request_target = int'(target);
-    request_address = int'(address[7:0]);
+    request_address = int'(address[9:0]);
     response_length = 1 + words;
     response_words.delete();
     response_first_ringlet = -1;
@@ -1690,6 +1697,17 @@
     if (!completed) fail("read cut by a reset");
   endtask
 
+  task automatic filter_write(input int word, input logic [31:0] value);
+    logic [63:0] unused;
+    bit completed;
+    cfg_request(4'd1, 4'd5, 16'(word), 64'(value), 2, 1'b0, unused, completed);
+    if (!completed) return;
+    if (response_words[0][11:8] != 4'd0) begin
+      fail($sformatf("filter write to word %0d answered with status %0d, expected 0 (done)", word, response_words[0][11:8]));
+    end
+    model_write(5, word, 64'(value));
+  endtask
+
   function automatic void model_write(input int target, input int address, input logic [63:0] value);
     if (target == 0) begin
       case (address)
@@ -2210,8 +2228,9 @@
 
   task automatic setup_tables();
     logic [7:0] index;
+    logic [9:0] word;
     bit used [256];
-    logic [31:0] words [256];
+    bit word_used [FILTER_WORDS];
     logic [47:0] address;
     for (int i = 0; i < 256; i++) used[i] = 1'b0;
     used[station_index(STATION)] = 1'b1;
@@ -2229,21 +2248,21 @@
         cfg_write(3 + r, index, {source_sequence[r][n] - 16'd1, 16'd0});
       end
     end
-    for (int i = 0; i < 256; i++) used[i] = 1'b0;
+    for (int i = 0; i < FILTER_WORDS; i++) word_used[i] = 1'b0;
 
     for (int g = 0; g < 2 * GROUPS; g++) begin
       do begin
         address = random_address();
         address[40] = 1'b1;
-        index = station_index(address);
-      end while (used[index]);
-      used[index] = 1'b1;
+        word = filter_word(address);
+      end while (word_used[word]);
+      word_used[word] = 1'b1;
       if (g < GROUPS) begin
         group_on[g] = address;
-        cfg_write(5, index, 32'(random64()) | (32'd1 << filter_bit(address)));
+        cfg_write(5, word, 32'(random64()) | (32'd1 << filter_bit(address)));
       end else begin
         group_off[g - GROUPS] = address;
-        cfg_write(5, index, 32'(random64()) & ~(32'd1 << filter_bit(address)));
+        cfg_write(5, word, 32'(random64()) & ~(32'd1 << filter_bit(address)));
       end
     end
   endtask
@@ -2261,8 +2280,8 @@
     for (int i = 0; i < 256; i++) begin
       model_station_known[0][i] = 1'b0;
       model_station_known[1][i] = 1'b0;
-      model_filter_known[i] = 1'b0;
     end
+    for (int i = 0; i < FILTER_WORDS; i++) model_filter_known[i] = 1'b0;
     set_mix(1'b1);
     power_up(reset_cycles);
     clear_filter();
@@ -2277,7 +2296,7 @@
     ready_percent = cfg_ready_percent;
     cfg_gap_percent = 0;
     cfg_ready_percent = 100;
-    for (int i = 0; i < 256; i++) cfg_write(5, i, 32'd0);
+    for (int i = 0; i < FILTER_WORDS; i++) filter_write(i, 32'd0);
     cfg_gap_percent = gap_percent;
     cfg_ready_percent = ready_percent;
   endtask
@@ -2424,7 +2443,7 @@
   // frames of 1 to 7 beats mixed with minimum frames
   task automatic test_short_frames();
     start(16);
-    run_script("tests/cases/short_frames.hex");
+    run_script("eco/filter1024/cases/short_frames.hex");
 
     // the random frames come from the bench's own stations, written while unconfigured
     drain();
@@ -2595,8 +2614,8 @@
     used[station_index(STATION)] = 1'b1;
     for (int r = 0; r < 2; r++) for (int k = 0; k < SOURCES; k++) used[station_index(source_address[r][k])] = 1'b1;
     for (int g = 0; g < GROUPS; g++) begin
-      used[station_index(group_on[g])] = 1'b1;
-      used[station_index(group_off[g])] = 1'b1;
+      if (filter_word(group_on[g]) < 256) used[filter_word(group_on[g])] = 1'b1;
+      if (filter_word(group_off[g]) < 256) used[filter_word(group_off[g])] = 1'b1;
     end
     n = 0;
     for (int i = 255; i >= 0 && n < SPARES; i--) begin
@@ -3176,7 +3195,7 @@
     refused(2, 0, 16'h0100, 0);
     refused(2, 1, 16'h8001, 0);
     refused(1, 1, 16'h0200, 4);
-    refused(1, 5, 16'h0100, 2);
+    refused(1, 5, 16'h0400, 2);
     expect_read(0, 4, 64'(model_register[4]), "read after a refused write");
     refused(1, 6, 0, 2);
     refused(1, 7, 3, 2);
@@ -3216,7 +3235,7 @@
   task automatic test_config_meet();
     logic [63:0] value;
     logic [7:0] index;
-    logic [7:0] word;
+    logic [9:0] word;
     int first;
     int last;
     bit found;
@@ -3244,8 +3263,8 @@
     for (int n = 0; n < 3; n++) begin
       index = station_index(source_address[1][n]);
       expect_read(2, index, model_station[1][index], "station entry during traffic");
-      index = station_index(group_on[n]);
-      expect_read(5, index, 64'(model_filter[index]), "filter word during traffic");
+      word = filter_word(group_on[n]);
+      expect_read(5, word, 64'(model_filter[word]), "filter word during traffic");
       first = history_value.size() - 1;
       cfg_read(3, history_index, value);
       last = history_value.size() - 1;
@@ -3270,10 +3289,10 @@
     wait_ringlet(100);
 
     // group filter written while frames of that group read it
-    index = station_index(probe_group);
+    word = filter_word(probe_group);
     probe_from = core_cycle;
     probe_to = 32'h7fffffff;
-    cfg_write(5, index, model_filter[index] | (32'd1 << filter_bit(probe_group)));
+    cfg_write(5, word, model_filter[word] | (32'd1 << filter_bit(probe_group)));
     probe_to = core_cycle + 20;
     wait_ringlet(100);
 
@@ -3341,7 +3360,7 @@
     do begin
       group = random_address();
       group[40] = 1'b1;
-    end while (station_index(group) != index);
+    end while (filter_word(group) != 10'(index));
     position = filter_bit(group);
 
     // filter first, then the ringlet tables with the group's bit clear
@@ -3405,8 +3424,8 @@
     used[station_index(STATION)] = 1'b1;
     for (int r = 0; r < 2; r++) for (int n = 0; n < SOURCES; n++) used[station_index(source_address[r][n])] = 1'b1;
     for (int g = 0; g < GROUPS; g++) begin
-      used[station_index(group_on[g])] = 1'b1;
-      used[station_index(group_off[g])] = 1'b1;
+      if (filter_word(group_on[g]) < 256) used[filter_word(group_on[g])] = 1'b1;
+      if (filter_word(group_off[g]) < 256) used[filter_word(group_off[g])] = 1'b1;
     end
     for (int i = 0; i < 256; i++) if (!used[i]) return 8'(i);
     return 8'd0;
@@ -3562,11 +3581,11 @@
   task automatic filter_starve(input int round);
     int start;
     logic [47:0] group;
-    logic [7:0] index;
+    logic [9:0] index;
     frame_t frame;
     drain();
     group = group_off[round];
-    index = station_index(group);
+    index = filter_word(group);
     wait_cfg_phase();
     start = ringlet_cycle + 12 + round;
     for (int r = 0; r < 2; r++) begin
@@ -3833,10 +3852,146 @@
     check_status();
   endtask
 
+  // filter words above 255
+
+  // every filter position has two folds, so the search over the folds always ends
+  task automatic group_at(input logic [9:0] word, input logic [4:0] position, output logic [47:0] address);
+    logic [15:0] folded;
+    folded = 16'(random64());
+    for (int step = 0; step < 65536; step++) begin
+      if (filter_word(48'(folded)) == word && filter_bit(48'(folded)) == position) break;
+      folded++;
+    end
+    address = random_address();
+    address[40] = 1'b1;
+    address[15:0] = folded ^ address[47:32] ^ address[31:16];
+    if (filter_word(address) != word || filter_bit(address) != position) begin
+      fail($sformatf("no multicast address falls on filter word %0d bit %0d", word, position));
+    end
+  endtask
+
+  function automatic logic [4:0] free_bit(inout bit taken [32]);
+    int position;
+    do position = below(32);
+    while (taken[position]);
+    taken[position] = 1'b1;
+    return 5'(position);
+  endfunction
+
+  localparam int ALIASES = 4;
+
+  // The four words that share the low byte. Each word sets its own hit bit, clears its own miss bit
+  // and holds the other words' hit bits clear and miss bits set, so a word that lands on one of
+  // its aliases turns every decision on it.
+  task automatic filter_aliases(input logic [7:0] low);
+    logic [9:0]  word [ALIASES];
+    logic [4:0]  hit_bit [ALIASES];
+    logic [4:0]  miss_bit [ALIASES];
+    logic [47:0] hit_group [ALIASES];
+    logic [47:0] miss_group [ALIASES];
+    logic [31:0] value [ALIASES];
+    bit          taken [32];
+    int          copies [2];
+    logic [7:0]  ttl;
+
+    for (int position = 0; position < 32; position++) taken[position] = 1'b0;
+    for (int k = 0; k < ALIASES; k++) begin
+      word[k] = {2'(k), low};
+      hit_bit[k] = free_bit(taken);
+      miss_bit[k] = free_bit(taken);
+      group_at(word[k], hit_bit[k], hit_group[k]);
+      group_at(word[k], miss_bit[k], miss_group[k]);
+    end
+    for (int k = 0; k < ALIASES; k++) begin
+      value[k] = 32'(random64());
+      for (int j = 0; j < ALIASES; j++) begin
+        value[k][hit_bit[j]] = j == k;
+        value[k][miss_bit[j]] = j != k;
+      end
+    end
+
+    for (int k = 0; k < ALIASES; k++) filter_write(word[k], value[k]);
+    for (int k = 0; k < ALIASES; k++) begin
+      expect_read(5, word[k], 64'(value[k]), $sformatf("filter word %0d after its aliases were written", word[k]));
+    end
+
+    // a hit and a miss on each word, stripped at ttl 1 and sent on otherwise, on both ringlets
+    for (int r = 0; r < 2; r++) begin
+      copies[r] = copy_delivered[r];
+      for (int k = 0; k < ALIASES; k++) begin
+        for (int expired = 0; expired < 2; expired++) begin
+          ttl = expired ? 8'd1 : 8'(2 + below(200));
+          push_frame(r, header_frame(ttl, hit_group[k], random_address(), 8'(random64()), 8'h00, 16'(random64()), 8));
+          push_frame(r, header_frame(ttl, miss_group[k], random_address(), 8'(random64()), 8'h00, 16'(random64()), 8));
+        end
+      end
+    end
+    drain();
+    for (int r = 0; r < 2; r++) begin
+      if (copy_delivered[r] - copies[r] != 2 * ALIASES) begin
+        fail($sformatf("ringlet %0d copied %0d multicasts on filter words %0d, %0d, %0d and %0d, expected %0d", r,
+                       copy_delivered[r] - copies[r], word[0], word[1], word[2], word[3], 2 * ALIASES));
+      end
+    end
+  endtask
+
+  // Target 5 takes words 0 to 1023 and every other target entries 0 to 255. A refused request
+  // carries an entry that the block would reach if it ignored the high bits, and nothing changes.
+  task automatic filter_refusals();
+    logic [7:0] index;
+    index = unused_index();
+    for (int target = 1; target <= 5; target++) cfg_write(target, index, table_value(target, 5'd0, 1'b1));
+    filter_write(1023, 32'(random64()));
+    filter_write(0, 32'(random64()));
+    expect_read(5, 1023, 64'(model_filter[1023]), "filter word 1023");
+
+    refused(1, 5, 1024, 2);
+    refused(2, 5, 1024, 0);
+    refused(1, 5, 16'h0400 | 16'(index), 2);
+    refused(2, 5, 16'h8000 | 16'd1023, 0);
+    refused(1, 5, 16'hfc00 | 16'd1023, 2);
+    for (int target = 1; target <= 4; target++) begin
+      refused(2, target, 256 + int'(index), 0);
+      refused(1, target, 768 + int'(index), data_words_of(target));
+      refused(1, target, 512 + int'(index), data_words_of(target));
+    end
+    refused(2, 0, 256 + 3, 0);
+    refused(1, 0, 768 + 4, 1);
+    refused(1, 0, 512 + 5, 1);
+    refused(2, 6, 256 + 1, 0);
+    refused(2, 7, 768 + 2, 0);
+    refused(2, 8, 512 + 3, 0);
+
+    read_all_tables(index, "after refused requests above entry 255");
+    expect_read(5, 0, 64'(model_filter[0]), "filter word 0 after refused requests past word 1023");
+    expect_read(5, 1023, 64'(model_filter[1023]), "filter word 1023 after refused requests past it");
+    for (int a = 0; a < 6; a++) expect_read(0, a, 64'(model_register[a]), "register after refused requests above 255");
+  endtask
+
+  task automatic test_filter_wide();
+    start(16);
+    setup_tables();
+    configure(8'd16, 8'd5, 1'b1);
+    filter_refusals();
+    filter_aliases(8'hff);
+    filter_aliases(8'h00);
+    filter_aliases(8'(random64()));
+
+    // random traffic on the groups' own words
+    set_mix(1'b1);
+    weight[KIND_GROUP_ON] = 20;
+    weight[KIND_GROUP_OFF] = 20;
+    for (int r = 0; r < 2; r++) push_random(r, 120, 8, 16, 10, 5);
+    drain();
+    check_counters();
+    check_copy_sum();
+    check_status();
+  endtask
+
   task automatic run_tests();
     case (test_name)
       "workload": test_workload();
-      "decisions": test_script("tests/cases/decisions.hex");
+      "decisions": test_script("eco/filter1024/cases/decisions.hex");
       "window": test_window();
       "short_frames": test_short_frames();
       "add_paths": test_add_paths();
@@ -3846,6 +4001,7 @@
       "reset_each": test_reset_each();
       "reset_min": test_reset_min();
       "reset_cfg": test_reset_cfg();
+      "filter_wide": test_filter_wide();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
