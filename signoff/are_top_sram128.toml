# Galveston-ARE sign-off configuration of the derivative are_top_sram128: release 1.2's RTL (ECO 1 included) with
# the mend of release 1.8 and each ingress buffer in two 256x128 SRAMs, laid out anew at 850 MHz in release 1.1's
# outline, pins and M9 straps, with spare cells in its base

include = ["signoff/are_top_sram128.limits.toml", "signoff/are_top.common.toml", "signoff/are_top.mend.toml", "signoff/are_top.feeds.toml"]
design = "sram128/design.json"
patience = 4

[files]
synth = "build/sram128/synth/are_top.v"
def = "build/sram128/flow/final.def"
gds = "build/sram128/flow/final.gds"

# Modes, as release 1.1's

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power of the macros at 850 MHz
# The specification counts each 256x128 macro as 1.5 mW, so that the 16 halves take the 24 mW of release 1.2's
# eight ingress macros. The Liberty gives 0.7195 mW for a half on average and 0.6985 mW for an output macro at
# the workload (run d7), and one addition serves both kinds, so it makes the halves 1.5 mW each and the output
# macros 1.479 mW, 0.04 mW under 3.0 for the two. Release 1.1's 0.802 mW, which keeps every macro at 1.5 mW or
# more, would add 0.39 mW to power_mw (runs d2, d7 and d8).

[power]
workload = "test=workload"
macro_mw.fakeram_256x128 = 0.7805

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

# The halves' write data swapped: every row comes back with its halves exchanged
[[fault]]
name = "halves_swapped"
build = "make sram128-src SRAM128_FAULT=sram128/fault_swapped_halves.patch"
fails = "bench:run/test=workload"
