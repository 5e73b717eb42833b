# Metal-only ECO 2 of the 1 GHz grade: a TIMEOUT of 1 acts as 2, made with the spare cells of the grade's routed
# base

ECO2_DIR ?= $(BUILD)/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_CONFIG := signoff/are_top_1ghz_eco2.toml
ECO2_SIGNOFF := $(BUILD)/signoff_1ghz_eco2
ECO2_JSON := eco2/design.json
# The changes of the RTL, the bench and the reference model, applied in this order to a copy of ECO 1's patched
# sources. ECO2_RTL_PATCH= leaves the grade's RTL in the copy, for the sign-off fault that runs the new bench on it.
ECO2_RTL_PATCH ?= eco2/rtl.patch
ECO2_PATCHES ?= $(ECO2_RTL_PATCH) eco2/tb.patch eco2/model.patch
ECO2_COPIED := rtl tb model tests

.PHONY: eco2-src eco2-model-test

eco2-src: $(ECO2_SRC)/copy.key

$(ECO2_SRC)/source.key: $(ECO_SRC)/copy.key $(ECO2_PATCHES) make/eco2.mk flow-stamp
	@$(call content_key,$(filter-out flow-stamp,$^),$(ECO2_PATCHES))

# The copy is made again whole whenever ECO 1's copy or a patch changes, so that no patch is applied twice.
$(ECO2_SRC)/copy.key: $(ECO2_SRC)/source.key
	rm -rf $(addprefix $(ECO2_SRC)/,$(ECO2_COPIED))
	mkdir -p $(ECO2_SRC)
	tar cf - -C $(ECO_SRC) $(ECO2_COPIED) | tar xf - -C $(ECO2_SRC)
	set -e; for patch in $(ECO2_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch; done
	cp $< $@

# The reference model's tests on the patched copy
eco2-model-test: eco2-src
	cd $(ECO2_SRC) && python3 -m unittest discover -s model -p 'test_*.py'

# Landing checks of the ECO's sources
.PHONY: eco2-signoff-ci
eco2-signoff-ci: eco2-src
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_eco2_ci

# Synthesis of the patched RTL at the grade's period, the reference of the ECO's equivalence
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_FLOW_DIR := $(ECO2_DIR)/flow
ECO2_BASE_DIR := $(GRADE_DIR)/flow
eco2_make = $(MAKE) --no-print-directory DESIGN_JSON=$(ECO2_JSON) SYNTH_DIR=$(ECO2_SYNTH_DIR) CORE_PERIOD=$(GRADE_PERIOD) \
  FLOW_GRADE=1ghz

.PHONY: eco2-synth eco2-layout eco2-stage

eco2-synth: eco2-src
	$(eco2_make) flow-synth

# Layout: one stage on the grade's final database, then the GDS. The stage's make runs after the grade's
# layout, since the base is built by the grade's own make.
eco2_env = FLOW_DIR=$(ECO2_FLOW_DIR) SYNTH_DIR=$(GRADE_DIR)/synth DESIGN_TOP=$(DESIGN_TOP) SYNTH_NETLIST=$(GRADE_DIR)/synth/$(DESIGN_TOP).v \
  FLOW_THREADS=$(ROUTE_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) CORE_PERIOD=$(GRADE_PERIOD) FLOW_GRADE=1ghz \
  ECO_BASE_DIR=$(ECO2_BASE_DIR)

eco2-layout: grade-layout
	$(MAKE) --no-print-directory eco2-stage

eco2-stage: $(ECO2_FLOW_DIR)/final.gds

# The keys name none of the calling make's grade settings, so that the own checks' make, which runs with the
# grade's, finds the stage up to date.
eco2_key = mkdir -p $(@D) && { cat $(filter-out flow-stamp,$^); echo '$(1)'; } | sha256sum > $@.$$$$ && \
  if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv $@.$$$$ $@; fi
ECO2_STAGE_FILES := flow/eco2.tcl tools/route_first.tcl flow/common.tcl flow/settings.tcl flow/grade_1ghz.tcl \
  flow/spare_kit.tcl tools/net_layers.tcl tools/extraction_rules.tcl tools/repair.tcl $(CONSTRAINTS)

$(ECO2_FLOW_DIR)/keys/eco2.key: $(ECO2_BASE_DIR)/11_eco.odb $(ECO2_STAGE_FILES) flow-stamp
	@$(call eco2_key,$(ROUTE_THREADS) $(GRADE_PERIOD))
$(ECO2_FLOW_DIR)/keys/gds.key: $(ECO2_FLOW_DIR)/12_eco2.odb scripts/merge_gds.py flow-stamp
	@$(call eco2_key,$(PLATFORM_DIR))

$(ECO2_FLOW_DIR)/12_eco2.odb: private FLOW_THREADS = $(ROUTE_THREADS)
$(ECO2_FLOW_DIR)/12_eco2.odb: $(ECO2_FLOW_DIR)/keys/eco2.key
	rm -rf $(ECO2_FLOW_DIR)/reports
	mkdir -p $(ECO2_FLOW_DIR)/reports $(ECO2_FLOW_DIR)/logs
	$(eco2_env) $(call layout,flow/eco2.tcl,$(ECO2_FLOW_DIR)/logs/12_eco2.log)
$(ECO2_FLOW_DIR)/final.gds: $(ECO2_FLOW_DIR)/keys/gds.key
	$(LAYOUT_PYTHON) scripts/merge_gds.py --def $(ECO2_FLOW_DIR)/final.def --platform $(PLATFORM_DIR) \
	  --macros "$(call design_key,macros)" --out $@ > $(ECO2_FLOW_DIR)/logs/final_gds.log 2>&1
$(ECO2_FLOW_DIR)/final.odb $(ECO2_FLOW_DIR)/final.def $(ECO2_FLOW_DIR)/final.v: $(ECO2_FLOW_DIR)/12_eco2.odb ;

# Own checks and the cell report on the ECO's layout
# They run with the grade's design description, synthesis folder and settings, and name the ECO's RTL and
# netlist for the reset checks alone.
ECO2_CHECKS_DIR := $(ECO2_DIR)/ownchecks
ECO2_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO2_JSON))
eco2_checks = $(grade_make) CHECKS_LAYOUT=$(ECO2_FLOW_DIR)/final.odb CHECKS_DIR=$(ECO2_CHECKS_DIR) \
  RESET_FILES="$(ECO2_FILES)" RESET_NETLIST=$(ECO2_SYNTH_DIR)/$(DESIGN_TOP).v

.PHONY: eco2-checks eco2-cell-report eco2-signoff

eco2-checks: eco2-synth eco2-layout
	$(eco2_checks) -k checks check-spares

eco2-cell-report: eco2-layout
	$(eco2_checks) cell-report CELL_POWER=$(ECO2_SIGNOFF)/power/instances.tsv

# The ECO's layout, own checks, sign-off run and cell report; a miss fails the target after all ran
eco2-signoff:
	status=0; \
	$(MAKE) -k eco2-checks || status=1; \
	signoff run $(ECO2_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO2_SIGNOFF) || status=1; \
	$(MAKE) eco2-cell-report || status=1; \
	exit $$status
