# Galveston-ARE sign-off configuration of are_top, following the implementation

include = ["signoff/are_top.limits.toml", "signoff/are_top.850mhz.toml", "signoff/are_top.common.toml", "signoff/are_top.feeds.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/are_top.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
