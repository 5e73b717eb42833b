# The derivative are_top_narrow: release 1.2 (ECO 1 included) at 850 MHz, laid out anew as a base with spare cells
# in an outline of release 1.1's height that fits the switch's narrower slot, with release 1.1's pass-through pins
# and M9 strap pattern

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

.PHONY: narrow-synth narrow-place narrow-layout narrow-ci narrow-signoff-ci narrow-checks narrow-cell-report \
  narrow-handoff narrow-signoff narrow-prepare narrow-run

narrow-synth: eco-src
	$(narrow_make) flow-synth

# Placement and its timing by class of path, where the derivative is judged before routing
narrow-place: eco-src $(NARROW_PIN_REFERENCE)
	$(narrow_make) flow-detail flow-timing flow-check

narrow-layout: eco-src $(NARROW_PIN_REFERENCE)
	$(narrow_make) flow-layout

# Landing checks: the lock and design description, the flow through global placement with its equivalence proof,
# the early sign-off, the floorplan check, and the placed base's spare cells. The derivative's bench, coverage and
# mutants are those of ECO 1's configuration (make eco-signoff-ci), whose design description it shares.
narrow-ci: narrow-signoff-ci $(NARROW_PIN_REFERENCE)
	$(narrow_make) flow-ci check-spares-placed

narrow-signoff-ci: eco-src
	signoff run $(NARROW_CONFIG) --only lock,design --out $(BUILD)/signoff_narrow_ci

narrow-checks: narrow-layout
	$(narrow_make) -k checks check-spares

narrow-cell-report: narrow-layout
	$(narrow_make) cell-report

# The derivative's views in their own folder: two copies abut (check-abutment), and so does a row of release
# 1.2, the derivative and release 1.2 again. The sign-off run's fault pass_pin_moved shows the row's check failing.
narrow-handoff: narrow-layout $(RELEASE_LEF)
	$(narrow_make) -k handoff-views check-abutment-release

# The layout and own checks, then the sign-off run and cell report; a miss fails the target after all ran
narrow-signoff:
	status=0; \
	$(MAKE) narrow-prepare || status=1; \
	$(MAKE) narrow-run || status=1; \
	exit $$status

narrow-prepare:
	status=0; \
	$(MAKE) narrow-layout || status=1; \
	$(MAKE) -k narrow-checks || status=1; \
	exit $$status

# The sign-off run's fault moves a pin of the derivative's abstract, so the abstract comes first.
narrow-run:
	status=0; \
	$(narrow_make) $(NARROW_HANDOFF_DIR)/are_top.lef || status=1; \
	signoff run $(NARROW_CONFIG) $(SIGNOFF_FLAGS) --out $(NARROW_SIGNOFF) || status=1; \
	$(MAKE) narrow-cell-report || status=1; \
	exit $$status
