# Galveston-ARE sign-off configuration of are_top, following the implementation

include = "signoff/are_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/are_top.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after global placement"

# Ports that the limits leave open in functional mode

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "core_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "fab_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
