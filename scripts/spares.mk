# spare islands of the planned variant: checked on a database and recorded in runs/
SPARE_ODB ?= $(FLOW_DIR)/$(PLANNED_VARIANT)/3_3_repair.odb
SPARE_RECORD ?= runs/spare_cells.rst
SPARE_DIR ?= $(FLOW_DIR)/$(PLANNED_VARIANT)/spares
SPARE_SETTINGS = flow/settings.tcl flow/recovery/settings.tcl flow/planned/settings.tcl
SPARE_CELLS = openroad -python -no_splash -exit -threads 1 scripts/spare_cells.py $(addprefix --settings ,$(SPARE_SETTINGS))

# The database is checked rather than made a prerequisite, so that the record never
# starts the flow.
.PHONY: spare-cells spare-cells-case
spare-cells:
	test -s $(SPARE_ODB)
	mkdir -p $(SPARE_DIR)
	$(SPARE_CELLS) --command "make spare-cells $(strip $(foreach v,SPARE_ODB SPARE_RECORD,$(if $(filter command line,$(origin $(v))),$(v)=$($(v)))))" \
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
