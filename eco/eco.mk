# release 1.1: a copy of the sources with the ECO's patches applied
ECO_SOURCE := $(ROOT)/build/eco_source
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch eco/tb.patch)

# The bench reads the committed scripts in tests/cases, so the patched model must
# write the same ones.
.PHONY: eco-source
eco-source:
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model tests $(ECO_SOURCE)/
	for fix in $(ECO_PATCHES); do patch -s -d $(ECO_SOURCE) -p1 < $$fix; done
	python3 $(ECO_SOURCE)/model/rpr_fsu_model.py --self-test
	python3 $(ECO_SOURCE)/model/make_cases.py > /dev/null
	diff -r tests/cases $(ECO_SOURCE)/tests/cases > /dev/null || { echo "the patched model changes the scripts in tests/cases" >&2; exit 1; }
	@echo "patched copy in $(ECO_SOURCE): $(ECO_PATCHES)"

# the ECO configuration's function checks on the patched copy
ECO_SIGNOFF := signoff/rpr_fsu_hop_mismatch.toml

.PHONY: eco-bench
eco-bench: eco-source
	signoff run $(ECO_SIGNOFF) --only $(SIGNOFF_FUNCTION) -j $(NUM_CORES) --out build/signoff_eco_bench

# the window run's hop cases on release 1.0's RTL and on the patched copy
ECO_TERM_DIR := $(ROOT)/build/eco_term_case
ECO_TERM_RELEASE := $(ECO_TERM_DIR)/release
ECO_TERM_PATCHED := $(ECO_TERM_DIR)/patched
ECO_TERM_RTL = $(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))'))
ECO_TERM_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
ECO_TERM_SRAMS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_, \
  1P_256x64_c2_bm_bist.v 1P_256x32_c2_bm_bist.v 2P_256x32_c2_bm_bist.v \
  1P_core_behavioral_bm_bist.v 2P_core_behavioral_bm_bist_ideal.v)

# Verilator puts most of the bench into one C++ file of about 27 MB, which takes a
# quarter of an hour to compile with optimization, so it is compiled at -O0 instead.
define eco_term_build
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
	  --output-split-cfuncs 1000 --build-jobs 2 -MAKEFLAGS "OPT_FAST=-O0" --top-module rpr_fsu_tb -Mdir $(2)/obj -o bench \
	  $(ECO_TERM_SRAMS) $(ECO_TERM_CELLS)/sg13g2_udp.v -v $(ECO_TERM_CELLS)/sg13g2_stdcell.v \
	  $(addprefix $(1)/rtl/,$(ECO_TERM_RTL)) $(1)/tb/rpr_fsu_tb.sv > $(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; exit 1; }
endef

.PHONY: eco-term-case
eco-term-case: eco-source
	rm -rf $(ECO_TERM_DIR)
	$(MAKE) --no-print-directory -j 2 $(ECO_TERM_RELEASE)/obj/bench $(ECO_TERM_PATCHED)/obj/bench
	cd $(ECO_TERM_RELEASE) && obj/bench +test=window +period_ns=7.5 > window.log 2>&1 || true
	! grep -q "^BENCH PASS" $(ECO_TERM_RELEASE)/window.log
	grep -qE "^BENCH FAIL .*: duplicate with a differing hop count: ringlet 0 hop_mismatch counted [1-9]" $(ECO_TERM_RELEASE)/window.log
	grep -qE "^BENCH FAIL .*: shared edge duplicate with a differing hop count: ringlet 1 hop_mismatch counted [1-9]" $(ECO_TERM_RELEASE)/window.log
	@echo "hop_mismatch check fails on the release 1.0 RTL, which counts duplicates"
	cd $(ECO_SOURCE) && $(ECO_TERM_PATCHED)/obj/bench +test=window +period_ns=7.5 > $(ECO_TERM_PATCHED)/window.log 2>&1
	grep -q "^BENCH PASS" $(ECO_TERM_PATCHED)/window.log
	! grep -q "BENCH FAIL" $(ECO_TERM_PATCHED)/window.log
	@echo "hop_mismatch check passes on the patched copy"

# release 1.0's RTL with the ECO's model and bench
$(ECO_TERM_RELEASE)/obj/bench:
	mkdir -p $(ECO_TERM_RELEASE)
	cp -r rtl tb model tests $(ECO_TERM_RELEASE)/
	for fix in eco/model.patch eco/tb.patch; do patch -s -d $(ECO_TERM_RELEASE) -p1 < $$fix; done
	$(call eco_term_build,$(ECO_TERM_RELEASE),$(ECO_TERM_RELEASE))

$(ECO_TERM_PATCHED)/obj/bench:
	mkdir -p $(ECO_TERM_PATCHED)
	$(call eco_term_build,$(ECO_SOURCE),$(ECO_TERM_PATCHED))
