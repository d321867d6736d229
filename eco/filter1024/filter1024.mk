# release 3.0, the 1,024-entry group filter derivative: flow targets of its own
FILTER_STAGE_DIR := $(FLOW_DIR)/$(FILTER_VARIANT)
FILTER_OPENROAD = env FLOW_VARIANT=$(FILTER_VARIANT) STAGE_DIR=$(FILTER_STAGE_DIR) \
  openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# trial to placement: setup at the slow corner by clock pair, with the extra
# uncertainty between clocks
.PHONY: filter1024-trial
filter1024-trial:
	$(MAKE) --no-print-directory FLOW_VARIANT=$(FILTER_VARIANT) place
	env TRIAL_ODB=$(FILTER_STAGE_DIR)/3_3_repair.odb TRIAL_REPORT=$(FILTER_STAGE_DIR)/trial.rpt \
	  $(FILTER_OPENROAD) flow/filter1024/trial_timing.tcl > $(FILTER_STAGE_DIR)/trial.log 2>&1 \
	  || { tail -20 $(FILTER_STAGE_DIR)/trial.log; exit 1; }
	cat $(FILTER_STAGE_DIR)/trial.rpt

# worst setup path of each clock pair on the final database
.PHONY: filter1024-paths
filter1024-paths:
	test -s $(FILTER_STAGE_DIR)/6_final.odb
	rm -f $(FILTER_STAGE_DIR)/pairs.rpt
	env PAIRS_ODB=$(FILTER_STAGE_DIR)/6_final.odb PAIRS_SPEF=$(FILTER_STAGE_DIR)/6_final_slow.spef \
	  PAIRS_REPORT=$(FILTER_STAGE_DIR)/pairs.rpt $(FILTER_OPENROAD) flow/filter1024/pair_paths.tcl \
	  > $(FILTER_STAGE_DIR)/pairs.log 2>&1 || { tail -20 $(FILTER_STAGE_DIR)/pairs.log; exit 1; }
	cat $(FILTER_STAGE_DIR)/pairs.rpt

# copy bank read paths on the final database
.PHONY: filter1024-banks
filter1024-banks:
	test -s $(FILTER_STAGE_DIR)/6_final.odb
	env BANKS_ODB=$(FILTER_STAGE_DIR)/6_final.odb BANKS_SPEF=$(FILTER_STAGE_DIR)/6_final_slow.spef \
	  $(FILTER_OPENROAD) flow/filter1024/bank_paths.tcl > $(FILTER_STAGE_DIR)/banks.log 2>&1 \
	  || { tail -20 $(FILTER_STAGE_DIR)/banks.log; exit 1; }
	grep "^bank " $(FILTER_STAGE_DIR)/banks.log

# the macro column, the space between its macros and the strips on the final database
.PHONY: filter1024-column
filter1024-column:
	test -s $(FILTER_STAGE_DIR)/6_final.odb
	env COLUMN_ODB=$(FILTER_STAGE_DIR)/6_final.odb openroad -no_init -no_splash -exit -threads 1 \
	  flow/filter1024/column_report.tcl > $(FILTER_STAGE_DIR)/column.log 2>&1 || { tail -20 $(FILTER_STAGE_DIR)/column.log; exit 1; }
	grep -E "^(macro|u_|space|column)" $(FILTER_STAGE_DIR)/column.log

# layout picture of the final database, every macro named and the filter outlined
.PHONY: filter1024-picture
filter1024-picture:
	test -s $(FILTER_STAGE_DIR)/6_final.odb
	env PICTURE_ODB=$(FILTER_STAGE_DIR)/6_final.odb PICTURE_PNG=$(FILTER_STAGE_DIR)/layout_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/filter1024/picture.tcl > $(FILTER_STAGE_DIR)/picture.log 2>&1 \
	  || { tail -20 $(FILTER_STAGE_DIR)/picture.log; exit 1; }
	test -s $(FILTER_STAGE_DIR)/layout_full.png
	convert $(FILTER_STAGE_DIR)/layout_full.png -resize 70% -colors 32 runs/filter1024_layout.png

# hand-off constraints with the port budgets as numbers (make view-sdc)
.PHONY: filter1024-view-sdc filter1024-view-sdc-check filter1024-view-sdc-case
filter1024-view-sdc filter1024-view-sdc-check filter1024-view-sdc-case:
	$(MAKE) --no-print-directory FLOW_VARIANT=$(FILTER_VARIANT) $(patsubst filter1024-%,%,$@)
