# Galveston-ARE sign-off configuration of metal-only ECO 2 of the 1 GHz grade (a TIMEOUT of 1 acts as 2), made
# with the spare cells of the grade's routed base

include = ["signoff/are_top_1ghz.limits.toml", "signoff/are_top.1ghz.toml", "signoff/are_top.common.toml", "signoff/are_top.feeds.toml"]
name = "are_top_1ghz-eco2"
design = "eco2/design.json"
patience = 4

[files]
synth = "build/eco2/synth/are_top.v"
def = "build/eco2/flow/final.def"
gds = "build/eco2/flow/final.gds"

# The start is the grade's routed base with its spares, rebuilt by make from the same files. The layers that the
# check holds unchanged are listed, which leaves the change M1 to M4 with the vias V1 to V3.
[frozen]
start = "build/grade1ghz/flow/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the changed nets join spare and register pins on M1 and are routed on M2 to M4, which their old wires also used, so every layer from V4 up keeps its mask"

# Targets of the ECO

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150

# Faults of the ECO

# The ECO's bench on the grade's RTL, where a TIMEOUT of 1 can abort a round with an empty missing mask
[[fault]]
name = "timeout_one_unchanged"
build = "make eco2-src ECO2_RTL_PATCH="
fails = "bench:run/test=timeout_one,period_ns=1.0"
