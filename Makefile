SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ROOT := $(abspath .)
NUM_CORES ?= 8
FLOW_VARIANT ?= base
FLOW_DIR := $(ROOT)/build/flow
STAGE_DIR := $(FLOW_DIR)/$(FLOW_VARIANT)
STAMP_DIR := $(STAGE_DIR)/stamps

RTL_FILES ?= $(sort $(wildcard $(ROOT)/rtl/*.sv))

# Release 1.1 is an ECO on release 1.0's final database (variant base), in a variant
# of its own. That variant synthesizes the patched copy of the RTL for the equivalence
# check and takes no other stage of its own before the ECO.
ECO_VARIANT := hop_mismatch
ECO_SOURCE := $(ROOT)/build/eco_source
ECO_SIGNOFF := signoff/rpr_fsu_hop_mismatch.toml
RELEASE_DIR := $(FLOW_DIR)/base
ifeq ($(FLOW_VARIANT),$(ECO_VARIANT))
RTL_FILES := $(patsubst $(ROOT)/%,$(ECO_SOURCE)/%,$(RTL_FILES))
DESIGN_JSON := eco/design.json
else
DESIGN_JSON := design.json
endif
# Release 1.2 is a full rebuild of release 1.1.1's function (the patched copy) in a
# variant of its own, whose stage scripts and settings are in flow/recovery: scripts of
# its own, or links to the flow's scripts, which then read its settings over the flow's.
# The other variants run the scripts in flow/ with the inputs that they always had, so a
# script that release 1.2 changes is a copy of the flow's with the change.
# make stage-inputs shows that their stamps are unchanged.
# Release 1.3 (variant planned) rebuilds the same function with a clock distribution
# planned for the floorplan, clock gate copies at their registers, spare cells and
# planned high-fanout trees. Its folder flow/planned holds scripts of its own and links
# to release 1.2's scripts, which then read its settings over release 1.2's.
RECOVERY_VARIANT := recovery
RECOVERY_SIGNOFF := signoff/rpr_fsu_recovery.toml
PLANNED_VARIANT := planned
PLANNED_SIGNOFF := signoff/rpr_fsu_planned.toml
REBUILD_VARIANTS := $(RECOVERY_VARIANT) $(PLANNED_VARIANT)
# Release 1.4 (variant status_write) is a metal-only ECO on release 1.3's final
# database. It synthesizes the copy with release 1.4's patches too, for the
# equivalence check, and takes no other stage of its own before the ECO.
STATUS_VARIANT := status_write
STATUS_SIGNOFF := signoff/rpr_fsu_status_write.toml
STATUS_SOURCE := $(ROOT)/build/eco_source_status_write
# Release 2.0 (variant grade150) is the 150 MHz grade of release 1.4's function: a
# full rebuild from synthesis of release 1.4's patched copy with the grade's own timing
# patches on top (eco/grade150), at the grade's clocks and on release 1.4's outline and
# pins. It runs release 1.3's stage scripts (links in flow/grade150 to flow/planned)
# with its own settings and constraints, and scripts of its own where the grade changes
# them. The checks that read flow_dir's constraints run from its folder as well (FT).
GRADE_VARIANT := grade150
GRADE_SIGNOFF := signoff/rpr_fsu_grade150.toml
GRADE_SOURCE := $(ROOT)/build/eco_source_grade150
# Release 3.0 (variant filter1024) is release 2.0 with the 1,024-entry group filter, a
# full rebuild from synthesis of release 2.0's copy with the derivative's patches on top
# (eco/filter1024), on an outline of its own. It runs release 2.0's stage scripts (links
# in flow/filter1024) with its own settings, masters and band list, and the macro list
# of its settings reaches synthesis on the command line.
FILTER_VARIANT := filter1024
FILTER_SIGNOFF := signoff/rpr_fsu_filter1024.toml
FILTER_SOURCE := $(ROOT)/build/eco_source_filter1024
FILTER_MACROS := $(shell sed -n 's/^set library_masters {\(.*\)}$$/\1/p' flow/filter1024/masters.tcl)
# Release 2.1 (variant mend150) is release 2.0 with the function mends of eco/mend150
# applied last: a full rebuild from synthesis with release 2.0's stage scripts,
# settings and constraints, to which every file in flow/mend150 links.
MEND_VARIANT := mend150
MEND_SIGNOFF := signoff/rpr_fsu_mend150.toml
MEND_SOURCE := $(ROOT)/build/eco_source_mend150
# variants at the grade's clocks, those that run release 2.0's flow as it stands, those
# that run release 1.3's flow, and those that rebuild release 1.1.1's function
GRADE_LIKE := $(GRADE_VARIANT) $(MEND_VARIANT) $(FILTER_VARIANT)
GRADE_FLOWS := $(GRADE_VARIANT) $(MEND_VARIANT)
PLANNED_LIKE := $(PLANNED_VARIANT) $(GRADE_LIKE)
REBUILD_LIKE := $(REBUILD_VARIANTS) $(GRADE_LIKE)
FT := flow
ifneq ($(filter $(FLOW_VARIANT),$(REBUILD_VARIANTS)),)
RTL_FILES := $(patsubst $(ROOT)/%,$(ECO_SOURCE)/%,$(RTL_FILES))
DESIGN_JSON := eco/design.json
FS := flow/$(FLOW_VARIANT)
else ifeq ($(FLOW_VARIANT),$(STATUS_VARIANT))
RTL_FILES := $(patsubst $(ROOT)/%,$(STATUS_SOURCE)/%,$(RTL_FILES))
DESIGN_JSON := eco/status_write/design.json
FS := flow/$(FLOW_VARIANT)
else ifeq ($(FLOW_VARIANT),$(GRADE_VARIANT))
RTL_FILES := $(patsubst $(ROOT)/%,$(GRADE_SOURCE)/%,$(RTL_FILES))
DESIGN_JSON := eco/grade150/design.json
FS := flow/$(FLOW_VARIANT)
FT := $(FS)
else ifeq ($(FLOW_VARIANT),$(MEND_VARIANT))
RTL_FILES := $(patsubst $(ROOT)/%,$(MEND_SOURCE)/%,$(RTL_FILES))
DESIGN_JSON := eco/mend150/design.json
FS := flow/$(FLOW_VARIANT)
FT := $(FS)
else ifeq ($(FLOW_VARIANT),$(FILTER_VARIANT))
RTL_FILES := $(sort $(patsubst $(ROOT)/%,$(FILTER_SOURCE)/%,$(RTL_FILES)) $(FILTER_SOURCE)/rtl/sram_sp_1024x32.sv)
DESIGN_JSON := eco/filter1024/design.json
FS := flow/$(FLOW_VARIANT)
FT := $(FS)
else
FS := flow
endif
ORFS_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/rpr_fsu/$(FLOW_VARIANT)
ORFS = env TMPDIR=/tmp TERM=xterm $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(FLOW_DIR) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(RTL_FILES)" \
  YOSYS_EXE=$$(command -v yosys) OPENROAD_EXE=$$(command -v openroad) $(ORFS_GRADE)
# The grade synthesizes against its own functional SDC and maps for its clock period.
ifneq ($(filter $(FLOW_VARIANT),$(GRADE_FLOWS)),)
ORFS_GRADE := SDC_FILE=$(ROOT)/$(FS)/rpr_fsu_func.sdc ABC_CLOCK_PERIOD_IN_PS=6667
endif
ifeq ($(FLOW_VARIANT),$(FILTER_VARIANT))
ORFS_GRADE := SDC_FILE=$(ROOT)/$(FS)/rpr_fsu_func.sdc ABC_CLOCK_PERIOD_IN_PS=6667 MACROS="$(FILTER_MACROS)"
endif
OPENROAD = env FLOW_VARIANT=$(FLOW_VARIANT) STAGE_DIR=$(STAGE_DIR) ORFS_RESULTS=$(ORFS_RESULTS) \
  openroad -no_init -no_splash -exit -threads $(NUM_CORES)

.PHONY: FORCE

# A stamp holds the hash of a stage's inputs and is rewritten only when that hash
# changes, so a stage reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# synthesis
SYNTH_INPUTS = $(RTL_FILES) flow/config.mk flow/rpr_fsu_func.sdc
ifneq ($(filter $(FLOW_VARIANT),$(GRADE_LIKE)),)
SYNTH_INPUTS += $(FS)/rpr_fsu_func.sdc
endif
ifeq ($(FLOW_VARIANT),$(FILTER_VARIANT))
SYNTH_INPUTS += $(FS)/masters.tcl
endif

$(STAMP_DIR)/synth.stamp: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(RTL_FILES) ADD_DEPTH=$(ADD_DEPTH)$(if $(ORFS_GRADE), $(ORFS_GRADE)))

$(ORFS_RESULTS)/1_synth.odb: $(STAMP_DIR)/synth.stamp
	$(ORFS) clean_synth
	$(ORFS) synth 2>&1 | tee $(STAGE_DIR)/synth.log | grep -E "^(Error|ERROR|Warning: .*missing)|Elapsed" || true
	test -s $@

.PHONY: synth
synth: $(ORFS_RESULTS)/1_synth.odb

ifneq ($(filter $(FLOW_VARIANT),$(ECO_VARIANT) $(REBUILD_VARIANTS)),)
$(STAMP_DIR)/synth.stamp: eco-source
endif
ifeq ($(FLOW_VARIANT),$(STATUS_VARIANT))
$(STAMP_DIR)/synth.stamp: status-write-source
endif
ifeq ($(FLOW_VARIANT),$(GRADE_VARIANT))
$(STAMP_DIR)/synth.stamp: grade150-source
endif
ifeq ($(FLOW_VARIANT),$(MEND_VARIANT))
$(STAMP_DIR)/synth.stamp: mend150-source
endif
ifeq ($(FLOW_VARIANT),$(FILTER_VARIANT))
$(STAMP_DIR)/synth.stamp: filter1024-source
endif

# own OpenROAD stages, each saving a database
STAGE_COMMON = flow/stage.tcl flow/settings.tcl flow/rpr_fsu_func.sdc
ifeq ($(FLOW_VARIANT),$(RECOVERY_VARIANT))
STAGE_COMMON += $(FS)/stage.tcl $(FS)/settings.tcl
endif
ifeq ($(FLOW_VARIANT),$(PLANNED_VARIANT))
STAGE_COMMON += flow/recovery/stage.tcl flow/recovery/settings.tcl $(FS)/stage.tcl $(FS)/settings.tcl
endif
ifeq ($(FLOW_VARIANT),$(STATUS_VARIANT))
STAGE_COMMON += flow/recovery/stage.tcl flow/recovery/settings.tcl flow/planned/stage.tcl flow/planned/settings.tcl \
  $(FS)/stage.tcl $(FS)/settings.tcl
endif
ifneq ($(filter $(FLOW_VARIANT),$(GRADE_FLOWS)),)
STAGE_COMMON += flow/recovery/stage.tcl flow/recovery/settings.tcl flow/planned/stage.tcl flow/planned/settings.tcl \
  $(FS)/stage.tcl $(FS)/settings.tcl $(FS)/rpr_fsu_func.sdc
endif
ifeq ($(FLOW_VARIANT),$(FILTER_VARIANT))
STAGE_COMMON += flow/recovery/stage.tcl flow/recovery/settings.tcl flow/planned/stage.tcl flow/planned/settings.tcl \
  flow/grade150/stage.tcl flow/grade150/settings.tcl $(FS)/stage.tcl $(FS)/masters.tcl $(FS)/settings.tcl \
  $(FS)/rpr_fsu_func.sdc
endif

define own_stage
$(STAMP_DIR)/$(1).stamp: $(2) FORCE
	$$(call stamp,$(2) $(STAGE_COMMON) $(FS)/$(3).tcl $(4),$(NUM_CORES) $(5))

$(STAGE_DIR)/$(1).odb: $(STAMP_DIR)/$(1).stamp
	$(5) $(OPENROAD) $(FS)/$(3).tcl 2>&1 | tee $(STAGE_DIR)/$(1).log | grep -E "^(\[ERROR|Error|saved)" || true
	test $(STAGE_DIR)/$(1).odb -nt $(STAMP_DIR)/$(1).stamp
endef

$(eval $(call own_stage,2_1_floorplan,$(ORFS_RESULTS)/1_synth.odb,floorplan))
$(eval $(call own_stage,2_2_macros,$(STAGE_DIR)/2_1_floorplan.odb,macro_place,flow/macro_check.tcl))
$(eval $(call own_stage,2_3_pins,$(STAGE_DIR)/2_2_macros.odb,pins))
$(eval $(call own_stage,2_4_scan,$(STAGE_DIR)/2_3_pins.odb,scan_swap))
$(eval $(call own_stage,2_5_pdn,$(STAGE_DIR)/2_4_scan.odb,pdn))
# Release 1.3's placement and stitch stages run release 1.2's scripts, then add the
# spare islands and the planned high-fanout trees.
ifneq ($(filter $(FLOW_VARIANT),$(PLANNED_LIKE)),)
PLACE_INPUTS := flow/recovery/global_place.tcl
STITCH_INPUTS := flow/recovery/scan_stitch.tcl $(FS)/fanout_trees.tcl
endif
# The grade's placement runs release 1.3's, then puts the copy banks' capture flops at
# their pins.
ifneq ($(filter $(FLOW_VARIANT),$(GRADE_LIKE)),)
PLACE_INPUTS += flow/planned/global_place.tcl
endif
$(eval $(call own_stage,3_1_place,$(STAGE_DIR)/2_5_pdn.odb,global_place,$(PLACE_INPUTS)))
$(eval $(call own_stage,3_2_scan_chains,$(STAGE_DIR)/3_1_place.odb,scan_stitch,$(STITCH_INPUTS)))
$(eval $(call own_stage,3_3_repair,$(STAGE_DIR)/3_2_scan_chains.odb,repair))

ifeq ($(FLOW_VARIANT),$(ECO_VARIANT))
PLACED = $(STAGE_DIR)/6_final.odb
FLOORPLAN_ODB = $(RELEASE_DIR)/2_5_pdn.odb
else ifeq ($(FLOW_VARIANT),$(STATUS_VARIANT))
PLACED = $(STAGE_DIR)/6_final.odb
FLOORPLAN_ODB = $(FLOW_DIR)/$(PLANNED_VARIANT)/2_5_pdn.odb
else
PLACED = $(STAGE_DIR)/3_3_repair.odb
FLOORPLAN_ODB = $(STAGE_DIR)/2_5_pdn.odb
endif

.PHONY: floorplan place check-place
floorplan: $(STAGE_DIR)/2_5_pdn.odb
place: $(PLACED)

# unconstrained endpoints, unmatched constraints, illegal macros and loose supplies
check-place: $(PLACED)
	for mode in func shift capture; do \
	  SIGNOFF_MODE=$$mode $(OPENROAD) $(FT)/check_place.tcl > $(STAGE_DIR)/check_$$mode.log 2>&1 \
	    || { grep -E "ERROR|Error|FAIL" $(STAGE_DIR)/check_$$mode.log; exit 1; }; \
	  tail -1 $(STAGE_DIR)/check_$$mode.log; \
	done

# a constraint naming a port that the block does not have stops the checks
.PHONY: check-place-case
check-place-case: $(PLACED)
	! env SIGNOFF_MODE=func SDC=tests/cases/constraints_unknown_port.sdc \
	  $(OPENROAD) $(FT)/check_place.tcl > $(STAGE_DIR)/case_unknown_port.log 2>&1
	grep -q "match nothing: .*client_add_strobe" $(STAGE_DIR)/case_unknown_port.log
	@echo "check-place fails on the unknown port"

# floorplan and scan targets on the placed design
CHECK_FLOORPLAN = openroad -python -no_splash -exit scripts/check_floorplan.py
# The derivative's own outline and die limit are read over the flow's settings.
FLOORPLAN_SETTINGS := flow/settings.tcl
ifeq ($(FLOW_VARIANT),$(FILTER_VARIANT))
FLOORPLAN_SETTINGS := flow/settings.tcl,$(FS)/settings.tcl
endif

.PHONY: check-floorplan check-floorplan-cases
check-floorplan: $(PLACED)
	$(CHECK_FLOORPLAN) $(PLACED) $(FLOORPLAN_SETTINGS) $(FLOORPLAN_ODB)

check-floorplan-cases: $(PLACED)
	env GOOD_ODB=$(PLACED) BAD_ODB=$(STAGE_DIR)/turned_macro.odb \
	  openroad -no_init -no_splash -exit tests/cases/floorplan_turned_macro.tcl > /dev/null
	! $(CHECK_FLOORPLAN) $(STAGE_DIR)/turned_macro.odb $(FLOORPLAN_SETTINGS) > $(STAGE_DIR)/case_turned_macro.log 2>&1
	grep -q "group_filter/u_filter/u_macro in R180" $(STAGE_DIR)/case_turned_macro.log
	grep -q "chain 7 does not reach scan_out" $(STAGE_DIR)/case_turned_macro.log
	! $(CHECK_FLOORPLAN) $(PLACED) tests/cases/floorplan_settings_square.tcl > $(STAGE_DIR)/case_square.log 2>&1
	grep -q "fixed at 1639.20 x 1639.26" $(STAGE_DIR)/case_square.log
	grep -q "reach above Metal5" $(STAGE_DIR)/case_square.log
	@echo "check_floorplan fails on both bad inputs"

# no domain clear reaches another domain or the domain's own SRAM enables while it is held
.PHONY: reset-hold reset-hold-case
reset-hold: $(PLACED)
	env HOLD_ODB=$(PLACED) $(OPENROAD) $(FT)/reset_hold_check.tcl > $(STAGE_DIR)/reset_hold.log 2>&1 \
	  || { cat $(STAGE_DIR)/reset_hold.rpt; tail -1 $(STAGE_DIR)/reset_hold.log; exit 1; }
	cat $(STAGE_DIR)/reset_hold.rpt
	tail -1 $(STAGE_DIR)/reset_hold.log

# The grade gives each unit its own hold of the configuration values, and the case
# takes the one in front of the add dispatch.
RESET_HOLD_CUT := u_values_hold
ifneq ($(filter $(FLOW_VARIANT),$(GRADE_LIKE)),)
RESET_HOLD_CUT := u_add_values_hold
endif

reset-hold-case: $(PLACED)
	env GOOD_ODB=$(PLACED) BAD_ODB=$(STAGE_DIR)/loose_hold.odb CUT_HOLD=$(RESET_HOLD_CUT) \
	  openroad -no_init -no_splash -exit tests/cases/reset_hold_cut.tcl > $(STAGE_DIR)/case_loose_hold_odb.log 2>&1
	! env HOLD_ODB=$(STAGE_DIR)/loose_hold.odb HOLD_REPORT=$(STAGE_DIR)/case_loose_hold.rpt \
	  $(OPENROAD) $(FT)/reset_hold_check.tcl > $(STAGE_DIR)/case_loose_hold.log 2>&1
	grep -A1 "^cfg clear" $(STAGE_DIR)/case_loose_hold.rpt | grep -q " [1-9][0-9]* outside the domain"
	grep -q "clk_core u_cfg_handler/.* to u_add_dispatch/" $(STAGE_DIR)/case_loose_hold.rpt
	@echo "reset hold check fails on the configuration values without their hold"

# clock trees, routing and the final database
ifneq ($(filter $(FLOW_VARIANT),$(REBUILD_LIKE)),)
CTS_INPUTS := flow/recovery/clock_unit.tcl
endif
ifneq ($(filter $(FLOW_VARIANT),$(PLANNED_LIKE)),)
CTS_INPUTS += $(FS)/fanout_trees.tcl
endif
$(eval $(call own_stage,4_1_cts,$(PLACED),cts,$(CTS_INPUTS)))
# hold in each mode at the fast corner, then func setup at the slow corner into 4_2_hold
$(eval $(call own_stage,4_2_hold_func,$(STAGE_DIR)/4_1_cts.odb,hold,,HOLD_MODE=func HOLD_FROM=4_1_cts HOLD_TO=4_2_hold_func))
$(eval $(call own_stage,4_2_hold_capture,$(STAGE_DIR)/4_2_hold_func.odb,hold,flow/rpr_fsu_capture.sdc,HOLD_MODE=capture HOLD_FROM=4_2_hold_func HOLD_TO=4_2_hold_capture))
$(eval $(call own_stage,4_2_hold_shift,$(STAGE_DIR)/4_2_hold_capture.odb,hold,flow/rpr_fsu_shift.sdc,HOLD_MODE=shift HOLD_FROM=4_2_hold_capture HOLD_TO=4_2_hold_shift))
$(eval $(call own_stage,4_2_hold,$(STAGE_DIR)/4_2_hold_shift.odb,setup))
$(eval $(call own_stage,5_1_grt,$(STAGE_DIR)/4_2_hold.odb,global_route))
$(eval $(call own_stage,5_2_route,$(STAGE_DIR)/5_1_grt.odb,detail_route))

# The clock stage reads the routed wires as sign-off extracts them, cuts long clock
# branches, gives late branches at the end of long shared wires a driver of their own
# on the re-extracted wires, and reroutes the nets that each pass marked. The padding
# pass (balance) missed once routed and is left out (runs/clock_eco.rst).
CLOCK_ECO_DIR := $(STAGE_DIR)/clock_eco
CLOCK_ECO_PASSES := wires lift
CLOCK_ECO_INPUTS := $(STAGE_DIR)/5_2_route.odb $(STAGE_COMMON) $(FS)/clock_eco.tcl $(FS)/eco_route.tcl \
  $(FS)/extract.tcl flow/parasitics.tcl

# Release 1.2 splits the clock nets over the fanout limit ahead of the other passes, so
# that the lift pass measures the tree that sign-off reads, and the stage stops if any
# clock net ends over the limit (runs/clock_split.rst).
ifneq ($(filter $(FLOW_VARIANT),$(REBUILD_LIKE)),)
CLOCK_ECO_PASSES := split wires lift
CLOCK_ECO_INPUTS += $(FS)/clock_split.tcl
CLOCK_ECO_CHECK = env CLOCK_ECO_PASS=check CLOCK_ECO_INPUT=$$input $(OPENROAD) $(FS)/clock_split.tcl \
  > $(CLOCK_ECO_DIR)/check.log 2>&1 || { grep -E "^clock eco check|^Error" $(CLOCK_ECO_DIR)/check.log; exit 1; }; \
  grep "^clock eco check" $(CLOCK_ECO_DIR)/check.log;
endif
# Release 1.3's tree is balanced by its structure, so its clock stage splits the leaf
# nets that antenna diodes took over the fanout limit and then trims the routed tree by
# leaf and free head sizes alone (flow/planned/clock_trim.tcl), with no lifts or pads.
ifneq ($(filter $(FLOW_VARIANT),$(PLANNED_LIKE)),)
CLOCK_ECO_PASSES := split trim
CLOCK_ECO_INPUTS += $(FS)/clock_trim.tcl
endif
# The grade's split and trim passes share one legalization procedure.
ifneq ($(filter $(FLOW_VARIANT),$(GRADE_LIKE)),)
CLOCK_ECO_INPUTS += $(FS)/clock_legalize.tcl
endif

$(STAMP_DIR)/5_3_clock.stamp: $(STAGE_DIR)/5_2_route.odb FORCE
	$(call stamp,$(CLOCK_ECO_INPUTS),$(NUM_CORES) $(CLOCK_ECO_PASSES))

$(STAGE_DIR)/5_3_clock.odb: $(STAMP_DIR)/5_3_clock.stamp
	rm -rf $(CLOCK_ECO_DIR) && mkdir -p $(CLOCK_ECO_DIR)
	input=$(STAGE_DIR)/5_2_route.odb; \
	for pass in $(CLOCK_ECO_PASSES); do \
	  script=$(FS)/clock_eco.tcl; [ $$pass != split ] || script=$(FS)/clock_split.tcl; \
	  [ $$pass != trim ] || script=$(FS)/clock_trim.tcl; \
	  [ $$pass = split ] || env EXTRACT_ODB=$$input EXTRACT_PREFIX=$(CLOCK_ECO_DIR)/$$pass $(OPENROAD) $(FS)/extract.tcl \
	    > $(CLOCK_ECO_DIR)/$${pass}_extract.log 2>&1 || { tail $(CLOCK_ECO_DIR)/$${pass}_extract.log; exit 1; }; \
	  env CLOCK_ECO_PASS=$$pass CLOCK_ECO_INPUT=$$input CLOCK_ECO_PARASITICS=$(CLOCK_ECO_DIR)/$$pass \
	    CLOCK_ECO_OUTPUT=$(CLOCK_ECO_DIR)/$$pass.odb $(OPENROAD) $$script 2>&1 \
	    | tee $(CLOCK_ECO_DIR)/$$pass.log | grep -E "^(\[ERROR|Error|clock eco [a-z]*:|saved)" || true; \
	  test $(CLOCK_ECO_DIR)/$$pass.odb -nt $(STAMP_DIR)/5_3_clock.stamp; \
	  env ECO_INPUT=$(CLOCK_ECO_DIR)/$$pass.odb ECO_OUTPUT=$(CLOCK_ECO_DIR)/$${pass}_routed.odb \
	    $(OPENROAD) $(FS)/eco_route.tcl > $(CLOCK_ECO_DIR)/$${pass}_route.log 2>&1 \
	    || { tail $(CLOCK_ECO_DIR)/$${pass}_route.log; exit 1; }; \
	  grep -hE "^eco route|^saved" $(CLOCK_ECO_DIR)/$${pass}_route.log; \
	  input=$(CLOCK_ECO_DIR)/$${pass}_routed.odb; \
	done; \
	$(CLOCK_ECO_CHECK) \
	cp $$input $@
	test $@ -nt $(STAMP_DIR)/5_3_clock.stamp

# The ECO reads the routed wires as sign-off extracts them and repairs one mode and
# corner a session: hold at both corners in every mode, then slew, capacitance and
# setup at the slow corner, and hold once more at both corners on the paths that the
# setup repair made faster.
# The repairs mark the nets that they change, and one routing step then reroutes only
# those, repairs antennas and routes again where diodes went in.
ECO_DIR := $(STAGE_DIR)/eco
ROUTED ?= $(STAGE_DIR)/5_3_clock.odb
ECO_SESSIONS := func:fast:hold capture:fast:hold shift:fast:hold func:slow:hold capture:slow:hold shift:slow:hold func:slow:setup \
  func:fast:hold func:slow:hold
# Capacitance and slew, then hold, are checked again on the extracted wires of the
# reroute, because the repairs' new nets and the changed clock nets are timed without
# wires until then.
ECO_HOLD_SESSIONS := func:slow:electrical func:fast:hold func:slow:hold shift:fast:hold shift:slow:hold
# In release 1.2 the reroute took func setup from -0.036 to -0.268 ns at the slow corner
# (run signoff_eighth), so setup is repaired once more on the rerouted wires, ahead of
# the hold sessions.
ifneq ($(filter $(FLOW_VARIANT),$(REBUILD_LIKE)),)
ECO_HOLD_SESSIONS := func:slow:electrical func:slow:setup func:fast:hold func:slow:hold shift:fast:hold shift:slow:hold
endif
# In release 1.2 the clock stage leaves no clock net over the fanout limit, and the
# ECO's setup session must then split none.
ifneq ($(filter $(FLOW_VARIANT),$(REBUILD_LIKE)),)
ECO_CLOCK_CHECK = for log in $(ECO_DIR)/*_setup.log; do test -s $$log || exit 1; \
  ! grep -E "^eco clock buffers split: [1-9]" $$log || exit 1; done;
endif
ECO_INPUTS := $(ROUTED) $(STAGE_COMMON) $(FS)/eco.tcl $(FS)/eco_route.tcl $(FS)/extract.tcl flow/parasitics.tcl \
  $(wildcard flow/rpr_fsu_*.sdc)

ifeq ($(FLOW_VARIANT),$(ECO_VARIANT))
# The functional ECO of release 1.1 edits release 1.0's final database: one gate for
# each ringlet in sites of removed fill, and only the nets that it changed rerouted.
# Every mode is timed at both corners on sign-off's parasitics before and after.
HOP_ECO_INPUTS := $(RELEASE_DIR)/6_final.odb $(RELEASE_DIR)/6_final.def $(STAGE_COMMON) flow/hop_mismatch_eco.tcl \
  flow/hop_mismatch_route.tcl flow/hop_mismatch_held_route.tcl flow/hop_mismatch_splice.tcl scripts/eco_def.py \
  flow/hop_mismatch_timing.tcl flow/extract.tcl flow/parasitics.tcl $(wildcard flow/rpr_fsu_*.sdc)
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
TIMING_SESSION = env FLOW_VARIANT=$(FLOW_VARIANT) STAGE_DIR=$(STAGE_DIR) ORFS_RESULTS=$(ORFS_RESULTS) \
  openroad -no_init -no_splash -exit -threads 2 flow/hop_mismatch_timing.tcl

.PHONY: release-database
release-database:
	$(MAKE) --no-print-directory FLOW_VARIANT=base final

$(STAMP_DIR)/6_1_eco.stamp: release-database FORCE
	$(call stamp,$(HOP_ECO_INPUTS),$(NUM_CORES))

# The edit places each gate in the nearest fill sites whose pins no other net's Metal2
# wire covers. The route takes guides from an incremental global route, routes the six
# nets in a scratch database that holds every other net as fixed special wiring, copies
# their wires back, checks that they are the same, and runs the router's rule check over
# their region.
$(STAGE_DIR)/6_1_eco.odb: $(STAMP_DIR)/6_1_eco.stamp
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)
	python3 scripts/eco_def.py shapes --lef $(TECH_LEF) --def $(RELEASE_DIR)/6_final.def --layers Metal2 \
	  --out $(ECO_DIR)/wire_shapes.txt
	env ECO_INPUT=$(RELEASE_DIR)/6_final.odb ECO_OUTPUT=$(ECO_DIR)/edited.odb ECO_REPORT=$(ECO_DIR)/edit.rpt \
	  ECO_WIRE_SHAPES=$(ECO_DIR)/wire_shapes.txt \
	  $(OPENROAD) flow/hop_mismatch_eco.tcl > $(ECO_DIR)/edit.log 2>&1 || { tail $(ECO_DIR)/edit.log; exit 1; }
	cat $(ECO_DIR)/edit.rpt
	env ECO_INPUT=$(ECO_DIR)/edited.odb ECO_ROUTE_DIR=$(ECO_DIR) $(OPENROAD) flow/hop_mismatch_route.tcl \
	  > $(ECO_DIR)/route.log 2>&1 || { tail $(ECO_DIR)/route.log; exit 1; }
	grep -E "^eco route" $(ECO_DIR)/route.log
	python3 scripts/eco_def.py hold --lef $(TECH_LEF) --def $(ECO_DIR)/route_in.def --nets $(ECO_DIR)/route_nets.txt \
	  --out $(ECO_DIR)/route_held.def
	env ECO_ROUTE_DIR=$(ECO_DIR) $(OPENROAD) flow/hop_mismatch_held_route.tcl > $(ECO_DIR)/held_route.log 2>&1 \
	  || { grep -E "^eco held|Error" $(ECO_DIR)/held_route.log; cat $(ECO_DIR)/route_drc.rpt; exit 1; }
	grep -E "^eco held|Number of violations" $(ECO_DIR)/held_route.log
	python3 scripts/eco_def.py splice --def $(ECO_DIR)/route_held_routed.def --nets $(ECO_DIR)/route_nets.txt \
	  --out $(ECO_DIR)/route_wires.tcl
	env ECO_INPUT=$(ECO_DIR)/edited.odb ECO_OUTPUT=$(ECO_DIR)/routed.odb ECO_ROUTE_DIR=$(ECO_DIR) \
	  $(OPENROAD) flow/hop_mismatch_splice.tcl > $(ECO_DIR)/splice.log 2>&1 || { tail $(ECO_DIR)/splice.log; exit 1; }
	grep -E "^eco route" $(ECO_DIR)/splice.log
	python3 scripts/eco_def.py compare $(ECO_DIR)/route_held_routed.def $(ECO_DIR)/route_spliced.def \
	  --nets $(ECO_DIR)/route_nets.txt
	python3 scripts/eco_def.py wires --lef $(TECH_LEF) --before $(RELEASE_DIR)/6_final.def --after $(ECO_DIR)/route_spliced.def \
	  --nets $(ECO_DIR)/route_nets.txt | tee $(ECO_DIR)/wires.rpt
	env EXTRACT_ODB=$(ECO_DIR)/routed.odb EXTRACT_PREFIX=$(ECO_DIR)/routed $(OPENROAD) flow/extract.tcl \
	  > $(ECO_DIR)/extract.log 2>&1 || { tail $(ECO_DIR)/extract.log; exit 1; }
	for label in before after; do \
	  if [ $$label = before ]; then odb=$(RELEASE_DIR)/6_final.odb; wires=$(RELEASE_DIR)/6_final; \
	  else odb=$(ECO_DIR)/routed.odb; wires=$(ECO_DIR)/routed; fi; \
	  for mode in func shift capture; do for corner in slow fast; do \
	    name=$(ECO_DIR)/timing_$${label}_$${mode}_$$corner; \
	    env TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_LABEL=$$label TIMING_ODB=$$odb TIMING_PARASITICS=$$wires \
	      TIMING_REPORT=$$name.rpt $(TIMING_SESSION) > $$name.log 2>&1 & \
	  done; done; \
	  wait; \
	done
	for label in before after; do for mode in func shift capture; do for corner in slow fast; do \
	  name=$(ECO_DIR)/timing_$${label}_$${mode}_$$corner; \
	  test -s $$name.rpt || { tail $$name.log; exit 1; }; \
	  cat $$name.rpt; \
	done; done; done | tee $(ECO_DIR)/timing.rpt
	cp $(ECO_DIR)/routed.odb $@
	test $@ -nt $(STAMP_DIR)/6_1_eco.stamp
else
$(STAMP_DIR)/6_1_eco.stamp: $(ROUTED) FORCE
	$(call stamp,$(ECO_INPUTS),$(NUM_CORES) $(ECO_SESSIONS) $(ECO_HOLD_SESSIONS))

$(STAGE_DIR)/6_1_eco.odb: $(STAMP_DIR)/6_1_eco.stamp
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)
	env EXTRACT_ODB=$(ROUTED) EXTRACT_PREFIX=$(ECO_DIR)/routed $(OPENROAD) $(FS)/extract.tcl \
	  > $(ECO_DIR)/extract.log 2>&1 || { tail $(ECO_DIR)/extract.log; exit 1; }
	input=$(ROUTED); step=0; \
	for session in $(ECO_SESSIONS); do \
	  IFS=: read mode corner check <<< "$$session"; \
	  step=$$((step + 1)); name=$${step}_$${mode}_$${corner}_$$check; \
	  output=$(ECO_DIR)/$$name.odb; \
	  env ECO_MODE=$$mode ECO_CORNER=$$corner ECO_CHECK=$$check ECO_INPUT=$$input ECO_OUTPUT=$$output \
	    ECO_PARASITICS=$(ECO_DIR)/routed $(OPENROAD) $(FS)/eco.tcl 2>&1 | tee $(ECO_DIR)/$$name.log \
	    | grep -E "^(\[ERROR|Error|eco |saved)" || true; \
	  test $$output -nt $(STAMP_DIR)/6_1_eco.stamp; \
	  input=$$output; \
	done; \
	$(ECO_CLOCK_CHECK) \
	env ECO_INPUT=$$input ECO_OUTPUT=$(ECO_DIR)/rerouted.odb $(OPENROAD) $(FS)/eco_route.tcl > $(ECO_DIR)/route.log 2>&1 \
	  || { grep -q "DRT-1231" $(ECO_DIR)/route.log && echo "pin without access point, every net is routed again" \
	    && env ECO_INPUT=$$input ECO_OUTPUT=$(ECO_DIR)/rerouted.odb ECO_REROUTE_ALL=1 $(OPENROAD) $(FS)/eco_route.tcl \
	    > $(ECO_DIR)/route_all.log 2>&1; }; \
	grep -hE "^eco |^saved|DRT-1231" $(ECO_DIR)/route*.log; \
	env EXTRACT_ODB=$(ECO_DIR)/rerouted.odb EXTRACT_PREFIX=$(ECO_DIR)/rerouted $(OPENROAD) $(FS)/extract.tcl \
	  > $(ECO_DIR)/extract_rerouted.log 2>&1 || { tail $(ECO_DIR)/extract_rerouted.log; exit 1; }; \
	input=$(ECO_DIR)/rerouted.odb; \
	for session in $(ECO_HOLD_SESSIONS); do \
	  IFS=: read mode corner check <<< "$$session"; \
	  step=$$((step + 1)); name=$${step}_$${mode}_$${corner}_$$check; \
	  output=$(ECO_DIR)/$$name.odb; \
	  env ECO_MODE=$$mode ECO_CORNER=$$corner ECO_CHECK=$$check ECO_INPUT=$$input ECO_OUTPUT=$$output \
	    ECO_PARASITICS=$(ECO_DIR)/rerouted $(OPENROAD) $(FS)/eco.tcl 2>&1 | tee $(ECO_DIR)/$$name.log \
	    | grep -E "^(\[ERROR|Error|eco |saved)" || true; \
	  test $$output -nt $(STAMP_DIR)/6_1_eco.stamp; \
	  input=$$output; \
	done; \
	$(ECO_CLOCK_CHECK) \
	env ECO_INPUT=$$input ECO_OUTPUT=$@ $(OPENROAD) $(FS)/eco_route.tcl > $(ECO_DIR)/hold_route.log 2>&1 \
	  || { grep -q "DRT-1231" $(ECO_DIR)/hold_route.log && echo "pin without access point, every net is routed again" \
	    && env ECO_INPUT=$$input ECO_OUTPUT=$@ ECO_REROUTE_ALL=1 $(OPENROAD) $(FS)/eco_route.tcl \
	    > $(ECO_DIR)/hold_route_all.log 2>&1; }; \
	grep -hE "^eco |^saved|DRT-1231" $(ECO_DIR)/hold_route*.log
	test $@ -nt $(STAMP_DIR)/6_1_eco.stamp
endif

# Release 1.2: the ECO's last route can itself take a net over its electrical limits or
# a path back under the setup target. In run signoff_ninth its antenna rounds left
# fanout9010 (sg13g2_buf_2) driving 769 fF over 1,970 um with eight diodes, and func
# setup read -0.100 ns at sign-off against +0.059 ns before that route. The recovery
# variant therefore runs one more round on the routed ECO database, with its own
# extraction and its own copy of the ECO script (flow/recovery/eco_last.tcl), whose
# setup session buffers weak drivers on the extracted wires before repair_timing and
# runs no repair_design. After that round's route the wires are extracted again, and
# nets over their electrical limits get strong buffers and a last route.
ifneq ($(filter $(FLOW_VARIANT),$(REBUILD_LIKE)),)
ECO_LAST_DIR := $(STAGE_DIR)/eco_last
ECO_LAST_SESSIONS := func:slow:setup func:fast:hold func:slow:hold shift:fast:hold
# Release 1.3 checks hold in capture mode at the fast corner in the last round too.
ifneq ($(filter $(FLOW_VARIANT),$(PLANNED_LIKE)),)
ECO_LAST_SESSIONS += capture:fast:hold
endif
ECO_LAST_CHECKS := func:slow:electrical
# Release 2.1's last round read +0.194 ns before its first route and -0.117 ns on that
# route's extracted wires in run signoff_twentyfifth: a sg13g2_nand4_1 of the add
# dispatch drove 50 fF to a load 136 um away into a clock gate copy's enable. Its
# checks on the extracted wires therefore run the setup session, which buffers weak
# drivers on those wires before repair_timing, and the hold sessions again, and the
# second route takes their changes.
ifeq ($(FLOW_VARIANT),$(MEND_VARIANT))
ECO_LAST_CHECKS += func:slow:setup func:fast:hold func:slow:hold shift:fast:hold capture:fast:hold
endif
FINAL_INPUT := $(STAGE_DIR)/6_2_eco.odb
# one ECO session: step, mode:corner:check, input, parasitics prefix, output
ECO_LAST_SESSION = IFS=: read mode corner check <<< "$(2)"; name=$(1)_$${mode}_$${corner}_$$check; \
  env ECO_MODE=$$mode ECO_CORNER=$$corner ECO_CHECK=$$check ECO_INPUT=$(3) ECO_OUTPUT=$(5) \
    ECO_PARASITICS=$(4) $(OPENROAD) $(FS)/eco_last.tcl 2>&1 | tee $(ECO_LAST_DIR)/$$name.log \
    | grep -E "^(\[ERROR|Error|eco |saved)" || true; \
  test $(5) -nt $(STAMP_DIR)/6_2_eco.stamp
# ECO route: input, output, log name
ECO_LAST_ROUTE = env ECO_INPUT=$(1) ECO_OUTPUT=$(2) $(OPENROAD) $(FS)/eco_route.tcl > $(ECO_LAST_DIR)/$(3).log 2>&1 \
  || { grep -q "DRT-1231" $(ECO_LAST_DIR)/$(3).log && echo "pin without access point, every net is routed again" \
    && env ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_REROUTE_ALL=1 $(OPENROAD) $(FS)/eco_route.tcl \
    > $(ECO_LAST_DIR)/$(3)_all.log 2>&1; }; \
  grep -hE "^eco |^saved|DRT-1231" $(ECO_LAST_DIR)/$(3)*.log

# The grade keeps other nets' Metal2 clear of the spare gates' pins (Release 2.0 plan,
# Floorplan, clock tree and spares). After the last route, the nets in reach are routed
# again on their own guides in a scratch database that holds every other wire as
# fixed, around a Metal2 blockage over each pin's keep-out, and their wires are copied
# back; the splice stops
# on a pin still in reach or a new rule violation. A net that the route takes over the
# antenna rule gets diodes in sites of removed fill and is routed again, in up to three
# rounds.
# The derivative's held route reads its own masters (flow/filter1024/held_route.tcl).
# Release 2.1's last round sources release 3.0's copy of release 2.0's with a setup
# target of its own.
ifeq ($(FLOW_VARIANT),$(MEND_VARIANT))
MEND_ECO_LAST := $(FS)/eco_last_copy.tcl
endif
ifneq ($(filter $(FLOW_VARIANT),$(GRADE_LIKE)),)
KEEPOUT_DIR := $(STAGE_DIR)/keepout
KEEPOUT_HELD_ROUTE := flow/hop_mismatch_held_route.tcl
ifeq ($(FLOW_VARIANT),$(FILTER_VARIANT))
KEEPOUT_HELD_ROUTE := $(FS)/held_route.tcl
endif
KEEPOUT_INPUTS := $(FS)/spare_keepout.tcl $(FS)/keepout_select.tcl $(KEEPOUT_HELD_ROUTE) \
  $(FS)/keepout_splice.tcl scripts/keepout_wires.py scripts/eco_branch.py scripts/eco_def.py
KEEPOUT_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
KEEPOUT_BRANCH = python3 scripts/eco_branch.py --lef $(KEEPOUT_TECH_LEF)
# A round's splice of the held route's wires, in the round's loop: output, last round,
# its number in words
KEEPOUT_SPLICE = python3 scripts/keepout_wires.py --lef $(KEEPOUT_TECH_LEF) --routed $$dir/route_held_routed.def \
      --nets $$dir/changed_nets.txt --out $$dir/route_wires.tcl || exit 1; \
    env KEEPOUT_DIR=$$dir KEEPOUT_MARKED=$$dir/marked.odb KEEPOUT_OUTPUT=$$dir/keepout.odb \
      $(OPENROAD) $(FS)/keepout_splice.tcl > $$dir/splice.log 2>&1 || { grep -E "^spare keep-out|Error" $$dir/splice.log; exit 1; }; \
    grep -E "^spare keep-out|^saved" $$dir/splice.log; \
    $(KEEPOUT_BRANCH) compare --kept $$dir/route_in.def --routed $$dir/route_held_routed.def \
      --spliced $$dir/route_spliced.def --nets $$dir/changed_nets.txt || exit 1; \
    input=$$dir/keepout.odb; antenna=$$dir/antenna_nets.txt; \
    if [ ! -s $$antenna ]; then cp $$input $(1); break; fi; \
    if [ $$round = $(2) ]; then echo "spare keep-out: nets over the antenna rule after $(3) rounds"; exit 1; fi;
# keep-out route: input, output
KEEPOUT_ROUTE = rm -rf $(KEEPOUT_DIR) && mkdir -p $(KEEPOUT_DIR); \
  input=$(1); antenna=; for round in 1 2 3; do \
    dir=$(KEEPOUT_DIR)/$$round; mkdir -p $$dir; \
    env KEEPOUT_DIR=$$dir KEEPOUT_INPUT=$$input KEEPOUT_MARKED=$$dir/marked.odb KEEPOUT_ANTENNA=$$antenna \
      $(OPENROAD) $(FS)/keepout_select.tcl > $$dir/select.log 2>&1 || { tail $$dir/select.log; exit 1; }; \
    grep "^spare keep-out" $$dir/select.log; \
    if [ ! -s $$dir/route_nets.txt ]; then cp $$dir/marked.odb $(2); break; fi; \
    $(KEEPOUT_BRANCH) hold --def $$dir/route_in.def --nets $$dir/changed_nets.txt --pins $$dir/pins.txt \
      --out $$dir/route_held.def --routed $$dir/route_held_nets.txt || exit 1; \
    env ECO_ROUTE_DIR=$$dir $(OPENROAD) $(KEEPOUT_HELD_ROUTE) > $$dir/held_route.log 2>&1 \
      || { grep -E "^eco held|Error" $$dir/held_route.log; cat $$dir/route_drc.rpt; exit 1; }; \
    grep -E "^eco held|Number of violations" $$dir/held_route.log; \
    $(call KEEPOUT_SPLICE,$(2),3,three) \
  done
# Release 2.1's rounds free held nets: where a held route leaves violations against
# held nets, scripts/keepout_freed.py lists those nets, and the round's selection
# (flow/mend150/keepout_select.tcl) and held route are made again with them routed
# too, up to three held routes a round. The failed attempt's files keep its number.
# Release 2.1 allows six antenna rounds: in run signoff_twentyfifth each round's
# rerouted neighbours of the new diodes took fewer nets over the rule (4, 2, then 1),
# and the third round still left one.
ifeq ($(FLOW_VARIANT),$(MEND_VARIANT))
KEEPOUT_INPUTS += $(FS)/keepout_select_copy.tcl scripts/keepout_freed.py
KEEPOUT_ROUTE = rm -rf $(KEEPOUT_DIR) && mkdir -p $(KEEPOUT_DIR); \
  input=$(1); antenna=; for round in 1 2 3 4 5 6; do \
    dir=$(KEEPOUT_DIR)/$$round; mkdir -p $$dir; : > $$dir/freed_nets.txt; \
    for attempt in 1 2 3; do \
      env KEEPOUT_DIR=$$dir KEEPOUT_INPUT=$$input KEEPOUT_MARKED=$$dir/marked.odb KEEPOUT_ANTENNA=$$antenna \
        KEEPOUT_FREED=$$dir/freed_nets.txt $(OPENROAD) $(FS)/keepout_select.tcl > $$dir/select.log 2>&1 \
        || { tail $$dir/select.log; exit 1; }; \
      grep "^spare keep-out" $$dir/select.log; \
      if [ ! -s $$dir/route_nets.txt ]; then break; fi; \
      $(KEEPOUT_BRANCH) hold --def $$dir/route_in.def --nets $$dir/changed_nets.txt --pins $$dir/pins.txt \
        --out $$dir/route_held.def --routed $$dir/route_held_nets.txt || exit 1; \
      if env ECO_ROUTE_DIR=$$dir $(OPENROAD) $(KEEPOUT_HELD_ROUTE) > $$dir/held_route.log 2>&1; then \
        grep -E "^eco held|Number of violations" $$dir/held_route.log; break; fi; \
      grep -E "^eco held|Error" $$dir/held_route.log; cat $$dir/route_drc.rpt; \
      for file in select.log held_route.log route_drc.rpt route_nets.txt; do \
        if [ -e $$dir/$$file ]; then mv $$dir/$$file $$dir/attempt$${attempt}_$$file; fi; done; \
      if [ $$attempt = 3 ]; then echo "spare keep-out: violations left after three held routes"; exit 1; fi; \
      python3 scripts/keepout_freed.py --report $$dir/attempt$${attempt}_route_drc.rpt \
        --routed $$dir/attempt$${attempt}_route_nets.txt --freed $$dir/freed_nets.txt || exit 1; \
    done; \
    if [ ! -s $$dir/route_nets.txt ]; then cp $$dir/marked.odb $(2); break; fi; \
    $(call KEEPOUT_SPLICE,$(2),6,six) \
  done
endif
endif

$(STAMP_DIR)/6_2_eco.stamp: $(STAGE_DIR)/6_1_eco.odb FORCE
	$(call stamp,$(STAGE_DIR)/6_1_eco.odb $(STAGE_COMMON) $(FS)/eco_last.tcl $(FS)/eco_route.tcl $(FS)/extract.tcl \
	  flow/parasitics.tcl $(wildcard flow/rpr_fsu_*.sdc) $(KEEPOUT_INPUTS) $(MEND_ECO_LAST),$(NUM_CORES) $(ECO_LAST_SESSIONS) \
	  $(ECO_LAST_CHECKS))

$(STAGE_DIR)/6_2_eco.odb: $(STAMP_DIR)/6_2_eco.stamp
	rm -rf $(ECO_LAST_DIR) && mkdir -p $(ECO_LAST_DIR)
	env EXTRACT_ODB=$(STAGE_DIR)/6_1_eco.odb EXTRACT_PREFIX=$(ECO_LAST_DIR)/routed $(OPENROAD) $(FS)/extract.tcl \
	  > $(ECO_LAST_DIR)/extract.log 2>&1 || { tail $(ECO_LAST_DIR)/extract.log; exit 1; }
	input=$(STAGE_DIR)/6_1_eco.odb; step=0; \
	for session in $(ECO_LAST_SESSIONS); do \
	  step=$$((step + 1)); output=$(ECO_LAST_DIR)/$$step.odb; \
	  $(call ECO_LAST_SESSION,$${step},$$session,$$input,$(ECO_LAST_DIR)/routed,$$output); \
	  input=$$output; \
	done; \
	for log in $(ECO_LAST_DIR)/*_setup.log; do test -s $$log || exit 1; \
	  ! grep -E "^eco clock buffers split: [1-9]" $$log || exit 1; done; \
	$(call ECO_LAST_ROUTE,$$input,$(ECO_LAST_DIR)/routed_1.odb,route_1)
	env EXTRACT_ODB=$(ECO_LAST_DIR)/routed_1.odb EXTRACT_PREFIX=$(ECO_LAST_DIR)/rerouted $(OPENROAD) $(FS)/extract.tcl \
	  > $(ECO_LAST_DIR)/extract_rerouted.log 2>&1 || { tail $(ECO_LAST_DIR)/extract_rerouted.log; exit 1; }
	input=$(ECO_LAST_DIR)/routed_1.odb; step=10; \
	for session in $(ECO_LAST_CHECKS); do \
	  step=$$((step + 1)); output=$(ECO_LAST_DIR)/$$step.odb; \
	  $(call ECO_LAST_SESSION,$${step},$$session,$$input,$(ECO_LAST_DIR)/rerouted,$$output); \
	  input=$$output; \
	done; \
	$(if $(filter func:slow:setup,$(ECO_LAST_CHECKS)),for log in $(ECO_LAST_DIR)/1?_*_setup.log; do \
	  test -s $$log || exit 1; ! grep -E "^eco clock buffers split: [1-9]" $$log || exit 1; done;) \
	$(call ECO_LAST_ROUTE,$$input,$(if $(KEEPOUT_INPUTS),$(ECO_LAST_DIR)/routed_2.odb,$@),route_2)
	$(if $(KEEPOUT_INPUTS),$(call KEEPOUT_ROUTE,$(ECO_LAST_DIR)/routed_2.odb,$@))
	test $@ -nt $(STAMP_DIR)/6_2_eco.stamp
else
FINAL_INPUT := $(STAGE_DIR)/6_1_eco.odb
endif

# Release 2.1's diode stage (flow/mend150/macro_diodes.tcl) puts an antenna diode beside
# every SRAM input pin and every gate that an SRAM output drives, on the last ECO
# stage's database, since the SRAMs' own metal and gates, which the router's antenna
# check does not read, took nets over the kit's antenna rule in the GDS. The nets
# that take a diode are routed again by the ECO route and the keep-out route, in a
# folder of their own, and the final stage reads the result.
ifeq ($(FLOW_VARIANT),$(MEND_VARIANT))
DIODE_DIR := $(STAGE_DIR)/diodes
FINAL_INPUT := $(STAGE_DIR)/6_3_diodes.odb

$(STAMP_DIR)/6_3_diodes.stamp: $(STAGE_DIR)/6_2_eco.odb FORCE
	$(call stamp,$(STAGE_DIR)/6_2_eco.odb $(STAGE_COMMON) $(FS)/macro_diodes.tcl $(FS)/eco_route.tcl $(KEEPOUT_INPUTS),$(NUM_CORES))

$(STAGE_DIR)/6_3_diodes.odb: private ECO_LAST_DIR := $(DIODE_DIR)
$(STAGE_DIR)/6_3_diodes.odb: private KEEPOUT_DIR := $(DIODE_DIR)/keepout
$(STAGE_DIR)/6_3_diodes.odb: $(STAMP_DIR)/6_3_diodes.stamp
	rm -rf $(DIODE_DIR) && mkdir -p $(DIODE_DIR)
	env DIODE_INPUT=$(STAGE_DIR)/6_2_eco.odb DIODE_OUTPUT=$(DIODE_DIR)/placed.odb DIODE_REPORT=$(DIODE_DIR)/diodes.rpt \
	  $(OPENROAD) $(FS)/macro_diodes.tcl > $(DIODE_DIR)/place.log 2>&1 || { grep -E "^macro diodes|Error" $(DIODE_DIR)/place.log; exit 1; }
	grep -E "^macro diodes|^saved" $(DIODE_DIR)/place.log
	$(call ECO_LAST_ROUTE,$(DIODE_DIR)/placed.odb,$(DIODE_DIR)/routed.odb,route)
	$(call KEEPOUT_ROUTE,$(DIODE_DIR)/routed.odb,$@)
	test $@ -nt $(STAMP_DIR)/6_3_diodes.stamp

.PHONY: diodes
diodes: $(STAGE_DIR)/6_3_diodes.odb
endif

ifeq ($(FLOW_VARIANT),$(STATUS_VARIANT))
# Release 1.4's ECO edits release 1.3's final database with spare gates alone. The
# changed nets keep their wires: the held route routes only the branches to new pins,
# on Metal2 to Metal4, in a scratch database that holds every other wire as fixed, and
# the splice copies them back with a rule check over each changed net's region. An
# antenna violation that the splice finds is fixed by a jumper in the next held route,
# up to three routes. Every mode is timed at both corners before and after.
STATUS_RELEASE_DIR := $(FLOW_DIR)/$(PLANNED_VARIANT)
STATUS_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
STATUS_ECO_INPUTS := $(STATUS_RELEASE_DIR)/6_final.odb $(STATUS_RELEASE_DIR)/6_final.def $(STAGE_COMMON) \
  $(FS)/edit.tcl $(FS)/held_route.tcl $(FS)/splice.tcl $(FS)/timing.tcl flow/hop_mismatch_splice.tcl \
  scripts/eco_branch.py scripts/eco_def.py scripts/status_terms.py flow/extract.tcl flow/parasitics.tcl \
  $(wildcard flow/rpr_fsu_*.sdc)
STATUS_BRANCH = python3 scripts/eco_branch.py --lef $(STATUS_TECH_LEF)
STATUS_TIMING = env FLOW_VARIANT=$(FLOW_VARIANT) STAGE_DIR=$(STAGE_DIR) ORFS_RESULTS=$(ORFS_RESULTS) \
  openroad -no_init -no_splash -exit -threads 2 $(FS)/timing.tcl
FINAL_INPUT := $(STAGE_DIR)/6_2_eco.odb

.PHONY: status-release-database
status-release-database:
	$(MAKE) --no-print-directory FLOW_VARIANT=$(PLANNED_VARIANT) final gds

$(STAMP_DIR)/6_2_eco.stamp: status-release-database FORCE
	$(call stamp,$(STATUS_ECO_INPUTS),$(NUM_CORES))

# The database takes the name that release 1.3's final stage script reads.
$(STAGE_DIR)/6_2_eco.odb: $(STAMP_DIR)/6_2_eco.stamp
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)/splice
	openroad -python -no_splash -exit -threads 1 scripts/status_terms.py --settings $(FS)/settings.tcl \
	  $(STATUS_RELEASE_DIR)/6_final.odb | tee $(ECO_DIR)/terms.rpt
	$(STATUS_BRANCH) shapes --def $(STATUS_RELEASE_DIR)/6_final.def --layers Metal2 --out $(ECO_DIR)/wire_shapes.txt
	env ECO_INPUT=$(STATUS_RELEASE_DIR)/6_final.odb ECO_OUTPUT=$(ECO_DIR)/edited.odb ECO_DIR=$(ECO_DIR) \
	  ECO_WIRE_SHAPES=$(ECO_DIR)/wire_shapes.txt $(OPENROAD) $(FS)/edit.tcl > $(ECO_DIR)/edit.log 2>&1 \
	  || { cat $(ECO_DIR)/edit.rpt; tail $(ECO_DIR)/edit.log; exit 1; }
	cat $(ECO_DIR)/edit.rpt
	$(STATUS_BRANCH) cut --def $(ECO_DIR)/route_in.def --nets $(ECO_DIR)/changed_nets.txt --pins $(ECO_DIR)/pins.txt \
	  --out $(ECO_DIR)/route_cut.def | tee $(ECO_DIR)/cut.rpt
	$(STATUS_BRANCH) hold --def $(ECO_DIR)/route_cut.def --nets $(ECO_DIR)/changed_nets.txt --pins $(ECO_DIR)/pins.txt \
	  --out $(ECO_DIR)/route_held.def --routed $(ECO_DIR)/route_nets.txt
	sed 's/ [a-z]*$$//' $(ECO_DIR)/changed_nets.txt > $(ECO_DIR)/splice/route_nets.txt
	for round in 1 2 3; do \
	  env ECO_DIR=$(ECO_DIR) $(OPENROAD) $(FS)/held_route.tcl > $(ECO_DIR)/held_route_$$round.log 2>&1 \
	    || { grep -E "^eco held|Error" $(ECO_DIR)/held_route_$$round.log; cat $(ECO_DIR)/route_drc.rpt; exit 1; }; \
	  grep -E "^eco held|Number of violations" $(ECO_DIR)/held_route_$$round.log; \
	  $(STATUS_BRANCH) splice --kept $(ECO_DIR)/route_cut.def --routed $(ECO_DIR)/route_held_routed.def \
	    --nets $(ECO_DIR)/changed_nets.txt --out $(ECO_DIR)/splice/route_wires.tcl; \
	  env ECO_INPUT=$(ECO_DIR)/edited.odb ECO_OUTPUT=$(ECO_DIR)/routed.odb ECO_ROUTE_DIR=$(ECO_DIR)/splice \
	    $(OPENROAD) $(FS)/splice.tcl > $(ECO_DIR)/splice_$$round.log 2>&1 || { tail $(ECO_DIR)/splice_$$round.log; exit 1; }; \
	  grep -E "^eco route|^eco splice" $(ECO_DIR)/splice_$$round.log; \
	  test -e $(ECO_DIR)/splice/antenna_nets.txt; \
	  if [ ! -s $(ECO_DIR)/splice/antenna_nets.txt ]; then break; fi; \
	  if [ $$round = 3 ]; then echo "antenna violations after three routes"; exit 1; fi; \
	  { cat $(ECO_DIR)/splice/antenna_nets.txt; echo; } >> $(ECO_DIR)/jumper_nets.txt; \
	done
	test $(ECO_DIR)/routed.odb -nt $(STAMP_DIR)/6_2_eco.stamp
	$(STATUS_BRANCH) compare --kept $(ECO_DIR)/route_cut.def --routed $(ECO_DIR)/route_held_routed.def \
	  --spliced $(ECO_DIR)/splice/route_spliced.def --nets $(ECO_DIR)/changed_nets.txt
	$(STATUS_BRANCH) wires --before $(STATUS_RELEASE_DIR)/6_final.def --after $(ECO_DIR)/splice/route_spliced.def \
	  --nets $(ECO_DIR)/changed_nets.txt | tee $(ECO_DIR)/wires.rpt
	env EXTRACT_ODB=$(ECO_DIR)/routed.odb EXTRACT_PREFIX=$(ECO_DIR)/routed $(OPENROAD) flow/extract.tcl \
	  > $(ECO_DIR)/extract.log 2>&1 || { tail $(ECO_DIR)/extract.log; exit 1; }
	for label in before after; do \
	  if [ $$label = before ]; then odb=$(STATUS_RELEASE_DIR)/6_final.odb; wires=$(STATUS_RELEASE_DIR)/6_final; spares=; \
	  else odb=$(ECO_DIR)/routed.odb; wires=$(ECO_DIR)/routed; spares=TIMING_SPARES=$(ECO_DIR)/used_spares.txt; fi; \
	  for mode in func shift capture; do for corner in slow fast; do \
	    name=$(ECO_DIR)/timing_$${label}_$${mode}_$$corner; \
	    env TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_LABEL=$$label TIMING_ODB=$$odb TIMING_PARASITICS=$$wires \
	      TIMING_REPORT=$$name.rpt $$spares $(STATUS_TIMING) > $$name.log 2>&1 & \
	  done; done; \
	  wait; \
	done
	for label in before after; do for mode in func shift capture; do for corner in slow fast; do \
	  name=$(ECO_DIR)/timing_$${label}_$${mode}_$$corner; \
	  test -s $$name.rpt || { tail $$name.log; exit 1; }; \
	  cat $$name.rpt; \
	done; done; done | tee $(ECO_DIR)/timing.rpt
	cp $(ECO_DIR)/routed.odb $@
	test $@ -nt $(STAMP_DIR)/6_2_eco.stamp
endif

# a refusal term read through its inverter stops the term check
.PHONY: status-terms-case
status-terms-case:
	test -s $(FLOW_DIR)/$(PLANNED_VARIANT)/6_final.odb
	mkdir -p $(STAGE_DIR)
	! openroad -python -no_splash -exit -threads 1 scripts/status_terms.py --settings tests/cases/status_terms_inverted.tcl \
	  $(FLOW_DIR)/$(PLANNED_VARIANT)/6_final.odb > $(STAGE_DIR)/case_status_terms.log 2>&1
	grep -q "^FAIL: refused net u_cfg_handler/_0586_ differs from the RTL's refused in 131072 of" $(STAGE_DIR)/case_status_terms.log
	@echo "term check fails on the inverted refusal"

# a clock leaf with nine sinks stops the clock stage's fanout check
.PHONY: clock-split-case
clock-split-case: $(STAGE_DIR)/5_3_clock.odb
	env GOOD_ODB=$< BAD_ODB=$(CLOCK_ECO_DIR)/case_over.odb \
	  openroad -no_init -no_splash -exit tests/cases/clock_fanout_over.tcl > $(CLOCK_ECO_DIR)/case_over_odb.log 2>&1
	! env CLOCK_ECO_PASS=check CLOCK_ECO_INPUT=$(CLOCK_ECO_DIR)/case_over.odb $(OPENROAD) $(FS)/clock_split.tcl \
	  > $(CLOCK_ECO_DIR)/case_over.log 2>&1
	grep -q "has 9 loads .* over the fanout limit of 8" $(CLOCK_ECO_DIR)/case_over.log
	@echo "clock fanout check fails on the leaf with nine sinks"

# setup, hold, slew and capacitance of every mode and corner as the ECO reads them
ECO_TIMING_ODB ?= $(STAGE_DIR)/6_final.odb
ECO_TIMING_DIR := $(STAGE_DIR)/eco_timing

.PHONY: eco-timing
eco-timing: $(ECO_TIMING_ODB)
	mkdir -p $(ECO_TIMING_DIR)
	env EXTRACT_ODB=$(ECO_TIMING_ODB) EXTRACT_PREFIX=$(ECO_TIMING_DIR)/wires $(OPENROAD) flow/extract.tcl \
	  > $(ECO_TIMING_DIR)/extract.log 2>&1 || { tail $(ECO_TIMING_DIR)/extract.log; exit 1; }
	for mode in func shift capture; do for corner in slow typ fast; do \
	  env ECO_MODE=$$mode ECO_CORNER=$$corner ECO_CHECK=report ECO_INPUT=$(ECO_TIMING_ODB) \
	    ECO_PARASITICS=$(ECO_TIMING_DIR)/wires $(OPENROAD) flow/eco.tcl > $(ECO_TIMING_DIR)/$${mode}_$$corner.log 2>&1; \
	  grep "^eco " $(ECO_TIMING_DIR)/$${mode}_$$corner.log; \
	done; done

# an extracted SPEF whose capacitance is already scaled stops the extraction
.PHONY: eco-parasitics-case
eco-parasitics-case:
	mkdir -p $(ECO_TIMING_DIR)
	! env EXTRACT_ODB=$(ROUTED) EXTRACT_PREFIX=$(ECO_TIMING_DIR)/case EXTRACT_CASE=tests/cases/extraction_scaled.tcl \
	  $(OPENROAD) flow/extract.tcl > $(ECO_TIMING_DIR)/case_scaled.log 2>&1
	grep -q "no capacitance unit of 1 PF" $(ECO_TIMING_DIR)/case_scaled.log
	@echo "extraction fails on the scaled SPEF"

# Release 2.1's final stage reads the placement database too (flow/mend150/final.tcl).
ifeq ($(FLOW_VARIANT),$(MEND_VARIANT))
MEND_FINAL := $(FS)/final_copy.tcl $(STAGE_DIR)/3_3_repair.odb
endif
$(eval $(call own_stage,6_final,$(FINAL_INPUT),final,flow/parasitics.tcl $(MEND_FINAL)))

.PHONY: cts grt route clock final gds
cts: $(STAGE_DIR)/4_2_hold.odb
grt: $(STAGE_DIR)/5_1_grt.odb
route: $(STAGE_DIR)/5_2_route.odb
clock: $(STAGE_DIR)/5_3_clock.odb
final: $(STAGE_DIR)/6_final.odb

# GDS from the final DEF, with the cells' and the SRAMs' layouts merged
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
ifeq ($(FLOW_VARIANT),$(FILTER_VARIANT))
SRAM_MACROS := $(FILTER_MACROS)
endif
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
LAYOUT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
GDS := $(STAGE_DIR)/6_final.gds

# KLayout reads the LEF paths of a technology file relative to the DEF's folder, and
# a wrong path only warns and drops the vias, so the copy is written for that folder.
$(STAGE_DIR)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LAYOUT_LEFS) --reference-dir $(STAGE_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map

$(GDS): $(STAGE_DIR)/6_final.odb $(STAGE_DIR)/klayout.lyt
	env GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=rpr_fsu -rd in_def=$(STAGE_DIR)/6_final.def -rd in_files="$(LAYOUT_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(STAGE_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(STAGE_DIR)/6_gds.log
	! grep -E "^\[ERROR\]|Cannot find|not found" $(STAGE_DIR)/6_gds.log
	test -s $@

gds: $(GDS)

# Antenna ratios measured on the GDS with the SRAMs' own metal and gates, which the
# router's check_antennas and sign-off's antenna check do not read. The kit's deck
# counts a driver that only a higher metal joins; its copy here, written from the kit's
# deck at run time, counts a driver or a diode only from the metal that joins it to
# the gate. scripts/antenna_strict.py fails on a cumulative ratio above 220 against
# the rule's 200 and on any item of the other rules, and lists the gates between.
ANTENNA_DIR := $(STAGE_DIR)/antenna_strict
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_STRICT = klayout -b -r $(ANTENNA_DIR)/strict.drc -rd threads=$(NUM_CORES)

$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@
	grep -q "\"d\" => diode, var =>" $@
	grep -q "area(d) > 0.16 ? 0 : area(#{var})" $@
	grep -q "put('has_diode', 0)" $@

.PHONY: antenna-strict antenna-strict-case
antenna-strict: $(GDS) $(ANTENNA_DIR)/strict.drc
	rm -f $(ANTENNA_DIR)/antenna.lyrdb
	$(ANTENNA_STRICT) -rd input=$(GDS) -rd topcell=rpr_fsu -rd report=$(ANTENNA_DIR)/antenna.lyrdb \
	  > $(ANTENNA_DIR)/antenna.log 2>&1 || { tail $(ANTENNA_DIR)/antenna.log; exit 1; }
	python3 scripts/antenna_strict.py $(ANTENNA_DIR)/antenna.lyrdb --out $(ANTENNA_DIR)/antenna.rpt

# an inverter whose input carries 240 um2 of Metal1 fails the check
antenna-strict-case: $(ANTENNA_DIR)/strict.drc
	python3 tests/cases/antenna_long_input.py $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ANTENNA_DIR)/case.gds
	rm -f $(ANTENNA_DIR)/case.lyrdb
	$(ANTENNA_STRICT) -rd input=$(ANTENNA_DIR)/case.gds -rd topcell=antenna_case -rd report=$(ANTENNA_DIR)/case.lyrdb \
	  > $(ANTENNA_DIR)/case_run.log 2>&1 || { tail $(ANTENNA_DIR)/case_run.log; exit 1; }
	! python3 scripts/antenna_strict.py $(ANTENNA_DIR)/case.lyrdb > $(ANTENNA_DIR)/case.log 2>&1
	grep -q "Ant.b_Metal1 ratio 994.9 .* OVER" $(ANTENNA_DIR)/case.log
	@echo "antenna check fails on the inverter with the long input"

# hand-off views: GDS, abstract, a timing model for each corner written in a session
# of its own, the final netlist, parasitics and the constraints of every mode
VIEWS_DIR := $(ROOT)/build/views$(if $(filter-out base,$(FLOW_VARIANT)),_$(FLOW_VARIANT))
# The views of releases 2.1 and 3.0 carry each mode's constraints for each corner with
# the port delays as numbers (make view-sdc), the others the flow's constraints.
VIEWS_SDC = cp $(FT)/rpr_fsu_*.sdc $(VIEWS_DIR)/
ifneq ($(filter $(FLOW_VARIANT),$(MEND_VARIANT) $(FILTER_VARIANT)),)
VIEWS_SDC = $(MAKE) --no-print-directory view-sdc
endif

.PHONY: views
views: $(GDS)
	mkdir -p $(VIEWS_DIR)
	for corner in slow typ fast; do \
	  test -s $(STAGE_DIR)/6_final_$$corner.spef; \
	  env VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) $(FT)/views.tcl > $(VIEWS_DIR)/views_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	  test -s $(VIEWS_DIR)/rpr_fsu_$$corner.lib; \
	  cp $(STAGE_DIR)/6_final_$$corner.spef $(VIEWS_DIR)/rpr_fsu_$$corner.spef; \
	done
	test -s $(VIEWS_DIR)/rpr_fsu.lef
	cp $(GDS) $(VIEWS_DIR)/rpr_fsu.gds
	cp $(STAGE_DIR)/6_final.v $(VIEWS_DIR)/rpr_fsu.v
	$(VIEWS_SDC)
	ls -l $(VIEWS_DIR)

# hand-off constraints: each mode at each corner with the port budgets as numbers, from
# the mean clock arrivals of the final database ($(FS)/view_sdc.tcl)
VIEW_SDCS := $(foreach mode,func shift capture,$(foreach corner,slow typ fast,$(mode)_$(corner)))

.PHONY: view-sdc view-sdc-check view-sdc-case
view-sdc:
	test -s $(STAGE_DIR)/6_final.odb
	mkdir -p $(VIEWS_DIR)
	for view in $(VIEW_SDCS); do \
	  env VIEW_MODE=$${view%_*} VIEW_CORNER=$${view#*_} VIEW_ODB=$(STAGE_DIR)/6_final.odb \
	    VIEW_SDC=$(VIEWS_DIR)/rpr_fsu_$$view.sdc $(OPENROAD) $(FS)/view_sdc.tcl \
	    > $(VIEWS_DIR)/view_sdc_$$view.log 2>&1 || { tail $(VIEWS_DIR)/view_sdc_$$view.log; exit 1; }; \
	  grep "^view sdc:" $(VIEWS_DIR)/view_sdc_$$view.log; \
	done

# each hand-off SDC read by plain sta with the kit's libraries and the final netlist; a
# warning or an error fails it
VIEW_CHECK = env VIEW_CORNER=$(2) VIEW_SDC=$(1) VIEW_NETLIST=$(VIEWS_DIR)/rpr_fsu.v VIEW_MASTERS="$(SRAM_MACROS)" \
  sta -no_init -no_splash -exit $(FS)/view_sdc_check.tcl

view-sdc-check:
	test -s $(VIEWS_DIR)/rpr_fsu.v
	for view in $(VIEW_SDCS); do \
	  test -s $(VIEWS_DIR)/rpr_fsu_$$view.sdc; \
	  $(call VIEW_CHECK,$(VIEWS_DIR)/rpr_fsu_$$view.sdc,$${view#*_}) > $(VIEWS_DIR)/check_$$view.log 2>&1 \
	    || { cat $(VIEWS_DIR)/check_$$view.log; exit 1; }; \
	  ! grep -iE "warning|error" $(VIEWS_DIR)/check_$$view.log || exit 1; \
	  grep "^view sdc check:" $(VIEWS_DIR)/check_$$view.log; \
	done

# the flow's own SDC names the sign-off install and fails the check
view-sdc-case:
	test -s $(VIEWS_DIR)/rpr_fsu.v
	! $(call VIEW_CHECK,$(FS)/rpr_fsu_func.sdc,slow) > $(VIEWS_DIR)/case_view_sdc.log 2>&1
	grep -q "^FAIL $(FS)/rpr_fsu_func.sdc holds /opt/signoff" $(VIEWS_DIR)/case_view_sdc.log
	@echo "view sdc check fails on the flow's constraints, which source the sign-off install"

# the timing model of each corner against the block's own timing on the same
# parasitics, after make views
.PHONY: model-check model-check-case
model-check:
	for corner in slow typ fast; do \
	  test -s $(VIEWS_DIR)/rpr_fsu_$$corner.lib; \
	  env MODEL_CORNER=$$corner MODEL_FIGURES=$(STAGE_DIR)/model_block_$$corner.csv $(OPENROAD) $(FT)/model_check.tcl \
	    > $(STAGE_DIR)/model_check_$$corner.log 2>&1 || { tail -20 $(STAGE_DIR)/model_check_$$corner.log; exit 1; }; \
	done
	status=0; for corner in slow typ fast; do \
	  python3 scripts/model_check.py --corner $$corner --model $(VIEWS_DIR)/rpr_fsu_$$corner.lib \
	    --block $(STAGE_DIR)/model_block_$$corner.csv > $(STAGE_DIR)/model_check_$$corner.rpt || status=1; \
	  grep -E "^(worst|FAIL|model check)" $(STAGE_DIR)/model_check_$$corner.rpt; \
	  grep "^mean arrival" $(STAGE_DIR)/model_check_$$corner.log; \
	done; exit $$status

model-check-case:
	test -s $(STAGE_DIR)/model_block_slow.csv
	python3 tests/cases/model_shift_arc.py $(VIEWS_DIR)/rpr_fsu_slow.lib $(STAGE_DIR)/model_shifted_slow.lib
	! python3 scripts/model_check.py --corner slow --model $(STAGE_DIR)/model_shifted_slow.lib \
	  --block $(STAGE_DIR)/model_block_slow.csv > $(STAGE_DIR)/case_model_shifted.log 2>&1
	grep -q "^FAIL client_add_valid setup rise: .* beyond" $(STAGE_DIR)/case_model_shifted.log
	@echo "model check fails on the shifted arc"

# port margins of the integration notes, from the files of make model-check
MARGIN_FIGURES = --slow-csv $(STAGE_DIR)/model_block_slow.csv --fast-csv $(STAGE_DIR)/model_block_fast.csv \
  --slow-log $(STAGE_DIR)/model_check_slow.log --fast-log $(STAGE_DIR)/model_check_fast.log

MARGIN_OUTPUT := doc/integration_margins.rst
# the grade's margins at its own clocks (flow/grade150/rpr_fsu_func.sdc), in a table of their own
ifneq ($(filter $(FLOW_VARIANT),$(GRADE_LIKE)),)
MARGIN_CLOCKS := --clocks clk_core:6.667:0.2,clk_ringlet:13.334:0.4,clk_cfg:26.668:0.8
MARGIN_OUTPUT := doc/integration_margins_2_0.rst
endif
ifeq ($(FLOW_VARIANT),$(MEND_VARIANT))
MARGIN_OUTPUT := doc/integration_margins_2_1.rst
endif
ifeq ($(FLOW_VARIANT),$(FILTER_VARIANT))
MARGIN_OUTPUT := doc/integration_margins_3_0.rst
endif

.PHONY: port-margins port-margins-case
port-margins:
	python3 scripts/port_margins.py $(MARGIN_FIGURES) $(MARGIN_CLOCKS) --output $(MARGIN_OUTPUT)

port-margins-case:
	! python3 scripts/port_margins.py $(MARGIN_FIGURES) $(MARGIN_CLOCKS) --slow-csv tests/cases/model_block_no_ocv.csv \
	  --output $(STAGE_DIR)/case_port_margins.rst > $(STAGE_DIR)/case_port_margins.log 2>&1
	grep -q "FAIL tests/cases/model_block_no_ocv.csv: missing column ocv_ns" $(STAGE_DIR)/case_port_margins.log
	test ! -e $(STAGE_DIR)/case_port_margins.rst
	! python3 scripts/port_margins.py $(MARGIN_FIGURES) --clocks clk_core:6.667:0.2,clk_ringlet:13.334,clk_cfg:26.668:0.8 \
	  --output $(STAGE_DIR)/case_port_clocks.rst > $(STAGE_DIR)/case_port_clocks.log 2>&1
	grep -q "FAIL --clocks .*: 'clk_ringlet:13.334' is not clock:period:uncertainty" $(STAGE_DIR)/case_port_clocks.log
	test ! -e $(STAGE_DIR)/case_port_clocks.rst
	@echo "port margins fail on the missing column and on a clock without its uncertainty"

# pin table of the integration notes, from the final database
PIN_TABLE_OUTPUT := doc/integration_pins.rst
ifeq ($(FLOW_VARIANT),$(FILTER_VARIANT))
PIN_TABLE_OUTPUT := doc/integration_pins_3_0.rst
endif

.PHONY: pin-table
pin-table:
	test -s $(STAGE_DIR)/6_final.odb
	env PIN_ODB=$(STAGE_DIR)/6_final.odb PIN_TABLE=$(ROOT)/$(PIN_TABLE_OUTPUT) \
	  openroad -no_init -no_splash -exit -threads 1 flow/pin_table.tcl

# insertion delay and skew of the clock trees, one corner a session
CLOCK_ODB ?= $(STAGE_DIR)/4_2_hold.odb

.PHONY: clock-report clock-report-case
clock-report: $(CLOCK_ODB)
	status=0; for corner in slow fast; do \
	  env CLOCK_CORNER=$$corner CLOCK_ODB=$(CLOCK_ODB) $(OPENROAD) $(FS)/clock_report.tcl \
	    > $(STAGE_DIR)/clock_$$corner.log 2>&1 || status=1; \
	  cat $(STAGE_DIR)/clock_$$corner.rpt; echo; \
	done; exit $$status

clock-report-case: $(CLOCK_ODB)
	! env CLOCK_CORNER=fast CLOCK_ODB=$(CLOCK_ODB) CLOCK_LIMITS=tests/cases/clock_limits_tight.tcl \
	  $(OPENROAD) $(FS)/clock_report.tcl > $(STAGE_DIR)/case_clock_limits.log 2>&1
	grep -q "clk_core insertion .* over 0.50 ns" $(STAGE_DIR)/case_clock_limits.log
	grep -q "skew .* beyond 0.05 ns" $(STAGE_DIR)/case_clock_limits.log
	@echo "clock report fails on the tight limits"

# nets that a macro separates from north to south, on the placed database
.PHONY: blocked-nets
blocked-nets:
	test -s $(PLACED)
	env BLOCKED_ODB=$(PLACED) $(OPENROAD) flow/blocked_nets.tcl | grep -A30 "^blocked nets"

# setup and hold of every mode, one corner a session
TIMING_ODB ?= $(STAGE_DIR)/4_2_hold.odb

.PHONY: mode-timing
mode-timing: $(TIMING_ODB)
	status=0; for mode in func shift capture; do for corner in slow fast; do \
	  rm -f $(STAGE_DIR)/timing_$${mode}_$$corner.rpt; \
	  env TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_ODB=$(TIMING_ODB) $(OPENROAD) $(FT)/mode_timing.tcl \
	    > $(STAGE_DIR)/timing_$${mode}_$$corner.log 2>&1 || status=1; \
	  cat $(STAGE_DIR)/timing_$${mode}_$$corner.rpt; \
	done; done; exit $$status

# picture of the routed layout
PICTURE_OUT ?= $(if $(filter $(FLOW_VARIANT),$(MEND_VARIANT)),runs/mend150_layout.png,runs/routed.png)

.PHONY: picture
picture: $(STAGE_DIR)/6_final.odb
	env PICTURE_ODB=$< PICTURE_PNG=$(STAGE_DIR)/routed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(STAGE_DIR)/picture.log 2>&1
	convert $(STAGE_DIR)/routed_full.png -resize 50% -colors 8 $(PICTURE_OUT)

# pictures of the ECO's final database: the whole die and a close view of each new gate
.PHONY: eco-picture
eco-picture: $(STAGE_DIR)/6_final.odb
	rm -rf $(STAGE_DIR)/eco_picture && mkdir -p $(STAGE_DIR)/eco_picture
	env PICTURE_ODB=$< PICTURE_DIR=$(STAGE_DIR)/eco_picture QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/eco_picture.tcl > $(STAGE_DIR)/eco_picture/picture.log 2>&1
	for view in die gate0 gate1; do test -s $(STAGE_DIR)/eco_picture/eco_$$view.png; done
	convert $(STAGE_DIR)/eco_picture/eco_gate0.png $(STAGE_DIR)/eco_picture/eco_gate1.png -append \
	  -resize x$$(identify -format %h $(STAGE_DIR)/eco_picture/eco_die.png) $(STAGE_DIR)/eco_picture/gates.png
	convert $(STAGE_DIR)/eco_picture/eco_die.png $(STAGE_DIR)/eco_picture/gates.png +append -colors 64 \
	  runs/eco_layout.png

# pictures of release 1.4's final database: the die with the changed nets and the used
# spares, and a close view of each used spare
.PHONY: status-picture
status-picture: $(STAGE_DIR)/6_final.odb
	rm -rf $(STAGE_DIR)/status_picture && mkdir -p $(STAGE_DIR)/status_picture
	env PICTURE_ODB=$< PICTURE_DIR=$(STAGE_DIR)/status_picture PICTURE_SPARES=$(ECO_DIR)/used_spares.txt \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/status_write/picture.tcl \
	  > $(STAGE_DIR)/status_picture/picture.log 2>&1 || { tail $(STAGE_DIR)/status_picture/picture.log; exit 1; }
	for view in die gate0 gate1 gate2 gate3; do test -s $(STAGE_DIR)/status_picture/$$view.png; done
	cd $(STAGE_DIR)/status_picture && convert \( gate0.png gate1.png +append \) \( gate2.png gate3.png +append \) \
	  -append -resize x$$(identify -format %h die.png) gates.png
	convert $(STAGE_DIR)/status_picture/die.png $(STAGE_DIR)/status_picture/gates.png +append -resize 50% -colors 64 \
	  runs/eco_status_write.png

# a build's stage stamps against the stamps that this checkout writes, on the build's
# own databases
STAGE_STAMPS ?= $(STAMP_DIR)
STAGE_BUILD ?= $(abspath $(STAGE_STAMPS)/../../..)

.PHONY: stage-inputs stage-inputs-case
stage-inputs:
	python3 scripts/stage_inputs.py --variant $(FLOW_VARIANT) --stamps $(STAGE_STAMPS) --build $(STAGE_BUILD)

stage-inputs-case:
	rm -rf $(STAGE_DIR)/case_stamps && mkdir -p $(STAGE_DIR)/case_stamps
	cp $(STAGE_STAMPS)/$$(ls $(STAGE_STAMPS) | grep -m1 "^2_.*stamp$$") $(STAGE_DIR)/case_stamps/
	sed -i '1s/^/1/' $(STAGE_DIR)/case_stamps/*.stamp
	! python3 scripts/stage_inputs.py --variant $(FLOW_VARIANT) --stamps $(STAGE_DIR)/case_stamps --build $(STAGE_BUILD) \
	  > $(STAGE_DIR)/case_stamps.log 2>&1
	grep -q "^DIFFERENT .*: line 1:" $(STAGE_DIR)/case_stamps.log
	@echo "stage input check fails on the changed stamp"

# sign-off's early checks on the placed database
.PHONY: early
early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED)

# divider phase simulation of the variant's copy, and its failure on a wrong clk_cfg enable
DIVIDER_ROOT := $(patsubst %/rtl/rpr_fsu.sv,%,$(filter %/rtl/rpr_fsu.sv,$(RTL_FILES)))
DIVIDER_SOURCES = rtl/clock_reset.sv rtl/clock_mux.sv rtl/clock_gate.sv rtl/reset_sync.sv
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
DIVIDER_DIR = $(FLOW_DIR)/divider_phase
VERILATE = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module divider_phase_tb $(CELL_MODELS)/sg13g2_udp.v -v $(CELL_MODELS)/sg13g2_stdcell.v

.PHONY: divider-phase divider-phase-case
divider-phase:
	mkdir -p $(DIVIDER_DIR)
	$(VERILATE) -Mdir $(DIVIDER_DIR)/good tests/divider_phase/divider_phase_tb.sv $(addprefix $(DIVIDER_ROOT)/,$(DIVIDER_SOURCES)) \
	  > $(DIVIDER_DIR)/good.log 2>&1 || { cat $(DIVIDER_DIR)/good.log; exit 1; }
	$(DIVIDER_DIR)/good/Vdivider_phase_tb | tee $(DIVIDER_DIR)/good_run.log
	grep -q "divider phase: PASS" $(DIVIDER_DIR)/good_run.log

divider-phase-case:
	rm -rf $(DIVIDER_DIR)/up && mkdir -p $(DIVIDER_DIR)/up && cd $(DIVIDER_ROOT) && cp --parents $(DIVIDER_SOURCES) $(DIVIDER_DIR)/up/
	patch -d $(DIVIDER_DIR)/up -p1 < tests/cases/divider_cfg_enable.patch
	cd $(DIVIDER_DIR)/up && $(VERILATE) -Mdir obj $(ROOT)/tests/divider_phase/divider_phase_tb.sv $(DIVIDER_SOURCES) > build.log 2>&1
	! $(DIVIDER_DIR)/up/obj/Vdivider_phase_tb > $(DIVIDER_DIR)/up_run.log 2>&1
	grep -q "clk_cfg rose without clk_ringlet" $(DIVIDER_DIR)/up_run.log
	@echo "divider phase check fails on the wrong clk_cfg enable"

# The whole sign-off: every stage from a clean build to GDS and the views, then the
# command and the project's own scripts on the final database. Every step runs, and
# the target fails if any of them failed. make signoff judges the newest signed-off
# release, 2.1 (variant mend150, release 2.0 with two function mends and the port hold,
# rebuilt from synthesis), as make signoff-2.1 does, and make signoff-2.1-133 judges
# its layout at the 133.3 MHz grade. make signoff-2.0 judges release 2.0 (variant
# grade150, the 150 MHz grade of release 1.4's function rebuilt from synthesis), and
# make signoff-1.4 judges release 1.4
# (variant status_write, the metal-only ECO on release 1.3's database, the 133.3 MHz
# grade), and make signoff-1.3 judges release 1.3 (variant planned).
# make signoff-1.1.1 judges release 1.1.1 (the ECO on release 1.0's database, variant
# hop_mismatch), make signoff-1.2 release 1.2 (variant recovery) and make signoff-1.0
# release 1.0 alone. make signoff-2.0 also holds the stage inputs of releases 1.0,
# 1.1.1, 1.3 and 1.4 to their committed stamps (runs/stamps).
SIGNOFF_DIR := $(ROOT)/build/signoff
SIGNOFF_ARGS ?=
ifeq ($(FLOW_VARIANT),$(ECO_VARIANT))
SIGNOFF_CONFIG := $(ECO_SIGNOFF)
SIGNOFF_INPUTS := eco-source synth views
else ifeq ($(FLOW_VARIANT),$(RECOVERY_VARIANT))
SIGNOFF_CONFIG := $(RECOVERY_SIGNOFF)
SIGNOFF_INPUTS := eco-source views
SIGNOFF_CASES := clock-split-case
else ifeq ($(FLOW_VARIANT),$(STATUS_VARIANT))
SIGNOFF_CONFIG := $(STATUS_SIGNOFF)
SIGNOFF_INPUTS := status-write-source synth views
SIGNOFF_CASES := status-terms-case spare-cells spare-cells-case spare-used-case mask-list mask-list-case \
  SPARE_ODB=$(STAGE_DIR)/6_final.odb SPARE_USED=$(ECO_DIR)/used_spares.txt
else ifeq ($(FLOW_VARIANT),$(GRADE_VARIANT))
SIGNOFF_CONFIG := $(GRADE_SIGNOFF)
SIGNOFF_INPUTS := grade150-source views
SIGNOFF_CASES := clock-split-case grade150-lef grade150-lef-case spare-cells spare-cells-case spare-keepout-case \
  SPARE_ODB=$(STAGE_DIR)/6_final.odb SPARE_DIR=$(STAGE_DIR)/spares SPARE_RECORD=runs/spare_cells_2_0.rst \
  SPARE_KEEPOUT=0.35 SPARE_SETTINGS='flow/settings.tcl flow/recovery/settings.tcl flow/planned/settings.tcl $(FS)/settings.tcl'
SIGNOFF_RELEASES := stage-inputs-releases stage-inputs-releases-case
else ifeq ($(FLOW_VARIANT),$(MEND_VARIANT))
SIGNOFF_CONFIG := $(MEND_SIGNOFF)
SIGNOFF_INPUTS := mend150-source views
SIGNOFF_CASES := clock-split-case grade150-lef grade150-lef-case spare-cells spare-cells-case spare-keepout-case \
  view-sdc-check view-sdc-case mend150-fault-cases antenna-strict antenna-strict-case \
  SPARE_ODB=$(STAGE_DIR)/6_final.odb SPARE_DIR=$(STAGE_DIR)/spares SPARE_RECORD=runs/spare_cells_2_1.rst \
  SPARE_KEEPOUT=0.35 SPARE_SETTINGS='flow/settings.tcl flow/recovery/settings.tcl flow/planned/settings.tcl $(FS)/settings.tcl'
SIGNOFF_RELEASES := stage-inputs-releases stage-inputs-releases-case
else ifeq ($(FLOW_VARIANT),$(FILTER_VARIANT))
SIGNOFF_CONFIG := $(FILTER_SIGNOFF)
SIGNOFF_INPUTS := filter1024-source views
SIGNOFF_CASES := clock-split-case spare-cells spare-cells-case spare-keepout-case \
  view-sdc-check view-sdc-case \
  SPARE_ODB=$(STAGE_DIR)/6_final.odb SPARE_DIR=$(STAGE_DIR)/spares SPARE_RECORD=runs/spare_cells_3_0.rst \
  SPARE_KEEPOUT=0.35 SPARE_SETTINGS='flow/settings.tcl flow/recovery/settings.tcl flow/planned/settings.tcl \
  flow/grade150/settings.tcl $(FS)/settings.tcl'
SIGNOFF_RELEASES := stage-inputs-releases stage-inputs-releases-case
else ifeq ($(FLOW_VARIANT),$(PLANNED_VARIANT))
SIGNOFF_CONFIG := $(PLANNED_SIGNOFF)
SIGNOFF_INPUTS := eco-source views
SIGNOFF_CASES := clock-split-case spare-cells spare-cells-case SPARE_ODB=$(STAGE_DIR)/6_final.odb
else
SIGNOFF_CONFIG := signoff/rpr_fsu.toml
SIGNOFF_INPUTS := views
endif

.PHONY: signoff signoff-3.0 signoff-2.1 signoff-2.0 signoff-1.4 signoff-1.3 signoff-1.2 signoff-1.1.1 signoff-1.0 signoff-variant
signoff: signoff-2.1

signoff-1.4:
	$(MAKE) --no-print-directory FLOW_VARIANT=$(STATUS_VARIANT) signoff-variant

signoff-2.0:
	$(MAKE) --no-print-directory FLOW_VARIANT=$(GRADE_VARIANT) signoff-variant

signoff-2.1:
	$(MAKE) --no-print-directory FLOW_VARIANT=$(MEND_VARIANT) signoff-variant

signoff-3.0:
	$(MAKE) --no-print-directory FLOW_VARIANT=$(FILTER_VARIANT) signoff-variant

signoff-1.3:
	$(MAKE) --no-print-directory FLOW_VARIANT=$(PLANNED_VARIANT) signoff-variant

signoff-1.2:
	$(MAKE) --no-print-directory FLOW_VARIANT=$(RECOVERY_VARIANT) signoff-variant

signoff-1.1.1:
	$(MAKE) --no-print-directory FLOW_VARIANT=$(ECO_VARIANT) signoff-variant

signoff-1.0:
	$(MAKE) --no-print-directory FLOW_VARIANT=base signoff-variant

signoff-variant: $(SIGNOFF_INPUTS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) -D variant=$(FLOW_VARIANT) --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS) 2>&1 \
	  | tee $(ROOT)/build/signoff_$(FLOW_VARIANT).log || status=1; \
	$(MAKE) --no-print-directory scan-shift scan-shift-case SCAN_ODB=$(STAGE_DIR)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory four-state four-state-case || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(STAGE_DIR)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory model-check model-check-case || status=1; \
	$(MAKE) --no-print-directory port-margins port-margins-case || status=1; \
	$(MAKE) --no-print-directory check-floorplan check-floorplan-cases || status=1; \
	$(MAKE) --no-print-directory divider-phase divider-phase-case || status=1; \
	$(MAKE) --no-print-directory reset-hold reset-hold-case || status=1; \
	$(if $(SIGNOFF_CASES),$(MAKE) --no-print-directory $(SIGNOFF_CASES) || status=1;) \
	$(if $(SIGNOFF_RELEASES),$(MAKE) --no-print-directory $(SIGNOFF_RELEASES) || status=1;) \
	exit $$status

# sign-off's function checks on the RTL and bench
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants

.PHONY: bench
bench:
	signoff run signoff/rpr_fsu.toml --only $(SIGNOFF_FUNCTION) -j $(NUM_CORES)

# the test command of the README, run by CI
# The mutant runs of the signed-off releases and of release 2.1 are part of their make
# signoff-X, so CI runs their lock, design, bench and coverage checks alone, and the
# derivative's function checks in full. The flow through placement and the checks on
# the placed design run on the delivered release's variant.
# The function checks run three at a time, each on a copy of its own, and the flow
# after them, since its synthesis makes release 2.1's copy again.
CI_VARIANT := $(MEND_VARIANT)
CI_FUNCTION := bench eco-bench eco-term-case status-write-bench status-write-term-case grade150-bench mend150-bench \
  mend150-fault-cases filter1024-bench filter1024-filter-case
CI_FLOW := place check-place check-place-case check-floorplan check-floorplan-cases reset-hold reset-hold-case early \
  divider-phase divider-phase-case scan-shift scan-shift-case four-state four-state-case

.PHONY: ci
ci:
	$(MAKE) --no-print-directory -j 3 SIGNOFF_FUNCTION=lock,design,bench,coverage $(CI_FUNCTION)
	$(MAKE) --no-print-directory FLOW_VARIANT=$(CI_VARIANT) $(CI_FLOW)
include scripts/dft.mk
include model/model.mk
include eco/eco.mk
include eco/status_write/status_write.mk
include eco/grade150/grade150.mk
include eco/mend150/mend150.mk
include eco/filter1024/function.mk
include eco/filter1024/filter1024.mk
include scripts/account.mk
include scripts/picture.mk
include scripts/spares.mk
include scripts/masks.mk
include scripts/clock_picture.mk
include scripts/stage_inputs.mk
