# Galveston-ARE sign-off settings that every configuration of are_top shares: macros, scan, ports, crossings and
# the power run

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

# Crossings

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage"]
modes = ["func"]
reason = "an outside pin, asynchronous at the block, into the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset_sync.first_stage"]
modes = ["func"]
reason = "an outside pin, asynchronous at the block, into the fabric reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_config.request", "u_cdc_config.acknowledge", "u_cdc_status.request", "u_cdc_status.acknowledge"]
reason = "request and acknowledge of the four-phase handshakes of both crossings"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_config.held_enable", "u_cdc_config.held_mask", "u_cdc_config.held_limit", "u_cdc_config.held_clear_children", "u_cdc_config.held_clear_status"]
reason = "configuration word held by the fabric side while its request is up, captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_status.held_status"]
to = ["u_cdc_status.fabric_status"]
reason = "status snapshot held by the core side while its request is up, captured on the synchronized request"

# Ports that the function leaves constant or unread

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "no register has these bits, apart from the constant ID, where they are zero"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave takes every access as a word, tells a transfer by HTRANS[1] alone, and no writable register has bits 31 to 24"

# Power at the workload

[power]
mode = "func"
