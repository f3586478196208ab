include = ["signoff/pnc_1250.limits.toml", "signoff/pnc.design.toml"]
design = "design.json"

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

# POWER AND AREA
# The 1.125 GHz budget with its part above the SRAMs' assumed 24 mW scaled by the clock ratio, and the same cell
# bound as that grade.
[[goal]]
figure = "power_mw"
max = 44

[[goal]]
figure = "placed_cells"
max = 58500
