# picture of the power grid: the whole die and a close view of the core
GRID_PICTURE_ODB ?= $(STAGE_DIR)/6_final.odb
GRID_PICTURE_PNG ?= runs/grid_layout.png
GRID_PICTURE_DIR = $(STAGE_DIR)/grid_picture

# The database is checked rather than made a prerequisite, so that a picture never
# starts the flow.
.PHONY: grid-picture
grid-picture:
	test -s $(GRID_PICTURE_ODB)
	rm -rf $(GRID_PICTURE_DIR) && mkdir -p $(GRID_PICTURE_DIR)
	env PICTURE_ODB=$(abspath $(GRID_PICTURE_ODB)) PICTURE_DIR=$(GRID_PICTURE_DIR) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/grid_picture.tcl > $(GRID_PICTURE_DIR)/picture.log 2>&1 \
	  || { tail -20 $(GRID_PICTURE_DIR)/picture.log; exit 1; }
	for view in die detail; do test -s $(GRID_PICTURE_DIR)/$$view.png; done
	convert $(GRID_PICTURE_DIR)/detail.png -resize x$$(identify -format %h $(GRID_PICTURE_DIR)/die.png) \
	  $(GRID_PICTURE_DIR)/detail_scaled.png
	test -s $(GRID_PICTURE_DIR)/detail_scaled.png
	convert $(GRID_PICTURE_DIR)/die.png $(GRID_PICTURE_DIR)/detail_scaled.png +append +repage -colors 64 \
	  $(GRID_PICTURE_PNG)
	test -s $(GRID_PICTURE_PNG)
