# cells added after synthesis, by kind and by the stage that added them
ifeq ($(FLOW_VARIANT),$(ECO_VARIANT))
ACCOUNT_STAGES ?= $(RELEASE_DIR)
ACCOUNT_SYNTH ?= $(FLOW_DIR)/results/ihp-sg13g2/rpr_fsu/base/1_synth.odb
ACCOUNT_AFTER ?= $(STAGE_DIR)/6_1_eco.odb
else
ACCOUNT_STAGES ?= $(STAGE_DIR)
ACCOUNT_SYNTH ?= $(ORFS_RESULTS)/1_synth.odb
ACCOUNT_AFTER ?=
endif
# the rebuilt releases' last ECO round comes between the ECO and the final database
ifneq ($(filter $(FLOW_VARIANT),$(REBUILD_VARIANTS)),)
ACCOUNT_LAST_ROUND ?= $(STAGE_DIR)/6_2_eco.odb
endif
ACCOUNT_FINAL ?= $(STAGE_DIR)/6_final.odb
ACCOUNT_POWER ?= $(SIGNOFF_DIR)/power/instances.tsv
ACCOUNT_REPORT ?= $(SIGNOFF_DIR)/report.json
ACCOUNT_OUT ?= $(STAGE_DIR)/cell_account.rst
ACCOUNT_DIR ?= $(STAGE_DIR)/account
CELL_ACCOUNT = openroad -python -no_splash -exit -threads 2 scripts/cell_account.py
ACCOUNT_SETTINGS = FLOW_VARIANT ACCOUNT_STAGES ACCOUNT_SYNTH ACCOUNT_AFTER ACCOUNT_LAST_ROUND ACCOUNT_FINAL ACCOUNT_POWER ACCOUNT_REPORT ACCOUNT_OUT
ACCOUNT_ARGS = --synth $(ACCOUNT_SYNTH) --stages $(ACCOUNT_STAGES) $(addprefix --after ,$(ACCOUNT_AFTER)) \
  $(addprefix --before-final ,$(ACCOUNT_LAST_ROUND)) \
  --final $(ACCOUNT_FINAL) --report $(ACCOUNT_REPORT)

.PHONY: cell-account cell-account-case
cell-account:
	mkdir -p $(ACCOUNT_DIR)
	$(CELL_ACCOUNT) $(ACCOUNT_ARGS) --power $(ACCOUNT_POWER) --out $(ACCOUNT_OUT) \
	  --command "make cell-account $(strip $(foreach v,$(ACCOUNT_SETTINGS),$(if $(filter command line,$(origin $(v))),$(v)=$($(v)))))" \
	  > $(ACCOUNT_DIR)/account.log 2>&1 || { tail -3 $(ACCOUNT_DIR)/account.log; exit 1; }
	tail -1 $(ACCOUNT_DIR)/account.log

# A power line without its total, a missing stage database and, where the variant has an
# ECO after its stages, a final cell that no database before it holds must each stop the
# account.
cell-account-case:
	mkdir -p $(ACCOUNT_DIR)
	test -s $(ACCOUNT_POWER)
	rm -f $(ACCOUNT_DIR)/mangled.rst $(ACCOUNT_DIR)/none.rst $(ACCOUNT_DIR)/unexplained.rst
	sed '100s/\t[^\t]*$$//' $(ACCOUNT_POWER) > $(ACCOUNT_DIR)/mangled.tsv
	! $(CELL_ACCOUNT) $(ACCOUNT_ARGS) --power $(ACCOUNT_DIR)/mangled.tsv --out $(ACCOUNT_DIR)/mangled.rst \
	  > $(ACCOUNT_DIR)/case_mangled.log 2>&1
	grep -q "mangled.tsv line 100: 5 fields, not 6" $(ACCOUNT_DIR)/case_mangled.log
	test ! -e $(ACCOUNT_DIR)/mangled.rst
	! $(CELL_ACCOUNT) $(filter-out --after $(ACCOUNT_AFTER),$(ACCOUNT_ARGS)) --after $(ACCOUNT_DIR)/none.odb \
	  --power $(ACCOUNT_POWER) --out $(ACCOUNT_DIR)/none.rst > $(ACCOUNT_DIR)/case_missing.log 2>&1
	grep -q "stage database $(ACCOUNT_DIR)/none.odb is missing" $(ACCOUNT_DIR)/case_missing.log
	$(if $(ACCOUNT_AFTER),! $(CELL_ACCOUNT) $(filter-out --after $(ACCOUNT_AFTER),$(ACCOUNT_ARGS)) \
	  --power $(ACCOUNT_POWER) --out $(ACCOUNT_DIR)/unexplained.rst > $(ACCOUNT_DIR)/case_unexplained.log 2>&1)
	$(if $(ACCOUNT_AFTER),grep -q "cells of the final database are in no stage database" $(ACCOUNT_DIR)/case_unexplained.log)
	@echo "cell account fails on each bad input"
