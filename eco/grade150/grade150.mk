# release 2.0, the 150 MHz grade: release 1.4's patched copy (release 1.1's and
# release 1.4's patches) with the grade's own timing patches applied last, in the
# order of their numbers. A timing patch moves work between cycles inside the block
# and changes no port's behaviour and no register's software view, so the model and
# the bench are release 1.4's.
GRADE_PATCHES := $(STATUS_WRITE_PATCHES) $(sort $(wildcard eco/grade150/[0-9]*.patch))

# The bench reads the committed scripts in tests/cases, so the patched model must
# write the same ones.
.PHONY: grade150-source
grade150-source:
	rm -rf $(GRADE_SOURCE) && mkdir -p $(GRADE_SOURCE)
	cp -r rtl tb model tests $(GRADE_SOURCE)/
	for fix in $(GRADE_PATCHES); do patch -s -d $(GRADE_SOURCE) -p1 < $$fix; done
	python3 $(GRADE_SOURCE)/model/rpr_fsu_model.py --self-test
	python3 $(GRADE_SOURCE)/model/make_cases.py > /dev/null
	diff -r tests/cases $(GRADE_SOURCE)/tests/cases > /dev/null || { echo "the patched model changes the scripts in tests/cases" >&2; exit 1; }
	@echo "patched copy in $(GRADE_SOURCE): $(GRADE_PATCHES)"

# function checks of the grade's configuration on its copy
.PHONY: grade150-bench
grade150-bench: grade150-source
	signoff run $(GRADE_SIGNOFF) --only $(SIGNOFF_FUNCTION) -j 4 --out build/signoff_grade150_bench

# The trial to placement of the Release 2.0 plan: synthesis at the grade's clock,
# placement, scan and placement repair, then setup at the slow corner by clock pair with
# the extra uncertainty between clocks (flow/grade150/trial_timing.tcl). Release 2.1's
# trial runs it on its own variant (TRIAL_VARIANT).
GRADE_STAGE_DIR := $(FLOW_DIR)/$(GRADE_VARIANT)
TRIAL_VARIANT ?= $(GRADE_VARIANT)
TRIAL_DIR = $(FLOW_DIR)/$(TRIAL_VARIANT)

.PHONY: grade150-trial
grade150-trial:
	$(MAKE) --no-print-directory FLOW_VARIANT=$(TRIAL_VARIANT) place
	env FLOW_VARIANT=$(TRIAL_VARIANT) STAGE_DIR=$(TRIAL_DIR) TRIAL_ODB=$(TRIAL_DIR)/3_3_repair.odb \
	  TRIAL_REPORT=$(TRIAL_DIR)/trial.rpt openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
	  flow/$(TRIAL_VARIANT)/trial_timing.tcl > $(TRIAL_DIR)/trial.log 2>&1 || { tail -20 $(TRIAL_DIR)/trial.log; exit 1; }
	cat $(TRIAL_DIR)/trial.rpt

# The grade keeps release 1.4's abstract byte for byte. The hash is that of run
# signoff_sixteenth's LEF (build/views_status_write/rpr_fsu.lef), written by sha256sum.
# Release 2.1 checks its own views against the same hash.
GRADE_VIEWS = $(if $(filter $(FLOW_VARIANT),$(GRADE_FLOWS)),$(VIEWS_DIR),$(ROOT)/build/views_$(GRADE_VARIANT))
GRADE_LEF_HASH := $(ROOT)/eco/grade150/release_1_4_lef.sha256

.PHONY: grade150-lef grade150-lef-case
grade150-lef:
	test -s $(GRADE_VIEWS)/rpr_fsu.lef
	cd $(GRADE_VIEWS) && sha256sum --check --strict $(GRADE_LEF_HASH)

grade150-lef-case:
	test -s $(GRADE_VIEWS)/rpr_fsu.lef
	rm -rf $(GRADE_VIEWS)/case_lef && mkdir -p $(GRADE_VIEWS)/case_lef
	sed '0,/SIZE/s/SIZE \([0-9.]*\)/SIZE 1\1/' $(GRADE_VIEWS)/rpr_fsu.lef > $(GRADE_VIEWS)/case_lef/rpr_fsu.lef
	! { cd $(GRADE_VIEWS)/case_lef && sha256sum --check --strict $(GRADE_LEF_HASH); } > $(GRADE_VIEWS)/case_lef/check.log 2>&1
	grep -q "rpr_fsu.lef: FAILED" $(GRADE_VIEWS)/case_lef/check.log
	@echo "abstract check fails on the LEF with a changed size"

# worst setup path of each clock pair on the grade's final database, with its
# extracted wires (flow/grade150/pair_paths.tcl)
.PHONY: grade150-paths
grade150-paths:
	test -s $(GRADE_STAGE_DIR)/6_final.odb
	rm -f $(GRADE_STAGE_DIR)/pairs_paths.rpt
	env FLOW_VARIANT=$(GRADE_VARIANT) STAGE_DIR=$(GRADE_STAGE_DIR) PAIRS_ODB=$(GRADE_STAGE_DIR)/6_final.odb \
	  PAIRS_SPEF=$(GRADE_STAGE_DIR)/6_final_slow.spef PAIRS_REPORT=$(GRADE_STAGE_DIR)/pairs.rpt \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/grade150/pair_paths.tcl > $(GRADE_STAGE_DIR)/pairs.log 2>&1 \
	  || { tail -20 $(GRADE_STAGE_DIR)/pairs.log; exit 1; }
	cat $(GRADE_STAGE_DIR)/pairs.rpt

# copy bank read paths on the grade's final database (flow/grade150/bank_paths.tcl)
.PHONY: grade150-banks
grade150-banks:
	test -s $(GRADE_STAGE_DIR)/6_final.odb
	env FLOW_VARIANT=$(GRADE_VARIANT) STAGE_DIR=$(GRADE_STAGE_DIR) BANKS_ODB=$(GRADE_STAGE_DIR)/6_final.odb \
	  BANKS_SPEF=$(GRADE_STAGE_DIR)/6_final_slow.spef openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
	  flow/grade150/bank_paths.tcl > $(GRADE_STAGE_DIR)/banks.log 2>&1 || { tail -20 $(GRADE_STAGE_DIR)/banks.log; exit 1; }
	grep "^bank " $(GRADE_STAGE_DIR)/banks.log
