include = ["signoff/pnc_1250.limits.toml", "signoff/pnc.design.toml"]
name = "pnc_1250-eco"
design = "$eco/design.json"

# The fix in build/eco/NAME is judged with -D eco=build/eco/NAME.
[vars]
eco = "build/eco/eco_drill"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pnc_func.sdc"]
vars = { SPEED_GRADE = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/pnc_shift.sdc"]

[files]
synth = "$eco/synth/pnc.v"
def = "$eco/final/pnc.def"
gds = "$eco/final/pnc.gds"

# POWER
# The workload runs at this grade's period, which the bench takes as a plusarg.
[power]
workload = "test=workload +period_ns=0.8"

# METAL ONLY
[frozen]
start = "build/flow/final/pnc.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
reason = "a fix in metal only on the released layout: every base-layer cell, fill included, stays in its place, and the ports, pins and outline stay"

# FIX TARGETS
# No cell is added, removed, moved or resized, and the router touches only the nets of the fix.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# HAND-OFF VIEWS
# This grade's timing models and constraints of the fix, and the released abstract and pin table, which a fix in
# metal only leaves as they are.
[[rebuilt]]
committed = "views/pnc.lef"
built = "$eco/views/handoff/pnc.lef"

[[rebuilt]]
committed = "views/eco/pnc_eco_1250_ss.lib"
built = "$eco/views/handoff/pnc_eco_1250_ss.lib"

[[rebuilt]]
committed = "views/eco/pnc_eco_1250_ff.lib"
built = "$eco/views/handoff/pnc_eco_1250_ff.lib"

[[rebuilt]]
committed = "views/eco/pnc_eco_1250.sdc"
built = "$eco/views/handoff/pnc_eco_1250.sdc"

[[rebuilt]]
committed = "views/pnc_pins.txt"
built = "$eco/views/handoff/pnc_pins.txt"
