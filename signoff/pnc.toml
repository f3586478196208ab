include = ["signoff/pnc.limits.toml", "signoff/pnc.design.toml", "signoff/pnc.faults.toml", "signoff/pnc.check_faults.toml",
           "signoff/pnc.view_faults.toml"]
design = "build/source/design.json"

# A trial layout in another folder is judged with -D flow=FOLDER.
[vars]
flow = "build/flow"

# MODES
# The functional constraints time the grade that SPEED_GRADE names, in MHz.
[[mode]]
name = "func"
sdc = ["constraints/pnc_func.sdc"]
vars = { SPEED_GRADE = "1125" }

[[mode]]
name = "shift"
sdc = ["constraints/pnc_shift.sdc"]

[files]
synth = "$flow/synth/pnc.v"
def = "$flow/final/pnc.def"
gds = "$flow/final/pnc.gds"

# POWER AND AREA RECOVERY
# Release 1.2 targets: about a third below the 1.1 layout's 64.96 mW on the workload, and fewer cells than its
# 60,698. Both figures are the whole run's, with the SRAMs' assumed 3 mW each counted in power_mw.
[[goal]]
figure = "power_mw"
max = 42

[[goal]]
figure = "placed_cells"
max = 58500

# HAND-OFF VIEWS
# The committed views against the ones that make views has just written from this layout.
[[rebuilt]]
committed = "views/pnc.lef"
built = "$flow/views/handoff/pnc.lef"

[[rebuilt]]
committed = "views/pnc_ss.lib"
built = "$flow/views/handoff/pnc_ss.lib"

[[rebuilt]]
committed = "views/pnc_ff.lib"
built = "$flow/views/handoff/pnc_ff.lib"

[[rebuilt]]
committed = "views/pnc.sdc"
built = "$flow/views/handoff/pnc.sdc"

[[rebuilt]]
committed = "views/pnc_pins.txt"
built = "$flow/views/handoff/pnc_pins.txt"
