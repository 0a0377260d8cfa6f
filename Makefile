# Curlew-PIMC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# Layout: the product (3:2 outline) or the slim derivative (2:1), one netlist; each has its own build folder, views
# and hand-off folder. 'make LAYOUT=slim TARGET', or the slim_* targets below.
LAYOUT ?= product
ifeq ($(LAYOUT),product)
BUILD := build
FLOW := build/flow
VIEW_PREFIX := curlew_pimc
HANDOFF_DIR := handoff
VIEW_GRADES := standard fast
HANDOFF_CHECKS := standard:func fast:func standard:shift
ECO_CONFIG := signoff/curlew_pimc_eco.toml
ECO_OUT := build/signoff/eco
SIGNOFF_RUNS := signoff/curlew_pimc.toml:full signoff/curlew_pimc_fast.toml:fast
EARLY_RUNS := signoff/curlew_pimc.toml:early signoff/curlew_pimc_fast.toml:early_fast
else ifeq ($(LAYOUT),slim)
BUILD := build/slim
FLOW := build/slim/flow
VIEW_PREFIX := curlew_pimc_slim
HANDOFF_DIR := handoff_slim
VIEW_GRADES := standard
HANDOFF_CHECKS := standard:func standard:shift
ECO_CONFIG := signoff/curlew_pimc_slim_eco.toml
ECO_OUT := build/signoff/slim_eco
SIGNOFF_RUNS := signoff/curlew_pimc_slim.toml:slim
EARLY_RUNS := signoff/curlew_pimc_slim.toml:slim_early
else
$(error LAYOUT is '$(LAYOUT)': product or slim)
endif
export LAYOUT
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/curlew_pimc.toml
FAST_CONFIG := signoff/curlew_pimc_fast.toml
SIGNOFF_JOBS ?= 8
OPENROAD := openroad -exit -no_init

# The flow stages read the flow's own grade; only the views and checks name one
unexport GRADE

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))')
export RTL_FILES RTL_INCLUDES

FLOW_COMMON := flow/config.tcl flow/common.tcl $(if $(filter slim,$(LAYOUT)),flow/layout_slim.tcl)
FUNC_SDC := constraints/curlew_pimc_func.sdc
SHIFT_SDC := constraints/curlew_pimc_shift.sdc
GRADE_SDCS := constraints/curlew_pimc_grade_standard.sdc constraints/curlew_pimc_grade_fast.sdc

.PHONY: own_checks grade_timing clock_report_cts region_report targets_floorplan product_def_check grades synth floorplan pdn scan place place_shift cts cts_hold cts_shift route func_eco func_hold shift_eco final gds views handoff views_check release clock_report targets targets_final spares ir_liberty scan_shift early model bench fourstate eco_trial eco_signoff signoff clean_flow FORCE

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

ifeq ($(LAYOUT),product)
$(FLOW)/synth.inputs: FORCE
	scripts/stamp.sh $@ flow/synth.tcl flow/config.tcl $(RTL_FILES) $(DESIGN_JSON)

$(FLOW)/synth.v: $(FLOW)/synth.inputs
	mkdir -p $(FLOW)
	yosys -q -l $(FLOW)/synth.log -c flow/synth.tcl
else
# The slim derivative lays out the product's synthesized netlist, byte for byte; the copy is renewed only when that
# netlist's content changes
$(FLOW)/synth.v: FORCE
	$(MAKE) LAYOUT=product synth
	mkdir -p $(FLOW)
	cmp -s build/flow/synth.v $@ || cp build/flow/synth.v $@
endif

$(FLOW)/floorplan.inputs: FORCE
	scripts/stamp.sh $@ flow/floorplan.tcl flow/pin_order.tcl $(FLOW_COMMON)

$(FLOW)/floorplan.odb: $(FLOW)/floorplan.inputs $(FLOW)/synth.v
	$(OPENROAD) -log $(FLOW)/floorplan.log flow/floorplan.tcl

$(FLOW)/pdn.inputs: FORCE
	scripts/stamp.sh $@ flow/pdn.tcl $(FLOW_COMMON)

$(FLOW)/pdn.odb: $(FLOW)/pdn.inputs $(FLOW)/floorplan.odb
	$(OPENROAD) -log $(FLOW)/pdn.log flow/pdn.tcl

$(FLOW)/scan.inputs: FORCE
	scripts/stamp.sh $@ flow/scan.tcl $(FLOW_COMMON) $(FUNC_SDC) $(GRADE_SDCS)

$(FLOW)/scan.odb: $(FLOW)/scan.inputs $(FLOW)/pdn.odb
	$(OPENROAD) -log $(FLOW)/scan.log flow/scan.tcl

$(FLOW)/place.inputs: FORCE
	scripts/stamp.sh $@ flow/place.tcl flow/spares.tcl $(FLOW_COMMON) $(FUNC_SDC) $(GRADE_SDCS)

$(FLOW)/place.odb: $(FLOW)/place.inputs $(FLOW)/scan.odb
	$(OPENROAD) -log $(FLOW)/place.log flow/place.tcl

$(FLOW)/place_shift.inputs: FORCE
	scripts/stamp.sh $@ flow/place_shift.tcl $(FLOW_COMMON) $(SHIFT_SDC)

# Scan output buffers and the scan enable tree, in shift mode
$(FLOW)/place_shift.odb: $(FLOW)/place_shift.inputs $(FLOW)/place.odb
	$(OPENROAD) -log $(FLOW)/place_shift.log flow/place_shift.tcl

$(FLOW)/cts.inputs: FORCE
	scripts/stamp.sh $@ flow/cts.tcl $(FLOW_COMMON) $(FUNC_SDC) $(GRADE_SDCS)

$(FLOW)/cts.odb: $(FLOW)/cts.inputs $(FLOW)/place_shift.odb
	$(OPENROAD) -log $(FLOW)/cts.log flow/cts.tcl

$(FLOW)/cts_hold.inputs: FORCE
	scripts/stamp.sh $@ flow/cts_hold.tcl $(FLOW_COMMON) $(FUNC_SDC) $(GRADE_SDCS)

# Functional hold repair at the fast corner alone
$(FLOW)/cts_hold.odb: $(FLOW)/cts_hold.inputs $(FLOW)/cts.odb
	$(OPENROAD) -log $(FLOW)/cts_hold.log flow/cts_hold.tcl

$(FLOW)/cts_shift.inputs: FORCE
	scripts/stamp.sh $@ flow/cts_shift.tcl flow/mode_report.tcl $(FLOW_COMMON) $(FUNC_SDC) $(GRADE_SDCS) $(SHIFT_SDC)

# Shift-mode hold repair after the tree, then the functional mode timed again
$(FLOW)/cts_shift.odb: $(FLOW)/cts_shift.inputs $(FLOW)/cts_hold.odb
	$(OPENROAD) -log $(FLOW)/cts_shift.log flow/cts_shift.tcl
	REPORT_STAGE=cts_shift REPORT_MODE=func $(OPENROAD) -log $(FLOW)/cts_shift_func.log flow/mode_report.tcl

$(FLOW)/route.inputs: FORCE
	scripts/stamp.sh $@ flow/route.tcl flow/eco.tcl $(FLOW_COMMON) $(FUNC_SDC) $(GRADE_SDCS)

$(FLOW)/route.odb: $(FLOW)/route.inputs $(FLOW)/cts_shift.odb
	$(OPENROAD) -log $(FLOW)/route.log flow/route.tcl

$(FLOW)/route.spef: $(FLOW)/route.odb

$(FLOW)/func_eco.inputs: FORCE
	scripts/stamp.sh $@ flow/func_eco.tcl flow/eco.tcl $(FLOW_COMMON) $(FUNC_SDC) $(GRADE_SDCS)

# Functional repair of what the extracted routes show
$(FLOW)/func_eco.odb: $(FLOW)/func_eco.inputs $(FLOW)/route.odb $(FLOW)/route.spef
	$(OPENROAD) -log $(FLOW)/func_eco.log flow/func_eco.tcl

$(FLOW)/func_eco.spef: $(FLOW)/func_eco.odb

$(FLOW)/func_hold.inputs: FORCE
	scripts/stamp.sh $@ flow/func_hold.tcl flow/eco.tcl $(FLOW_COMMON) $(FUNC_SDC) $(GRADE_SDCS)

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
	scripts/stamp.sh $@ flow/final.tcl flow/final_vt.tcl flow/final_skew.tcl flow/eco.tcl $(FLOW_COMMON) $(FUNC_SDC) $(GRADE_SDCS)

# ECO repairs on extracted parasitics, fill, and the final database, DEF, netlist, SDC and SPEF; then the last
# setup misses swapped to SLVT in place, and clock buffers as well: on a split branch whose registers come late of
# their domain's mean, at the latest sink of a domain whose skew is over 57 ps and at the crossing pairs over 57 ps.
# A swap leaves the wires and the SPEF as they are
$(FLOW)/final.odb: $(FLOW)/final.inputs $(FLOW)/shift_eco.odb $(FLOW)/shift_eco.spef
	$(OPENROAD) -log $(FLOW)/final.log flow/final.tcl
	$(OPENROAD) -log $(FLOW)/final_vt.log flow/final_vt.tcl
	$(OPENROAD) -log $(FLOW)/final_skew.log flow/final_skew.tcl

$(FLOW)/final.def $(FLOW)/final.v $(FLOW)/final.spef $(FLOW)/final.sdc: $(FLOW)/final.odb

$(FLOW)/gds.inputs: FORCE
	scripts/stamp.sh $@ flow/gds.sh

$(FLOW)/final.gds: $(FLOW)/gds.inputs $(FLOW)/final.odb
	GDS_DIR=$(FLOW) flow/gds.sh

# Hand-off views: abstract, Liberty per mode, grade and corner (one session each), constraints per mode and grade
# with their port timing, the pin table, and the netlist, SPEF and GDS (built, not committed). The functional views
# of each grade carry its name (curlew_pimc_standard_func*, curlew_pimc_fast_func*); the slim derivative's views
# start curlew_pimc_slim and cover the standard grade alone.
VIEW_DIR := $(FLOW)/views
VP := $(VIEW_DIR)/$(VIEW_PREFIX)
FUNC_VIEW_LIBS := $(foreach grade,$(VIEW_GRADES),$(foreach corner,SS FF,$(VP)_$(grade)_func_$(corner).lib))
SHIFT_VIEW_LIBS := $(foreach corner,SS FF,$(VP)_shift_$(corner).lib)
VIEW_LIBS := $(FUNC_VIEW_LIBS) $(SHIFT_VIEW_LIBS)
VIEW_SDCS := $(foreach grade,$(VIEW_GRADES),$(VP)_$(grade)_func.sdc) $(VP)_shift.sdc
HANDOFF_FILES := $(VIEW_PREFIX).lef $(notdir $(VIEW_LIBS) $(VIEW_SDCS)) $(VIEW_PREFIX)_pins.csv $(VIEW_PREFIX)_spares.csv
VIEW_INPUTS := $(FLOW)/final.odb $(FLOW)/final.spef flow/views.tcl $(FUNC_SDC) $(SHIFT_SDC) $(GRADE_SDCS)
HANDOFF_INPUTS := $(FLOW)/final.odb $(FLOW)/final.spef flow/handoff.tcl flow/ports.tcl $(FUNC_SDC) $(SHIFT_SDC) $(GRADE_SDCS)

$(FUNC_VIEW_LIBS): $(VP)_%.lib: $(VIEW_INPUTS)
	mkdir -p $(VIEW_DIR)
	name=$*; GRADE=$${name%%_*} VIEW_MODE=func VIEW_CORNER=$${name##*_} $(OPENROAD) -log $(VP)_$*.log flow/views.tcl

$(SHIFT_VIEW_LIBS): $(VP)_shift_%.lib: $(VIEW_INPUTS)
	mkdir -p $(VIEW_DIR)
	VIEW_MODE=shift VIEW_CORNER=$* $(OPENROAD) -log $(VP)_shift_$*.log flow/views.tcl

$(VP).lef: $(VP)_standard_func_SS.lib

$(foreach grade,$(VIEW_GRADES),$(VP)_$(grade)_func.sdc): $(VP)_%_func.sdc: $(HANDOFF_INPUTS)
	mkdir -p $(VIEW_DIR)
	GRADE=$* HANDOFF_MODE=func $(OPENROAD) -log $(VIEW_DIR)/handoff_$*_func.log flow/handoff.tcl

$(VP)_shift.sdc: $(HANDOFF_INPUTS)
	mkdir -p $(VIEW_DIR)
	HANDOFF_MODE=shift $(OPENROAD) -log $(VIEW_DIR)/handoff_shift.log flow/handoff.tcl

$(VP)_%_ports.txt: $(VP)_%.sdc ;

$(VP)_pins.csv: $(VP)_standard_func_ports.txt $(VP)_shift_ports.txt flow/handoff.tcl
	HANDOFF_MODE=pins $(OPENROAD) -log $(VIEW_DIR)/handoff_pins.log flow/handoff.tcl

# Spare cell inventory of the final layout
# Its verdict is judged by 'make spares', which make signoff runs, so a miss here does not stop the views.
$(VP)_spares.csv: $(FLOW)/final.odb scripts/check_spares.tcl flow/config.tcl
	mkdir -p $(VIEW_DIR)
	CHECK_DB=$(FLOW)/final.odb SPARE_INVENTORY=$@ $(OPENROAD) -log $(VIEW_DIR)/spares.log scripts/check_spares.tcl \
	    || echo "spares: the inventory's check failed, see make spares"
	test -s $@

# Spare cells: count, mix, open inputs and reach on the final layout
spares: $(FLOW)/final.odb
	CHECK_DB=$(FLOW)/final.odb $(OPENROAD) -log $(FLOW)/spares.log scripts/check_spares.tcl

views: $(FLOW)/final.gds $(VIEW_LIBS) $(VIEW_SDCS) $(VP)_pins.csv $(VP)_spares.csv
	cp $(FLOW)/final.v $(VP).v
	cp $(FLOW)/final.spef $(VP).spef
	cp $(FLOW)/final.gds $(VP).gds
	ls -l $(VIEW_DIR)

# Copy the views that integration reads into the layout's hand-off folder, to be committed; signoff's [[rebuilt]]
# compares them
handoff: views
	mkdir -p $(HANDOFF_DIR)
	cp $(addprefix $(VIEW_DIR)/,$(HANDOFF_FILES)) $(HANDOFF_DIR)/

# Read-back of the hand-off views: pins of the LEF, Liberty, netlist and pin table, an arc on every port, and
# the hand-off constraints timing every port as the flow's constraints do
views_check: views
	mkdir -p $(BUILD)/views_check
	VIEWS_CHECK_DIR=$(BUILD)/views_check timeout 600 $(OPENROAD) -threads 2 -log $(BUILD)/views_check/views_check.log \
	    scripts/views_check.tcl
	for view in $(HANDOFF_CHECKS); do \
	    GRADE=$${view%:*} HANDOFF_MODE=$${view#*:} timeout 1200 $(OPENROAD) -log $(BUILD)/views_check/handoff_$${view/:/_}.log \
	        scripts/handoff_check.tcl; \
	done

# Metal-only ECO on spare cells, from the final database into its own folder, and its sign-off with [frozen]
ECO := $(BUILD)/eco

$(ECO)/spare_trial.inputs: FORCE
	mkdir -p $(ECO)
	scripts/stamp.sh $@ eco/spare_trial.tcl eco/common.tcl flow/eco.tcl $(FLOW_COMMON) $(FUNC_SDC) $(GRADE_SDCS)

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
	signoff run $(ECO_CONFIG) --out $(ECO_OUT) -j $(SIGNOFF_JOBS) $(if $(filter 1,$(RECORD)),--record)

# IR drop with each macro at its Liberty power alone, beside the sign-off's, which adds the specification's
# macro powers to Liberty's. Sign-off's own power and ir checks run on a copy of the configuration whose limits
# lack those additions; the figure is for the record, and the sign-off verdict stays the full run's.
IR_LIBERTY := build/ir_liberty
ir_liberty: $(FLOW)/final.odb $(FLOW)/final.gds
	test "$(LAYOUT)" = product || { echo "ir_liberty: judges the product's layout only"; exit 1; }
	mkdir -p $(IR_LIBERTY)
	grep -v '^macro_mw' signoff/curlew_pimc.limits.toml > $(IR_LIBERTY)/liberty_macros.limits.toml
	sed -e 's|^include = .*|include = ["$(IR_LIBERTY)/liberty_macros.limits.toml", "signoff/curlew_pimc_common.toml"]|' \
	    $(SIGNOFF_CONFIG) > $(IR_LIBERTY)/curlew_pimc.toml
	signoff run $(IR_LIBERTY)/curlew_pimc.toml --only power,ir --out build/signoff/ir_liberty -j $(SIGNOFF_JOBS)

CLOCK_DB ?= $(FLOW)/final.odb
CLOCK_SPEF ?= $(FLOW)/final.spef
clock_report: $(CLOCK_DB)
	for corner in SS FF; do \
	    CHECK_DB=$(CLOCK_DB) CHECK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$$corner $(OPENROAD) -log $(FLOW)/clock_report_$$corner.log scripts/clock_report.tcl; \
	done

# Clock report of the first tree, on placement estimates
clock_report_cts: $(FLOW)/cts.odb
	for corner in SS FF; do \
	    CHECK_DB=$(FLOW)/cts.odb CHECK_SPEF= CLOCK_CORNER=$$corner CLOCK_REPORT_DIR=$(FLOW)/reports/cts_clock \
	        $(OPENROAD) -log $(FLOW)/clock_report_cts_$$corner.log scripts/clock_report.tcl; \
	done

# Region densities, congestion map, repair buffers by class and layout picture of the placed database
region_report: $(FLOW)/place_shift.odb
	$(OPENROAD) -log $(FLOW)/region_report.log scripts/region_report.tcl
	python3 scripts/congestion_picture.py $(FLOW)/reports/place_shift_congestion.csv $(FLOW)/reports/place_shift_congestion.png
	printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n' > $(FLOW)/reports/no_power.tsv
	python3 scripts/repair_buffers.py $(FLOW)/reports/place_shift.v $(FLOW)/reports/no_power.tsv \
	    --def $(FLOW)/reports/place_shift.def > $(FLOW)/reports/place_shift_repair_buffers.txt
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW)/reports/place_shift.def $(FLOW)/reports/place_shift.png

# Setup at SS of the final layout in the fast grade's clocks, in one session: a figure for the slim derivative, which
# is signed off in the standard grade alone
grade_timing: $(FLOW)/final.odb
	GRADE=fast $(OPENROAD) -log $(FLOW)/grade_timing_fast.log scripts/grade_timing.tcl

# Floorplan targets on the power grid's database alone, without placement
targets_floorplan: $(FLOW)/pdn.odb
	CHECK_DB=$(FLOW)/pdn.odb $(OPENROAD) -log $(FLOW)/targets_pdn.log scripts/check_targets.tcl

targets: $(FLOW)/floorplan.odb $(FLOW)/place_shift.odb
	CHECK_DB=$(FLOW)/floorplan.odb $(OPENROAD) -log $(FLOW)/targets_floorplan.log scripts/check_targets.tcl
	CHECK_DB=$(FLOW)/place_shift.odb $(OPENROAD) -log $(FLOW)/targets_place.log scripts/check_targets.tcl

scan_shift: $(FLOW)/final.v
	SCAN_SHIFT_DIR=$(BUILD)/scan_shift SCAN_REPORT=$(FLOW)/reports/scan_chains.txt scripts/scan_shift.sh $(FLOW)/final.v

targets_final: $(FLOW)/final.odb
	CHECK_DB=$(FLOW)/final.odb $(OPENROAD) -log $(FLOW)/targets_final.log scripts/check_targets.tcl

EARLY_DB ?= $(FLOW)/place_shift.odb
early: $(EARLY_DB)
	for run in $(EARLY_RUNS); do \
	    signoff run $${run%:*} --early $(EARLY_DB) --out build/signoff/$${run#*:} -j $(SIGNOFF_JOBS) || exit 1; \
	done

# The product's final DEF against the committed digest of the layout signed off last (run H1)
PRODUCT_DEF_DIGEST := runs/h1-final-def.sha256
product_def_check: build/flow/final.def
	grep -v '^#' $(PRODUCT_DEF_DIGEST) | sha256sum --check --strict

model:
	python3 model/make_cases.py --check && python3 model/test_model.py

# The two grades' design files, grade constraints and configurations differ in their clocks alone
grades:
	python3 scripts/check_grades.py

fourstate:
	scripts/fourstate.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_JOBS)
	signoff run $(FAST_CONFIG) --only lock,design,bench --out build/signoff/bench_fast -j $(SIGNOFF_JOBS)

RECORD ?= 0
RELEASE ?= 0
SIGNOFF_FLAGS = -j $(SIGNOFF_JOBS) $(if $(filter 1,$(RECORD)),--record) $(if $(filter 1,$(RELEASE)),--release)

# Full sign-off of the layouts in LAYOUTS (both by default) from one netlist
# The flows run side by side at eight threads each (R5's detailed route peaked at 13.4 GB). The sign-off runs then go
# one after the other, each with at most one spare-cell trial or its sign-off, or one layout's own checks, beside it,
# since three sign-offs with other runs beside them ran the machine's 47 GB out of memory in run F1. The layout-free
# checks (four-state reset, grade files) end the run. Every step runs even after a failure, and the target fails if
# any did. With RECORD=1 each run rewrites its rows in runs/signoff.csv.
LAYOUTS ?= product slim
signoff:
	test "$(LAYOUT)" = product || { echo "make signoff: run it without LAYOUT, and choose layouts with LAYOUTS"; exit 1; }
	status=0; \
	mkdir -p build/eco build/slim/eco; \
	$(MAKE) synth || status=1; \
	pids=; for layout in $(LAYOUTS); do \
	    $(MAKE) LAYOUT=$$layout views > build/views_make_$$layout.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for layout in $(LAYOUTS); do tail -n 20 build/views_make_$$layout.log; done; \
	if [[ " $(LAYOUTS) " == *" product "* ]]; then \
	    $(MAKE) LAYOUT=product eco_trial > build/eco/eco_trial_make.log 2>&1 & trial=$$!; \
	    signoff run signoff/curlew_pimc.toml --out build/signoff/full $(SIGNOFF_FLAGS) || status=1; \
	    wait $$trial || { status=1; echo "make signoff: the product's spare-cell trial failed"; }; \
	    tail -n 40 build/eco/eco_trial_make.log; \
	    if [[ " $(LAYOUTS) " == *" slim "* ]]; then \
	        $(MAKE) LAYOUT=slim eco_trial > build/slim/eco/eco_trial_make.log 2>&1 & trial=$$!; \
	    else \
	        $(MAKE) LAYOUT=product eco_signoff > build/eco/eco_signoff.log 2>&1 & trial=$$!; \
	    fi; \
	    signoff run signoff/curlew_pimc_fast.toml --out build/signoff/fast $(SIGNOFF_FLAGS) || status=1; \
	    wait $$trial || { status=1; echo "make signoff: a spare-cell trial or its sign-off failed"; }; \
	fi; \
	if [[ " $(LAYOUTS) " == *" slim "* ]]; then \
	    if [[ " $(LAYOUTS) " == *" product "* ]]; then \
	        tail -n 40 build/slim/eco/eco_trial_make.log; \
	        ( $(MAKE) LAYOUT=product eco_signoff > build/eco/eco_signoff.log 2>&1; \
	          $(MAKE) LAYOUT=product own_checks > build/own_checks_product.log 2>&1 ) & beside=$$!; \
	    else \
	        $(MAKE) LAYOUT=slim eco_trial > build/slim/eco/eco_trial_make.log 2>&1 & beside=$$!; \
	    fi; \
	    signoff run signoff/curlew_pimc_slim.toml --out build/signoff/slim $(SIGNOFF_FLAGS) || status=1; \
	    wait $$beside || { status=1; echo "make signoff: the runs beside the slim sign-off failed"; }; \
	    $(MAKE) LAYOUT=slim eco_signoff > build/slim/eco/eco_signoff.log 2>&1 & trial=$$!; \
	    $(MAKE) LAYOUT=slim own_checks || status=1; \
	    wait $$trial || { status=1; echo "make signoff: the slim derivative's spare-cell trial's sign-off failed"; }; \
	else \
	    $(MAKE) LAYOUT=product own_checks > build/own_checks_product.log 2>&1 || status=1; \
	fi; \
	for log in build/eco/eco_trial_make.log build/eco/eco_signoff.log build/own_checks_product.log \
	           build/slim/eco/eco_trial_make.log build/slim/eco/eco_signoff.log; do \
	    [ -f $$log ] && { echo "=== $$log"; tail -n 60 $$log; }; \
	done; \
	$(MAKE) fourstate || status=1; \
	$(MAKE) grades || status=1; \
	echo "make signoff ($(LAYOUTS)): exit $$status"; \
	exit $$status

# The project's own checks on one layout's final database
own_checks:
	status=0; \
	$(MAKE) spares || status=1; \
	$(MAKE) views_check || status=1; \
	$(MAKE) scan_shift || status=1; \
	$(MAKE) clock_report || status=1; \
	$(MAKE) targets targets_final || status=1; \
	if [ "$(LAYOUT)" = product ]; then $(MAKE) product_def_check || status=1; else $(MAKE) grade_timing || status=1; fi; \
	echo "make own_checks ($(LAYOUT)): exit $$status"; \
	exit $$status

# The slim derivative's targets, as slim_TARGET
slim_%:
	$(MAKE) LAYOUT=slim $*

# Release: the whole sign-off from a clean checkout of the committed HEAD, with nothing open
# The clone has an empty build folder, so every result is rebuilt. Its log and stage runtimes stay in the clone.
RELEASE_DIR ?= ../curlew_pimc_release
release:
	test "$(LAYOUT)" = product || { echo "make release: run it without LAYOUT, and choose layouts with LAYOUTS"; exit 1; }
	test -z "$$(git status --porcelain --untracked-files=no)" || { echo "release: the work tree has uncommitted changes"; exit 1; }
	rm -rf $(RELEASE_DIR)
	git clone --quiet --no-hardlinks . $(RELEASE_DIR)
	cd $(RELEASE_DIR); \
	git log -1 --format='release: commit %H' | tee release.log; \
	start=$$(date +%s); \
	echo "release: layouts $(LAYOUTS)" | tee -a release.log; \
	set +e; $(MAKE) signoff RELEASE=1 LAYOUTS="$(LAYOUTS)" 2>&1 | tee -a release.log; status=$${PIPESTATUS[0]}; set -e; \
	echo "release: $$(( $$(date +%s) - start )) s, exit $$status" | tee -a release.log; \
	exit $$status

clean_flow:
	rm -rf $(FLOW)
