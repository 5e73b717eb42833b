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

.PHONY: grade-synth grade-place grade-timing grade-layout grade-ci grade-signoff-ci grade-checks grade-cell-report \
  grade-handoff grade-prepare grade-signoff

grade-synth: eco-src
	$(grade_make) flow-synth

# Placement and its timing by class of path, where the grade is judged before routing
grade-place: eco-src $(GRADE_PIN_SOURCE)
	$(grade_make) flow-detail flow-timing flow-check

grade-layout: eco-src $(GRADE_PIN_SOURCE)
	$(grade_make) flow-layout

# Landing checks: lock and design description, the flow through global placement with its equivalence proof,
# the early sign-off, the floorplan check, and the placed base's spare cells with their check's fault. The
# grade's bench, coverage and mutants are those of ECO 1's configuration (make eco-signoff-ci), whose RTL and
# bench files the grade shares.
grade-ci: grade-signoff-ci $(GRADE_PIN_SOURCE)
	$(grade_make) flow-ci check-spares-placed fault-spares

grade-signoff-ci: eco-src
	signoff run $(GRADE_CONFIG) --only lock,design --out $(BUILD)/signoff_1ghz_ci

grade-checks: grade-layout
	$(grade_make) -k checks check-spares

grade-cell-report: grade-layout
	$(grade_make) cell-report

# The grade's views, from ECO 2's layout, in their own folder, and its abstract against release 1.2's
grade-handoff: eco2-layout $(RELEASE_LEF)
	$(grade_make) -k handoff-views check-lef-outline fault-lef-outline

# The grade's layout, own checks, sign-off run and cell report; a miss fails the target after all ran
grade-prepare: grade-layout
	$(MAKE) -k grade-checks

# ECO 2 follows on the grade's routed base.
grade-signoff:
	status=0; \
	$(MAKE) grade-prepare || status=1; \
	signoff run $(GRADE_CONFIG) $(SIGNOFF_FLAGS) --out $(GRADE_SIGNOFF) || status=1; \
	$(MAKE) grade-cell-report || status=1; \
	$(MAKE) eco2-signoff || status=1; \
	exit $$status
