# are_top-base2: release 1.2's RTL with the mend of release 1.8, laid out anew at 850 MHz with release 1.1's
# settings, outline, pins and M9 straps

BASE2_DIR ?= $(BUILD)/base2
BASE2_CONFIG := signoff/are_top_base2.toml
BASE2_SIGNOFF := $(BUILD)/signoff_base2
BASE2_CHECKS_DIR := $(BASE2_DIR)/ownchecks
BASE2_CELL_LIMIT := 60000
# Release 1.1's floorplan, whose pins the layout takes
BASE2_PIN_SOURCE := $(FLOW_DIR)/2_floorplan.def

# Every flow, check and hand-off target runs in a make of its own with the layout's folders and ECO 1's design
# description and sources, and with the clock slew mend after the ECO round (flow/clock_mend.tcl). The hand-off views of the 850 MHz block come from this layout, in the release's folder.
base2_make = $(MAKE) --no-print-directory DESIGN_JSON=$(ECO_JSON) SYNTH_DIR=$(BASE2_DIR)/synth \
  FLOW_DIR=$(BASE2_DIR)/flow CLOCK_MEND=1 PIN_SOURCE=$(BASE2_PIN_SOURCE) SIGNOFF_CONFIG=$(BASE2_CONFIG) \
  CHECKS_DIR=$(BASE2_CHECKS_DIR) CELL_LIMIT=$(BASE2_CELL_LIMIT) CELL_POWER=$(BASE2_SIGNOFF)/power/instances.tsv \
  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SOURCE=$(BASE2_DIR)/flow HANDOFF_SIGNOFF=$(BASE2_SIGNOFF)

# The targets (make/configuration.mk). The landing checks are sign-off's checks of the sources, with the bench,
# coverage and mutants of the delivered sources, then the flow through global placement. The views' abstract
# must keep release 1.1's outline, pins and straps.
BASE2_SOURCES := eco-src
BASE2_PINS := $(BASE2_PIN_SOURCE)
BASE2_CI_SIGNOFF := lock,design,bench,coverage,mutants
BASE2_CI_OUT := $(BUILD)/signoff_base2_ci
BASE2_CI_CHECKS :=
BASE2_CHECKS :=
BASE2_HANDOFF_LAYOUT := base2-layout
BASE2_HANDOFF_CHECKS := check-lef-base
BASE2_RUN_FIRST :=
BASE2_THEN :=

$(eval $(call configuration_targets,base2,BASE2))
