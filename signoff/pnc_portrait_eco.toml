include = ["signoff/pnc_portrait.limits.toml", "signoff/pnc.design.toml"]
name = "pnc_portrait-eco"
design = "$eco/design.json"

# The fix in build/portrait/eco/NAME is judged with -D eco=build/portrait/eco/NAME.
[vars]
eco = "build/portrait/eco/eco_drill"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pnc_func.sdc"]
vars = { SPEED_GRADE = "1125" }

[[mode]]
name = "shift"
sdc = ["constraints/pnc_shift.sdc"]

[files]
synth = "$eco/synth/pnc.v"
def = "$eco/final/pnc.def"
gds = "$eco/final/pnc.gds"

# METAL ONLY
[frozen]
start = "build/portrait/flow/final/pnc.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
reason = "a fix in metal only on the released portrait layout: every base-layer cell, fill included, stays in its place, and the ports, pins and outline stay"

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
# The fix's own timing models and constraints, and the released portrait abstract and pin table, which a fix in
# metal only leaves as they are.
[[rebuilt]]
committed = "views/pnc_portrait.lef"
built = "$eco/views/handoff/pnc_portrait.lef"

[[rebuilt]]
committed = "views/eco/pnc_portrait_eco_ss.lib"
built = "$eco/views/handoff/pnc_portrait_eco_ss.lib"

[[rebuilt]]
committed = "views/eco/pnc_portrait_eco_ff.lib"
built = "$eco/views/handoff/pnc_portrait_eco_ff.lib"

[[rebuilt]]
committed = "views/eco/pnc_portrait_eco.sdc"
built = "$eco/views/handoff/pnc_portrait_eco.sdc"

[[rebuilt]]
committed = "views/pnc_portrait_pins.txt"
built = "$eco/views/handoff/pnc_portrait_pins.txt"
