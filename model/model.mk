MODEL_DIR := model
MODEL_BUILD := build/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_TIMEOUT := 300

MODELS := window_messages lookup_pipeline shared_window

MODEL_FAILURES := \
	late_first_arrival \
	sequence_gap_wrap \
	window_accepts_duplicate \
	filter_slot_one_beat \
	filter_short_frames \
	table_short_frames \
	table_bound_8 \
	filter_bound_3 \
	config_during_hold \
	shared_no_forwarding \
	shared_no_same_edge \
	shared_no_drop \
	shared_write_bound_5 \
	shared_read_bound_3

.PHONY: model model-tools
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier
model: model-tools $(MODELS:%=$(MODEL_BUILD)/%.passed) $(MODEL_FAILURES:%=$(MODEL_BUILD)/%.failed)

model-tools:
	@command -v $(RUMUR) > /dev/null || { echo "make model: $(RUMUR) not found, install the Debian package rumur" >&2; exit 1; }

$(MODEL_BUILD):
	mkdir -p $@

# rule changes that each model must reject

$(MODEL_BUILD)/late_first_arrival.m: $(MODEL_DIR)/window_messages.m | $(MODEL_BUILD)
	sed -e 's/SKEW: 4;/SKEW: 5;/' $< > $@
EXPECT_late_first_arrival := first arrival older than the window

$(MODEL_BUILD)/sequence_gap_wrap.m: $(MODEL_DIR)/window_messages.m | $(MODEL_BUILD)
	sed -e 's/GAP: 3;/GAP: 4;/' $< > $@
EXPECT_sequence_gap_wrap := first arrival dropped after a long gap

$(MODEL_BUILD)/window_accepts_duplicate.m: $(MODEL_DIR)/window_messages.m | $(MODEL_BUILD)
	sed -e '/if d = 0 then/{n;s/false/true/}' $< > $@
EXPECT_window_accepts_duplicate := sequence number accepted twice

$(MODEL_BUILD)/filter_slot_one_beat.m: $(MODEL_DIR)/lookup_pipeline.m | $(MODEL_BUILD)
	sed -e 's/if filter\[r\].ended then/if false then/' $< > $@
EXPECT_filter_slot_one_beat := filter read lost

$(MODEL_BUILD)/filter_short_frames.m: $(MODEL_DIR)/lookup_pipeline.m | $(MODEL_BUILD)
	sed -e 's/ | short_frame_seen "group/ "group/' $< > $@
EXPECT_filter_short_frames := group filter access starved

$(MODEL_BUILD)/table_short_frames.m: $(MODEL_DIR)/lookup_pipeline.m | $(MODEL_BUILD)
	sed -e 's/ | short_frame_seen "table/ "table/' $< > $@
EXPECT_table_short_frames := table access starved

$(MODEL_BUILD)/table_bound_8.m: $(MODEL_DIR)/lookup_pipeline.m | $(MODEL_BUILD)
	sed -e 's/TABLE_BOUND: 9;/TABLE_BOUND: 8;/' $< > $@
EXPECT_table_bound_8 := table access starved

$(MODEL_BUILD)/filter_bound_3.m: $(MODEL_DIR)/lookup_pipeline.m | $(MODEL_BUILD)
	sed -e 's/FILTER_BOUND: 4;/FILTER_BOUND: 3;/' $< > $@
EXPECT_filter_bound_3 := group filter access starved

$(MODEL_BUILD)/config_during_hold.m: $(MODEL_DIR)/lookup_pipeline.m | $(MODEL_BUILD)
	sed -e 's/elsif !lookup_reads & !lookup_holds then/elsif !lookup_reads then/' $< > $@
EXPECT_config_during_hold := write-back overwrites a configuration write|differs from the sequential order

$(MODEL_BUILD)/shared_no_forwarding.m: $(MODEL_DIR)/shared_window.m | $(MODEL_BUILD)
	sed -e 's/    cross_match\[q\] := offered\[q\] & alive(q) & frame\[q\].cycle >= 3;/    cross_match[q] := false;/' $< > $@
EXPECT_shared_no_forwarding := decision differs from the shared window

$(MODEL_BUILD)/shared_no_same_edge.m: $(MODEL_DIR)/shared_window.m | $(MODEL_BUILD)
	sed -e 's/same_edge := frame\[0\].entry = frame\[1\].entry & first_accepted;/same_edge := false;/' $< > $@
EXPECT_shared_no_same_edge := decision differs from the shared window

$(MODEL_BUILD)/shared_no_drop.m: $(MODEL_DIR)/shared_window.m | $(MODEL_BUILD)
	sed -e 's/cross_drop\[q\] := q = 1 & write_back/cross_drop[q] := false \& write_back/' $< > $@
EXPECT_shared_no_drop := shared window once every update is written|decision differs from the shared window

$(MODEL_BUILD)/shared_write_bound_5.m: $(MODEL_DIR)/shared_window.m | $(MODEL_BUILD)
	sed -e 's/WRITE_BOUND: 6;/WRITE_BOUND: 5;/' $< > $@
EXPECT_shared_write_bound_5 := window write starved

$(MODEL_BUILD)/shared_read_bound_3.m: $(MODEL_DIR)/shared_window.m | $(MODEL_BUILD)
	sed -e 's/READ_BOUND: 4;/READ_BOUND: 3;/' $< > $@
EXPECT_shared_read_bound_3 := window read starved

# verifiers

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | $(MODEL_BUILD) model-tools
	$(RUMUR) --quiet --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tools
	$(RUMUR) --quiet --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.passed: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log | tee $@

$(MODEL_BUILD)/%.failed: $(MODEL_BUILD)/%.verifier
	! timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1
	grep -qE "$(EXPECT_$*)" $(MODEL_BUILD)/$*.log || { echo "$*: expected error not found" >&2; exit 1; }
	echo "$*: $(EXPECT_$*)" | tee $@
