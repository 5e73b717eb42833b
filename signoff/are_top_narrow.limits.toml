# Galveston-ARE, level are_top_narrow (release 1.2 in a narrower outline at the same height): the specification's limits

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling, twice the planned 50,000 instances

[limits]
ir_drop_pct = 2                # static drop per rail
clock_slew_ps = 40             # clock nets at most 40 ps

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[timing]
max_slew_ns = 0.080            # data nets at most 80 ps
max_delay_ns = 1.0             # longest bound on a crossing or an asynchronous input

# Clocks

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.1765             # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 4.0                # 250 MHz
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.120]

# Ports in functional mode, counted from the mean clock arrival

[[timing.port]]
name = "child_*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "parent_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "pass_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# Ports in scan shift

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# Throughput: one result row every 64/lanes cycles with a full group

[[goal]]
figure = "throughput_excess_cycles"
value = "bench_result_cycles * bench_lanes - 64 * bench_result_rows"
max = 0

# Outline of the narrow derivative: release 1.2's height of 204.12 um, at most 275.56 um wide, nine tenths of
# release 1.2's 62,497.5 um2

[[goal]]
figure = "die_area_um2"
max = 56247.7
