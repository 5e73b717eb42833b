# Views of the routed block for the switch top, and the checks of its pass-through

# The views of the 850 MHz block come from the layout of are_top-base2, and its IR report from that sign-off run.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_SOURCE ?= $(BASE2_DIR)/flow
HANDOFF_SIGNOFF ?= $(BASE2_SIGNOFF)
HANDOFF_LAYOUT = $(HANDOFF_SOURCE)/final.odb
HANDOFF_CORNERS := SS FF
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_PASS_WIDTH := 576
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_REPORTS = $(HANDOFF_DIR)/reports
HANDOFF_SIM = $(HANDOFF_DIR)/sim
HANDOFF_FAULTS = $(HANDOFF_DIR)/faults
HANDOFF_SESSION = scripts/handoff_session.tcl $(FLOW_SCRIPTS)
handoff_env = $(flow_env) FLOW_DIR=$(HANDOFF_SOURCE) HANDOFF_DIR=$(HANDOFF_DIR)

HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/,are_top.gds are_top.lef are_top.v derate.tcl \
  $(foreach corner,$(HANDOFF_CORNERS),are_top_$(corner).spef) \
  $(foreach view,$(HANDOFF_VIEWS),are_top_$(view).sdc are_top_$(view).lib))
HANDOFF_TIMING = $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_REPORTS)/timing_$(view).rpt)

.PHONY: handoff handoff-release handoff-views handoff-ir handoff-faults check-pass-latency check-abutment check-abutment-release check-lef-base \
  check-lef-outline fault-handoff-sdc fault-pass-latency fault-abutment fault-lef-base fault-lef-outline picture \
  picture-grade picture-spares picture-sram128 picture-narrow

# The IR report reads the grid analysis of the sign-off run, so make signoff builds the views after that run.
handoff: handoff-release grade-handoff sram128-handoff narrow-handoff

handoff-release: base2-handoff

handoff-views: $(HANDOFF_FILES) $(HANDOFF_TIMING) $(HANDOFF_REPORTS)/trunk_layers.log check-pass-latency \
  check-abutment handoff-ir

# Copies
# The flow's GDS rule goes by the content of its inputs, so a layout rebuilt unchanged keeps its GDS.
$(HANDOFF_DIR)/are_top.gds: $(HANDOFF_SOURCE)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/are_top.v: $(HANDOFF_SOURCE)/final.v
	mkdir -p $(@D)
	@if grep -qE '^ (TAPCELL|FILLER)' $<; then echo "$< still holds tap or fill cells" >&2; exit 1; fi
	cp $< $@

$(HANDOFF_DIR)/derate.tcl: constraints/derate.tcl
	mkdir -p $(@D)
	cp $< $@

# Parasitics and the abstract
$(HANDOFF_DIR)/are_top_%.spef: $(HANDOFF_LAYOUT) scripts/handoff_extract.tcl $(HANDOFF_SESSION)
	mkdir -p $(HANDOFF_LOGS)
	$(handoff_env) HANDOFF_CORNER=$* HANDOFF_SPEF_OUT=$@ $(call layout,scripts/handoff_extract.tcl,$(HANDOFF_LOGS)/extract_$*.log)

$(HANDOFF_DIR)/are_top.lef: $(HANDOFF_LAYOUT) flow/handoff.tcl $(HANDOFF_SESSION)
	mkdir -p $(HANDOFF_LOGS)
	$(handoff_env) HANDOFF_VIEW=abstract HANDOFF_CORNER=SS $(call layout,flow/handoff.tcl,$(HANDOFF_LOGS)/abstract.log)

# Constraints, timing view and plain timing of each mode and corner, each in a session of its own
HANDOFF_UNMATCHED := ^(Warning|Error)[ 0-9]*:.*(not found|no valid objects|does nothing)|^Error

# $(call plain_timing,DIR,MODE,CORNER,LOG): OpenSTA alone on the views in DIR, with no helper and none of the
# flow's variables; a constraint that matches nothing or an error fails it
plain_timing = { env -u SIGNOFF_MODE -u SIGNOFF_ROLE -u SIGNOFF_CORNER HANDOFF_DIR=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
    PLATFORM_DIR=$(PLATFORM_DIR) sta -exit -no_splash -threads $(FLOW_THREADS) scripts/handoff_check_sdc.tcl > $(4) 2>&1; \
  status=$$?; misses=$$(grep -cE '$(HANDOFF_UNMATCHED)' $(4)); grep -E '$(HANDOFF_UNMATCHED)' $(4) | head -5; \
  verdict=$$([ $$status -eq 0 ] && [ $$misses -eq 0 ] && echo PASS || echo FAIL); \
  echo "CHECK handoff_sdc_misses_$(2)_$(3) $$misses 0 $$verdict" | tee -a $(4); grep -h '^timing' $(4); [ $$verdict = PASS ]; }

define handoff_view
$(HANDOFF_DIR)/are_top_$(1)_$(2).sdc: $(HANDOFF_LAYOUT) $(HANDOFF_DIR)/are_top_$(2).spef scripts/handoff_sdc.tcl \
  $(HANDOFF_SESSION) $(CONSTRAINTS)
	$$(handoff_env) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SPEF=$(HANDOFF_DIR)/are_top_$(2).spef \
	  $$(call layout,scripts/handoff_sdc.tcl,$(HANDOFF_LOGS)/sdc_$(1)_$(2).log)

$(HANDOFF_DIR)/are_top_$(1)_$(2).lib: $(HANDOFF_DIR)/are_top_$(1)_$(2).sdc flow/handoff.tcl constraints/derate.tcl
	$$(handoff_env) HANDOFF_VIEW=timing HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SPEF=$(HANDOFF_DIR)/are_top_$(2).spef \
	  $$(call layout,flow/handoff.tcl,$(HANDOFF_LOGS)/view_$(1)_$(2).log)

$(HANDOFF_REPORTS)/timing_$(1)_$(2).rpt: $(HANDOFF_DIR)/are_top_$(1)_$(2).sdc $(HANDOFF_DIR)/are_top.v \
  $(HANDOFF_DIR)/are_top_$(2).spef $(HANDOFF_DIR)/derate.tcl scripts/handoff_check_sdc.tcl
	@if grep -nE 'env\(|^source|mean_arrival|reference_pin' $$<; then echo "$$< still needs the flow" >&2; exit 1; fi
	$$(call plain_timing,$(HANDOFF_DIR),$(1),$(2),$(HANDOFF_LOGS)/plain_$(1)_$(2).log)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(mode),$(corner)))))

# Reports
# The trunk share still misses its limit (an open item), so its report is kept whatever the verdict, and only
# a run that leaves out a clock fails.
$(HANDOFF_REPORTS)/trunk_layers.log: $(HANDOFF_LAYOUT) scripts/check_trunk_layers.tcl $(LAYOUT_CHECK_SCRIPTS)
	mkdir -p $(HANDOFF_REPORTS)
	-$(flow_env) CHECK_LAYOUT=$(HANDOFF_LAYOUT) $(call layout,scripts/check_trunk_layers.tcl,$@.new)
	grep -h '^CHECK' $@.new
	[ $$(grep -c '^CHECK trunk_m6_m7_pct_' $@.new) -eq 2 ]
	mv $@.new $@

handoff-ir: $(HANDOFF_REPORTS)/ir.rpt

$(HANDOFF_REPORTS)/ir.rpt: $(HANDOFF_SOURCE)/final.def $(HANDOFF_SIGNOFF)/ir/VDD.log $(HANDOFF_SIGNOFF)/ir/VSS.log \
  scripts/handoff_ir_report.py
	mkdir -p $(HANDOFF_REPORTS)
	python3 scripts/handoff_ir_report.py $(HANDOFF_SIGNOFF) $(HANDOFF_SOURCE)/final.def $@
	cp $(HANDOFF_SIGNOFF)/ir/VDD.log $(HANDOFF_REPORTS)/ir_VDD.log
	cp $(HANDOFF_SIGNOFF)/ir/VSS.log $(HANDOFF_REPORTS)/ir_VSS.log

# Pass-through latency of two copies side by side
$(HANDOFF_SIM)/cells.v: scripts/kit_cell_models.py
	python3 scripts/kit_cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@

PASS_BENCH = $(HANDOFF_SIM)/cells.v $(MACRO_MODELS) $(HANDOFF_DIR)/are_top.v scripts/check_pass_latency_tb.sv
PASS_LOG = $(HANDOFF_SIM)/pass_latency.log

check-pass-latency: $(HANDOFF_DIR)/are_top.v $(HANDOFF_SIM)/cells.v $(MACRO_MODELS) scripts/check_pass_latency_tb.sv
	$(call run_bench,$(call simulate_netlist,$(PASS_BENCH),check_pass_latency_tb,,$(PASS_LOG)),$(PASS_LOG),pass_latency_failed)

# Pass-through pins of the abstract
# $(call abutment_check,LEF,LOG)
abutment_check = mkdir -p $(dir $(2)) && { python3 scripts/check_abutment.py $(1) --width $(HANDOFF_PASS_WIDTH) > $(2) 2>&1; \
  status=$$?; grep -h '^CHECK' $(2); [ $$status -eq 0 ]; }

check-abutment: $(HANDOFF_DIR)/are_top.lef scripts/check_abutment.py
	$(call abutment_check,$<,$(HANDOFF_LOGS)/abutment.log)

# A row of the 850 MHz block's abstract, this one and the 850 MHz block's again
check-abutment-release: $(HANDOFF_DIR)/are_top.lef $(RELEASE_LEF) scripts/check_abutment.py
	$(call abutment_check,$(RELEASE_LEF) $< $(RELEASE_LEF),$(HANDOFF_LOGS)/abutment_release.log)

# The abstract against release 1.1's, written the same way from release 1.1's layout: a new layout keeps the
# header, outline and every pin, the M9 straps among them, byte for byte, and only the obstructions may differ.
BASE_LEF_DIR = $(HANDOFF_DIR)/base
BASE_LEF = $(BASE_LEF_DIR)/are_top.lef

$(BASE_LEF): $(FLOW_DIR)/final.odb flow/handoff.tcl $(HANDOFF_SESSION)
	mkdir -p $(BASE_LEF_DIR)/logs
	$(flow_env) HANDOFF_DIR=$(BASE_LEF_DIR) HANDOFF_VIEW=abstract HANDOFF_CORNER=SS \
	  $(call layout,flow/handoff.tcl,$(BASE_LEF_DIR)/logs/abstract.log)

# A speed grade's abstract against the 850 MHz block's: the header, outline and every pin, the M9 straps of VDD and
# VSS among them, must be the same byte for byte, and only the obstructions may differ.
RELEASE_LEF ?= $(BUILD)/handoff/are_top.lef

# $(call lef_outline_compare,LEF,RELEASE,LOG)
lef_outline_compare = mkdir -p $(dir $(3)) && { sha256sum $(1) $(2); \
  diff <(sed '/^  OBS/,/^  END$$/d' $(2)) <(sed '/^  OBS/,/^  END$$/d' $(1)) | head -20; \
  lines=$$(diff <(sed '/^  OBS/,/^  END$$/d' $(2)) <(sed '/^  OBS/,/^  END$$/d' $(1)) | grep -c '^[<>]'); \
  pins=$$(grep -c '^  PIN ' $(1)); obs=$$(diff $(2) $(1) | grep -c '^[<>]'); \
  echo "pins $$pins, lines changed in all $$obs"; verdict=$$([ $$lines -eq 0 ] && [ $$pins -gt 0 ] && echo PASS || echo FAIL); \
  echo "CHECK lef_lines_changed_outside_obstructions $$lines 0 $$verdict"; [ $$verdict = PASS ]; } > $(3) 2>&1; status=$$?; \
  grep -h '^CHECK\|^pins' $(3); exit $$status

check-lef-outline: $(HANDOFF_DIR)/are_top.lef $(RELEASE_LEF)
	$(call lef_outline_compare,$<,$(RELEASE_LEF),$(HANDOFF_REPORTS)/lef_outline.log)

check-lef-base: $(HANDOFF_DIR)/are_top.lef $(BASE_LEF)
	$(call lef_outline_compare,$<,$(BASE_LEF),$(HANDOFF_REPORTS)/lef_base.log)

# The checks on damaged copies of their inputs
handoff-faults: fault-handoff-sdc fault-pass-latency fault-abutment fault-lef-base

UNMATCHED_DIR = $(HANDOFF_FAULTS)/unmatched

fault-handoff-sdc: $(HANDOFF_DIR)/are_top_func_SS.sdc $(HANDOFF_DIR)/are_top.v $(HANDOFF_DIR)/are_top_SS.spef \
  $(HANDOFF_DIR)/derate.tcl scripts/handoff_check_sdc.tcl
	mkdir -p $(UNMATCHED_DIR)
	ln -sf $(abspath $(HANDOFF_DIR)/are_top.v $(HANDOFF_DIR)/are_top_SS.spef $(HANDOFF_DIR)/derate.tcl) $(UNMATCHED_DIR)/
	{ cat $<; echo 'set_false_path -from [get_ports {pass_in[576]}]'; } > $(UNMATCHED_DIR)/are_top_func_SS.sdc
	$(call expect_miss,$(call plain_timing,$(UNMATCHED_DIR),func,SS,$(UNMATCHED_DIR)/plain.log),$(UNMATCHED_DIR)/plain.log)

BYPASS_NETLIST = $(HANDOFF_FAULTS)/are_top_bypass.v
BYPASS_LOG = $(HANDOFF_FAULTS)/pass_latency.log

fault-pass-latency: $(HANDOFF_DIR)/are_top.v $(HANDOFF_SIM)/cells.v scripts/check_pass_latency_tb.sv scripts/check_pass_latency_bypass.py
	mkdir -p $(HANDOFF_FAULTS)
	python3 scripts/check_pass_latency_bypass.py $(HANDOFF_DIR)/are_top.v $(BYPASS_NETLIST)
	$(call expect_miss,$(call run_bench,$(call simulate_netlist,$(subst $(HANDOFF_DIR)/are_top.v,$(BYPASS_NETLIST),$(PASS_BENCH)),\
	  check_pass_latency_tb,,$(BYPASS_LOG)),$(BYPASS_LOG),pass_latency_failed),$(BYPASS_LOG))
	grep -q '^CHECK pass_latency_errors_west [1-9][0-9]* 0 FAIL$$' $(BYPASS_LOG)

MOVED_LEF = $(HANDOFF_FAULTS)/are_top_moved_pin.lef
MOVED_LOG = $(HANDOFF_FAULTS)/abutment.log

fault-abutment: $(HANDOFF_DIR)/are_top.lef scripts/check_abutment.py scripts/check_abutment_moved_pin.py
	mkdir -p $(HANDOFF_FAULTS)
	python3 scripts/check_abutment_moved_pin.py $< $(MOVED_LEF)
	$(call expect_miss,$(call abutment_check,$(MOVED_LEF),$(MOVED_LOG)),$(MOVED_LOG))
	grep -q '^CHECK abutment_height_mismatches 1 0 FAIL$$' $(MOVED_LOG)

MOVED_BASE_LOG = $(HANDOFF_FAULTS)/lef_base.log

fault-lef-base: $(HANDOFF_DIR)/are_top.lef $(BASE_LEF) scripts/check_abutment_moved_pin.py
	mkdir -p $(HANDOFF_FAULTS)
	python3 scripts/check_abutment_moved_pin.py $< $(MOVED_LEF)
	if ( $(call lef_outline_compare,$(MOVED_LEF),$(BASE_LEF),$(MOVED_BASE_LOG)) ); then echo "the moved pin was not found" >&2; exit 1; fi
	grep -q '^CHECK lef_lines_changed_outside_obstructions [1-9][0-9]* 0 FAIL$$' $(MOVED_BASE_LOG)

MOVED_OUTLINE_LOG = $(HANDOFF_FAULTS)/lef_outline.log

fault-lef-outline: $(HANDOFF_DIR)/are_top.lef $(RELEASE_LEF) scripts/check_abutment_moved_pin.py
	mkdir -p $(HANDOFF_FAULTS)
	python3 scripts/check_abutment_moved_pin.py $< $(MOVED_LEF)
	if ( $(call lef_outline_compare,$(MOVED_LEF),$(RELEASE_LEF),$(MOVED_OUTLINE_LOG)) ); then echo "the moved pin was not found" >&2; exit 1; fi
	grep -q '^CHECK lef_lines_changed_outside_obstructions [1-9][0-9]* 0 FAIL$$' $(MOVED_OUTLINE_LOG)

# The 850 MHz block's routed layout (are_top-base2), drawn by OpenROAD's viewer from the final DEF: the configurations page's picture,
# 1000 pixels across the die, and the README's, 750 across the die and about 800 with the viewer's margin
PICTURE_PNG ?= doc/images/are_top.png
README_PICTURE_PNG ?= doc/images/are_top_small.png
README_PICTURE_PIXELS ?= 750
PICTURE_LOG ?= $(BUILD)/picture.log

picture: $(HANDOFF_SOURCE)/final.def scripts/layout_picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(HANDOFF_SOURCE)/final.def PICTURE_PNG=$(PICTURE_PNG) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/layout_picture.tcl > $(PICTURE_LOG) 2>&1
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(HANDOFF_SOURCE)/final.def PICTURE_PNG=$(README_PICTURE_PNG) \
	  PICTURE_PIXELS=$(README_PICTURE_PIXELS) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/layout_picture.tcl > $(PICTURE_LOG) 2>&1

# The 1 GHz grade's layout, drawn the same way
GRADE_PICTURE_PNG ?= doc/images/are_top_1ghz.png

picture-grade: $(GRADE_DIR)/flow/final.def scripts/layout_picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(GRADE_DIR)/flow/final.def PICTURE_PNG=$(GRADE_PICTURE_PNG) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_picture.tcl > $(PICTURE_LOG) 2>&1

# The derivative with 256x128 ingress SRAMs, drawn the same way
SRAM128_PICTURE_PNG ?= doc/images/are_top_sram128.png

picture-sram128: $(SRAM128_DIR)/flow/final.def scripts/layout_picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(SRAM128_DIR)/flow/final.def PICTURE_PNG=$(SRAM128_PICTURE_PNG) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_picture.tcl > $(PICTURE_LOG) 2>&1

# The derivative in the narrower outline, drawn the same way
NARROW_PICTURE_PNG ?= doc/images/are_top_narrow.png
picture-narrow: $(NARROW_DIR)/flow/final.def scripts/layout_picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(NARROW_DIR)/flow/final.def PICTURE_PNG=$(NARROW_PICTURE_PNG) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_picture.tcl > $(PICTURE_LOG) 2>&1

# The grade's spare cells, marked, over its whole layout
SPARES_PICTURE_PNG ?= doc/images/are_top_1ghz_spares.png

picture-spares: $(GRADE_DIR)/flow/final.def scripts/layout_picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(GRADE_DIR)/flow/final.def PICTURE_PNG=$(SPARES_PICTURE_PNG) \
	  PICTURE_MARK='spare_*' PICTURE_AREA='0 0 306.18 204.12' QT_QPA_PLATFORM=offscreen openroad -gui -no_splash \
	  scripts/layout_picture.tcl > $(PICTURE_LOG) 2>&1
