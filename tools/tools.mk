# Tools of the flow: synthesis, place and route, equivalence, simulation

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy

# $(call synthesize,LOG): environment from make/flow.mk
synthesize = $(SYNTH_TOOL) tools/synth.tcl > $(1) 2>&1

# $(call layout,SCRIPT,LOG): one stage in a fresh session, stopped on a constraint that matches nothing
layout = $(PNR_TOOL) -exit -no_splash -no_init -threads $(FLOW_THREADS) $(1) > $(2) 2>&1 && tools/check_log.sh $(2)

# $(call equivalence,LAYOUT,WORK_DIR,STAGES_DIR,TOP,RTL_FILES,LOG)
equivalence = tools/equiv.sh $(1) $(2) $(3) $(4) $(5) > $(6) 2>&1

# $(call simulate,FILES,TOP,PLUSARGS,LOG): four-state simulation, failed by $error or $fatal
simulate = $(SIM_TOOL) sim $(1) --top $(2) $(3) > $(4) 2>&1

# $(call simulate_netlist,FILES,TOP,PLUSARGS,LOG): the same for a netlist of kit cells, with their timing left out
simulate_netlist = $(SIM_TOOL) sim -nospecify $(1) --top $(2) $(3) > $(4) 2>&1
