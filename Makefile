# Curlew-PIMC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW := build/flow
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/curlew_pimc.toml
SIGNOFF_JOBS ?= 8
OPENROAD := openroad -exit -no_init

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))')
export RTL_FILES RTL_INCLUDES

FLOW_COMMON := flow/config.tcl flow/common.tcl
FUNC_SDC := constraints/curlew_pimc_func.sdc
SHIFT_SDC := constraints/curlew_pimc_shift.sdc

.PHONY: synth floorplan pdn scan place place_shift cts cts_hold cts_shift route func_eco func_hold shift_eco final gds views handoff views_check release clock_report targets targets_final spares ir_liberty scan_shift early model bench fourstate eco_trial eco_signoff clip_copy clip_synth clip_eco clip_views clip_checks clip_signoff clip signoff clean_flow FORCE

synth: $(FLOW)/synth.v
floorplan: $(FLOW)/floorplan.odb
pdn: $(FLOW)/pdn.odb
scan: $(FLOW)/scan.odb
place: $(FLOW)/place.odb
place_shift: $(FLOW)/place_shift.odb
cts: $(FLOW)/cts.odb
cts_hold: $(FLOW)/cts_hold.odb
cts_shift: $(FLOW)/cts_shift.odb
route: $(FLOW)/route.odb
func_eco: $(FLOW)/func_eco.odb
func_hold: $(FLOW)/func_hold.odb
shift_eco: $(FLOW)/shift_eco.odb
final: $(FLOW)/final.odb
gds: $(FLOW)/final.gds

$(FLOW)/synth.inputs: FORCE
	scripts/stamp.sh $@ flow/synth.tcl flow/config.tcl $(RTL_FILES) $(DESIGN_JSON)

$(FLOW)/synth.v: $(FLOW)/synth.inputs
	mkdir -p $(FLOW)
	yosys -q -l $(FLOW)/synth.log -c flow/synth.tcl

$(FLOW)/floorplan.inputs: FORCE
	scripts/stamp.sh $@ flow/floorplan.tcl flow/pin_order.tcl $(FLOW_COMMON)

$(FLOW)/floorplan.odb: $(FLOW)/floorplan.inputs $(FLOW)/synth.v
	$(OPENROAD) -log $(FLOW)/floorplan.log flow/floorplan.tcl

$(FLOW)/pdn.inputs: FORCE
	scripts/stamp.sh $@ flow/pdn.tcl $(FLOW_COMMON)

$(FLOW)/pdn.odb: $(FLOW)/pdn.inputs $(FLOW)/floorplan.odb
	$(OPENROAD) -log $(FLOW)/pdn.log flow/pdn.tcl

$(FLOW)/scan.inputs: FORCE
	scripts/stamp.sh $@ flow/scan.tcl $(FLOW_COMMON) $(FUNC_SDC)

$(FLOW)/scan.odb: $(FLOW)/scan.inputs $(FLOW)/pdn.odb
	$(OPENROAD) -log $(FLOW)/scan.log flow/scan.tcl

$(FLOW)/place.inputs: FORCE
	scripts/stamp.sh $@ flow/place.tcl flow/spares.tcl $(FLOW_COMMON) $(FUNC_SDC)

$(FLOW)/place.odb: $(FLOW)/place.inputs $(FLOW)/scan.odb
	$(OPENROAD) -log $(FLOW)/place.log flow/place.tcl

$(FLOW)/place_shift.inputs: FORCE
	scripts/stamp.sh $@ flow/place_shift.tcl $(FLOW_COMMON) $(SHIFT_SDC)

# Scan output buffers and the scan enable tree, in shift mode
$(FLOW)/place_shift.odb: $(FLOW)/place_shift.inputs $(FLOW)/place.odb
	$(OPENROAD) -log $(FLOW)/place_shift.log flow/place_shift.tcl

$(FLOW)/cts.inputs: FORCE
	scripts/stamp.sh $@ flow/cts.tcl $(FLOW_COMMON) $(FUNC_SDC)

$(FLOW)/cts.odb: $(FLOW)/cts.inputs $(FLOW)/place_shift.odb
	$(OPENROAD) -log $(FLOW)/cts.log flow/cts.tcl

$(FLOW)/cts_hold.inputs: FORCE
	scripts/stamp.sh $@ flow/cts_hold.tcl $(FLOW_COMMON) $(FUNC_SDC)

# Functional hold repair at the fast corner alone
$(FLOW)/cts_hold.odb: $(FLOW)/cts_hold.inputs $(FLOW)/cts.odb
	$(OPENROAD) -log $(FLOW)/cts_hold.log flow/cts_hold.tcl

$(FLOW)/cts_shift.inputs: FORCE
	scripts/stamp.sh $@ flow/cts_shift.tcl flow/mode_report.tcl $(FLOW_COMMON) $(FUNC_SDC) $(SHIFT_SDC)

# Shift-mode hold repair after the tree, then the functional mode timed again
$(FLOW)/cts_shift.odb: $(FLOW)/cts_shift.inputs $(FLOW)/cts_hold.odb
	$(OPENROAD) -log $(FLOW)/cts_shift.log flow/cts_shift.tcl
	REPORT_STAGE=cts_shift REPORT_MODE=func $(OPENROAD) -log $(FLOW)/cts_shift_func.log flow/mode_report.tcl

$(FLOW)/route.inputs: FORCE
	scripts/stamp.sh $@ flow/route.tcl flow/eco.tcl $(FLOW_COMMON) $(FUNC_SDC)

$(FLOW)/route.odb: $(FLOW)/route.inputs $(FLOW)/cts_shift.odb
	$(OPENROAD) -log $(FLOW)/route.log flow/route.tcl

$(FLOW)/route.spef: $(FLOW)/route.odb

$(FLOW)/func_eco.inputs: FORCE
	scripts/stamp.sh $@ flow/func_eco.tcl flow/eco.tcl $(FLOW_COMMON) $(FUNC_SDC)

# Functional repair of what the extracted routes show
$(FLOW)/func_eco.odb: $(FLOW)/func_eco.inputs $(FLOW)/route.odb $(FLOW)/route.spef
	$(OPENROAD) -log $(FLOW)/func_eco.log flow/func_eco.tcl

$(FLOW)/func_eco.spef: $(FLOW)/func_eco.odb

$(FLOW)/func_hold.inputs: FORCE
	scripts/stamp.sh $@ flow/func_hold.tcl flow/eco.tcl $(FLOW_COMMON) $(FUNC_SDC)

# Functional hold repair of the extracted routes at the fast corner alone
$(FLOW)/func_hold.odb: $(FLOW)/func_hold.inputs $(FLOW)/func_eco.odb $(FLOW)/func_eco.spef
	$(OPENROAD) -log $(FLOW)/func_hold.log flow/func_hold.tcl

$(FLOW)/func_hold.spef: $(FLOW)/func_hold.odb

$(FLOW)/shift_eco.inputs: FORCE
	scripts/stamp.sh $@ flow/shift_eco.tcl flow/eco.tcl $(FLOW_COMMON) $(SHIFT_SDC)

# Shift-mode repair of what the extracted routes still show, in a second or third round only while misses remain
$(FLOW)/shift_eco.odb: $(FLOW)/shift_eco.inputs $(FLOW)/func_hold.odb $(FLOW)/func_hold.spef
	ECO_FROM=func_hold $(OPENROAD) -log $(FLOW)/shift_eco.log flow/shift_eco.tcl
	for round in 2 3; do \
	    [ -s $(FLOW)/reports/shift_eco_misses.txt ] || exit 0; \
	    ECO_FROM=shift_eco $(OPENROAD) -log $(FLOW)/shift_eco_$$round.log flow/shift_eco.tcl; \
	done; \
	if [ -s $(FLOW)/reports/shift_eco_misses.txt ]; then echo "shift ECO: misses after three rounds"; exit 1; fi

$(FLOW)/shift_eco.spef: $(FLOW)/shift_eco.odb

$(FLOW)/final.inputs: FORCE
	scripts/stamp.sh $@ flow/final.tcl flow/eco.tcl $(FLOW_COMMON) $(FUNC_SDC)

# ECO repairs on extracted parasitics, fill, and the final database, DEF, netlist, SDC and SPEF
$(FLOW)/final.odb: $(FLOW)/final.inputs $(FLOW)/shift_eco.odb $(FLOW)/shift_eco.spef
	$(OPENROAD) -log $(FLOW)/final.log flow/final.tcl

$(FLOW)/final.def $(FLOW)/final.v $(FLOW)/final.spef $(FLOW)/final.sdc: $(FLOW)/final.odb

$(FLOW)/gds.inputs: FORCE
	scripts/stamp.sh $@ flow/gds.sh

$(FLOW)/final.gds: $(FLOW)/gds.inputs $(FLOW)/final.odb
	flow/gds.sh

# Hand-off views: abstract, Liberty per mode and corner (one session each), constraints per mode with their port
# timing, the pin table, and the netlist, SPEF and GDS (built, not committed)
VIEW_DIR := $(FLOW)/views
VIEW_LIBS := $(foreach mode,func shift,$(foreach corner,SS FF,$(VIEW_DIR)/curlew_pimc_$(mode)_$(corner).lib))
VIEW_SDCS := $(VIEW_DIR)/curlew_pimc_func.sdc $(VIEW_DIR)/curlew_pimc_shift.sdc
HANDOFF_FILES := curlew_pimc.lef $(notdir $(VIEW_LIBS) $(VIEW_SDCS)) curlew_pimc_pins.csv curlew_pimc_spares.csv

$(VIEW_DIR)/curlew_pimc_%.lib: $(FLOW)/final.odb flow/views.tcl constraints/curlew_pimc_func.sdc constraints/curlew_pimc_shift.sdc
	mkdir -p $(VIEW_DIR)
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(OPENROAD) -log $(VIEW_DIR)/curlew_pimc_$*.log flow/views.tcl

$(VIEW_DIR)/curlew_pimc.lef: $(VIEW_DIR)/curlew_pimc_func_SS.lib

$(VIEW_DIR)/curlew_pimc_%.sdc: $(FLOW)/final.odb $(FLOW)/final.spef flow/handoff.tcl flow/ports.tcl constraints/curlew_pimc_%.sdc
	mkdir -p $(VIEW_DIR)
	HANDOFF_MODE=$* $(OPENROAD) -log $(VIEW_DIR)/handoff_$*.log flow/handoff.tcl

$(VIEW_DIR)/curlew_pimc_%_ports.txt: $(VIEW_DIR)/curlew_pimc_%.sdc ;

$(VIEW_DIR)/curlew_pimc_pins.csv: $(VIEW_DIR)/curlew_pimc_func_ports.txt $(VIEW_DIR)/curlew_pimc_shift_ports.txt flow/handoff.tcl
	HANDOFF_MODE=pins $(OPENROAD) -log $(VIEW_DIR)/handoff_pins.log flow/handoff.tcl

# Spare cell inventory of the final layout
# Its verdict is judged by 'make spares', which make signoff runs, so a miss here does not stop the views.
$(VIEW_DIR)/curlew_pimc_spares.csv: $(FLOW)/final.odb scripts/check_spares.tcl flow/config.tcl
	mkdir -p $(VIEW_DIR)
	CHECK_DB=$(FLOW)/final.odb SPARE_INVENTORY=$@ $(OPENROAD) -log $(VIEW_DIR)/spares.log scripts/check_spares.tcl \
	    || echo "spares: the inventory's check failed, see make spares"
	test -s $@

# Spare cells: count, mix, open inputs and reach on the final layout
spares: $(FLOW)/final.odb
	CHECK_DB=$(FLOW)/final.odb $(OPENROAD) -log $(FLOW)/spares.log scripts/check_spares.tcl

views: $(FLOW)/final.gds $(VIEW_LIBS) $(VIEW_SDCS) $(VIEW_DIR)/curlew_pimc_pins.csv $(VIEW_DIR)/curlew_pimc_spares.csv
	cp $(FLOW)/final.v $(VIEW_DIR)/curlew_pimc.v
	cp $(FLOW)/final.spef $(VIEW_DIR)/curlew_pimc.spef
	cp $(FLOW)/final.gds $(VIEW_DIR)/curlew_pimc.gds
	ls -l $(VIEW_DIR)

# Copy the views that integration reads into handoff/, to be committed; signoff's [[rebuilt]] compares them
# The committed set is release 1.3's, from the clip change's layout (clip_views, defined below).
handoff: views clip_views
	mkdir -p handoff
	cp $(addprefix $(CLIP_VIEWS)/,$(HANDOFF_FILES)) handoff/

# Read-back of the hand-off views: pins of the LEF, Liberty, netlist and pin table, an arc on every port, and
# the hand-off constraints timing every port as the flow's constraints do
views_check: views
	mkdir -p build/views_check
	timeout 600 $(OPENROAD) -threads 2 -log build/views_check/views_check.log scripts/views_check.tcl
	for mode in func shift; do \
	    HANDOFF_MODE=$$mode timeout 1200 $(OPENROAD) -log build/views_check/handoff_$$mode.log scripts/handoff_check.tcl; \
	done

# Metal-only ECO on spare cells, from the final database into its own folder, and its sign-off with [frozen]
ECO := build/eco
ECO_CONFIG := signoff/curlew_pimc_eco.toml

$(ECO)/spare_trial.inputs: FORCE
	mkdir -p $(ECO)
	scripts/stamp.sh $@ eco/spare_trial.tcl eco/common.tcl flow/eco.tcl $(FLOW_COMMON) $(FUNC_SDC)

$(ECO)/final.odb: $(ECO)/spare_trial.inputs $(FLOW)/final.odb $(FLOW)/final.spef
	$(OPENROAD) -log $(ECO)/spare_trial.log eco/spare_trial.tcl

$(ECO)/final.gds: $(ECO)/final.odb flow/gds.sh
	GDS_DIR=$(ECO) flow/gds.sh

eco_trial: $(ECO)/final.gds
	CHECK_DB=$(ECO)/final.odb $(OPENROAD) -log $(ECO)/spares.log scripts/check_spares.tcl
	for corner in SS FF; do \
	    CHECK_DB=$(ECO)/final.odb CHECK_SPEF=$(ECO)/final.spef CLOCK_CORNER=$$corner CLOCK_REPORT_DIR=$(ECO)/reports \
	        $(OPENROAD) -log $(ECO)/clock_report_$$corner.log scripts/clock_report.tcl; \
	done
	python3 scripts/route_diff.py $(FLOW)/final.def $(ECO)/final.def | tee $(ECO)/reports/route_diff.txt

eco_signoff: $(ECO)/final.gds
	signoff run $(ECO_CONFIG) --out build/signoff/eco -j $(SIGNOFF_JOBS) $(if $(filter 1,$(RECORD)),--record)

# Release 1.3: the clip flag as a metal-only ECO on the 1.2 final database
# eco/clip.patch holds the RTL, model and testbench change. It is applied to a copy of the committed files in
# build/clip/src, whose own build folder is build/clip/out. There build/base links the 1.2 layout, build/flow/synth.v
# is the patched RTL synthesized, and build/flow holds the changed layout, so the copy's sign-off configuration,
# scripts and views read it by their usual paths. Every step in the copy is judged by content, not by date.
CLIP := build/clip
CLIP_SRC := $(CLIP)/src
CLIP_OUT := $(CLIP)/out
CLIP_FLOW := $(CLIP_OUT)/flow
CLIP_VIEWS := $(CLIP_FLOW)/views
CLIP_CONFIG := signoff/curlew_pimc_clip.toml
CLIP_LIBS := $(foreach mode,func shift,$(foreach corner,SS FF,$(CLIP_VIEWS)/curlew_pimc_$(mode)_$(corner).lib))
CLIP_SDCS := $(CLIP_VIEWS)/curlew_pimc_func.sdc $(CLIP_VIEWS)/curlew_pimc_shift.sdc

clip_copy:
	rm -rf $(CLIP_SRC).new
	mkdir -p $(CLIP_SRC).new $(CLIP_OUT)/base
	git ls-files -z | xargs -0 cp --parents -t $(CLIP_SRC).new
	patch -p1 -s -d $(CLIP_SRC).new < eco/clip.patch
	ln -s ../out $(CLIP_SRC).new/build
	rm -rf $(CLIP_SRC)
	mv $(CLIP_SRC).new $(CLIP_SRC)
	echo "clip: patched copy in $(CLIP_SRC)"

clip_synth: clip_copy
	$(MAKE) -C $(CLIP_SRC) synth

$(CLIP_OUT)/base/final.odb: $(FLOW)/final.odb $(FLOW)/final.spef $(FLOW)/final.def
	mkdir -p $(CLIP_OUT)/base
	for file in final.odb final.spef final.def final.v; do ln -f $(FLOW)/$$file $(CLIP_OUT)/base/$$file; done

# The change is redone when its script, the base layout or the patched RTL's netlist changes, not the testbench
$(CLIP_FLOW)/clip.inputs: clip_synth FORCE
	scripts/stamp.sh $@ eco/clip.tcl eco/common.tcl flow/eco.tcl $(FLOW_COMMON) $(FUNC_SDC) $(FLOW)/final.odb $(CLIP_FLOW)/synth.v

$(CLIP_FLOW)/final.odb: $(CLIP_FLOW)/clip.inputs $(CLIP_OUT)/base/final.odb
	cd $(CLIP_SRC) && $(OPENROAD) -log build/flow/clip.log eco/clip.tcl

$(CLIP_FLOW)/final.gds: $(CLIP_FLOW)/final.odb flow/gds.sh
	cd $(CLIP_SRC) && GDS_DIR=build/flow flow/gds.sh

clip_eco: $(CLIP_FLOW)/final.gds

$(CLIP_VIEWS)/curlew_pimc_%.lib: $(CLIP_FLOW)/final.odb flow/views.tcl
	mkdir -p $(CLIP_VIEWS)
	cd $(CLIP_SRC) && VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(OPENROAD) -log build/flow/views/curlew_pimc_$*.log flow/views.tcl

$(CLIP_VIEWS)/curlew_pimc.lef: $(CLIP_VIEWS)/curlew_pimc_func_SS.lib

$(CLIP_VIEWS)/curlew_pimc_%.sdc: $(CLIP_FLOW)/final.odb flow/handoff.tcl flow/ports.tcl
	mkdir -p $(CLIP_VIEWS)
	cd $(CLIP_SRC) && HANDOFF_MODE=$* $(OPENROAD) -log build/flow/views/handoff_$*.log flow/handoff.tcl

$(CLIP_VIEWS)/curlew_pimc_%_ports.txt: $(CLIP_VIEWS)/curlew_pimc_%.sdc ;

$(CLIP_VIEWS)/curlew_pimc_pins.csv: $(CLIP_VIEWS)/curlew_pimc_func_ports.txt $(CLIP_VIEWS)/curlew_pimc_shift_ports.txt flow/handoff.tcl
	cd $(CLIP_SRC) && HANDOFF_MODE=pins $(OPENROAD) -log build/flow/views/handoff_pins.log flow/handoff.tcl

$(CLIP_VIEWS)/curlew_pimc_spares.csv: $(CLIP_FLOW)/final.odb scripts/check_spares.tcl
	mkdir -p $(CLIP_VIEWS)
	cd $(CLIP_SRC) && SPARE_INVENTORY=build/flow/views/curlew_pimc_spares.csv $(OPENROAD) -log build/flow/views/spares.log \
	    scripts/check_spares.tcl || echo "spares: the inventory's check failed, see make clip_checks"
	test -s $@

clip_views: $(CLIP_FLOW)/final.gds $(CLIP_LIBS) $(CLIP_SDCS) $(CLIP_VIEWS)/curlew_pimc_pins.csv $(CLIP_VIEWS)/curlew_pimc_spares.csv
	cp $(CLIP_FLOW)/final.v $(CLIP_VIEWS)/curlew_pimc.v
	cp $(CLIP_FLOW)/final.spef $(CLIP_VIEWS)/curlew_pimc.spef
	cp $(CLIP_FLOW)/final.gds $(CLIP_VIEWS)/curlew_pimc.gds
	ls -l $(CLIP_VIEWS)

# The patched copy, its synthesis, the ECO and its views
clip: clip_views
	cd $(CLIP_SRC) && python3 scripts/route_diff.py build/base/final.def build/flow/final.def | tee build/flow/reports/route_diff.txt
	for mode in func shift; do for corner in SS FF; do \
	    (cd $(CLIP_SRC) && CLIP_MODE=$$mode CLIP_CORNER=$$corner $(OPENROAD) -log build/flow/clip_report_$${mode}_$$corner.log eco/clip_report.tcl); \
	done; done

# The project's own checks on the changed layout, in the copy
clip_checks:
	status=0; cd $(CLIP_SRC); \
	CHECK_DB=build/flow/final.odb $(OPENROAD) -log build/flow/spares.log scripts/check_spares.tcl || status=1; \
	mkdir -p build/views_check; \
	timeout 600 $(OPENROAD) -threads 2 -log build/views_check/views_check.log scripts/views_check.tcl || status=1; \
	for mode in func shift; do \
	    HANDOFF_MODE=$$mode timeout 1200 $(OPENROAD) -log build/views_check/handoff_$$mode.log scripts/handoff_check.tcl || status=1; \
	done; \
	scripts/scan_shift.sh build/flow/final.v || status=1; \
	scripts/fourstate.sh || status=1; \
	for corner in SS FF; do \
	    CHECK_DB=build/flow/final.odb CHECK_SPEF=build/flow/final.spef CLOCK_CORNER=$$corner CLOCK_REPORT_DIR=build/flow/reports \
	        $(OPENROAD) -log build/flow/clock_report_$$corner.log scripts/clock_report.tcl || status=1; \
	done; \
	CHECK_DB=build/flow/final.odb $(OPENROAD) -log build/flow/targets_final.log scripts/check_targets.tcl || status=1; \
	echo "clip_checks: exit $$status"; exit $$status

# Sign-off of the change in the copy; with RECORD=1 its rows of runs/signoff.csv are copied back
clip_signoff:
	cd $(CLIP_SRC) && signoff run $(CLIP_CONFIG) --out build/signoff/clip -j $(SIGNOFF_JOBS) \
	    $(if $(filter 1,$(RECORD)),--record) $(if $(filter 1,$(RELEASE)),--release)
	if [ "$(RECORD)" = 1 ]; then \
	    { grep -v '^curlew_pimc_clip,' runs/signoff.csv; grep '^curlew_pimc_clip,' $(CLIP_SRC)/runs/signoff.csv; } > runs/signoff.csv.new; \
	    mv runs/signoff.csv.new runs/signoff.csv; \
	fi

# IR drop with each macro at its Liberty power alone, beside the sign-off's, which adds the specification's
# macro powers to Liberty's. Sign-off's own power and ir checks run on a copy of the configuration whose limits
# lack those additions; the figure is for the record, and the sign-off verdict stays the full run's.
IR_LIBERTY := build/ir_liberty
ir_liberty: $(FLOW)/final.odb $(FLOW)/final.gds
	mkdir -p $(IR_LIBERTY)
	grep -v '^macro_mw' signoff/curlew_pimc.limits.toml > $(IR_LIBERTY)/liberty_macros.limits.toml
	sed -e 's|^include = .*|include = "$(IR_LIBERTY)/liberty_macros.limits.toml"|' $(SIGNOFF_CONFIG) > $(IR_LIBERTY)/curlew_pimc.toml
	signoff run $(IR_LIBERTY)/curlew_pimc.toml --only power,ir --out build/signoff/ir_liberty -j $(SIGNOFF_JOBS)

CLOCK_DB ?= $(FLOW)/final.odb
CLOCK_SPEF ?= $(FLOW)/final.spef
clock_report: $(CLOCK_DB)
	for corner in SS FF; do \
	    CHECK_DB=$(CLOCK_DB) CHECK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$$corner $(OPENROAD) -log $(FLOW)/clock_report_$$corner.log scripts/clock_report.tcl; \
	done

targets: $(FLOW)/floorplan.odb $(FLOW)/place_shift.odb
	CHECK_DB=$(FLOW)/floorplan.odb $(OPENROAD) -log $(FLOW)/targets_floorplan.log scripts/check_targets.tcl
	CHECK_DB=$(FLOW)/place_shift.odb $(OPENROAD) -log $(FLOW)/targets_place.log scripts/check_targets.tcl

scan_shift: $(FLOW)/final.v
	scripts/scan_shift.sh $(FLOW)/final.v

targets_final: $(FLOW)/final.odb
	CHECK_DB=$(FLOW)/final.odb $(OPENROAD) -log $(FLOW)/targets_final.log scripts/check_targets.tcl

early: $(FLOW)/place_shift.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/place_shift.odb -j $(SIGNOFF_JOBS)

model:
	python3 model/make_cases.py --check && python3 model/test_model.py

fourstate:
	scripts/fourstate.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_JOBS)

# Full sign-off: every result rebuilt, the sign-off command, then the project's own checks, on the base layout and
# on the clip flag change. The change is built beside the base sign-off and signed off beside the base's own
# checks. The spare-cell trial of release 1.2 (make eco_trial eco_signoff) is left out: the clip change takes spares
# into use in the same way and more, and the trial's record stays. Every step runs even after a failure, and the
# target fails if any did. The run is compared with the committed record; after a change that moves the figures,
# renew it with 'make signoff RECORD=1' and commit runs/signoff.csv.
RECORD ?= 0
RELEASE ?= 0
signoff: views
	status=0; \
	mkdir -p $(CLIP_OUT); \
	$(MAKE) clip > $(CLIP_OUT)/clip_make.log 2>&1 & clip=$$!; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full -j $(SIGNOFF_JOBS) $(if $(filter 1,$(RECORD)),--record) \
	    $(if $(filter 1,$(RELEASE)),--release) || status=1; \
	wait $$clip || { status=1; echo "make signoff: the clip change failed"; }; \
	tail -n 40 $(CLIP_OUT)/clip_make.log; \
	$(MAKE) clip_signoff > $(CLIP_OUT)/clip_signoff.log 2>&1 & clip=$$!; \
	$(MAKE) spares || status=1; \
	$(MAKE) views_check || status=1; \
	$(MAKE) scan_shift || status=1; \
	$(MAKE) fourstate || status=1; \
	$(MAKE) clock_report || status=1; \
	$(MAKE) targets targets_final || status=1; \
	$(MAKE) clip_checks || status=1; \
	wait $$clip || { status=1; echo "make signoff: the clip sign-off failed"; }; \
	cat $(CLIP_OUT)/clip_signoff.log; \
	echo "make signoff: exit $$status"; \
	exit $$status

# Release: the whole sign-off from a clean checkout of the committed HEAD, with nothing open
# The clone has an empty build folder, so every result is rebuilt. Its log and stage runtimes stay in the clone.
RELEASE_DIR ?= ../curlew_pimc_release
release:
	test -z "$$(git status --porcelain --untracked-files=no)" || { echo "release: the work tree has uncommitted changes"; exit 1; }
	rm -rf $(RELEASE_DIR)
	git clone --quiet --no-hardlinks . $(RELEASE_DIR)
	cd $(RELEASE_DIR); \
	git log -1 --format='release: commit %H' | tee release.log; \
	start=$$(date +%s); \
	set +e; $(MAKE) signoff RELEASE=1 2>&1 | tee -a release.log; status=$${PIPESTATUS[0]}; set -e; \
	echo "release: $$(( $$(date +%s) - start )) s, exit $$status" | tee -a release.log; \
	exit $$status

clean_flow:
	rm -rf $(FLOW)
