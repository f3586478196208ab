include tools/tools.mk

SHELL := /bin/bash
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# OUTLINES
# The landscape outline of releases 1.0 to 1.3 and its portrait derivative of release 1.4 build side by side from
# one checkout, each in its own folder, with the same netlist and constraints. The landscape layout carries both
# speed grades, the portrait layout the specification's 1.125 GHz.
OUTLINE ?= landscape
export OUTLINE
ifeq ($(OUTLINE),landscape)
BUILD_DIR := build
VIEW_PREFIX := pnc
VIEW_GRADES := 1125 1250
else ifeq ($(OUTLINE),portrait)
BUILD_DIR := build/portrait
VIEW_PREFIX := pnc_portrait
VIEW_GRADES := 1125
else
$(error OUTLINE is landscape or portrait)
endif
FLOW_DIR ?= $(BUILD_DIR)/flow
CONFIGS_landscape := signoff/pnc.toml signoff/pnc_1250.toml
CONFIGS_portrait := signoff/pnc_portrait.toml
LOG_DIR := $(FLOW_DIR)/logs
# SOURCE
# rtl/, model/, tb/ and doc/ stay as release 1.4 left them. The layouts are built from a copy in build/source with
# the changes of eco/ applied in order, and its design.json, which names the patched files, is the one that sign-off
# reads.
SOURCE_DIR := build/source
SOURCE_PATCHES := eco/halt_on_overflow.patch eco/write_handshake.patch
RELEASED_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
DESIGN_FILES ?= $(addprefix $(SOURCE_DIR)/,$(RELEASED_FILES))
FUNC_SDC := constraints/pnc_func.sdc
SHIFT_SDC := constraints/pnc_shift.sdc
FLOW_COMMON := flow/common.tcl flow/settings.tcl flow/rc.tcl tools/layout.tcl
CORNERS_COMMON := flow/corners.tcl flow/modes.tcl flow/settings.tcl flow/rc.tcl flow/report.tcl tools/layout.tcl
MODE_SDCS := FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC)
# The views of the 1125 MHz grade carry the outline's name alone, those of another grade the grade too.
view_name = $(if $(filter 1125,$(1)),$(VIEW_PREFIX),$(VIEW_PREFIX)_$(1))
VIEW_NAMES := $(foreach grade,$(VIEW_GRADES),$(call view_name,$(grade)))
HANDOFF_VIEWS := $(VIEW_PREFIX).lef $(foreach name,$(VIEW_NAMES),$(name)_ss.lib $(name)_ff.lib $(name).sdc) \
    $(VIEW_PREFIX)_pins.txt

# SPEED GRADE
# The layout is built for the faster grade, whose every budget is the tighter one, and signed off at both.
SPEED_GRADE ?= 1250
export SPEED_GRADE

export PLATFORM_DIR
export RESULTS_DIR := $(FLOW_DIR)

.PHONY: synth floorplan place cts route final views update-views picture equivalence ci-flow check-placed \
    check-placed-spares check-floorplan clean-flow FORCE
.DELETE_ON_ERROR:

synth: $(FLOW_DIR)/synth/pnc.v
floorplan: $(FLOW_DIR)/floorplan/pnc.odb
place: $(FLOW_DIR)/place/pnc.odb
cts: $(FLOW_DIR)/cts/pnc.odb
route: $(FLOW_DIR)/route/pnc.odb
final: $(FLOW_DIR)/final/pnc.odb $(FLOW_DIR)/final/pnc.gds $(FLOW_DIR)/final/pnc.png $(FLOW_DIR)/final/scan_chains.txt
views: $(addprefix $(FLOW_DIR)/views/$(VIEW_PREFIX),.lef .v) $(FLOW_DIR)/views/pnc.spef \
    $(foreach name,$(VIEW_NAMES),$(addprefix $(FLOW_DIR)/views/$(name),_ss.lib _ff.lib .sdc)) \
    $(addprefix $(FLOW_DIR)/views/handoff/,$(HANDOFF_VIEWS))
picture: $(FLOW_DIR)/place/pnc.png

# STAGE INPUTS
# A stage runs again when the content of its inputs or a tool's version changes, not on dates alone.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS) grade $(SPEED_GRADE) outline $(OUTLINE)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run,NAME,COMMAND) keeps the command's log and wall time in build/flow/logs/NAME.log and NAME.time.
define run
	@mkdir -p $(LOG_DIR)
	@echo "$(1): $(strip $(2))"
	@TIMEFORMAT='$(1) %R s'; { time $(2) > $(LOG_DIR)/$(1).log 2>&1 ; } 2> $(LOG_DIR)/$(1).time \
	    || { tail -n 30 $(LOG_DIR)/$(1).log; exit 1; }
	@cat $(LOG_DIR)/$(1).time
endef

.PHONY: source
source:
	@python3 scripts/source_tree.py $(SOURCE_DIR) $(SOURCE_PATCHES)

# SYNTHESIS
$(FLOW_DIR)/synth/inputs: source FORCE
	$(if $(DESIGN_FILES),,$(error design.json lists no RTL files))
	$(call stamp,$(DESIGN_FILES) tools/synth.tcl $(FUNC_SDC))

$(FLOW_DIR)/synth/pnc.v: $(FLOW_DIR)/synth/inputs
	@rm -rf $(FLOW_DIR)/synth/stages
	$(call run,synth,SYNTH_DIR=$(FLOW_DIR)/synth SDC_FILE=$(FUNC_SDC) DESIGN_FILES="$(DESIGN_FILES)" $(SYNTHESIZE))
	@grep -E '^(cells|registers|area) ' $(FLOW_DIR)/synth/results.txt

# FLOORPLAN
$(FLOW_DIR)/floorplan/inputs: $(FLOW_DIR)/synth/pnc.v FORCE
	$(call stamp,$(FLOW_DIR)/synth/pnc.v flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/pin_order.txt \
	    flow/pin_order_portrait.txt \
	    flow/power.tcl $(FLOW_COMMON) $(FUNC_SDC))

$(FLOW_DIR)/floorplan/pnc.odb: $(FLOW_DIR)/floorplan/inputs
	$(call run,floorplan,SDC_FILE=$(FUNC_SDC) $(LAYOUT) flow/floorplan.tcl)
	@grep '^outline:' $(LOG_DIR)/floorplan.log

# PLACEMENT
$(FLOW_DIR)/place/inputs: $(FLOW_DIR)/floorplan/pnc.odb FORCE
	$(call stamp,$(FLOW_DIR)/floorplan/pnc.odb flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_bands.tcl \
	    flow/report_place.tcl $(FLOW_COMMON) $(FUNC_SDC))

$(FLOW_DIR)/place/pnc.odb: $(FLOW_DIR)/place/inputs
	$(call run,place,SDC_FILE=$(FUNC_SDC) $(LAYOUT) flow/place.tcl)
	@head -n 1 $(FLOW_DIR)/place/timing.txt

# CLOCK TREE
$(FLOW_DIR)/cts/inputs: $(FLOW_DIR)/place/pnc.odb FORCE
	$(call stamp,$(FLOW_DIR)/place/pnc.odb flow/cts.tcl flow/scan_reorder.tcl flow/scan_bands.tcl \
	    $(CORNERS_COMMON) $(FUNC_SDC) $(SHIFT_SDC))

$(FLOW_DIR)/cts/pnc.odb: $(FLOW_DIR)/cts/inputs
	$(call run,cts,$(MODE_SDCS) $(LAYOUT) flow/cts.tcl)
	@sed -n 2,8p $(FLOW_DIR)/cts/report.txt

# ROUTING
$(FLOW_DIR)/route/inputs: $(FLOW_DIR)/cts/pnc.odb FORCE
	$(call stamp,$(FLOW_DIR)/cts/pnc.odb flow/route.tcl $(CORNERS_COMMON) $(FUNC_SDC) $(SHIFT_SDC))

$(FLOW_DIR)/route/pnc.odb: $(FLOW_DIR)/route/inputs
	$(call run,route,$(MODE_SDCS) $(LAYOUT) flow/route.tcl)
	@sed -n 2,10p $(FLOW_DIR)/route/report.txt

# GLOBAL ROUTE ALONE
# The routing stage stopped after global routing and its repair, which is where a floorplan is judged.
.PHONY: global-route
global-route: $(FLOW_DIR)/cts/pnc.odb
	$(call run,global_route,GLOBAL_ROUTE_ONLY=1 $(MODE_SDCS) $(LAYOUT) flow/route.tcl)
	@grep -E 'wirelength|Total wire' $(LOG_DIR)/global_route.log | tail -n 2
	@sed -n 2,10p $(FLOW_DIR)/groute/report.txt

# FILL AND SIGN-OFF VIEWS
$(FLOW_DIR)/final/inputs: $(FLOW_DIR)/route/pnc.odb FORCE
	$(call stamp,$(FLOW_DIR)/route/pnc.odb flow/final.tcl $(CORNERS_COMMON) $(FUNC_SDC) $(SHIFT_SDC))

$(FLOW_DIR)/final/pnc.odb: $(FLOW_DIR)/final/inputs
	$(call run,final,$(MODE_SDCS) $(LAYOUT) flow/final.tcl)
	@sed -n 2,9p $(FLOW_DIR)/final/report.txt

# The kit has no layout of the SRAM, so it stays an empty cell that sign-off takes as a black box.
$(FLOW_DIR)/final/pnc.gds: $(FLOW_DIR)/final/pnc.odb flow/gds.py
	$(call run,gds,GDS_ALLOW_EMPTY='^fakeram7_256x256$$' python3 flow/gds.py $(FLOW_DIR)/final/pnc.def $@)

# The clock stage stitches the chains again by clock leaf, and its order is the one that the netlist keeps.
$(FLOW_DIR)/final/scan_chains.txt: $(FLOW_DIR)/final/pnc.odb
	cp $(FLOW_DIR)/cts/scan_chains.txt $@

$(FLOW_DIR)/final/pnc.png: $(FLOW_DIR)/final/pnc.odb flow/picture.tcl
	$(call run,final_picture,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/final/pnc.def \
	    PICTURE=$(FLOW_DIR)/final/full.png openroad -no_init -exit flow/picture.tcl)
	convert $(FLOW_DIR)/final/full.png -resize 50% -colors 64 $@

# HAND-OFF VIEWS
# The timing models are written from a copy of the functional constraints without their driving cells.
$(FLOW_DIR)/views/pnc_model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# The parasitics view is OpenROAD's extraction of the final DEF, the one that sign-off and the project's timing
# checks read, and the timing models are written from it too.
$(FLOW_DIR)/views/pnc.spef: $(FLOW_DIR)/final/pnc.odb checks/extract.tcl
	@mkdir -p $(@D)
	$(call run,views_spef,CHECK_DEF=$(FLOW_DIR)/final/pnc.def CHECK_SPEF=$@ openroad -no_init -threads $(CHECKS_THREADS) -exit checks/extract.tcl)

VIEW_INPUTS := $(FLOW_DIR)/final/pnc.odb $(FLOW_DIR)/views/pnc_model.sdc $(FLOW_DIR)/views/pnc.spef flow/views.tcl \
    $(CORNERS_COMMON)
VIEW_SESSION = MODEL_SDC=$(FLOW_DIR)/views/pnc_model.sdc VIEW_SPEF=$(FLOW_DIR)/views/pnc.spef $(MODE_SDCS) $(LAYOUT) \
    flow/views.tcl

# Each grade's timing models and constraints in sessions of their own. The 1125 MHz grade's slow session also
# writes the abstract and the netlist, which both grades share.
define grade_views
$$(FLOW_DIR)/views/$(2)_ff.lib: $$(VIEW_INPUTS)
	$$(call run,views_$(1)_ff,SPEED_GRADE=$(1) VIEW_NAME=$(2) VIEW_CORNER=ff $$(VIEW_SESSION))

$$(addprefix $$(FLOW_DIR)/views/$(2),_ss.lib .sdc $(3)) &: $$(VIEW_INPUTS)
	$$(call run,views_$(1)_ss,SPEED_GRADE=$(1) VIEW_NAME=$(2) VIEW_CORNER=ss $(4) $$(VIEW_SESSION))
endef
$(foreach grade,$(VIEW_GRADES),$(eval $(call grade_views,$(grade),$(call view_name,$(grade)),\
    $(if $(filter 1125,$(grade)),.lef .v),$(if $(filter 1125,$(grade)),VIEW_ABSTRACT=$(VIEW_PREFIX)))))

# COMMITTED VIEWS
# views/ keeps the abstract, the timing models, the constraints and the pin table of the signed-off layout. They
# are made again here with the writer's header line replaced, and sign-off compares the two ([[rebuilt]]).
# The netlist and the parasitics stay build products only.
$(FLOW_DIR)/views/handoff/$(VIEW_PREFIX)_pins.txt: $(FLOW_DIR)/final/pnc.odb flow/pin_table.py
	@mkdir -p $(@D)
	python3 flow/pin_table.py $(FLOW_DIR)/final/pnc.def > $@

$(FLOW_DIR)/views/handoff/%.lib: $(FLOW_DIR)/views/%.lib
	@mkdir -p $(@D)
	sed 's|^/\* generated-by: .*\*/$$|/* Made by make views from the final layout. */|' $< > $@

$(FLOW_DIR)/views/handoff/%: $(FLOW_DIR)/views/%
	@mkdir -p $(@D)
	sed 's|^# generated-by: .*$$|# Made by make views from the final layout.|' $< > $@

# The committed copies are renewed by hand once a layout is signed off.
update-views: views
	cp $(addprefix $(FLOW_DIR)/views/handoff/,$(HANDOFF_VIEWS)) views/

# PICTURE
# The layout is drawn at 1600 pixels, where the cells still show, and then halved.
$(FLOW_DIR)/place/pnc.png: $(FLOW_DIR)/place/pnc.odb flow/picture.tcl
	$(call run,picture,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/place/pnc.def \
	    PICTURE=$(FLOW_DIR)/place/full.png openroad -no_init -exit flow/picture.tcl)
	convert $(FLOW_DIR)/place/full.png -resize 50% -colors 64 $@

# EQUIVALENCE
# The placed netlist, scan flops and repair buffers included, against the RTL.
equivalence: $(FLOW_DIR)/place/pnc.odb
	$(call run,equivalence,$(PROVE_EQUAL) $(FLOW_DIR)/place/pnc.v $(FLOW_DIR)/synth/stages $(FLOW_DIR)/equivalence \
	    $(DESIGN_FILES))
	@tail -n 1 $(LOG_DIR)/equivalence.log | sed 's/.*Verdict: //' | cut -c1-100

# CI
# Through placement, failing on an unconstrained endpoint, a constraint that matches nothing, an illegal
# macro or an open supply in either mode, on the floorplan and scan targets, and on a netlist that differs
# from the RTL.
ci-flow: check-placed check-floorplan check-placed-spares equivalence

check-placed: $(FLOW_DIR)/place/pnc.odb
	$(call run,check_func,CHECK_STAGE=place SDC_FILE=$(FUNC_SDC) $(LAYOUT) flow/check.tcl)
	$(call run,check_shift,CHECK_STAGE=place SDC_FILE=$(SHIFT_SDC) $(LAYOUT) flow/check.tcl)

check-placed-spares: $(FLOW_DIR)/place/pnc.odb
	$(MAKE) --no-print-directory check-spares CHECKS_LAYOUT=$(FLOW_DIR)/place

# The outline that OUTLINE names, on its own placed layout, which is built first. A DEF given as PLACED_DEF is
# judged as it stands.
PLACED_DEF ?= $(FLOW_DIR)/place/pnc.def

check-floorplan: $(if $(filter file,$(origin PLACED_DEF)),$(FLOW_DIR)/place/pnc.odb)
	$(call check_run,floorplan,PLACED_DEF=$(PLACED_DEF) openroad -no_init -exit scripts/check_floorplan.tcl)

clean-flow:
	rm -rf $(FLOW_DIR)

# SIGN-OFF GROUPS IN CI
# Each run gets its own folder, because a run empties its folder first.
SIGNOFF_CONFIG := signoff/pnc.toml
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?= 12

.PHONY: ci signoff signoff-function signoff-early

signoff-function: source
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/function

# The placed layout is judged early by each of its outline's configurations.
signoff-early: $(FLOW_DIR)/place/pnc.odb
	@for config in $(CONFIGS_$(OUTLINE)); do \
	    echo "signoff run $$config --early $(FLOW_DIR)/place/pnc.def"; \
	    signoff run $$config --early $(FLOW_DIR)/place/pnc.def --out build/signoff/early_$$(basename $$config .toml) \
	        || exit 1; \
	done

# The portrait outline's flow and early check, in its own folder.
.PHONY: ci-flow-portrait signoff-early-portrait
ci-flow-portrait signoff-early-portrait:
	$(MAKE) --no-print-directory $(@:-portrait=) OUTLINE=portrait

# MODEL SELF-TEST
# The reference model against the physics it stands for: known phase ramps on synthetic samples are removed.
.PHONY: model-selftest
# The model is the one in build/source, with every change applied.
model-selftest: source
	@mkdir -p build/selftest
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module pnc_model_selftest \
	    -Mdir build/selftest $(addprefix $(SOURCE_DIR)/,$(filter-out tests/%,$(shell cat tests/model_selftest.f))) \
	    $(filter tests/%,$(shell cat tests/model_selftest.f)) > build/selftest/build.log 2>&1 \
	    || { tail -n 20 build/selftest/build.log; exit 1; }
	build/selftest/Vpnc_model_selftest > build/selftest/run.log 2>&1; grep "^SELFTEST" build/selftest/run.log
	@grep -q '^SELFTEST PASS' build/selftest/run.log

# Every step runs, even after one has failed, and the last line counts them.
CI_STEPS := model-selftest signoff-function ci-flow check-unread-registers signoff-early ci-flow-portrait \
    signoff-early-portrait

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# WHOLE SIGN-OFF
# make signoff builds every stage that sign-off reads in both outlines, runs the project's own checks on each layout,
# then the whole sign-off of each configuration, one after the other, and fails if any fails. A whole run took about
# 20 minutes on this block and needs much of the memory, so the configurations do not run side by side. Each run
# keeps its log beside its report, opened by the limits file that the configuration includes, and only the verdict
# and the lines above it are printed. OUTLINES=portrait limits it to one outline. make signoff-record also writes
# runs/signoff.csv, and make release applies the release bars, on the layouts whose figures were recorded.
OUTLINES ?= landscape portrait
SIGNOFF_CONFIGS := $(foreach outline,$(OUTLINES),$(CONFIGS_$(outline)))
SIGNOFF_DIR ?= build/signoff
SIGNOFF_ARGS ?=

.PHONY: signoff-record release

signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@for outline in $(OUTLINES); do \
	    $(MAKE) --no-print-directory OUTLINE=$$outline final views || exit 1; \
	done
	@status=0; for outline in $(OUTLINES); do \
	        $(MAKE) --no-print-directory -k OUTLINE=$$outline checks || status=1; \
	    done; \
	    for config in $(SIGNOFF_CONFIGS); do \
	        out=$(SIGNOFF_DIR)/$$(basename $$config .toml); \
	        echo "signoff run $$config $(SIGNOFF_ARGS) --out $$out"; \
	        echo "limits: $$($(config_limits) $$config)" > $$out.log; \
	        signoff run $$config $(SIGNOFF_ARGS) --out $$out >> $$out.log 2>&1 || status=1; \
	        tail -n 40 $$out.log; \
	    done; exit $$status

signoff-record:
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS=--record

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS=--release SIGNOFF_DIR=build/signoff/release

# The limits files that a configuration includes.
config_limits = python3 -c 'import sys, tomllib; \
    print(" ".join(f for f in tomllib.load(open(sys.argv[1], "rb"))["include"] if f.endswith(".limits.toml")))'

include checks/checks.mk

# METAL-ONLY ECO
# make eco ECO_PATCH=FILE applies the patch to a copy of the tree in build/eco/NAME, or build/portrait/eco/NAME for
# the portrait outline, synthesizes it, proves the new netlist against the released one (with any new registers
# added to it, so that registers pair by name) to find the points whose logic changed, moves the input pins of
# existing cells where the change enters onto patch nets, maps the patch logic onto the nearest free spares, and
# routes only the touched nets on a copy of the released database. Before the route, the layout netlist with the
# edits applied is simulated against the new netlist at every compare point. The stage stops, and writes no
# layout, where a needed cell type has no free spare within ECO_REACH um, where the proof leaves a point
# undecided, where that simulation finds a difference, or where the routed fix has a negative setup or hold
# slack at SS or FF. Before the proof, a dry run cuts and maps the points that differ in simulation and counts
# every spare type against the free spares, in the layout and round each group's anchor, so that a change
# that the spares can't take is refused at once.
ECO_PATCH ?= tests/cases/eco_drill.patch
ECO_NAME ?= $(basename $(notdir $(ECO_PATCH)))
ECO_DIR = $(BUILD_DIR)/eco/$(ECO_NAME)
ECO_START ?= $(FLOW_DIR)
ECO_REACH ?= 60
ECO_TREE := design.json rtl model tb doc

# The fix is timed at the fastest grade that its outline is signed off at: the landscape layout at 1.25 GHz, the
# portrait one, built with the 1.25 GHz constraints but signed off at 1.125 GHz only, at 1.125 GHz.
ECO_GRADE_landscape := 1250
ECO_GRADE_portrait := 1125
ECO_GRADE = $(ECO_GRADE_$(OUTLINE))

.PHONY: eco eco-signoff

eco: LOG_DIR = $(ECO_DIR)/logs
eco: $(ECO_START)/final/pnc.odb $(ECO_START)/synth/pnc.v
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)/src $(ECO_DIR)/estimate $(ECO_DIR)/patch $(ECO_DIR)/proof
	cp -r $(ECO_TREE) $(ECO_DIR)/src/
	patch -s -p1 -d $(ECO_DIR)/src < $(ECO_PATCH)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1] + "/src/design.json")); \
	    p = lambda f: sys.argv[1] + "/src/" + f; \
	    d["files"] = [p(f) for f in d["files"]]; d["bench"]["files"] = [p(f) for f in d["bench"]["files"]]; \
	    d["spec"] = p(d["spec"]); d["model"] = p(d["model"]); \
	    json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(ECO_DIR)
	$(call run,eco_synth,SYNTH_DIR=$(ECO_DIR)/synth SDC_FILE=$(FUNC_SDC) \
	    DESIGN_FILES="$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | \
	    sed 's|rtl/|$(ECO_DIR)/src/rtl/|g')" $(SYNTHESIZE))
	$(call run,eco_estimate,python3 scripts/eco_patch.py cut --old $(ECO_START)/synth/pnc.v \
	    --new $(ECO_DIR)/synth/pnc.v --layout $(ECO_START)/final/pnc.def --layout-netlist $(ECO_START)/final/pnc.v \
	    --name $(ECO_NAME) --out $(ECO_DIR)/estimate)
	$(call run,eco_estimate_map,$(MAP_PATCH) $(ECO_DIR)/estimate/patch.v $(ECO_DIR)/estimate/mapped.v)
	$(call run,eco_estimate_count,python3 scripts/eco_patch.py assign --count-only \
	    --mapped $(ECO_DIR)/estimate/mapped.v --layout $(ECO_START)/final/pnc.def --reach $(ECO_REACH) \
	    --out $(ECO_DIR)/estimate)
	@grep -E '^eco: (mapped patch|needs|group of|every)' $(ECO_DIR)/logs/eco_estimate_count.log
	$(call run,eco_pair,python3 scripts/eco_patch.py pair --old $(ECO_START)/synth/pnc.v --new $(ECO_DIR)/synth/pnc.v \
	    --out $(ECO_DIR)/proof/paired.v)
	$(call run,eco_prove,$(PROVE_CHANGE) $(ECO_DIR)/proof/paired.v $(ECO_DIR)/synth/pnc.v $(ECO_DIR)/proof)
	$(call run,eco_slack,SPEED_GRADE=$(ECO_GRADE) RESULTS_DIR=$(ECO_DIR) ECO_START_DB=$(ECO_START)/final/pnc.odb \
	    ECO_SLACK=$(ECO_DIR)/patch/slack.txt $(MODE_SDCS) $(LAYOUT) flow/eco_slack.tcl)
	$(call run,eco_cut,python3 scripts/eco_patch.py cut --old $(ECO_START)/synth/pnc.v --new $(ECO_DIR)/synth/pnc.v \
	    --proof $(ECO_DIR)/proof/points.json --layout $(ECO_START)/final/pnc.def \
	    --layout-netlist $(ECO_START)/final/pnc.v --slack $(ECO_DIR)/patch/slack.txt --name $(ECO_NAME) \
	    --out $(ECO_DIR)/patch)
	$(call run,eco_map,$(MAP_PATCH) $(ECO_DIR)/patch/patch.v $(ECO_DIR)/patch/mapped.v)
	$(call run,eco_assign,python3 scripts/eco_patch.py assign --mapped $(ECO_DIR)/patch/mapped.v \
	    --layout $(ECO_START)/final/pnc.def --reach $(ECO_REACH) --out $(ECO_DIR)/patch)
	$(call run,eco_check,python3 scripts/eco_patch.py check --new $(ECO_DIR)/synth/pnc.v \
	    --layout-netlist $(ECO_START)/final/pnc.v --edits $(ECO_DIR)/patch/edits.txt \
	    --assignment $(ECO_DIR)/patch/assignment.json)
	@cat $(ECO_DIR)/logs/eco_check.log
	$(call run,eco_route,SPEED_GRADE=$(ECO_GRADE) RESULTS_DIR=$(ECO_DIR) ECO_START_DB=$(ECO_START)/final/pnc.odb \
	    ECO_EDITS=$(ECO_DIR)/patch/edits.txt ECO_PATHS=$(ECO_DIR)/patch/paths.txt $(MODE_SDCS) $(LAYOUT) flow/eco.tcl)
	@grep -E '^(touched nets|untouched nets changed|layers used|detailed route violations|wiring faults) ' \
	    $(ECO_DIR)/final/eco.txt
	@sed -n '/^scene /,$$p' $(ECO_DIR)/final/eco.txt
	$(call run,eco_gds,GDS_ALLOW_EMPTY='^fakeram7_256x256$$' python3 flow/gds.py $(ECO_DIR)/final/pnc.def \
	    $(ECO_DIR)/final/pnc.gds)

# The fix is judged with its outline's locked limits, its own [frozen] table and its targets, the landscape layout at
# both grades. make eco-signoff-record writes its figures into runs/signoff.csv under the configuration's name
# (pnc-eco, pnc_1250-eco, pnc_portrait-eco), beside the released layout's. Each run's log opens with the limits file
# that its configuration includes, and the configurations run one after the other.
ECO_CONFIGS_landscape := signoff/pnc_eco.toml signoff/pnc_1250_eco.toml
ECO_CONFIGS_portrait := signoff/pnc_portrait_eco.toml
ECO_SIGNOFF_DIR ?= build/signoff
eco_signoff_out = $(ECO_SIGNOFF_DIR)/$(patsubst pnc_%,%,$(basename $(notdir $(1))))_$(ECO_NAME)

.PHONY: eco-signoff-record
eco-signoff-record:
	$(MAKE) --no-print-directory eco-signoff SIGNOFF_ARGS=--record

eco-signoff:
	@mkdir -p $(ECO_SIGNOFF_DIR)
	@status=0; for config in $(ECO_CONFIGS_$(OUTLINE)); do \
	    out=$(ECO_SIGNOFF_DIR)/$$(basename $$config .toml | sed 's/^pnc_//')_$(ECO_NAME); \
	    echo "signoff run $$config -D eco=$(ECO_DIR) $(SIGNOFF_ARGS) --out $$out"; \
	    echo "limits: $$($(config_limits) $$config)" > $$out.log; \
	    signoff run $$config -D eco=$(ECO_DIR) $(SIGNOFF_ARGS) --out $$out >> $$out.log 2>&1 || status=1; \
	    tail -n 40 $$out.log; \
	done; \
	$(MAKE) --no-print-directory eco-drc-windows || status=1; exit $$status

# CHANGE HELD AT ITS RESET VALUE
# make eco-held proves the patched synthesis, with the new register ECO_HOLD taken out and its loads reading
# ECO_HOLD_VALUE, equal to the released synthesis with every register paired by name: with the new bit at its
# reset value the patched design is the released one, cycle for cycle. ECO_HOLD_VALUE=1 must fail.
ECO_HOLD ?= u_regs.halt_on_overflow
ECO_HOLD_VALUE ?= 0

.PHONY: eco-held
eco-held:
	mkdir -p $(ECO_DIR)/held
	python3 scripts/hold_register.py --netlist $(ECO_DIR)/synth/pnc.v --register $(ECO_HOLD) \
	    --value $(ECO_HOLD_VALUE) --out $(ECO_DIR)/held/pnc.v
	$(PROVE_CHANGE) $(ECO_START)/synth/pnc.v $(ECO_DIR)/held/pnc.v $(ECO_DIR)/held/proof
	@python3 -c 'import json, sys; p = json.load(open(sys.argv[1])); \
	    counts = (len(p["differ"]), len(p["open"]), p["unlisted"]); \
	    print("eco-held: %d points differ, %d undecided, %d not listed" % counts); \
	    sys.exit(1 if sum(counts) else 0)' $(ECO_DIR)/held/proof/points.json

# FIX PICTURE
# The region of the fix, with its rerouted nets and the cells that it edits highlighted.
.PHONY: eco-picture
eco-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_DIR)/final/pnc.def PICTURE=$(ECO_DIR)/final/region_full.png \
	    ECO_REPORT=$(ECO_DIR)/final/eco.txt ECO_EDITS=$(ECO_DIR)/patch/edits.txt \
	    openroad -gui -no_init flow/eco_picture.tcl
	convert $(ECO_DIR)/final/region_full.png -resize 50% -colors 64 $(ECO_DIR)/final/region.png

# DRC OVER THE FIX
# Sign-off's DRC runs the deck on a draw of the die's windows that favours those with more wire, so a fix's wiring
# may fall outside it. The windows that the rerouted nets cross are listed from the fix's DEF, and held to the draws
# of the fix's sign-off runs. While some stay undrawn, a run of drc alone draws again with the next of
# ECO_DRC_SEEDS, into its own folder. A draw counts only where its drc passed on the fix's GDS, and the list with the
# drawing runs is kept beside the runs' logs (NAME_drc_windows.txt). A failed draw ends the search, and the target
# fails.
# The seeds are those whose draws, cut without running the deck, covered the most of the release fix's windows
# that the default draw left out.
ECO_DRC_SEEDS_landscape := 14 10 20 5 8 40 44 168
ECO_DRC_SEEDS_portrait := 11 14 28 19 7 20 23 17 26 3 30 31 8 42 55 62 75 129 140 248
ECO_DRC_SEEDS ?= $(ECO_DRC_SEEDS_$(OUTLINE))
ECO_DRC_JOBS ?= 4
ECO_DRC_CONFIG = $(firstword $(ECO_CONFIGS_$(OUTLINE)))
ECO_DRC_OUT = $(call eco_signoff_out,$(ECO_DRC_CONFIG))
# ECO_DRC_EARLIER=DIR takes a seed's draw from the sign-off folder DIR of another build instead of drawing it again,
# where sign-off's drc passed there on a GDS with this fix's SHA-256; any other draw is drawn again.
ECO_DRC_EARLIER ?=
ECO_DRC_EARLIER_DRAWS = $(if $(ECO_DRC_EARLIER),$(filter-out %.log,$(wildcard \
    $(ECO_DRC_EARLIER)/$(notdir $(ECO_DRC_OUT))_drc_seed*)))

.PHONY: eco-drc-windows
eco-drc-windows:
	scripts/eco_drc_draws.sh $(ECO_DRC_CONFIG) $(ECO_DIR) $(ECO_DRC_OUT) $(ECO_DRC_JOBS) "$(ECO_DRC_SEEDS)" \
	    "$(filter $(foreach seed,$(ECO_DRC_SEEDS),%_drc_seed$(seed)),$(ECO_DRC_EARLIER_DRAWS))" \
	    $(wildcard $(foreach config,$(ECO_CONFIGS_$(OUTLINE)),$(call eco_signoff_out,$(config))) \
	    $(filter-out %.log,$(wildcard $(ECO_DRC_OUT)_drc_seed*)))

# ECO VIEWS
# The hand-off views of the fix, written from its final database as make views writes them from the released one,
# each corner of each grade in a session of its own, into $(ECO_DIR)/views/handoff. The timing models and constraints
# carry the outline's name with _eco, and views/eco keeps the committed copies. The abstract and the pin table are
# held word for word to the released ones, so they take the released views' header.
ECO_VIEW_PREFIX := $(VIEW_PREFIX)_eco
eco_view_name = $(if $(filter 1125,$(1)),$(ECO_VIEW_PREFIX),$(ECO_VIEW_PREFIX)_$(1))
ECO_VIEW_NAMES := $(foreach grade,$(VIEW_GRADES),$(call eco_view_name,$(grade)))
ECO_TIMING_VIEWS := $(foreach name,$(ECO_VIEW_NAMES),$(name)_ss.lib $(name)_ff.lib $(name).sdc)
ECO_HANDOFF_VIEWS := $(VIEW_PREFIX).lef $(VIEW_PREFIX).v pnc.spef $(ECO_TIMING_VIEWS) $(VIEW_PREFIX)_pins.txt
ECO_VIEW_DIR = $(ECO_DIR)/views

.PHONY: eco-views update-eco-views
eco-views: LOG_DIR = $(ECO_DIR)/logs
eco-views: $(addprefix $(ECO_VIEW_DIR)/handoff/,$(ECO_HANDOFF_VIEWS))

$(ECO_VIEW_DIR)/pnc_model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(ECO_VIEW_DIR)/pnc.spef: $(ECO_DIR)/final/pnc.odb checks/extract.tcl
	@mkdir -p $(@D)
	$(call run,eco_views_spef,CHECK_DEF=$(ECO_DIR)/final/pnc.def CHECK_SPEF=$@ openroad -no_init -threads $(CHECKS_THREADS) -exit checks/extract.tcl)

ECO_VIEW_INPUTS = $(ECO_DIR)/final/pnc.odb $(ECO_VIEW_DIR)/pnc_model.sdc $(ECO_VIEW_DIR)/pnc.spef flow/views.tcl \
    $(CORNERS_COMMON)
ECO_VIEW_SESSION = RESULTS_DIR=$(ECO_DIR) MODEL_SDC=$(ECO_VIEW_DIR)/pnc_model.sdc VIEW_SPEF=$(ECO_VIEW_DIR)/pnc.spef \
    $(MODE_SDCS) $(LAYOUT) flow/views.tcl

define eco_grade_views
$$(ECO_VIEW_DIR)/$(2)_ff.lib: $$(ECO_VIEW_INPUTS)
	$$(call run,eco_views_$(1)_ff,SPEED_GRADE=$(1) VIEW_NAME=$(2) VIEW_CORNER=ff $$(ECO_VIEW_SESSION))

$$(addprefix $$(ECO_VIEW_DIR)/$(2),_ss.lib .sdc) $(3) &: $$(ECO_VIEW_INPUTS)
	$$(call run,eco_views_$(1)_ss,SPEED_GRADE=$(1) VIEW_NAME=$(2) VIEW_CORNER=ss $(4) $$(ECO_VIEW_SESSION))
endef
$(foreach grade,$(VIEW_GRADES),$(eval $(call eco_grade_views,$(grade),$(call eco_view_name,$(grade)),\
    $(if $(filter 1125,$(grade)),$(addprefix $(ECO_VIEW_DIR)/$(VIEW_PREFIX),.lef .v)),\
    $(if $(filter 1125,$(grade)),VIEW_ABSTRACT=$(VIEW_PREFIX)))))

$(ECO_VIEW_DIR)/handoff/$(VIEW_PREFIX)_pins.txt: $(ECO_DIR)/final/pnc.odb flow/pin_table.py
	@mkdir -p $(@D)
	python3 flow/pin_table.py $(ECO_DIR)/final/pnc.def > $@

$(ECO_VIEW_DIR)/handoff/$(VIEW_PREFIX).lef: $(ECO_VIEW_DIR)/$(VIEW_PREFIX).lef
	@mkdir -p $(@D)
	sed 's|^# generated-by: .*$$|# Made by make views from the final layout.|' $< > $@

$(ECO_VIEW_DIR)/handoff/%.lib: $(ECO_VIEW_DIR)/%.lib
	@mkdir -p $(@D)
	sed 's|^/\* generated-by: .*\*/$$|/* Made by make eco-views from the final layout of the fix. */|' $< > $@

$(ECO_VIEW_DIR)/handoff/%.sdc: $(ECO_VIEW_DIR)/%.sdc
	@mkdir -p $(@D)
	sed 's|^# generated-by: .*$$|# Made by make eco-views from the final layout of the fix.|' $< > $@

$(ECO_VIEW_DIR)/handoff/%: $(ECO_VIEW_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

# The committed copies are renewed by hand once the fix is signed off.
update-eco-views: eco-views
	@mkdir -p views/eco
	cp $(addprefix $(ECO_VIEW_DIR)/handoff/,$(ECO_TIMING_VIEWS)) views/eco/
