# PROJECT CHECKS
# The checks read the newest layout in CHECKS_LAYOUT and never build it, so they run after the final stage.
CHECKS_DIR ?= $(BUILD_DIR)/checks
CHECKS_LAYOUT ?= $(FLOW_DIR)/final
CHECKS_FLOORPLAN ?= $(FLOW_DIR)/floorplan/pnc.def
CHECKS_THREADS ?= 4
CHECKS_SDC ?= constraints/pnc_func.sdc
CHECKS_NETLIST ?= $(FLOW_DIR)/synth/pnc.v
CHECKS_CHAINS ?= $(CHECKS_LAYOUT)/scan_chains.txt

.PHONY: checks check-utilization check-slvt check-clock-trees check-exit-slack check-scan check-fourstate \
    check-unread-registers check-abstract check-timing-models check-spares

checks: check-utilization check-slvt check-scan check-fourstate check-unread-registers check-abstract check-spares \
    check-grades

# SPEED GRADES
# The timing checks run once for each grade of the outline, with logs that carry the grade.
CHECKS_GRADES := $(VIEW_GRADES)
CHECKS_VIEW_PREFIX ?= $(VIEW_PREFIX)
GRADE_VIEWS = $(if $(filter 1125,$(SPEED_GRADE)),$(CHECKS_VIEW_PREFIX),$(CHECKS_VIEW_PREFIX)_$(SPEED_GRADE))

.PHONY: check-grades
check-grades:
	@status=0; for grade in $(CHECKS_GRADES); do \
	    $(MAKE) --no-print-directory -k check-clock-trees check-exit-slack check-timing-models SPEED_GRADE=$$grade \
	        || status=1; \
	done; exit $$status

# $(call check_run,NAME,COMMAND) keeps the log in build/checks/NAME.log and prints its CHECK lines. Only a zero exit
# with a PASS line passes, so a crash before the verdict fails.
define check_run
	@mkdir -p $(CHECKS_DIR)
	@echo "$(1): $(strip $(2))"
	@$(2) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	    grep '^CHECK ' $(CHECKS_DIR)/$(1).log || { tail -n 20 $(CHECKS_DIR)/$(1).log; echo "CHECK $(1): did not run: FAIL"; }; \
	    [ $$status -eq 0 ] && grep -q '^CHECK .*: PASS$$' $(CHECKS_DIR)/$(1).log
endef

# AREA AND CELLS
check-utilization:
	$(call check_run,utilization,python3 checks/utilization.py $(OUTLINE) $(CHECKS_FLOORPLAN) $(CHECKS_LAYOUT)/pnc.def)

check-slvt:
	$(call check_run,slvt_share,python3 checks/slvt_share.py $(CHECKS_LAYOUT)/pnc.v)

# SPARE CELLS
# The cluster mix, ties and open outputs, and the distance from every register to its nearest cluster. On the
# layout of a fix, CHECKS_SPARE_EDITS names its edit list, and each spare that it takes is held to the edits.
CHECKS_SPARE_EDITS ?=

check-spares:
	$(call check_run,spares,python3 checks/spares.py $(CHECKS_LAYOUT)/pnc.def $(CHECKS_SPARE_EDITS))

# TIMING
# Parasitics are extracted once from the final layout and shared by both timing checks.
TIMING_CHECK = CHECK_DEF=$(CHECKS_LAYOUT)/pnc.def CHECK_SPEF=$(CHECKS_DIR)/pnc.spef CHECK_SDC=$(CHECKS_SDC) \
    openroad -no_init -threads $(CHECKS_THREADS) -exit

$(CHECKS_DIR)/pnc.spef: $(CHECKS_LAYOUT)/pnc.def checks/extract.tcl
	@mkdir -p $(@D)
	CHECK_DEF=$< CHECK_SPEF=$@ openroad -no_init -threads $(CHECKS_THREADS) -exit checks/extract.tcl \
	    > $(CHECKS_DIR)/extract.log 2>&1 || { tail -n 20 $(CHECKS_DIR)/extract.log; exit 1; }

check-clock-trees: $(CHECKS_DIR)/pnc.spef
	$(call check_run,clock_trees_$(SPEED_GRADE),$(TIMING_CHECK) checks/clock_trees.tcl)

check-exit-slack: $(CHECKS_DIR)/pnc.spef
	$(call check_run,exit_slack_$(SPEED_GRADE),$(TIMING_CHECK) checks/exit_slack.tcl)

# SCAN FLUSH
# The cell models are read from the SS Liberty. It gives no function for the clock gate, and the bench's model
# stands in for it.
SCAN_LIBERTY = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*)

$(CHECKS_DIR)/scan_cells.v: $(SCAN_LIBERTY)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(SCAN_LIBERTY); write_verilog -noattr $@"

# The chains are traced in the netlist and compared with the order that the flow wrote.
$(CHECKS_DIR)/scan_chains.svh: $(CHECKS_LAYOUT)/pnc.v checks/scan_chains.py
	@mkdir -p $(@D)
	python3 checks/scan_chains.py $< $(CHECKS_CHAINS) $@ > $(CHECKS_DIR)/scan_chains.log 2>&1 \
	    || { tail -n 3 $(CHECKS_DIR)/scan_chains.log; exit 1; }

$(CHECKS_DIR)/scan_flush/Vscan_flush_tb: $(CHECKS_DIR)/scan_chains.svh $(CHECKS_DIR)/scan_cells.v \
    $(CHECKS_LAYOUT)/pnc.v checks/scan_flush_tb.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_256x256.sv
	$(VERILATE) --binary --timing -j $(CHECKS_THREADS) --top-module scan_flush_tb --timescale 1ns/1ps -Wno-fatal \
	    -Wno-lint -Wno-style --x-initial unique --x-assign unique -I$(CHECKS_DIR) -Mdir $(@D) \
	    $(CHECKS_DIR)/scan_cells.v tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_256x256.sv \
	    $(CHECKS_LAYOUT)/pnc.v checks/scan_flush_tb.sv > $(CHECKS_DIR)/scan_build.log 2>&1 \
	    || { tail -n 20 $(CHECKS_DIR)/scan_build.log; exit 1; }

check-scan: $(CHECKS_DIR)/scan_flush/Vscan_flush_tb
	@grep '^CHECK ' $(CHECKS_DIR)/scan_chains.log
	$(call check_run,scan_flush,$< +verilator+rand+reset+2 +verilator+seed+1)

# FOUR-STATE RESET
# The RTL and the final netlist, from an all-X start. The kit's cell models are written for the regular threshold
# flavour only, so the low and super-low flavours are copies under their own names, without the shared primitives
# and with the bench's clock gate in place of the kit's.
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v

$(CHECKS_DIR)/fourstate_cells.v: $(wildcard $(CELL_MODELS))
	@mkdir -p $(@D)
	{ perl -0777 -pe 's/^module ICGx1_ASAP7_75t_R\b.*?^endmodule\s*//ms' $(CELL_MODELS); \
	  for flavour in L SL; do \
	      perl -0777 -pe "s/^primitive\b.*?^endprimitive\s*//msg; s/^module ICG\w+.*?^endmodule\s*//msg; \
	          s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(CELL_MODELS); \
	  done; } > $@

check-fourstate: $(CHECKS_DIR)/fourstate_cells.v source
	$(call check_run,fourstate_rtl,tools/fourstate.sh fourstate_tb tb/models/ICGx1_ASAP7_75t_R.sv \
	    tb/models/fakeram7_256x256.sv $(DESIGN_FILES) checks/fourstate_tb.sv)
	$(call check_run,fourstate_netlist,tools/fourstate.sh fourstate_tb +define+NETLIST $< \
	    tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_256x256.sv $(CHECKS_LAYOUT)/pnc.v checks/fourstate_tb.sv)

# UNREAD REGISTERS
# The synthesized netlist, before scan stitching makes every flop feed the next.
check-unread-registers:
	$(call check_run,unread_registers,CHECK_NETLIST=$(CHECKS_NETLIST) $(LAYOUT) checks/unread_registers.tcl)

# HAND-OFF VIEWS
# The committed views against the final layout. The timing models are compared with a flat run on the parasitics
# that check-exit-slack extracted, which this target reads but does not make.
CHECKS_VIEWS ?= views
CHECKS_SPEF ?= $(CHECKS_DIR)/pnc.spef
CHECKS_ABSTRACT ?= $(CHECKS_VIEWS)/$(VIEW_PREFIX).lef

check-abstract:
	$(call check_run,abstract,python3 checks/abstract.py $(CHECKS_LAYOUT)/pnc.def $(CHECKS_ABSTRACT))

check-timing-models:
	$(call check_run,timing_models_$(SPEED_GRADE),python3 checks/timing_models.py $(CHECKS_LAYOUT)/pnc.def \
	    $(CHECKS_SPEF) $(CHECKS_SDC) $(CHECKS_VIEWS) $(CHECKS_DIR)/grade_$(SPEED_GRADE) $(CHECKS_THREADS) $(GRADE_VIEWS))

# LAYOUT OF A FIX
# make eco-checks runs every check above on the layout that make eco left in $(ECO_DIR), into $(ECO_DIR)/checks: the
# fix's RTL and synthesized netlist, its final DEF and netlist with their own extraction, and its committed timing
# models in views/eco. The abstract is the released one, and the chains are traced against the order that the
# released layout wrote, since a fix in metal only must keep both. The spares that the fix takes are held to its
# edit list, and every other spare must still be tied.
ECO_DESIGN_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(ECO_DIR)/design.json 2>/dev/null)

.PHONY: eco-checks
eco-checks:
	$(if $(wildcard $(ECO_DIR)/final/pnc.def),,$(error $(ECO_DIR) holds no layout of a fix: run make eco first))
	$(MAKE) --no-print-directory -k checks CHECKS_DIR=$(ECO_DIR)/checks CHECKS_LAYOUT=$(ECO_DIR)/final \
	    CHECKS_NETLIST=$(ECO_DIR)/synth/pnc.v CHECKS_CHAINS=$(ECO_START)/final/scan_chains.txt \
	    CHECKS_SPARE_EDITS=$(ECO_DIR)/patch/edits.txt CHECKS_VIEWS=views/eco CHECKS_VIEW_PREFIX=$(ECO_VIEW_PREFIX) \
	    CHECKS_ABSTRACT=views/$(VIEW_PREFIX).lef DESIGN_FILES="$(ECO_DESIGN_FILES)"

# REPORTS
# Not checks: the run records quote them. The worst hold paths at each corner in both modes, by class, the
# worst setup slack between the units that the floorplan places apart, the hold buffers by the pins that
# their chains end at, every register group with its clock gate and load duty on the workload, the power by
# part and by clock, and where the static drop sits.
.PHONY: report-hold report-unit-paths report-hold-buffers report-register-gating report-power-parts report-ir-map

report-hold: $(CHECKS_DIR)/pnc.spef
	for mode in func shift; do \
	    CHECK_MODE=$$mode CHECK_SDC=constraints/pnc_$$mode.sdc CHECK_DEF=$(CHECKS_LAYOUT)/pnc.def CHECK_SPEF=$< \
	        openroad -no_init -threads $(CHECKS_THREADS) -exit checks/hold_paths.tcl > $(CHECKS_DIR)/hold_$$mode.log 2>&1 \
	        || { tail -n 20 $(CHECKS_DIR)/hold_$$mode.log; exit 1; }; \
	done
	grep -h '^HOLD' $(CHECKS_DIR)/hold_func.log $(CHECKS_DIR)/hold_shift.log | sort -k2,2 -k4,4n \
	    | awk '{ count[$$2]++; if (count[$$2] <= 20) print }' > $(CHECKS_DIR)/hold_paths.txt
	cat $(CHECKS_DIR)/hold_paths.txt

report-unit-paths: $(CHECKS_DIR)/pnc.spef
	$(TIMING_CHECK) checks/unit_paths.tcl > $(CHECKS_DIR)/unit_paths.log 2>&1 || { tail -n 20 $(CHECKS_DIR)/unit_paths.log; exit 1; }
	grep -E '^(UNIT|CROSSING)' $(CHECKS_DIR)/unit_paths.log

report-hold-buffers: $(CHECKS_LAYOUT)/pnc.v
	python3 scripts/hold_buffers.py $<

# The activity is the one that sign-off's power check writes, from a run such as
# signoff run signoff/pnc.toml --only power --out build/so_power.
REGISTER_ACTIVITY ?= build/so_power/activity/activity.tcl

report-register-gating: $(CHECKS_LAYOUT)/pnc.v
	python3 scripts/register_gating.py $< $(REGISTER_ACTIVITY)

# The power of a sign-off run with the power check, by part of the block and by clock.
SIGNOFF_OUT ?= build/signoff/pnc
report-power-parts:
	python3 scripts/power_parts.py $(SIGNOFF_OUT) signoff/pnc.limits.toml $(SIGNOFF_OUT)/layout/final.v

# The worst drop points of a sign-off run with the power and ir checks, and the current by class and by tile.
report-ir-map:
	python3 scripts/ir_map.py $(SIGNOFF_OUT) $(SIGNOFF_OUT)/layout/final.def signoff/pnc.limits.toml
