include = ["signoff/pnc_portrait.limits.toml", "signoff/pnc.design.toml", "signoff/pnc_portrait.check_faults.toml"]
design = "build/source/design.json"

# A trial layout in another folder is judged with -D flow=FOLDER.
[vars]
flow = "build/portrait/flow"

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

# POWER AND AREA
# The landscape layout's 1.125 GHz goals.
[[goal]]
figure = "power_mw"
max = 42

[[goal]]
figure = "placed_cells"
max = 58500

# HAND-OFF VIEWS
# The portrait outline's own abstract, timing models, constraints and pin table.
[[rebuilt]]
committed = "views/pnc_portrait.lef"
built = "$flow/views/handoff/pnc_portrait.lef"

[[rebuilt]]
committed = "views/pnc_portrait_ss.lib"
built = "$flow/views/handoff/pnc_portrait_ss.lib"

[[rebuilt]]
committed = "views/pnc_portrait_ff.lib"
built = "$flow/views/handoff/pnc_portrait_ff.lib"

[[rebuilt]]
committed = "views/pnc_portrait.sdc"
built = "$flow/views/handoff/pnc_portrait.sdc"

[[rebuilt]]
committed = "views/pnc_portrait_pins.txt"
built = "$flow/views/handoff/pnc_portrait_pins.txt"
