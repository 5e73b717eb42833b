# Galveston-ARE sign-off configuration of functional ECO 1 (saturating ABORTS and LATE counters), made on the
# routed database of release 1.1

include = ["signoff/are_top.limits.toml", "signoff/are_top.850mhz.toml", "signoff/are_top.common.toml", "signoff/are_top.feeds.toml"]
name = "are_top-eco1"
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco1/synth/are_top.v"
def = "build/eco1/flow/final.def"
gds = "build/eco1/flow/final.gds"

# The start is release 1.1's routed database, rebuilt by make from the same files
[frozen]
start = "build/flow/final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline", "ports"]

# Targets of the ECO

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "nets_rerouted"
max = 400

# Faults of the ECO

# The ECO's bench on the release's RTL, whose counters wrap
[[fault]]
name = "counters_wrap"
build = "make eco-src ECO_RTL_PATCH="
fails = "bench:run/test=saturate"
