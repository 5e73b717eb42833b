# Galveston-ARE sign-off configuration of the 1 GHz speed grade: release 1.2's RTL (ECO 1 included) with ECO 2's
# change (a TIMEOUT of 1 acts as 2) and the mend of release 1.8, laid out anew at a 1.0 ns core period in release
# 1.1's outline, pins and M9 straps, with spare cells in its base

include = ["signoff/are_top_1ghz.limits.toml", "signoff/are_top.1ghz.toml", "signoff/are_top.common.toml", "signoff/are_top.mend.toml", "signoff/are_top.feeds.toml"]
design = "eco2/design.json"
patience = 4

[files]
synth = "build/grade1ghz/synth/are_top.v"
def = "build/grade1ghz/flow/final.def"
gds = "build/grade1ghz/flow/final.gds"

# The base's spare cells have open outputs and inputs tied low through tie cells. Sign-off's structure check
# does not count either, and its equivalence checks compare registers, so no [[allow]] lists them (run v4).

# Faults

# ECO 2's bench on the RTL without ECO 2's change, where a TIMEOUT of 1 can abort a round with an empty missing
# mask
[[fault]]
name = "timeout_one_unchanged"
build = "make eco2-src ECO2_RTL_PATCH="
fails = "bench:run/test=timeout_one,period_ns=1.0"
