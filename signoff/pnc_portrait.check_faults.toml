# OUTLINE
# The portrait checks on the landscape layout, which keeps the core area and utilization but not the outline,
# the SRAM columns or the pin edges.
[[fault]]
name = "utilization_landscape_layout"
build = "python3 tests/faults/check_other_outline.py portrait floorplan final"
command = "make check-utilization OUTLINE=portrait"
says = "frozen core 213.84 x 277.83 um NOT KEPT: FAIL"
release = true
needs = ["build/flow/floorplan/pnc.def", "build/flow/final/pnc.def", "build/portrait/flow/floorplan/pnc.def",
         "build/portrait/flow/final/pnc.def"]

# The DEF is named, so that make judges it without building the placement again.
[[fault]]
name = "floorplan_landscape_layout"
build = "python3 tests/faults/check_other_outline.py portrait place"
command = "make check-floorplan OUTLINE=portrait PLACED_DEF=build/portrait/flow/place/pnc.def"
says = "subarray 0 even in MY, not R180"
release = true
needs = ["build/flow/place/pnc.def", "build/portrait/flow/place/pnc.def"]
