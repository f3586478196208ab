# HAND-OFF VIEWS
[[fault]]
name = "view_abstract_pin_moved"
build = "python3 tests/faults/view_move_abstract_pin.py"
command = "make check-abstract"
says = "dm_valid: no shape on M4"
release = true
needs = ["build/flow/final/pnc.def"]

[[fault]]
name = "view_model_driver_in_arcs"
build = "python3 tests/faults/view_model_driver_in_arcs.py"
command = "make check-timing-models SPEED_GRADE=1125"
says = "outside (dm_outputs ff setup"
release = true
needs = ["build/flow/final/pnc.def", "build/checks/pnc.spef"]
