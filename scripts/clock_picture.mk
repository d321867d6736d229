# picture of the planned clock trees on the whole die
CLOCK_PICTURE_ODB ?= $(STAGE_DIR)/6_final.odb
CLOCK_PICTURE_PNG ?= runs/clock_tree_1_3.png
CLOCK_PICTURE_DIR ?= $(STAGE_DIR)/clock_picture
# release 1.2's final database, which has no planned tree
CLOCK_PICTURE_CASE_ODB ?= $(FLOW_DIR)/$(RECOVERY_VARIANT)/6_final.odb

# The database is checked rather than made a prerequisite, so that a picture never
# starts the flow.
.PHONY: clock-picture clock-picture-case
clock-picture:
	test -s $(CLOCK_PICTURE_ODB)
	mkdir -p $(CLOCK_PICTURE_DIR)
	rm -f $(CLOCK_PICTURE_DIR)/clock_tree.png
	env PICTURE_ODB=$(abspath $(CLOCK_PICTURE_ODB)) PICTURE_DIR=$(abspath $(CLOCK_PICTURE_DIR)) \
	  $(OPENROAD) flow/clock_picture.tcl > $(CLOCK_PICTURE_DIR)/picture.log 2>&1 \
	  || { tail -20 $(CLOCK_PICTURE_DIR)/picture.log; exit 1; }
	test -s $(CLOCK_PICTURE_DIR)/clock_tree.png
	convert $(CLOCK_PICTURE_DIR)/clock_tree.png -colors 64 $(CLOCK_PICTURE_PNG)
	test -s $(CLOCK_PICTURE_PNG)
	tail -1 $(CLOCK_PICTURE_DIR)/picture.log

clock-picture-case:
	test -s $(CLOCK_PICTURE_CASE_ODB)
	mkdir -p $(CLOCK_PICTURE_DIR)/case
	rm -f $(CLOCK_PICTURE_DIR)/case/clock_tree.png
	! env PICTURE_ODB=$(abspath $(CLOCK_PICTURE_CASE_ODB)) PICTURE_DIR=$(abspath $(CLOCK_PICTURE_DIR))/case \
	  $(OPENROAD) flow/clock_picture.tcl > $(CLOCK_PICTURE_DIR)/case/picture.log 2>&1
	grep -q "no planned clock tree for clk_core, clk_ringlet, clk_cfg" $(CLOCK_PICTURE_DIR)/case/picture.log
	test ! -e $(CLOCK_PICTURE_DIR)/case/clock_tree.png
	@echo "clock picture fails on a database without the planned tree"
