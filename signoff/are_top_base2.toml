# Galveston-ARE sign-off configuration of are_top-base2: release 1.2's RTL (ECO 1 included) with the mend of
# release 1.8, laid out anew at 850 MHz with release 1.1's settings, outline, pins and M9 straps

include = ["signoff/are_top.limits.toml", "signoff/are_top.850mhz.toml", "signoff/are_top.common.toml", "signoff/are_top.feeds.toml", "signoff/are_top.mend.toml"]
name = "are_top-base2"
design = "eco/design.json"
patience = 4

[files]
synth = "build/base2/synth/are_top.v"
def = "build/base2/flow/final.def"
gds = "build/base2/flow/final.gds"

# Faults of the mends: each takes one of their fixes out of the sources and must fail the run of the bench that
# holds that fix's tests

[[fault]]
name = "held_rows_judged_again"
build = "make eco-src MEND_FAULT=mend/fault_held.patch"
fails = "bench:run/test=protocol"

[[fault]]
name = "clear_in_every_slot"
build = "make eco-src MEND_FAULT=mend/fault_clear.patch"
fails = "bench:run/test=timeout"

[[fault]]
name = "crossings_reset_with_the_core"
build = "make eco-src MEND_FAULT=mend/fault_cross.patch"
fails = "bench:run/test=resets"

[[fault]]
name = "crossing_checks_off_by_own_side_only"
build = "make eco-src MEND_FAULT=mend/fault_checks.patch"
fails = "bench:run/test=resets"
