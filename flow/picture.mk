# Block picture

# Draws the cell classes of whatever layout stands in $(BUILD)/final, without rebuilding it
.PHONY: picture-blocks
picture-blocks:
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/picture_blocks.py --settings $(FLOW_SCRIPTS)/settings.tcl \
	  $(foreach lef,$(KIT_LEFS),--lef $(lef)) --out $(BUILD)/final/layout_blocks.png \
	  $(BUILD)/final/$(TOP).def 2>&1 | tee $(BUILD)/final/picture_blocks.log
