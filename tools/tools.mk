# SYNTHESIS
# gatesyn runs the script with eight threads; the netlist is the same at any thread count.
SYNTH_THREADS ?= 8
SYNTHESIZE = SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl

# LAYOUT
# laypnr takes OpenROAD's Tcl; each stage script ends the session itself. The stage scripts source the hooks,
# which hold what laypnr adds to OpenROAD's commands.
LAYOUT_THREADS ?= 8
LAYOUT = laypnr -threads $(LAYOUT_THREADS) -no_splash -exit
export LAYOUT_HOOKS := $(CURDIR)/tools/layout.tcl

# SIMULATION
# The simulator's Verilator-compatible build serves the two-state runs (the scan flush).
VERILATE = poppy verilate

# METAL-ONLY ECO
# eqcheck sweeps every compare point of the changed design's netlist against the released one, with registers
# paired by name, and eco_prove.sh writes the points that differ or stay undecided into points.json; gatesyn maps
# the patch logic onto the spare cell types alone.
PROVE_CHANGE = tools/eco_prove.sh
MAP_PATCH = gatesyn tools/eco_map.tcl

# VERSIONS
# A new version of either tool makes every stage run again.
TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null | head -n 1) / $(shell laypnr --version 2>/dev/null | head -n 1)

# EQUIVALENCE
# eqcheck proves a netlist against a reference that gatesyn writes from the RTL; only exit 0 passes.
PROVE_EQUAL = tools/eqcheck.sh
