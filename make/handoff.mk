# Views of the routed block for the switch top

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_SPEF ?= $(FLOW_DIR)/11_eco.spef
HANDOFF_CORNERS := SS FF

.PHONY: handoff

handoff: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/are_top_$(corner).lib)
	cp $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.v $(HANDOFF_SPEF) $(HANDOFF_DIR)/
	cp constraints/func.sdc constraints/shift.sdc constraints/derate.tcl $(HANDOFF_DIR)/

# One session for each corner, since a view written with several corners loaded takes the slow delays
$(HANDOFF_DIR)/are_top_%.lib: $(FLOW_DIR)/final.odb $(HANDOFF_SPEF) flow/handoff.tcl constraints/func.sdc
	mkdir -p $(HANDOFF_DIR)
	$(flow_env) HANDOFF_CORNER=$* HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	  $(call layout,flow/handoff.tcl,$(HANDOFF_DIR)/handoff_$*.log)

# The README's layout picture, drawn by OpenROAD's viewer from the final DEF
.PHONY: picture
picture: $(FLOW_DIR)/final.def scripts/layout_picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=doc/images/are_top.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/layout_picture.tcl > $(BUILD)/picture.log 2>&1
