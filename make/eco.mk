# Functional ECO 1: saturating ABORTS and LATE counters on the routed database of release 1.1

ECO_NAME := eco1
ECO_DIR ?= $(BUILD)/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_CONFIG := signoff/are_top_eco1.toml
ECO_SIGNOFF := $(BUILD)/signoff_eco1
ECO_JSON := eco/design.json
# The changes of the RTL, the bench and the reference model, applied in this order to a copy of the release.
# ECO_RTL_PATCH= leaves the release's RTL in the copy, for the sign-off fault that runs the new bench on it.
ECO_RTL_PATCH ?= eco/rtl.patch
ECO_PATCHES ?= $(ECO_RTL_PATCH) eco/tb.patch eco/model.patch
ECO_COPIED := $(shell git ls-files rtl tb model tests/cases 2>/dev/null)

.PHONY: eco-src eco-model-test

eco-src: $(ECO_SRC)/copy.key

$(ECO_SRC)/source.key: $(ECO_COPIED) $(ECO_PATCHES) make/eco.mk flow-stamp
	@$(call content_key,$(filter-out flow-stamp,$^),$(ECO_PATCHES))

# The copy is made again whole whenever a source or patch changes, so that no patch is applied twice.
$(ECO_SRC)/copy.key: $(ECO_SRC)/source.key
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests
	mkdir -p $(ECO_SRC)
	tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_SRC)
	set -e; for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; done
	cp $< $@

# The reference model's tests on the patched copy, the new rule's among them
eco-model-test: eco-src
	cd $(ECO_SRC) && python3 -m unittest discover -s model -p 'test_*.py'

# Synthesis of the patched RTL, the reference of the ECO's equivalence
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_FLOW_DIR := $(ECO_DIR)/flow
eco_make = $(MAKE) --no-print-directory DESIGN_JSON=$(ECO_JSON) SYNTH_DIR=$(ECO_SYNTH_DIR)

.PHONY: eco-synth eco-layout

eco-synth: eco-src
	$(eco_make) flow-synth

# Layout: one stage on the base's final database, then the GDS
eco_env = $(flow_env) FLOW_DIR=$(ECO_FLOW_DIR) ECO_BASE_DIR=$(FLOW_DIR)

eco-layout: $(ECO_FLOW_DIR)/final.gds

$(ECO_FLOW_DIR)/keys/eco1.key: $(FLOW_DIR)/11_eco.odb flow/eco1.tcl tools/route_first.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS) flow-stamp
	@$(call content_key,$(filter-out flow-stamp,$^),$(ROUTE_THREADS))
$(ECO_FLOW_DIR)/keys/gds.key: $(ECO_FLOW_DIR)/12_eco1.odb scripts/merge_gds.py flow-stamp
	@$(call content_key,$(filter-out flow-stamp,$^),$(PLATFORM_DIR))

$(ECO_FLOW_DIR)/12_eco1.odb: private FLOW_THREADS = $(ROUTE_THREADS)
$(ECO_FLOW_DIR)/12_eco1.odb: $(ECO_FLOW_DIR)/keys/eco1.key
	rm -rf $(ECO_FLOW_DIR)/reports
	mkdir -p $(ECO_FLOW_DIR)/reports $(ECO_FLOW_DIR)/logs
	$(eco_env) $(call layout,flow/eco1.tcl,$(ECO_FLOW_DIR)/logs/12_eco1.log)
$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/keys/gds.key
	$(LAYOUT_PYTHON) scripts/merge_gds.py --def $(ECO_FLOW_DIR)/final.def --platform $(PLATFORM_DIR) \
	  --macros "$(call design_key,macros)" --out $@ > $(ECO_FLOW_DIR)/logs/final_gds.log 2>&1

# The final database, DEF and netlist come out of the stage that writes each layout's last database
$(ECO_FLOW_DIR)/final.odb $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.v: $(ECO_FLOW_DIR)/12_eco1.odb ;
$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/11_eco.odb ;

# Own checks and the cell report on the ECO's layout
# They run with the base's design description and synthesis folder, whose keys lead back through the base's
# stages, and name the ECO's RTL and netlist for the reset checks alone.
ECO_CHECKS_DIR := $(ECO_DIR)/ownchecks
ECO_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_JSON))
eco_checks = $(MAKE) --no-print-directory CHECKS_LAYOUT=$(ECO_FLOW_DIR)/final.odb CHECKS_DIR=$(ECO_CHECKS_DIR) \
  RESET_FILES="$(ECO_FILES)" RESET_NETLIST=$(ECO_SYNTH_DIR)/$(DESIGN_TOP).v

.PHONY: eco-checks eco-cell-report eco-signoff-ci

eco-checks: eco-synth eco-layout
	$(eco_checks) -k checks

eco-cell-report: eco-layout
	$(eco_checks) cell-report CELL_POWER=$(ECO_SIGNOFF)/power/instances.tsv

# Landing checks of the ECO's sources
eco-signoff-ci: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_eco1_ci
