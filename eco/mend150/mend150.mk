# release 2.1: release 2.0's patched copy with the function mends applied last, in the
# order of their numbers (window update at a clk_ringlet reset, the copy after a cut
# frame, the clk_core ports at the domain clear, and the bench's tests of the first two)
MEND_PATCHES := $(GRADE_PATCHES) $(sort $(wildcard eco/mend150/[0-9]*.patch))
MEND_BENCH_PATCHES := $(sort $(wildcard eco/mend150/[0-9]*_tb.patch))
MEND_STAGE_DIR := $(FLOW_DIR)/$(MEND_VARIANT)

.PHONY: mend150-source
mend150-source:
	rm -rf $(MEND_SOURCE) && mkdir -p $(MEND_SOURCE)
	cp -r rtl tb model tests $(MEND_SOURCE)/
	for fix in $(MEND_PATCHES); do patch -s -d $(MEND_SOURCE) -p1 < $$fix; done
	python3 $(MEND_SOURCE)/model/rpr_fsu_model.py --self-test
	python3 $(MEND_SOURCE)/model/make_cases.py > /dev/null
	diff -r tests/cases $(MEND_SOURCE)/tests/cases > /dev/null || { echo "the patched model changes the scripts in tests/cases" >&2; exit 1; }
	@echo "patched copy in $(MEND_SOURCE): $(MEND_PATCHES)"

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
MEND_CASE_RTL = $(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/mend150/design.json"))["files"]))'))

define mend_case_build
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
	  --output-split-cfuncs 1000 --build-jobs 2 -MAKEFLAGS "OPT_FAST=-O0" --top-module rpr_fsu_tb -Mdir $(2)/obj -o bench \
	  $(ECO_TERM_SRAMS) $(ECO_TERM_CELLS)/sg13g2_udp.v -v $(ECO_TERM_CELLS)/sg13g2_stdcell.v \
	  $(addprefix $(1)/rtl/,$(MEND_CASE_RTL)) $(1)/tb/rpr_fsu_tb.sv > $(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; exit 1; }
endef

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
	$(call mend_case_build,$(MEND_CASE_RELEASE),$(MEND_CASE_RELEASE))

$(MEND_CASE_PATCHED)/obj/bench:
	mkdir -p $(MEND_CASE_PATCHED)
	$(call mend_case_build,$(MEND_SOURCE),$(MEND_CASE_PATCHED))

# The release keeps release 1.4's abstract byte for byte, as release 2.0 does.
MEND_VIEWS := $(ROOT)/build/views_$(MEND_VARIANT)

.PHONY: mend150-lef mend150-lef-case
mend150-lef:
	test -s $(MEND_VIEWS)/rpr_fsu.lef
	cd $(MEND_VIEWS) && sha256sum --check --strict $(GRADE_LEF_HASH)

mend150-lef-case:
	test -s $(MEND_VIEWS)/rpr_fsu.lef
	rm -rf $(MEND_VIEWS)/case_lef && mkdir -p $(MEND_VIEWS)/case_lef
	sed '0,/SIZE/s/SIZE \([0-9.]*\)/SIZE 1\1/' $(MEND_VIEWS)/rpr_fsu.lef > $(MEND_VIEWS)/case_lef/rpr_fsu.lef
	! { cd $(MEND_VIEWS)/case_lef && sha256sum --check --strict $(GRADE_LEF_HASH); } > $(MEND_VIEWS)/case_lef/check.log 2>&1
	grep -q "rpr_fsu.lef: FAILED" $(MEND_VIEWS)/case_lef/check.log
	@echo "abstract check fails on the LEF with a changed size"

# trial to placement: setup at the slow corner by clock pair, with the extra
# uncertainty between clocks
.PHONY: mend150-trial
mend150-trial:
	$(MAKE) --no-print-directory FLOW_VARIANT=$(MEND_VARIANT) place
	env FLOW_VARIANT=$(MEND_VARIANT) STAGE_DIR=$(MEND_STAGE_DIR) TRIAL_ODB=$(MEND_STAGE_DIR)/3_3_repair.odb \
	  TRIAL_REPORT=$(MEND_STAGE_DIR)/trial.rpt openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
	  flow/mend150/trial_timing.tcl > $(MEND_STAGE_DIR)/trial.log 2>&1 || { tail -20 $(MEND_STAGE_DIR)/trial.log; exit 1; }
	cat $(MEND_STAGE_DIR)/trial.rpt

# every function check of the release, mutants included, whatever SIGNOFF_FUNCTION holds
.PHONY: mend150-function
mend150-function: mend150-source
	signoff run $(MEND_SIGNOFF) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_mend150_bench
