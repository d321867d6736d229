diff -ruN a/model/rpr_fsu_model.py b/model/rpr_fsu_model.py
--- a/model/rpr_fsu_model.py	2026-12-26 21:20:54.718855706 +0000
+++ b/model/rpr_fsu_model.py	2026-12-26 21:20:54.719998365 +0000
@@ -66,6 +66,8 @@
 TARGET_COUNTERS = (6, 7)
 TARGET_CLIENT_COUNTERS = 8
 TARGET_WORDS = {0: 1, 1: 4, 2: 4, 3: 2, 4: 2, 5: 2, 6: 2, 7: 2, 8: 2}
+TABLE_ENTRIES = 256
+FILTER_WORDS = 1024
 
 OPCODE_WRITE = 1
 OPCODE_READ = 2
@@ -108,12 +110,12 @@
 
 def filter_word(destination):
     folded = fold(destination)
-    return ((folded >> 8) ^ folded) & 0xFF
+    return ((folded >> 6) ^ (folded & 0x1F)) & 0x3FF
 
 
 def filter_bit(destination):
     folded = fold(destination)
-    return ((folded >> 8) ^ folded) & 0x1F
+    return ((folded >> 5) ^ folded) & 0x1F
 
 
 def payload(frame_id, index):
@@ -210,7 +212,7 @@
     registers: list = field(default_factory=lambda: [0] * REGISTER_COUNT)
     station: list = field(default_factory=lambda: [[0] * 256 for _ in range(2)])
     window: list = field(default_factory=lambda: [[0] * 256 for _ in range(2)])
-    group_filter: list = field(default_factory=lambda: [0] * 256)
+    group_filter: list = field(default_factory=lambda: [0] * FILTER_WORDS)
     ringlet_counters: list = field(default_factory=lambda: [[0] * RINGLET_COUNTERS for _ in range(2)])
     client_counters: list = field(default_factory=lambda: [0] * CLIENT_COUNTERS)
 
@@ -409,7 +411,8 @@
     tag = header & 0xFF
     address = words[1]
     refused = [(opcode << 12) | (1 << 8) | tag]
-    if opcode not in (OPCODE_WRITE, OPCODE_READ) or target > 8 or address > 0xFF:
+    entries = FILTER_WORDS if target == TARGET_FILTER else TABLE_ENTRIES
+    if opcode not in (OPCODE_WRITE, OPCODE_READ) or target > 8 or address >= entries:
         return refused
     if target == TARGET_REGISTERS and address >= REGISTER_COUNT:
         return refused
@@ -463,9 +466,21 @@
     # fold of 0x0102_0304_0506 is 0x0102 ^ 0x0304 ^ 0x0506 = 0x0700
     check("fold", fold(0x010203040506), 0x0700)
     check("station index", station_index(0x010203040506), 0x07)
-    check("filter bit", filter_bit(0x010203040506), 0x07)
-    # fold of 0xffff_0000_1234 is 0xedcb, so the word is 0xed ^ 0xcb
-    check("filter word", filter_word(0xFFFF00001234), 0x26)
+    check("filter word", filter_word(0x010203040506), 0x01C)
+    check("filter bit", filter_bit(0x010203040506), 0x18)
+    # fold of 0xffff_0000_1234 is 0xedcb: word 0x3b7 ^ 0x0b, bit 0x0e ^ 0x0b
+    check("filter word above 255", filter_word(0xFFFF00001234), 0x3BC)
+    check("filter bit above 255", filter_bit(0xFFFF00001234), 0x05)
+    # fold of 0xb9b6_442e_3d43 is 0xc0db
+    check("filter word of a group", filter_word(0xB9B6442E3D43), 0x318)
+    check("filter bit of a group", filter_bit(0xB9B6442E3D43), 0x1D)
+
+    # every fold bit moves the filter position, and every position is reached twice
+    positions = [(filter_word(folded), filter_bit(folded)) for folded in range(1 << 16)]
+    check("filter positions", len(set(positions)), 1 << 15)
+    moved = all(positions[folded] != positions[folded ^ (1 << bit)]
+                for folded in (0, 0x5A5A, 0xFFFF) for bit in range(16))
+    check("filter position moves on each fold bit", moved, True)
 
     # window: last 100, seen 0b101 (100 and 98 taken)
     entry = (100 << 16) | 0b101
@@ -570,6 +585,33 @@
         check("register %d read" % address, serve(state, [0x200C, address]), [0x200C, 0x5A5A & mask])
     check("copy order", copy_order([(5, 1, "b"), (5, 0, "a"), (3, 1, "c")]), ["c", "a", "b"])
 
+    # the filter takes words 0 to 1023, every other target entries 0 to 255
+    check("filter write 1023", serve(state, request_words(OPCODE_WRITE, TARGET_FILTER, 3, 1023, 0xA5A5A5A5)), [0x1003])
+    check("filter write 767", serve(state, request_words(OPCODE_WRITE, TARGET_FILTER, 4, 767, 0x00000001)), [0x1004])
+    check("filter read 1023", serve(state, [0x2505, 1023]), [0x2005, 0xA5A5, 0xA5A5])
+    check("filter read 255", serve(state, [0x2506, 255]), [0x2006, 0x0000, 0x0000])
+    check("filter write 1024", serve(state, request_words(OPCODE_WRITE, TARGET_FILTER, 7, 1024, 0xFFFFFFFF)), [0x1107])
+    check("filter read 1024", serve(state, [0x2508, 1024]), [0x2108])
+    check("filter read 0x8000", serve(state, [0x2508, 0x8000]), [0x2108])
+    check("filter word 0 kept", state.group_filter[0], 0)
+    for target in (TARGET_REGISTERS, 1, 2, 3, 4, 6, 7, TARGET_CLIENT_COUNTERS):
+        for address in (256 + 1, 768 + 2):
+            check("read %d of target %d" % (address, target), serve(state, [0x2009 | (target << 8), address]),
+                  [0x2109])
+    before = list(state.window[0])
+    check("window write 296", serve(state, request_words(OPCODE_WRITE, 3, 10, 256 + 40, 1)), [0x110A])
+    check("window write 296 changes nothing", state.window[0], before)
+
+    # a multicast copied on a word above 255 and not on its alias 256 below
+    state.registers[0:6] = [0x0000, 0xAABB, 0xCCDD, 8, 3, 1]
+    group = Header(ttl=10, destination=0xFFFF00001234, source=0x0A0B0C0D0E0F, ttl_base=12).seal()
+    word = filter_word(group.destination)
+    state.group_filter[word] = 1 << filter_bit(group.destination)
+    check("group hit above 255", decide(state, 0, Frame.build(group, 8, 9)).copy, True)
+    state.group_filter[word] = 0
+    state.group_filter[word - 256] = 1 << filter_bit(group.destination)
+    check("group miss on the alias", decide(state, 0, Frame.build(group, 8, 10)).copy, False)
+
     for failure in failures:
         print("FAIL %s" % failure)
     print("self-test %s" % ("failed" if failures else "passed"))
