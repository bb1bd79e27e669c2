# CLOCK PICTURE
# The committed picture of the core_clk tree over the macro outlines. The drawing is written as
# ImageMagick vector graphics and rasterized to a palette PNG, which keeps the file small.
CLOCK_DB ?= $(FINAL)/6_final.odb
CLOCK_PICTURE_DIR ?= build/clock-picture

.PHONY: clock-picture
clock-picture:
	mkdir -p $(CLOCK_PICTURE_DIR)
	CLOCK_DB=$(CLOCK_DB) CLOCK_PICTURE_MVG=$(CLOCK_PICTURE_DIR)/core_clk_tree.mvg \
		$(OPENROAD) scripts/clock_picture.tcl 2>&1 | tee $(CLOCK_PICTURE_DIR)/clock_picture.log
	convert mvg:$(CLOCK_PICTURE_DIR)/core_clk_tree.mvg -depth 8 -colors 256 PNG8:doc/images/core_clk_tree.png
