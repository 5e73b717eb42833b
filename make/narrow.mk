# The derivative are_top_narrow: release 1.2 (ECO 1 included) with the mend of release 1.8 at 850 MHz, laid out
# anew as a base with spare cells in an outline of release 1.1's height that fits the switch's narrower slot,
# with release 1.1's pass-through pins and M9 strap pattern

NARROW_DIR ?= $(BUILD)/narrow
NARROW_CONFIG := signoff/are_top_narrow.toml
NARROW_SIGNOFF := $(BUILD)/signoff_narrow
NARROW_CHECKS_DIR := $(NARROW_DIR)/ownchecks
NARROW_HANDOFF_DIR := $(BUILD)/handoff_narrow
NARROW_CELL_LIMIT := 61500
# Release 1.1's floorplan, whose pass-through pins the derivative's floorplan check compares with its own
NARROW_PIN_REFERENCE := $(FLOW_DIR)/2_floorplan.def

# Every flow, check and hand-off target of the derivative runs in a make of its own with its folders, ECO 1's
# design description and sources, and its settings file (flow/grade_narrow.tcl), at release 1.1's period. Its
# pins are placed anew on the shorter north and south edges; the pass-through pins come out where release 1.1's
# are, which the floorplan check compares.
narrow_make = $(MAKE) --no-print-directory DESIGN_JSON=$(ECO_JSON) SYNTH_DIR=$(NARROW_DIR)/synth \
  FLOW_DIR=$(NARROW_DIR)/flow FLOW_GRADE=narrow SPARES=1 PIN_REFERENCE=$(NARROW_PIN_REFERENCE) SIGNOFF_CONFIG=$(NARROW_CONFIG) \
  CHECKS_DIR=$(NARROW_CHECKS_DIR) CELL_LIMIT=$(NARROW_CELL_LIMIT) CELL_POWER=$(NARROW_SIGNOFF)/power/instances.tsv \
  HANDOFF_DIR=$(NARROW_HANDOFF_DIR) HANDOFF_SOURCE=$(NARROW_DIR)/flow HANDOFF_SIGNOFF=$(NARROW_SIGNOFF)

# The derivative's targets (make/configuration.mk). Its landing checks are the lock and design description and the
# placed base's spare cells; its bench, coverage and mutants are those of are_top-base2 (make
# base2-signoff-ci), whose design description it shares. Its views go to their own folder: two copies abut
# (check-abutment), and so does a row of release 1.2, the derivative and release 1.2 again. The sign-off run's
# fault pass_pin_moved moves a pin of the derivative's abstract and shows the row's check failing, so the
# abstract is made before the run.
NARROW_SOURCES := eco-src
NARROW_PINS := $(NARROW_PIN_REFERENCE)
NARROW_CI_SIGNOFF := lock,design
NARROW_CI_OUT := $(BUILD)/signoff_narrow_ci
NARROW_CI_CHECKS := check-spares-placed
NARROW_CHECKS := check-spares
NARROW_HANDOFF_LAYOUT := narrow-layout
NARROW_HANDOFF_CHECKS := check-abutment-release
NARROW_RUN_FIRST := $(NARROW_HANDOFF_DIR)/are_top.lef
NARROW_THEN :=

$(eval $(call configuration_targets,narrow,NARROW))
