include = ["signoff/pnc_1250.limits.toml", "signoff/pnc.design.toml", "signoff/pnc_1250.check_faults.toml"]
design = "build/source/design.json"

# A trial layout in another folder is judged with -D flow=FOLDER.
[vars]
flow = "build/flow"

# MODES
# The functional constraints time the grade that SPEED_GRADE names, in MHz.
[[mode]]
name = "func"
sdc = ["constraints/pnc_func.sdc"]
vars = { SPEED_GRADE = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/pnc_shift.sdc"]

[files]
synth = "$flow/synth/pnc.v"
def = "$flow/final/pnc.def"
gds = "$flow/final/pnc.gds"

# POWER
# The workload runs at this grade's period, which the bench takes as a plusarg.
[power]
workload = "test=workload +period_ns=0.8"

# POWER AND AREA
# The 1.125 GHz budget with its part above the SRAMs' assumed 24 mW scaled by the clock ratio, and the same cell
# bound as that grade.
[[goal]]
figure = "power_mw"
max = 44

[[goal]]
figure = "placed_cells"
max = 58500

# HAND-OFF VIEWS
# The abstract and the pin table are shared with the 1125 MHz grade; the timing models and constraints are this
# grade's.
[[rebuilt]]
committed = "views/pnc.lef"
built = "$flow/views/handoff/pnc.lef"

[[rebuilt]]
committed = "views/pnc_1250_ss.lib"
built = "$flow/views/handoff/pnc_1250_ss.lib"

[[rebuilt]]
committed = "views/pnc_1250_ff.lib"
built = "$flow/views/handoff/pnc_1250_ff.lib"

[[rebuilt]]
committed = "views/pnc_1250.sdc"
built = "$flow/views/handoff/pnc_1250.sdc"

[[rebuilt]]
committed = "views/pnc_pins.txt"
built = "$flow/views/handoff/pnc_pins.txt"
