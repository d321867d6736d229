# release 2.1: release 2.0's patched copy with the function mends applied last, in the
# order of their numbers (window update at a clk_ringlet reset, the copy after a cut
# frame, the clk_core ports at the domain clear, and the bench's tests of the first two)
MEND_PATCHES := $(GRADE_PATCHES) $(sort $(wildcard eco/mend150/[0-9]*.patch))
MEND_BENCH_PATCHES := $(sort $(wildcard eco/mend150/[0-9]*_tb.patch))
MEND_STAGE_DIR := $(FLOW_DIR)/$(MEND_VARIANT)

# release 2.0's copy made with the longer patch list
.PHONY: mend150-source
mend150-source:
	$(MAKE) --no-print-directory grade150-source GRADE_SOURCE=$(MEND_SOURCE) GRADE_PATCHES="$(MEND_PATCHES)"

# function checks of the release's configuration on its copy
.PHONY: mend150-bench
mend150-bench: mend150-source
	signoff run $(MEND_SIGNOFF) --only $(SIGNOFF_FUNCTION) -j 4 --out build/signoff_mend150_bench

# The tests of both faults on release 2.0's RTL with the new bench, where each fails,
# and on the mended copy, where each passes.
MEND_CASE_DIR := $(ROOT)/build/mend150_fault_cases
MEND_CASE_RELEASE := $(MEND_CASE_DIR)/release
MEND_CASE_PATCHED := $(MEND_CASE_DIR)/patched
MEND_CASE_PERIOD = $(shell python3 -c 'import json; print(json.load(open("eco/mend150/design.json"))["clocks"][0]["period_ns"])')
# Both benches build as release 1.1's hop cases do (eco_term_build), since the RTL file
# list is the same.
.PHONY: mend150-fault-cases
mend150-fault-cases: mend150-source
	rm -rf $(MEND_CASE_DIR)
	$(MAKE) --no-print-directory -j 2 $(MEND_CASE_RELEASE)/obj/bench $(MEND_CASE_PATCHED)/obj/bench
	for test in window cut_frames; do \
	  $(MEND_CASE_RELEASE)/obj/bench +test=$$test +period_ns=$(MEND_CASE_PERIOD) > $(MEND_CASE_RELEASE)/$$test.log 2>&1 || true; \
	  ! grep -q "^BENCH PASS" $(MEND_CASE_RELEASE)/$$test.log || exit 1; \
	  $(MEND_CASE_PATCHED)/obj/bench +test=$$test +period_ns=$(MEND_CASE_PERIOD) > $(MEND_CASE_PATCHED)/$$test.log 2>&1; \
	  grep -q "^BENCH PASS" $(MEND_CASE_PATCHED)/$$test.log || exit 1; \
	  ! grep -q "BENCH FAIL" $(MEND_CASE_PATCHED)/$$test.log || exit 1; \
	done
	grep -m1 "BENCH FAIL" $(MEND_CASE_RELEASE)/window.log
	grep -m1 "BENCH FAIL" $(MEND_CASE_RELEASE)/cut_frames.log
	@echo "window and cut_frames fail on the release 2.0 RTL and pass on the mended copy"

# release 2.0's RTL with the new bench
$(MEND_CASE_RELEASE)/obj/bench:
	mkdir -p $(MEND_CASE_RELEASE)
	cp -r rtl tb model tests $(MEND_CASE_RELEASE)/
	for fix in $(GRADE_PATCHES) $(MEND_BENCH_PATCHES); do patch -s -d $(MEND_CASE_RELEASE) -p1 < $$fix; done
	$(call eco_term_build,$(MEND_CASE_RELEASE),$(MEND_CASE_RELEASE))

$(MEND_CASE_PATCHED)/obj/bench:
	mkdir -p $(MEND_CASE_PATCHED)
	$(call eco_term_build,$(MEND_SOURCE),$(MEND_CASE_PATCHED))

# trial to placement: setup at the slow corner by clock pair, with the extra
# uncertainty between clocks
.PHONY: mend150-trial
mend150-trial:
	$(MAKE) --no-print-directory grade150-trial TRIAL_VARIANT=$(MEND_VARIANT)

# every function check of the release, mutants included, whatever SIGNOFF_FUNCTION holds
.PHONY: mend150-function
mend150-function: mend150-source
	signoff run $(MEND_SIGNOFF) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_mend150_bench

# Release 2.1's layout judged at the 133.3 MHz grade's clocks, constraints and limits
# (signoff/rpr_fsu_mend133.toml). It builds the layout as make signoff-2.1 does, or
# takes it from there.
MEND_133_SIGNOFF := signoff/rpr_fsu_mend133.toml

.PHONY: signoff-2.1-133
signoff-2.1-133:
	$(MAKE) --no-print-directory FLOW_VARIANT=$(MEND_VARIANT) mend150-source views
	signoff run $(MEND_133_SIGNOFF) -j $(NUM_CORES) --out $(ROOT)/build/signoff_133 $(SIGNOFF_ARGS) 2>&1 \
	  | tee $(ROOT)/build/signoff_mend133.log
