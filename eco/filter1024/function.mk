# release 3.0, the 1,024-entry group filter: release 2.0's patched copy with the
# derivative's own patches applied last, in the order of their numbers
FILTER_PATCHES := $(GRADE_PATCHES) $(sort $(wildcard eco/filter1024/[0-9]*.patch))
FILTER_BENCH_PATCHES := eco/filter1024/02_model.patch eco/filter1024/03_tb.patch

# The new hash moves the multicasts of decisions.hex and short_frames.hex, which
# releases 1.0 to 2.0 still read from tests/cases. The derivative's bench reads its
# own two from eco/filter1024/cases, so the patched model must write exactly those
# and leave the other scripts as they are.
FILTER_CASES := decisions.hex short_frames.hex

.PHONY: filter1024-source
filter1024-source:
	rm -rf $(FILTER_SOURCE) && mkdir -p $(FILTER_SOURCE)
	cp -r rtl tb model tests $(FILTER_SOURCE)/
	for fix in $(FILTER_PATCHES); do patch -s -d $(FILTER_SOURCE) -p1 < $$fix; done
	python3 $(FILTER_SOURCE)/model/rpr_fsu_model.py --self-test
	python3 $(FILTER_SOURCE)/model/make_cases.py > /dev/null
	diff -r $(addprefix -x ,$(FILTER_CASES)) tests/cases $(FILTER_SOURCE)/tests/cases > /dev/null \
	  || { echo "the patched model changes scripts in tests/cases other than $(FILTER_CASES)" >&2; exit 1; }
	for name in $(FILTER_CASES); do \
	  cmp -s eco/filter1024/cases/$$name $(FILTER_SOURCE)/tests/cases/$$name \
	    || { echo "the patched model's $$name differs from eco/filter1024/cases/$$name" >&2; exit 1; }; done
	@echo "patched copy in $(FILTER_SOURCE): $(FILTER_PATCHES)"

# function checks of the derivative's configuration on its copy
.PHONY: filter1024-bench
filter1024-bench: filter1024-source
	signoff run $(FILTER_SIGNOFF) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_filter1024_bench

# the filter run on release 2.0's RTL and on the derivative's copy, both with the
# derivative's model, bench and scripts, at the grade's clock
FILTER_CASE_DIR := $(ROOT)/build/filter1024_filter_case
FILTER_CASE_RELEASE := $(FILTER_CASE_DIR)/release
FILTER_CASE_PATCHED := $(FILTER_CASE_DIR)/patched
FILTER_CASE_PERIOD = $(shell python3 -c 'import json; print(json.load(open("eco/filter1024/design.json"))["clocks"][0]["period_ns"])')
FILTER_CASE_SRAMS := $(ECO_TERM_SRAMS) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v
filter_case_rtl = $(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))'))

# as eco_term_build, with the 1,024-word macro's model and the RTL files of a design file
define filter_case_build
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
	  --output-split-cfuncs 1000 --build-jobs 2 -MAKEFLAGS "OPT_FAST=-O0" --top-module rpr_fsu_tb -Mdir $(3)/obj -o bench \
	  $(FILTER_CASE_SRAMS) $(ECO_TERM_CELLS)/sg13g2_udp.v -v $(ECO_TERM_CELLS)/sg13g2_stdcell.v \
	  $(addprefix $(1)/rtl/,$(call filter_case_rtl,$(2))) $(1)/tb/rpr_fsu_tb.sv > $(3)/build.log 2>&1 \
	  || { tail -n 20 $(3)/build.log; exit 1; }
endef

.PHONY: filter1024-filter-case
filter1024-filter-case: filter1024-source
	rm -rf $(FILTER_CASE_DIR)
	$(MAKE) --no-print-directory -j 2 $(FILTER_CASE_RELEASE)/obj/bench $(FILTER_CASE_PATCHED)/obj/bench
	$(FILTER_CASE_RELEASE)/obj/bench +test=filter_wide +period_ns=$(FILTER_CASE_PERIOD) > $(FILTER_CASE_RELEASE)/filter_wide.log 2>&1 || true
	! grep -q "^BENCH PASS" $(FILTER_CASE_RELEASE)/filter_wide.log
	grep -qE "^BENCH FAIL .*: filter write to word (25[6-9]|2[6-9][0-9]|[3-9][0-9]{2}|10[0-2][0-9]) answered with status 1, expected 0 \(done\)" \
	  $(FILTER_CASE_RELEASE)/filter_wide.log
	@echo "filter run fails on the release 2.0 RTL, which refuses filter words above 255"
	$(FILTER_CASE_PATCHED)/obj/bench +test=filter_wide +period_ns=$(FILTER_CASE_PERIOD) > $(FILTER_CASE_PATCHED)/filter_wide.log 2>&1
	grep -q "^BENCH PASS" $(FILTER_CASE_PATCHED)/filter_wide.log
	! grep -q "BENCH FAIL" $(FILTER_CASE_PATCHED)/filter_wide.log
	@echo "filter run passes on the derivative's copy"

# release 2.0's RTL (the grade's patched copy) with the derivative's model and bench
$(FILTER_CASE_RELEASE)/obj/bench:
	mkdir -p $(FILTER_CASE_RELEASE)
	cp -r rtl tb model tests $(FILTER_CASE_RELEASE)/
	for fix in $(GRADE_PATCHES) $(FILTER_BENCH_PATCHES); do patch -s -d $(FILTER_CASE_RELEASE) -p1 < $$fix; done
	$(call filter_case_build,$(FILTER_CASE_RELEASE),eco/grade150/design.json,$(FILTER_CASE_RELEASE))

$(FILTER_CASE_PATCHED)/obj/bench:
	mkdir -p $(FILTER_CASE_PATCHED)
	$(call filter_case_build,$(FILTER_SOURCE),eco/filter1024/design.json,$(FILTER_CASE_PATCHED))
