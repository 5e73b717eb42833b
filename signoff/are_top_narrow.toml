# Galveston-ARE sign-off configuration of the derivative are_top_narrow: release 1.2's RTL (ECO 1 included) with
# the mend of release 1.8, laid out anew at 850 MHz in an outline of release 1.1's height that is at most
# 275.56 um wide, with release 1.1's pass-through pins and M9 strap pattern, and spare cells in its base

include = ["signoff/are_top_narrow.limits.toml", "signoff/are_top.common.toml", "signoff/are_top.mend.toml"]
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

# Feed points: each rail's M9 straps fed every 50 um, as the switch's grid lands on them. The straps keep
# release 1.1's pitch and offset from the west edge, and the narrower die holds 11 of each.
sources.VDD = [["M9", 20.740, 25.0], ["M9", 20.740, 75.0], ["M9", 20.740, 125.0], ["M9", 20.740, 175.0], ["M9", 45.740, 25.0], ["M9", 45.740, 75.0], ["M9", 45.740, 125.0], ["M9", 45.740, 175.0], ["M9", 70.740, 25.0], ["M9", 70.740, 75.0], ["M9", 70.740, 125.0], ["M9", 70.740, 175.0], ["M9", 95.740, 25.0], ["M9", 95.740, 75.0], ["M9", 95.740, 125.0], ["M9", 95.740, 175.0], ["M9", 120.740, 25.0], ["M9", 120.740, 75.0], ["M9", 120.740, 125.0], ["M9", 120.740, 175.0], ["M9", 145.740, 25.0], ["M9", 145.740, 75.0], ["M9", 145.740, 125.0], ["M9", 145.740, 175.0], ["M9", 170.740, 25.0], ["M9", 170.740, 75.0], ["M9", 170.740, 125.0], ["M9", 170.740, 175.0], ["M9", 195.740, 25.0], ["M9", 195.740, 75.0], ["M9", 195.740, 125.0], ["M9", 195.740, 175.0], ["M9", 220.740, 25.0], ["M9", 220.740, 75.0], ["M9", 220.740, 125.0], ["M9", 220.740, 175.0], ["M9", 245.740, 25.0], ["M9", 245.740, 75.0], ["M9", 245.740, 125.0], ["M9", 245.740, 175.0], ["M9", 270.740, 25.0], ["M9", 270.740, 75.0], ["M9", 270.740, 125.0], ["M9", 270.740, 175.0]]
sources.VSS = [["M9", 8.240, 25.0], ["M9", 8.240, 75.0], ["M9", 8.240, 125.0], ["M9", 8.240, 175.0], ["M9", 33.240, 25.0], ["M9", 33.240, 75.0], ["M9", 33.240, 125.0], ["M9", 33.240, 175.0], ["M9", 58.240, 25.0], ["M9", 58.240, 75.0], ["M9", 58.240, 125.0], ["M9", 58.240, 175.0], ["M9", 83.240, 25.0], ["M9", 83.240, 75.0], ["M9", 83.240, 125.0], ["M9", 83.240, 175.0], ["M9", 108.240, 25.0], ["M9", 108.240, 75.0], ["M9", 108.240, 125.0], ["M9", 108.240, 175.0], ["M9", 133.240, 25.0], ["M9", 133.240, 75.0], ["M9", 133.240, 125.0], ["M9", 133.240, 175.0], ["M9", 158.240, 25.0], ["M9", 158.240, 75.0], ["M9", 158.240, 125.0], ["M9", 158.240, 175.0], ["M9", 183.240, 25.0], ["M9", 183.240, 75.0], ["M9", 183.240, 125.0], ["M9", 183.240, 175.0], ["M9", 208.240, 25.0], ["M9", 208.240, 75.0], ["M9", 208.240, 125.0], ["M9", 208.240, 175.0], ["M9", 233.240, 25.0], ["M9", 233.240, 75.0], ["M9", 233.240, 125.0], ["M9", 233.240, 175.0], ["M9", 258.240, 25.0], ["M9", 258.240, 75.0], ["M9", 258.240, 125.0], ["M9", 258.240, 175.0]]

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
