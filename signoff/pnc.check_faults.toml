# AREA AND CELLS
[[fault]]
name = "floorplan_core_narrowed"
build = "python3 tests/faults/check_utilization_narrow_core.py"
command = "make check-utilization"
says = "NOT KEPT: FAIL"
release = true
needs = ["build/flow/floorplan/pnc.def", "build/flow/final/pnc.def"]

[[fault]]
name = "slvt_share_exceeded"
build = "python3 tests/faults/check_slvt_swap.py"
command = "make check-slvt"
says = "vs at most 32%: FAIL"
release = true
needs = ["build/flow/final/pnc.v"]

# TIMING
# The damaged SPEF is newer than the DEF and the extraction script, so make does not extract it again.
[[fault]]
name = "clock_leaf_via_resistance"
build = "python3 tests/faults/check_clock_leaf_resistance.py"
command = "make check-clock-trees SPEED_GRADE=1125"
says = "insertion under 300 ps, SRAM lead 40 to 75 ps: FAIL"
release = true
needs = ["build/flow/final/pnc.def", "build/checks/pnc.spef"]

[[fault]]
name = "ramp_net_capacitance"
build = "python3 tests/faults/check_ramp_net_capacitance.py"
command = "make check-exit-slack SPEED_GRADE=1125"
says = "CHECK exit_slack 1125 MHz: worst -"
release = true
needs = ["build/flow/final/pnc.def", "build/checks/pnc.spef"]

# SCAN
[[fault]]
name = "scan_chains_crossed"
build = "python3 tests/faults/check_scan_swap.py"
command = "make check-scan"
says = "CHECK scan_chains: chain 3 ends at scan_out[4]"
release = true
needs = ["build/flow/final/pnc.v", "build/flow/final/scan_chains.txt"]

[[fault]]
name = "scan_enable_tied_low"
build = "python3 tests/faults/check_scan_enable_tied.py"
command = "make check-scan"
says = "CHECK scan_flush: 11 of 12 chains pass"
release = true
needs = ["build/flow/final/pnc.v", "build/flow/final/scan_chains.txt"]

# RESET AND REGISTERS
# The four-state target stops at the RTL run, but a clean copy also runs the final netlist.
[[fault]]
name = "output_valid_without_reset"
patch = "tests/faults/check_fourstate_no_reset.patch"
command = "make check-fourstate"
says = "axi_rst_n alone vs none: FAIL"
needs = ["build/checks/fourstate_cells.v", "build/flow/final/pnc.v"]

[[fault]]
name = "unread_tag_flop"
build = "python3 tests/faults/check_unread_tag_flop.py"
command = "make check-unread-registers"
says = "reach no register, port or SRAM: FAIL"
needs = ["build/flow/synth/pnc.v"]

# SPARE CELLS
[[fault]]
name = "register_block_spares_removed"
build = "python3 tests/faults/check_spares_region_removed.py"
command = "make check-spares"
says = "faults: FAIL"
release = true
needs = ["build/flow/final/pnc.def"]

# OUTLINE
# The landscape checks on the portrait layout, which keeps the core area and utilization but not the outline,
# the SRAM rows or the pin edges.
[[fault]]
name = "utilization_portrait_layout"
build = "python3 tests/faults/check_other_outline.py landscape floorplan final"
command = "make check-utilization"
says = "frozen core 277.99 x 213.84 um NOT KEPT: FAIL"
release = true
needs = ["build/flow/floorplan/pnc.def", "build/flow/final/pnc.def", "build/portrait/flow/floorplan/pnc.def",
         "build/portrait/flow/final/pnc.def"]

# The DEF is named, so that make judges it without building the placement again.
[[fault]]
name = "floorplan_portrait_layout"
build = "python3 tests/faults/check_other_outline.py landscape place"
command = "make check-floorplan PLACED_DEF=build/flow/place/pnc.def"
says = "not 27.160 132.000 (north row)"
release = true
needs = ["build/flow/place/pnc.def", "build/portrait/flow/place/pnc.def"]
