# The 1 GHz speed grade: release 1.2's RTL, the copy that make eco-src patches, laid out anew at a 1.0 ns core
# period in release 1.1's outline, with its pins and M9 straps

GRADE_DIR ?= $(BUILD)/grade1ghz
GRADE_JSON := grade/design.json
GRADE_CONFIG := signoff/are_top_1ghz.toml
GRADE_SIGNOFF := $(BUILD)/signoff_1ghz
GRADE_PERIOD := 1000.0
GRADE_CHECKS_DIR := $(GRADE_DIR)/ownchecks
GRADE_HANDOFF_DIR := $(BUILD)/handoff_1ghz
GRADE_CELL_LIMIT := 66000
# Release 1.2's abstract, which the grade's must match outside the obstructions
RELEASE_LEF ?= $(BUILD)/handoff/are_top.lef
# Release 1.1's floorplan, whose pins the grade takes
GRADE_PIN_SOURCE := $(FLOW_DIR)/2_floorplan.def

# Every flow, check and hand-off target of the grade runs in a make of its own with the grade's folders, design
# description, period and settings file (flow/grade_1ghz.tcl).
grade_make = $(MAKE) --no-print-directory DESIGN_JSON=$(GRADE_JSON) SYNTH_DIR=$(GRADE_DIR)/synth \
  FLOW_DIR=$(GRADE_DIR)/flow CORE_PERIOD=$(GRADE_PERIOD) FLOW_GRADE=1ghz SPARES=1 PIN_SOURCE=$(GRADE_PIN_SOURCE) SIGNOFF_CONFIG=$(GRADE_CONFIG) \
  CHECKS_DIR=$(GRADE_CHECKS_DIR) CELL_LIMIT=$(GRADE_CELL_LIMIT) CELL_POWER=$(GRADE_SIGNOFF)/power/instances.tsv \
  HANDOFF_DIR=$(GRADE_HANDOFF_DIR) HANDOFF_SOURCE=$(ECO2_FLOW_DIR) HANDOFF_SIGNOFF=$(ECO2_SIGNOFF)

# The grade's targets (make/configuration.mk). Its landing checks add the placed base's spare cells with their
# check's fault; its bench, coverage and mutants are those of ECO 1's configuration (make eco-signoff-ci), whose
# RTL and bench files the grade shares. Its views come from ECO 2's layout, in their own folder, with its abstract
# against release 1.2's, and its whole sign-off goes on to ECO 2 on the grade's routed base.
GRADE_SOURCES := eco-src
GRADE_PINS := $(GRADE_PIN_SOURCE)
GRADE_CI_SIGNOFF := lock,design
GRADE_CI_OUT := $(BUILD)/signoff_1ghz_ci
GRADE_CI_CHECKS := check-spares-placed fault-spares
GRADE_HANDOFF_LAYOUT := eco2-layout
GRADE_HANDOFF_CHECKS := check-lef-outline fault-lef-outline
GRADE_RUN_FIRST :=
GRADE_THEN := eco2-signoff

$(eval $(call configuration_targets,grade,GRADE))
