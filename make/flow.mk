# Physical flow, by content stamps

include tools/tools.mk

# $(call open_layout,SCRIPT,LOG): one session of the open OpenROAD, for the extraction that prices the vias
open_layout = openroad -exit -no_splash -threads $(FLOW_THREADS) $(1) > $(2) 2>&1

DESIGN_JSON ?= design.json
FLOW_DIR ?= build/flow
SYNTH_DIR ?= build/synth
FLOW_THREADS ?= 8
ROUTE_THREADS ?= 8
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
ifeq ($(FLOW_HOME)$(PLATFORM_DIR),)
$(error FLOW_HOME is not set; it must name the OpenROAD flow scripts' flow folder, which holds platforms/asap7)
endif
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_CONFIG ?= signoff/are_top.toml
# A speed grade's core period in ps, its settings file (flow/grade_NAME.tcl), the floorplan DEF whose pins it
# takes and whether its base has spare cells; all empty for 850 MHz
CORE_PERIOD ?=
FLOW_GRADE ?=
PIN_SOURCE ?=
# A floorplan DEF whose pass-through pins the floorplan check compares with the layout's
PIN_REFERENCE ?=
SPARES ?=
DETAIL_START = $(if $(SPARES),5_spares,5_place)
# 1 adds the clock slew mend (flow/clock_mend.tcl) after the ECO round, as the last stage; empty leaves the ECO
# round last
CLOCK_MEND ?=
LAST_STAGE = $(if $(CLOCK_MEND),12_clock,11_eco)

design_key = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]]; print(" ".join(value) if isinstance(value, list) else value)' $(DESIGN_JSON) $(1)))
DESIGN_TOP := $(call design_key,top)
DESIGN_FILES := $(call design_key,files)

SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v
# A grade's settings file and the spare kit that each grade's file sources
GRADE_SETTINGS = $(if $(FLOW_GRADE),flow/grade_$(FLOW_GRADE).tcl flow/spare_kit.tcl)
FLOW_SCRIPTS = flow/common.tcl flow/settings.tcl tools/net_layers.tcl tools/extraction_rules.tcl tools/repair.tcl \
  $(GRADE_SETTINGS)
CONSTRAINTS = constraints/func.sdc constraints/shift.sdc constraints/derate.tcl
flow_env = FLOW_DIR=$(FLOW_DIR) SYNTH_DIR=$(SYNTH_DIR) DESIGN_TOP=$(DESIGN_TOP) SYNTH_NETLIST=$(SYNTH_NETLIST) \
  FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) $(grade_env)
grade_env = $(if $(CORE_PERIOD),CORE_PERIOD=$(CORE_PERIOD)) $(if $(FLOW_GRADE),FLOW_GRADE=$(FLOW_GRADE)) \
  $(if $(PIN_SOURCE),PIN_SOURCE=$(PIN_SOURCE)) $(if $(PIN_REFERENCE),PIN_REFERENCE=$(PIN_REFERENCE))

# A stage that fails leaves no database behind, so that the next run starts it again.
.DELETE_ON_ERROR:

# $(call content_key,FILES,WORDS): the key file changes only when the files' content or the words change. Its
# temporary copy is named by the shell's process, since two makes may check one key at once.
content_key = mkdir -p $(@D) && { cat $(1); echo '$(2)$(if $(grade_env), $(grade_env))'; } | sha256sum > $@.$$$$ && \
  if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv $@.$$$$ $@; fi

.PHONY: flow flow-ci flow-synth flow-floorplan flow-pdn flow-scan flow-place flow-detail flow-timing \
  flow-check flow-equiv flow-early flow-clean flow-stamp flow-cts flow-route flow-final flow-gds flow-eco flow-layout

flow: flow-detail flow-timing flow-check
flow-ci: flow-detail flow-check flow-equiv flow-early
flow-synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/unit_cells.txt
flow-floorplan: $(FLOW_DIR)/2_floorplan.odb
flow-pdn: $(FLOW_DIR)/3_pdn.odb
flow-scan: $(FLOW_DIR)/4_scan.odb
flow-place: $(FLOW_DIR)/5_place.odb
flow-detail: $(FLOW_DIR)/6_detail.odb
flow-timing: $(FLOW_DIR)/reports/6_timing_func.log $(FLOW_DIR)/reports/6_timing_shift.log
flow-cts: $(FLOW_DIR)/7_cts.odb
flow-route: $(FLOW_DIR)/9_route.odb
flow-final: $(FLOW_DIR)/10_final.odb
flow-eco: $(FLOW_DIR)/11_eco.odb
flow-gds: $(FLOW_DIR)/final.gds
flow-layout: flow-gds

flow-stamp:

# Synthesis
$(SYNTH_DIR)/synth.key: $(DESIGN_FILES) $(DESIGN_JSON) tools/synth.tcl flow/settings.tcl $(GRADE_SETTINGS) \
  $(CONSTRAINTS) flow-stamp
	@$(call content_key,$(filter-out flow-stamp,$^),$(DESIGN_TOP) $(DESIGN_FILES))

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.key
	rm -rf $(SYNTH_DIR)/stages
	$(flow_env) DESIGN_FILES="$(DESIGN_FILES)" $(call synthesize,$(SYNTH_DIR)/synth.log)

$(SYNTH_DIR)/unit_cells.txt: $(SYNTH_NETLIST) flow/synth_report.tcl $(FLOW_SCRIPTS)
	$(flow_env) UNIT_REPORT=$@ $(call layout,flow/synth_report.tcl,$(SYNTH_DIR)/unit_cells.log)

# Layout stages: each reads the last one's database and writes its own with a DEF
$(FLOW_DIR)/keys/floorplan.key: $(SYNTH_NETLIST) $(SYNTH_DIR)/unit_cells.txt flow/floorplan.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS) \
  $(PIN_SOURCE) flow-stamp
	@$(call content_key,$(filter-out flow-stamp,$^),$(DESIGN_TOP))
$(FLOW_DIR)/keys/pdn.key: $(FLOW_DIR)/2_floorplan.odb flow/pdn.tcl $(FLOW_SCRIPTS) flow-stamp
	@$(call content_key,$(filter-out flow-stamp,$^))
$(FLOW_DIR)/keys/scan.key: $(FLOW_DIR)/3_pdn.odb flow/scan_swap.tcl $(FLOW_SCRIPTS) flow-stamp
	@$(call content_key,$(filter-out flow-stamp,$^))
$(FLOW_DIR)/keys/place.key: $(FLOW_DIR)/4_scan.odb flow/place.tcl flow/scan_stitch.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS) flow-stamp
	@$(call content_key,$(filter-out flow-stamp,$^))
$(FLOW_DIR)/keys/spares.key: $(FLOW_DIR)/5_place.odb flow/spares.tcl $(FLOW_SCRIPTS) flow-stamp
	@$(call content_key,$(filter-out flow-stamp,$^))
$(FLOW_DIR)/keys/detail.key: $(FLOW_DIR)/$(DETAIL_START).odb flow/detail.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS) flow-stamp
	@$(call content_key,$(filter-out flow-stamp,$^))
$(FLOW_DIR)/keys/timing.key: $(FLOW_DIR)/6_detail.odb flow/report_timing.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS) flow-stamp
	@$(call content_key,$(filter-out flow-stamp,$^))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/keys/floorplan.key
	mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	$(flow_env) $(call layout,flow/floorplan.tcl,$(FLOW_DIR)/logs/2_floorplan.log)
$(FLOW_DIR)/2_floorplan.def: $(FLOW_DIR)/2_floorplan.odb ;
$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/keys/pdn.key
	$(flow_env) $(call layout,flow/pdn.tcl,$(FLOW_DIR)/logs/3_pdn.log)
$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/keys/scan.key
	$(flow_env) $(call layout,flow/scan_swap.tcl,$(FLOW_DIR)/logs/4_scan.log)
$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/keys/place.key
	$(flow_env) $(call layout,flow/place.tcl,$(FLOW_DIR)/logs/5_place.log)
$(FLOW_DIR)/5_spares.odb: $(FLOW_DIR)/keys/spares.key
	$(flow_env) $(call layout,flow/spares.tcl,$(FLOW_DIR)/logs/5_spares.log)
$(FLOW_DIR)/6_detail.odb: $(FLOW_DIR)/keys/detail.key
	$(flow_env) $(call layout,flow/detail.tcl,$(FLOW_DIR)/logs/6_detail.log)

$(FLOW_DIR)/reports/6_timing_%.log: $(FLOW_DIR)/keys/timing.key
	$(flow_env) MODE=$* $(call layout,flow/report_timing.tcl,$@)

# Clock tree, routing, fill and the ECO round; the last writes the final DEF, netlist and GDS
$(FLOW_DIR)/keys/cts.key: $(FLOW_DIR)/6_detail.odb flow/cts.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS) flow-stamp
	@$(call content_key,$(filter-out flow-stamp,$^))
$(FLOW_DIR)/keys/route.key: $(FLOW_DIR)/7_cts.odb flow/route.tcl tools/route_first.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS) flow-stamp
	@$(call content_key,$(filter-out flow-stamp,$^),$(ROUTE_THREADS))
$(FLOW_DIR)/keys/final.key: $(FLOW_DIR)/9_route.odb flow/final.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS) flow-stamp
	@$(call content_key,$(filter-out flow-stamp,$^))
$(FLOW_DIR)/keys/eco.key: $(FLOW_DIR)/10_final.odb flow/eco.tcl tools/route_first.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS) flow-stamp
	@$(call content_key,$(filter-out flow-stamp,$^),$(ROUTE_THREADS))
$(FLOW_DIR)/keys/gds.key: $(FLOW_DIR)/$(LAST_STAGE).odb scripts/merge_gds.py flow-stamp
	@$(call content_key,$(filter-out flow-stamp,$^),$(PLATFORM_DIR))

$(FLOW_DIR)/7_cts.odb: $(FLOW_DIR)/keys/cts.key
	$(flow_env) $(call layout,flow/cts.tcl,$(FLOW_DIR)/logs/7_cts.log)
$(FLOW_DIR)/9_route.odb: private FLOW_THREADS = $(ROUTE_THREADS)
$(FLOW_DIR)/9_route.odb: $(FLOW_DIR)/keys/route.key
	$(flow_env) $(call layout,flow/route.tcl,$(FLOW_DIR)/logs/9_route.log)
$(FLOW_DIR)/10_final.odb: $(FLOW_DIR)/keys/final.key
	$(flow_env) $(call layout,flow/final.tcl,$(FLOW_DIR)/logs/10_final.log)
$(FLOW_DIR)/11_eco.odb: private FLOW_THREADS = $(ROUTE_THREADS)
$(FLOW_DIR)/11_eco.odb: $(FLOW_DIR)/keys/eco.key
	$(flow_env) $(call layout,flow/eco.tcl,$(FLOW_DIR)/logs/11_eco.log)

# Clock slew mend: parasitics of the ECO round's layout with the vias priced, by the open extractor, then the
# stage that routes again the clock nets over the limit
$(FLOW_DIR)/keys/eco_vias.key: $(FLOW_DIR)/11_eco.odb scripts/extract_layout.tcl scripts/via_resistance.tcl \
  $(LAYOUT_CHECK_SCRIPTS) flow-stamp
	@$(call content_key,$(filter-out flow-stamp,$^))
$(FLOW_DIR)/11_eco_vias.spef: $(FLOW_DIR)/keys/eco_vias.key
	$(flow_env) CHECK_LAYOUT=$(FLOW_DIR)/11_eco.def CHECK_SPEF=$@ \
	  $(call open_layout,scripts/extract_layout.tcl,$(FLOW_DIR)/logs/11_eco_vias.log)
$(FLOW_DIR)/keys/clock.key: $(FLOW_DIR)/11_eco.odb $(FLOW_DIR)/11_eco_vias.spef flow/clock_mend.tcl \
  scripts/timing_session.tcl scripts/clock_tree_pins.tcl tools/route_first.tcl $(LAYOUT_CHECK_SCRIPTS) $(FLOW_SCRIPTS) \
  $(CONSTRAINTS) flow-stamp
	@$(call content_key,$(filter-out flow-stamp,$^),$(ROUTE_THREADS))
$(FLOW_DIR)/12_clock.odb: private FLOW_THREADS = $(ROUTE_THREADS)
$(FLOW_DIR)/12_clock.odb: $(FLOW_DIR)/keys/clock.key
	$(flow_env) CHECK_LAYOUT=$(FLOW_DIR)/11_eco.odb CHECK_SPEF=$(FLOW_DIR)/11_eco_vias.spef CHECK_MODE=func \
	  CHECK_CORNER=SS $(call layout,flow/clock_mend.tcl,$(FLOW_DIR)/logs/12_clock.log)

# The final database, DEF and netlist come out of the stage that writes each layout's last database
$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/$(LAST_STAGE).odb ;
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/keys/gds.key
	$(LAYOUT_PYTHON) scripts/merge_gds.py --def $(FLOW_DIR)/final.def --platform $(PLATFORM_DIR) \
	  --macros "$(call design_key,macros)" --out $@ > $(FLOW_DIR)/logs/final_gds.log 2>&1

# Checks of the placed design against the floorplan and scan targets
flow-check: $(FLOW_DIR)/6_detail.odb
	$(flow_env) CHECK_ODB=$(FLOW_DIR)/6_detail.odb $(call layout,scripts/check_floorplan.tcl,$(FLOW_DIR)/logs/check_floorplan.log)

# The last netlist of the flow through global placement against the RTL
flow-equiv: $(FLOW_DIR)/5_place.odb
	$(call equivalence,$(FLOW_DIR)/5_place.odb,$(FLOW_DIR)/equiv,$(SYNTH_DIR)/stages,$(DESIGN_TOP),$(DESIGN_FILES),$(FLOW_DIR)/logs/equiv.log)

# Constraints and taps of the placed design, by sign-off's early run
flow-early: $(FLOW_DIR)/6_detail.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/6_detail.def --out $(FLOW_DIR)/early

flow-clean:
	rm -rf $(FLOW_DIR)/keys $(FLOW_DIR)/reports $(FLOW_DIR)/logs $(FLOW_DIR)/equiv $(FLOW_DIR)/early \
	  $(FLOW_DIR)/[2-9]_*.odb $(FLOW_DIR)/[2-9]_*.def $(FLOW_DIR)/1[012]_*.odb $(FLOW_DIR)/1[012]_*.def \
	  $(FLOW_DIR)/5_place.v $(FLOW_DIR)/10_final.v $(FLOW_DIR)/*.spef $(FLOW_DIR)/final.* $(SYNTH_DIR)
