# The 1 GHz speed grade: release 1.2's RTL with ECO 2's change and the mend of release 1.8, the copy that make
# eco2-src patches, laid out anew at a 1.0 ns core period in release 1.1's outline, with its pins and M9 straps

GRADE_DIR ?= $(BUILD)/grade1ghz
GRADE_JSON := eco2/design.json
GRADE_CONFIG := signoff/are_top_1ghz.toml
GRADE_SIGNOFF := $(BUILD)/signoff_1ghz
GRADE_PERIOD := 1000.0
GRADE_CHECKS_DIR := $(GRADE_DIR)/ownchecks
GRADE_HANDOFF_DIR := $(BUILD)/handoff_1ghz
GRADE_CELL_LIMIT := 66000
# The 850 MHz block's abstract (are_top-base2), which the grade's must match outside the obstructions
RELEASE_LEF ?= $(BUILD)/handoff/are_top.lef
# Release 1.1's floorplan, whose pins the grade takes
GRADE_PIN_SOURCE := $(FLOW_DIR)/2_floorplan.def

# Every flow, check and hand-off target of the grade runs in a make of its own with the grade's folders, design
# description, period and settings file (flow/grade_1ghz.tcl).
grade_make = $(MAKE) --no-print-directory DESIGN_JSON=$(GRADE_JSON) SYNTH_DIR=$(GRADE_DIR)/synth \
  FLOW_DIR=$(GRADE_DIR)/flow CORE_PERIOD=$(GRADE_PERIOD) FLOW_GRADE=1ghz SPARES=1 PIN_SOURCE=$(GRADE_PIN_SOURCE) SIGNOFF_CONFIG=$(GRADE_CONFIG) \
  CHECKS_DIR=$(GRADE_CHECKS_DIR) CELL_LIMIT=$(GRADE_CELL_LIMIT) CELL_POWER=$(GRADE_SIGNOFF)/power/instances.tsv \
  HANDOFF_DIR=$(GRADE_HANDOFF_DIR) HANDOFF_SOURCE=$(GRADE_DIR)/flow HANDOFF_SIGNOFF=$(GRADE_SIGNOFF)

# The grade's targets (make/configuration.mk). Its landing checks are sign-off's checks of its sources, with
# the bench, coverage and mutants at its period, and the placed base's spare cells with their check's fault. Its
# views go to their own folder, with its abstract against the 850 MHz block's.
GRADE_SOURCES := eco2-src
GRADE_PINS := $(GRADE_PIN_SOURCE)
GRADE_CI_SIGNOFF := lock,design,bench,coverage,mutants
GRADE_CI_OUT := $(BUILD)/signoff_1ghz_ci
GRADE_CI_CHECKS := check-spares-placed fault-spares
GRADE_CHECKS := check-spares
GRADE_HANDOFF_LAYOUT := grade-layout
GRADE_HANDOFF_CHECKS := check-lef-outline fault-lef-outline
GRADE_RUN_FIRST :=
GRADE_THEN :=

$(eval $(call configuration_targets,grade,GRADE))
