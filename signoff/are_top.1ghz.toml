# Galveston-ARE sign-off settings of the 1 GHz grade and its ECOs: modes, the macros' power and the grade's goals

# Modes
# The functional constraints take the grade's period from CORE_PERIOD, in ps.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "1000.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power of the macros at 1 GHz
# Each macro counts as 3.53 and 1.765 mW in total, release 1.1's 3.0 and 1.5 mW scaled with the clock. Their
# Liberty gives 0.831 to 0.845 mW for an ingress macro and 0.799 mW for an output macro at the workload at
# 1 GHz (run t6), so the additions are 2.693 and 0.966 mW.

[power]
workload = "test=workload,period_ns=1.0"
macro_mw.fakeram7_256x256 = 2.693
macro_mw.fakeram_256x128 = 0.966

# Targets of the grade. The cap of 66,000 placed standard cells is held by the own cell report.

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.0

[[goal]]
figure = "power_mw"
max = 63.5

[[goal]]
figure = "cell_area_um2"
max = 9600
