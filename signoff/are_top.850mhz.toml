# Galveston-ARE sign-off settings of release 1.1 and its ECOs at 850 MHz: modes, the macros' power and the
# goals of release 1.1

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power of the macros at 850 MHz
# Added to what each macro's Liberty gives at the workload (0.774 mW for an ingress macro and 0.698 mW for an
# output macro on average, from sign-off's power report), so that each counts as 3.0 and 1.5 mW in total

[power]
workload = "test=workload"
macro_mw.fakeram7_256x256 = 2.226
macro_mw.fakeram_256x128 = 0.802

# Goals of release 1.1, which take back the repair and hold cells of release 1.0 at their causes. The goal of
# at most 60,000 placed standard cells is held by the own cell report (make cell-report).

[[goal]]
figure = "cell_area_um2"
max = 8800

[[goal]]
figure = "power_mw"
max = 54.0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.035
