# TIMING AT 1250 MHZ
# The checks that the grade changes, each failed once at this grade.
[[fault]]
name = "ramp_net_capacitance_1250"
build = "python3 tests/faults/check_ramp_net_capacitance.py"
command = "make check-exit-slack SPEED_GRADE=1250"
says = "CHECK exit_slack 1250 MHz: worst -"
release = true
needs = ["build/flow/final/pnc.def", "build/checks/pnc.spef"]

[[fault]]
name = "view_model_driver_in_arcs_1250"
build = "python3 tests/faults/view_model_driver_in_arcs.py views/pnc_1250_ff.lib"
command = "make check-timing-models SPEED_GRADE=1250"
says = "outside (dm_outputs ff setup"
release = true
needs = ["build/flow/final/pnc.def", "build/checks/pnc.spef"]
