# spare islands of the planned variant: checked on a database and recorded in runs/
SPARE_ODB ?= $(FLOW_DIR)/$(PLANNED_VARIANT)/3_3_repair.odb
SPARE_RECORD ?= runs/spare_cells.rst
SPARE_DIR ?= $(FLOW_DIR)/$(PLANNED_VARIANT)/spares
# list of the spare pins that a metal-only change uses, empty while none is used
SPARE_USED ?=
# distance (um) that other nets' Metal2 keeps from the spare gate pins, checked when set
SPARE_KEEPOUT ?=
SPARE_SETTINGS ?= flow/settings.tcl flow/recovery/settings.tcl flow/planned/settings.tcl
SPARE_CELLS = openroad -python -no_splash -exit -threads 1 scripts/spare_cells.py $(addprefix --settings ,$(SPARE_SETTINGS))

# The database is checked rather than made a prerequisite, so that the record never
# starts the flow.
.PHONY: spare-cells spare-cells-case spare-used-case spare-keepout-case
spare-cells:
	test -s $(SPARE_ODB)
	$(if $(SPARE_USED),test -f $(SPARE_USED))
	mkdir -p $(SPARE_DIR)
	$(SPARE_CELLS) $(if $(SPARE_USED),--used $(SPARE_USED))$(if $(SPARE_KEEPOUT), --keepout $(SPARE_KEEPOUT)) \
	  --command "make spare-cells $(strip $(foreach v,SPARE_ODB SPARE_USED SPARE_KEEPOUT SPARE_RECORD SPARE_SETTINGS,$(if $(filter command line,$(origin $(v))),$(v)=$(if $(word 2,$($(v))),'$($(v))',$($(v))))))" \
	  $(SPARE_ODB) $(SPARE_RECORD) > $(SPARE_DIR)/spare_cells.log 2>&1 || { cat $(SPARE_DIR)/spare_cells.log; exit 1; }
	tail -1 $(SPARE_DIR)/spare_cells.log

spare-cells-case:
	test -s $(SPARE_ODB)
	mkdir -p $(SPARE_DIR)
	rm -f $(SPARE_DIR)/broken.rst
	env GOOD_ODB=$(SPARE_ODB) BAD_ODB=$(SPARE_DIR)/broken.odb \
	  openroad -no_init -no_splash -exit tests/cases/spare_island_broken.tcl > $(SPARE_DIR)/broken_odb.log 2>&1
	! $(SPARE_CELLS) --command "make spare-cells-case" $(SPARE_DIR)/broken.odb $(SPARE_DIR)/broken.rst \
	  > $(SPARE_DIR)/case_broken.log 2>&1
	grep -q "island spare_03 lacks 1 sg13g2_mux2_1" $(SPARE_DIR)/case_broken.log
	grep -q "spare_05_nand2_1_1/B is open" $(SPARE_DIR)/case_broken.log
	test ! -e $(SPARE_DIR)/broken.rst
	@echo "spare cell check fails on the missing multiplexer and the open input"

# a spare gate input moved to logic, checked with a list that names no spare, then with
# a list that puts that input on its old tie and names a tie cell as a gate
spare-used-case:
	test -s $(SPARE_ODB)
	mkdir -p $(SPARE_DIR)
	rm -f $(SPARE_DIR)/unlisted.rst
	env GOOD_ODB=$(SPARE_ODB) BAD_ODB=$(SPARE_DIR)/unlisted.odb \
	  openroad -no_init -no_splash -exit tests/cases/spare_used_unlisted.tcl > $(SPARE_DIR)/unlisted_odb.log 2>&1
	echo "# no spare used" > $(SPARE_DIR)/used_none.txt
	! $(SPARE_CELLS) --used $(SPARE_DIR)/used_none.txt --command "make spare-used-case" \
	  $(SPARE_DIR)/unlisted.odb $(SPARE_DIR)/unlisted.rst > $(SPARE_DIR)/case_unlisted.log 2>&1
	grep -q "used spare spare_07_nor2_1_0 is not listed: .*A on " $(SPARE_DIR)/case_unlisted.log
	! $(SPARE_CELLS) --used tests/cases/spare_used_wrong.txt --command "make spare-used-case" \
	  $(SPARE_DIR)/unlisted.odb $(SPARE_DIR)/unlisted.rst > $(SPARE_DIR)/case_wrong.log 2>&1
	grep -q "spare_07_nor2_1_0/A is on .*, listed on spare_07_low_0" $(SPARE_DIR)/case_wrong.log
	grep -q "listed spare spare_07_tielo_0 (sg13g2_tielo) is not a spare gate" $(SPARE_DIR)/case_wrong.log
	test ! -e $(SPARE_DIR)/unlisted.rst
	@echo "spare cell check fails on the unlisted used spare, the wrong net and the listed tie"

# another net's Metal2 over a spare gate input, checked with the keep-out
spare-keepout-case:
	test -s $(SPARE_ODB)
	mkdir -p $(SPARE_DIR)
	rm -f $(SPARE_DIR)/breach.rst
	env GOOD_ODB=$(SPARE_ODB) BAD_ODB=$(SPARE_DIR)/breach.odb \
	  openroad -no_init -no_splash -exit tests/cases/spare_keepout_breach.tcl > $(SPARE_DIR)/breach_odb.log 2>&1
	! $(SPARE_CELLS) --keepout $(or $(SPARE_KEEPOUT),0.35) --command "make spare-keepout-case" \
	  $(SPARE_DIR)/breach.odb $(SPARE_DIR)/breach.rst > $(SPARE_DIR)/case_breach.log 2>&1
	grep -q "spare_05_nand2_1_0/A has Metal2 of keepout_breach 0.000 um away" $(SPARE_DIR)/case_breach.log
	test ! -e $(SPARE_DIR)/breach.rst
	@echo "spare cell check fails on the other net's Metal2 at the spare gate input"
