# scan shift through every chain of a stitched database, and its failing cases
SCAN_ODB ?= $(STAGE_DIR)/3_3_repair.odb
SCAN_DIR := $(ROOT)/build/scan_sim
SCAN_NETLIST := $(SCAN_DIR)/rpr_fsu_scan.v
SCAN_WRITE = openroad -no_init -no_splash -exit -threads 1
SCAN_SHIFT = python3 tests/scan_shift/scan_shift.py

.PHONY: scan-shift scan-shift-case
scan-shift: $(SCAN_ODB)
	mkdir -p $(SCAN_DIR)
	rm -f $(SCAN_NETLIST)
	env SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST=$(SCAN_NETLIST) $(SCAN_WRITE) tests/scan_shift/write_netlist.tcl \
	  > $(SCAN_DIR)/netlist.log 2>&1 || { cat $(SCAN_DIR)/netlist.log; exit 1; }
	$(SCAN_SHIFT) $(SCAN_NETLIST) $(SCAN_DIR)/shift | tee $(SCAN_DIR)/shift.log

scan-shift-case: scan-shift
	env SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST=$(SCAN_DIR)/swapped.v $(SCAN_WRITE) tests/cases/scan_swapped_si.tcl \
	  > $(SCAN_DIR)/swapped_netlist.log 2>&1 || { cat $(SCAN_DIR)/swapped_netlist.log; exit 1; }
	! $(SCAN_SHIFT) $(SCAN_DIR)/swapped.v $(SCAN_DIR)/swapped --trace-only > $(SCAN_DIR)/case_swapped.log 2>&1
	grep -q "on no chain, such as u_clock_reset/u_cfg_reset/stage_1" $(SCAN_DIR)/case_swapped.log
	! $(SCAN_SHIFT) $(SCAN_NETLIST) $(SCAN_DIR)/test_mode_low --test-mode 0 \
	  --binary $(SCAN_DIR)/shift/obj/Vscan_shift_tb > $(SCAN_DIR)/case_test_mode_low.log 2>&1
	grep -q "domain resets asserted in shifts: clk_core [1-9]" $(SCAN_DIR)/case_test_mode_low.log
	@echo "scan shift fails on the swapped scan inputs and with test_mode low"

# four-state simulation of the RTL from reset, and its failure on a flop without reset
FOUR_STATE_DIR := $(SCAN_DIR)/four_state
FOUR_STATE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FOUR_STATE_PATCH_DIR := $(patsubst %/,%,$(dir $(firstword $(FOUR_STATE_RTL))))/..
FOUR_STATE_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
FOUR_STATE_SRAMS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_, \
  1P_256x64_c2_bm_bist.v 1P_256x32_c2_bm_bist.v 1P_1024x32_c2_bm_bist.v 2P_256x32_c2_bm_bist.v \
  1P_core_behavioral_bm_bist.v 2P_core_behavioral_bm_bist_ideal.v)

# each run compiles a copy of the RTL, so that a failing case can patch it
define four_state_run
	rm -rf $(1) && mkdir -p $(1) && cp --parents $(FOUR_STATE_RTL) $(1)/
	for fix in $(2); do patch -s -d $(1)/$(FOUR_STATE_PATCH_DIR) -p1 < $$fix; done
	cd $(1) && iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o sim $(ROOT)/tests/four_state/four_state_tb.sv \
	  $(FOUR_STATE_RTL) $(FOUR_STATE_CELLS)/sg13g2_udp.v -l $(FOUR_STATE_CELLS)/sg13g2_stdcell.v \
	  $(addprefix -l ,$(FOUR_STATE_SRAMS)) > build.log 2>&1 || { cat build.log; exit 1; }
	cd $(1) && status=0 && { vvp -n sim > run.log 2>&1 || status=$$?; } && echo "exit $$status" >> run.log
endef

.PHONY: four-state four-state-case
four-state:
	$(call four_state_run,$(FOUR_STATE_DIR)/good)
	cat $(FOUR_STATE_DIR)/good/run.log
	grep -q "^four-state: PASS" $(FOUR_STATE_DIR)/good/run.log
	grep -q "^exit 0" $(FOUR_STATE_DIR)/good/run.log

four-state-case:
	$(call four_state_run,$(FOUR_STATE_DIR)/unreset,$(ROOT)/tests/cases/four_state_unreset.patch)
	! grep -q "^four-state: PASS" $(FOUR_STATE_DIR)/unreset/run.log
	grep -q "cfg_out_valid is x" $(FOUR_STATE_DIR)/unreset/run.log
	@echo "four-state simulation fails on cfg_out_valid without reset"
