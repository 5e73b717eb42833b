# Own checks of the final layout and of the RTL, for the targets that sign-off does not measure

FLOW_DIR ?= build/flow
CHECKS_DIR ?= build/ownchecks
CHECKS_LAYOUT ?= $(FLOW_DIR)/final.odb
CHECKS_DEF ?= $(basename $(CHECKS_LAYOUT)).def
CHECKS_PLACED ?= $(FLOW_DIR)/6_detail.odb
CHECK_LOGS = $(CHECKS_DIR)/logs
CHECK_SPEF = $(CHECKS_DIR)/are_top.spef
CHECK_CORNERS := SS FF
CHECK_MODES := func shift

SCAN_DIR = $(CHECKS_DIR)/scan
CELL_MODELS = $(CHECKS_DIR)/cells.v
MACRO_MODELS = $(foreach macro,$(call design_key,macros),tb/models/$(macro).sv)
CLOCK_GATE_MODEL := tb/models/ICGx1_ASAP7_75t_R.sv
LAYOUT_CHECK_SCRIPTS = scripts/read_layout.tcl flow/settings.tcl
FAULT_DIR = $(CHECKS_DIR)/faults

# $(call run_check,SCRIPT,LOG,ENVIRONMENT): one check in a fresh session; its CHECK lines are shown either way
run_check = mkdir -p $(dir $(2)) && { $(3) $(call layout,$(1),$(2)); status=$$?; grep -h '^CHECK' $(2); [ $$status -eq 0 ]; }

# $(call run_bench,CALL,LOG,SUMMARY): a simulation that passes only with its summary CHECK line at 0
run_bench = mkdir -p $(dir $(2)) && { $(1); status=$$?; grep -h '^CHECK' $(2); [ $$status -eq 0 ] && grep -q '^CHECK $(3) 0 0 PASS$$' $(2); }

# $(call expect_miss,COMMAND,LOG): a check of a damaged input, which must run and report a miss
expect_miss = if $(1); then echo "$(2): the fault was not found" >&2; exit 1; fi; grep -q '^CHECK .* FAIL$$' $(2)

check_env = $(flow_env) CHECK_LAYOUT=$(CHECKS_LAYOUT)
timing_env = $(check_env) CHECK_SPEF=$(CHECK_SPEF) CHECK_MODE=$(firstword $(subst -, ,$(1))) CHECK_CORNER=$(lastword $(subst -, ,$(1)))
SLEW_RUNS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode)-$(corner)))
SCAN_BENCH = $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_DIR)/are_top.v scripts/scan_shift_tb.sv
# The reset checks' RTL and netlist, which an ECO names for its own
RESET_FILES ?= $(DESIGN_FILES)
RESET_NETLIST ?= $(SYNTH_NETLIST)
RESET_BENCH = $(CLOCK_GATE_MODEL) $(MACRO_MODELS) $(RESET_FILES) scripts/reset_unknown_tb.sv
RESET_NETLIST_BENCH = $(CELL_MODELS) $(MACRO_MODELS) $(RESET_NETLIST) scripts/reset_unknown_tb.sv

.PHONY: cell-report checks checks-ci checks-faults check-slew check-skew check-hold-margin check-slvt check-slvt-placed check-trunk \
  check-floorplan-final check-scan check-reset check-reset-synth \
  fault-clock-net fault-trunk fault-slvt fault-scan fault-reset fault-scan-enable

checks: check-slew check-skew check-hold-margin check-slvt check-trunk check-floorplan-final check-scan check-reset \
  check-reset-synth
checks-ci: flow-check check-slvt-placed check-reset fault-slvt fault-reset fault-scan-enable

# Placed cells by class and source, with power from the sign-off run's table of instances
CELL_POWER ?= build/signoff/power/instances.tsv
CELL_LIMIT ?= 60000
CELL_REPORT ?= $(CHECKS_DIR)/cell_classes.rst

cell-report: $(CHECKS_LAYOUT) scripts/report_cell_classes.tcl
	$(call run_check,scripts/report_cell_classes.tcl,$(CHECK_LOGS)/cell_classes.log,\
	  $(check_env) CELL_POWER=$(CELL_POWER) CELL_REPORT=$(CELL_REPORT) CELL_LIMIT=$(CELL_LIMIT))

# Parasitics of the final layout, with the vias priced, by the open extractor from the DEF
$(CHECK_SPEF): $(CHECKS_LAYOUT) scripts/extract_layout.tcl scripts/via_resistance.tcl $(LAYOUT_CHECK_SCRIPTS)
	mkdir -p $(CHECK_LOGS)
	$(flow_env) CHECK_LAYOUT=$(CHECKS_DEF) CHECK_SPEF=$@ $(call open_layout,scripts/extract_layout.tcl,$(CHECK_LOGS)/extract.log)

# Clock slew at every tree pin, by mode and corner, and core clock skew by corner
check-slew: $(addprefix check-slew-,$(SLEW_RUNS))
check-slew-%: $(CHECK_SPEF)
	$(call run_check,scripts/check_clock_slew.tcl,$(CHECK_LOGS)/clock_slew_$*.log,$(call timing_env,$*))

check-skew: $(addprefix check-skew-,$(CHECK_CORNERS))
check-skew-%: $(CHECK_SPEF)
	$(call run_check,scripts/check_clock_skew.tcl,$(CHECK_LOGS)/clock_skew_$*.log,$(call timing_env,func-$*))

# Hold endpoints within 5 and 10 ps of the limit by corner, reported, with the worst hold slack held to 0
check-hold-margin: $(addprefix check-hold-margin-,$(CHECK_CORNERS))
check-hold-margin-%: $(CHECK_SPEF)
	$(call run_check,scripts/report_hold_margin.tcl,$(CHECK_LOGS)/hold_margin_$*.log,$(call timing_env,func-$*))
	grep -h '^REPORT' $(CHECK_LOGS)/hold_margin_$*.log
	[ $$(grep -c '^REPORT hold_endpoints_under_' $(CHECK_LOGS)/hold_margin_$*.log) -eq 2 ]

# Cell and wire shares
check-slvt: $(CHECKS_LAYOUT)
	$(call run_check,scripts/check_slvt_share.tcl,$(CHECK_LOGS)/slvt_share.log,$(check_env))

check-slvt-placed: $(CHECKS_PLACED)
	$(call run_check,scripts/check_slvt_share.tcl,$(CHECK_LOGS)/slvt_share_placed.log,$(flow_env) CHECK_LAYOUT=$(CHECKS_PLACED))

check-trunk: $(CHECKS_LAYOUT)
	$(call run_check,scripts/check_trunk_layers.tcl,$(CHECK_LOGS)/trunk_layers.log,$(check_env))

# The floorplan and scan targets again, on the final layout
check-floorplan-final: $(CHECKS_LAYOUT)
	mkdir -p $(CHECK_LOGS)
	{ $(flow_env) CHECK_ODB=$(CHECKS_LAYOUT) $(call layout,scripts/check_floorplan.tcl,$(CHECK_LOGS)/floorplan_final.log); status=$$?; \
	  grep -E -h '^(pass|FAIL) ' $(CHECK_LOGS)/floorplan_final.log; [ $$status -eq 0 ]; }

# Scan shift through every chain of the final netlist
$(SCAN_DIR)/chains.txt: $(CHECKS_LAYOUT) scripts/trace_scan_chains.tcl $(LAYOUT_CHECK_SCRIPTS)
	mkdir -p $(CHECK_LOGS)
	$(check_env) SCAN_DIR=$(SCAN_DIR) $(call layout,scripts/trace_scan_chains.tcl,$(CHECK_LOGS)/scan_trace.log)

$(CELL_MODELS): scripts/kit_cell_models.py
	python3 scripts/kit_cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@

check-scan: $(SCAN_DIR)/chains.txt $(CELL_MODELS) scripts/scan_shift_tb.sv
	$(call run_bench,$(call simulate_netlist,$(SCAN_BENCH),scan_shift_tb,+chains=$(SCAN_DIR)/chains.txt,$(CHECK_LOGS)/scan_shift.log),$(CHECK_LOGS)/scan_shift.log,scan_chains_failed)

# Four-state reset simulation of the RTL and of the synthesized netlist
check-reset: $(RESET_FILES) scripts/reset_unknown_tb.sv
	$(call run_bench,$(call simulate,$(RESET_BENCH),reset_unknown_tb,,$(CHECK_LOGS)/reset_rtl.log),$(CHECK_LOGS)/reset_rtl.log,reset_unknown_outputs)

check-reset-synth: $(RESET_NETLIST) $(CELL_MODELS) scripts/reset_unknown_tb.sv
	$(call run_bench,$(call simulate_netlist,$(RESET_NETLIST_BENCH),reset_unknown_tb,,$(CHECK_LOGS)/reset_synth.log),$(CHECK_LOGS)/reset_synth.log,reset_unknown_outputs)

# Spare cells of a base that has them, by kind, on the final and on the placed layout
.PHONY: check-spares check-spares-placed fault-spares

check-spares: $(CHECKS_LAYOUT) scripts/check_spares.tcl
	$(call run_check,scripts/check_spares.tcl,$(CHECK_LOGS)/spares.log,$(check_env) SPARE_REPORT=$(CHECKS_DIR)/spares.txt)

check-spares-placed: $(CHECKS_PLACED) scripts/check_spares.tcl
	$(call run_check,scripts/check_spares.tcl,$(CHECK_LOGS)/spares_placed.log,\
	  $(flow_env) CHECK_LAYOUT=$(CHECKS_PLACED) SPARE_REPORT=$(CHECKS_DIR)/spares_placed.txt)

# Each check on a damaged copy of its input, from tests/faults
checks-faults: fault-clock-net fault-trunk fault-slvt fault-scan fault-reset fault-scan-enable

HEAVY_SPEF = $(FAULT_DIR)/heavy_clock_net.spef
heavy_env = $(call timing_env,func-SS) CHECK_SPEF=$(HEAVY_SPEF)

fault-clock-net: $(CHECK_SPEF) tests/faults/heavy_clock_net.py
	mkdir -p $(FAULT_DIR)
	python3 tests/faults/heavy_clock_net.py $(CHECK_SPEF) $(HEAVY_SPEF)
	$(call expect_miss,$(call run_check,scripts/check_clock_slew.tcl,$(FAULT_DIR)/clock_slew.log,$(heavy_env)),$(FAULT_DIR)/clock_slew.log)
	$(call expect_miss,$(call run_check,scripts/check_clock_skew.tcl,$(FAULT_DIR)/clock_skew.log,$(heavy_env)),$(FAULT_DIR)/clock_skew.log)
	$(call expect_miss,$(call run_check,scripts/report_hold_margin.tcl,$(FAULT_DIR)/hold_margin.log,$(heavy_env)),$(FAULT_DIR)/hold_margin.log)

LOW_TRUNK_DEF = $(FAULT_DIR)/low_clock_trunk.def

fault-trunk: $(CHECKS_DEF) tests/faults/low_clock_trunk.py
	mkdir -p $(FAULT_DIR)
	python3 tests/faults/low_clock_trunk.py $(CHECKS_DEF) $(LOW_TRUNK_DEF)
	$(call expect_miss,$(call run_check,scripts/check_trunk_layers.tcl,$(FAULT_DIR)/trunk_layers.log,\
	  $(flow_env) CHECK_LAYOUT=$(LOW_TRUNK_DEF)),$(FAULT_DIR)/trunk_layers.log)

SLVT_LAYOUT = $(FAULT_DIR)/slvt_swap.odb
SLVT_FLOORPLAN_LOG = $(FAULT_DIR)/floorplan_slvt.log

# The floorplan check's share must miss too, and nothing else there.
fault-slvt: $(CHECKS_PLACED) tests/faults/slvt_swap.tcl
	mkdir -p $(FAULT_DIR)
	$(flow_env) CHECK_LAYOUT=$(CHECKS_PLACED) FAULT_LAYOUT=$(SLVT_LAYOUT) $(call layout,tests/faults/slvt_swap.tcl,$(FAULT_DIR)/slvt_swap.log)
	$(call expect_miss,$(call run_check,scripts/check_slvt_share.tcl,$(FAULT_DIR)/slvt_share.log,\
	  $(flow_env) CHECK_LAYOUT=$(SLVT_LAYOUT)),$(FAULT_DIR)/slvt_share.log)
	if $(flow_env) CHECK_ODB=$(SLVT_LAYOUT) $(call layout,scripts/check_floorplan.tcl,$(SLVT_FLOORPLAN_LOG)); then \
	  echo "$(SLVT_FLOORPLAN_LOG): the fault was not found" >&2; exit 1; fi
	grep -h '^FAIL ' $(SLVT_FLOORPLAN_LOG)
	[ "$$(grep -c '^FAIL ' $(SLVT_FLOORPLAN_LOG))" -eq 1 ] && grep -q '^FAIL  slvt_share ' $(SLVT_FLOORPLAN_LOG)

INVERTED_LAYOUT = $(FAULT_DIR)/scan_enable_inverted.odb
INVERTED_LOG = $(FAULT_DIR)/floorplan_inverted.log

fault-scan-enable: $(CHECKS_PLACED) tests/faults/scan_enable_inverted.tcl
	mkdir -p $(FAULT_DIR)
	$(flow_env) CHECK_LAYOUT=$(CHECKS_PLACED) FAULT_LAYOUT=$(INVERTED_LAYOUT) $(call layout,tests/faults/scan_enable_inverted.tcl,$(FAULT_DIR)/scan_enable_inverted.log)
	if $(flow_env) CHECK_ODB=$(INVERTED_LAYOUT) $(call layout,scripts/check_floorplan.tcl,$(INVERTED_LOG)); then \
	  echo "$(INVERTED_LOG): the fault was not found" >&2; exit 1; fi
	grep -q '^FAIL  scan_enable  *1 scan flops' $(INVERTED_LOG)

CUT_NETLIST = $(FAULT_DIR)/scan_enable_cut.v
CUT_BENCH = $(subst $(SCAN_DIR)/are_top.v,$(CUT_NETLIST),$(SCAN_BENCH))
CUT_LOG = $(FAULT_DIR)/scan_shift.log

fault-scan: $(SCAN_DIR)/chains.txt $(CELL_MODELS) tests/faults/scan_enable_cut.py
	mkdir -p $(FAULT_DIR)
	python3 tests/faults/scan_enable_cut.py $(SCAN_DIR)/are_top.v $(CUT_NETLIST)
	$(call expect_miss,$(call run_bench,$(call simulate_netlist,$(CUT_BENCH),scan_shift_tb,+chains=$(SCAN_DIR)/chains.txt,$(CUT_LOG)),\
	  $(CUT_LOG),scan_chains_failed),$(CUT_LOG))

RTL_COPY = $(FAULT_DIR)/rtl_copy
UNRESET_BENCH = $(subst rtl/,$(RTL_COPY)/rtl/,$(RESET_BENCH))
UNRESET_LOG = $(FAULT_DIR)/reset_rtl.log

# The copy of the RTL must also show parent_valid unknown, which the patch leaves without reset.
fault-reset: $(DESIGN_FILES) tests/faults/egress_valid_without_reset.patch scripts/reset_unknown_tb.sv
	rm -rf $(RTL_COPY)
	mkdir -p $(RTL_COPY)/rtl
	cp $(DESIGN_FILES) $(RTL_COPY)/rtl/
	patch -s -p1 -d $(RTL_COPY) < tests/faults/egress_valid_without_reset.patch
	$(call expect_miss,$(call run_bench,$(call simulate,$(UNRESET_BENCH),reset_unknown_tb,,$(UNRESET_LOG)),\
	  $(UNRESET_LOG),reset_unknown_outputs),$(UNRESET_LOG))
	grep -q '^CHECK unknown_cycles_parent_valid [1-9][0-9]* 0 FAIL$$' $(UNRESET_LOG)

SPARES_FAULT_KIND := xor2
SPARES_CUT_LAYOUT = $(FAULT_DIR)/spares_missing_$(SPARES_FAULT_KIND).odb
SPARES_CUT_LOG = $(FAULT_DIR)/spares.log

# The check must miss exactly the removed kind: no spare of it left, and so no reach either.
fault-spares: $(CHECKS_PLACED) scripts/check_spares.tcl tests/faults/spares_missing_kind.tcl
	mkdir -p $(FAULT_DIR)
	$(flow_env) CHECK_LAYOUT=$(CHECKS_PLACED) FAULT_LAYOUT=$(SPARES_CUT_LAYOUT) FAULT_SPARE_KIND=$(SPARES_FAULT_KIND) \
	  $(call layout,tests/faults/spares_missing_kind.tcl,$(FAULT_DIR)/spares_missing_kind.log)
	$(call expect_miss,$(call run_check,scripts/check_spares.tcl,$(SPARES_CUT_LOG),\
	  $(flow_env) CHECK_LAYOUT=$(SPARES_CUT_LAYOUT) SPARE_REPORT=$(FAULT_DIR)/spares.txt),$(SPARES_CUT_LOG))
	grep -q '^CHECK spares_available_$(SPARES_FAULT_KIND) 0 1 FAIL$$' $(SPARES_CUT_LOG)
	grep -q '^CHECK spare_reach_um_$(SPARES_FAULT_KIND) none ' $(SPARES_CUT_LOG)
	[ $$(grep -c '^CHECK .* FAIL$$' $(SPARES_CUT_LOG)) -eq 2 ]
