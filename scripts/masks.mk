# GDS layers that a metal-only change needs, by XOR against the release it changes
MASK_BEFORE ?= build/flow/planned/6_final.gds
MASK_AFTER ?= build/flow/status_write/6_final.gds
MASK_TABLE ?= build/flow/status_write/mask_list.rst
MASK_DIR ?= build/masks
MASK_LAYERS ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
MASK_LIST = $(KLAYOUT_PYTHON) scripts/mask_list.py --layers $(MASK_LAYERS) --threads 2

# The GDS files are checked rather than made prerequisites, so that the list never
# starts the flow.
.PHONY: mask-list mask-list-case
mask-list:
	mkdir -p $(dir $(MASK_TABLE))
	$(MASK_LIST) --before $(MASK_BEFORE) --after $(MASK_AFTER) --table $(MASK_TABLE)

# release 1.3's GDS with one standard cell moved
mask-list-case:
	mkdir -p $(MASK_DIR)
	rm -f $(MASK_DIR)/moved.gds $(MASK_DIR)/moved.rst
	$(KLAYOUT_PYTHON) tests/cases/mask_cell_moved.py $(MASK_BEFORE) $(MASK_DIR)/moved.gds > $(MASK_DIR)/moved_gds.log 2>&1
	! $(MASK_LIST) --before $(MASK_BEFORE) --after $(MASK_DIR)/moved.gds --table $(MASK_DIR)/moved.rst \
	  > $(MASK_DIR)/case_moved.log 2>&1
	grep -qE "^FAIL (Activ|GatPoly)\.drawing \([0-9]+/0\) differs" $(MASK_DIR)/case_moved.log
	@echo "mask list fails on the moved cell"
