# Galveston-ARE sign-off configuration of the derivative are_top_narrow: release 1.2's RTL (ECO 1 included) laid
# out anew at 850 MHz in an outline of release 1.1's height that is at most 275.56 um wide, with release 1.1's
# pass-through pins and M9 strap pattern, and spare cells in its base

include = ["signoff/are_top_narrow.limits.toml", "signoff/are_top.common.toml"]
design = "eco/design.json"
patience = 4

[files]
synth = "build/narrow/synth/are_top.v"
def = "build/narrow/flow/final.def"
gds = "build/narrow/flow/final.gds"

# Modes, as release 1.1's

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power of the macros at 850 MHz, release 1.1's: added to what each macro's Liberty gives at the workload, so
# that each ingress macro counts as 3.0 mW and each output macro as 1.5 mW

[power]
workload = "test=workload"
macro_mw.fakeram7_256x256 = 2.226
macro_mw.fakeram_256x128 = 0.802

# Targets of the derivative. The cap of 61,500 placed standard cells is held by the own cell report.

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.035

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.0

[[goal]]
figure = "power_mw"
max = 54.0

[[goal]]
figure = "cell_area_um2"
max = 8900

# The base's spare cells have open outputs and inputs tied low through tie cells, as in the 1 GHz grade's base,
# so no [[allow]] lists them.

# Faults of the derivative

# One pass-through pin of the derivative's abstract moved up by two M6 tracks: the abutment check against
# release 1.2's abstract must find it
[[fault]]
name = "pass_pin_moved"
needs = ["build/handoff_narrow/are_top.lef", "build/handoff/are_top.lef"]
build = "python3 scripts/check_abutment_moved_pin.py build/handoff_narrow/are_top.lef build/handoff_narrow/are_top.lef --pin pass_in[300] --shift 0.128"
command = "python3 scripts/check_abutment.py build/handoff/are_top.lef build/handoff_narrow/are_top.lef build/handoff/are_top.lef"
says = "CHECK abutment_height_mismatches 1 0 FAIL"
