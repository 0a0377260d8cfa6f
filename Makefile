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

.PHONY: synth floorplan pdn scan place cts route clock_report targets early model bench fourstate clean_flow FORCE

synth: $(FLOW)/synth.v
floorplan: $(FLOW)/floorplan.odb
pdn: $(FLOW)/pdn.odb
scan: $(FLOW)/scan.odb
place: $(FLOW)/place.odb
cts: $(FLOW)/cts.odb
route: $(FLOW)/route.odb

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
	scripts/stamp.sh $@ flow/place.tcl $(FLOW_COMMON) $(FUNC_SDC)

$(FLOW)/place.odb: $(FLOW)/place.inputs $(FLOW)/scan.odb
	$(OPENROAD) -log $(FLOW)/place.log flow/place.tcl


$(FLOW)/cts.inputs: FORCE
	scripts/stamp.sh $@ flow/cts.tcl $(FLOW_COMMON) $(FUNC_SDC)

$(FLOW)/cts.odb: $(FLOW)/cts.inputs $(FLOW)/place.odb
	$(OPENROAD) -log $(FLOW)/cts.log flow/cts.tcl

$(FLOW)/route.inputs: FORCE
	scripts/stamp.sh $@ flow/route.tcl $(FLOW_COMMON) $(FUNC_SDC)

$(FLOW)/route.odb: $(FLOW)/route.inputs $(FLOW)/cts.odb
	$(OPENROAD) -log $(FLOW)/route.log flow/route.tcl

clock_report: $(FLOW)/cts.odb
	for corner in SS FF; do \
	    CHECK_DB=$(FLOW)/cts.odb CLOCK_CORNER=$$corner $(OPENROAD) -log $(FLOW)/clock_report_$$corner.log scripts/clock_report.tcl; \
	done

targets: $(FLOW)/floorplan.odb $(FLOW)/place.odb
	CHECK_DB=$(FLOW)/floorplan.odb $(OPENROAD) -log $(FLOW)/targets_floorplan.log scripts/check_targets.tcl
	CHECK_DB=$(FLOW)/place.odb $(OPENROAD) -log $(FLOW)/targets_place.log scripts/check_targets.tcl

early: $(FLOW)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/place.odb -j $(SIGNOFF_JOBS)

model:
	python3 model/make_cases.py --check && python3 model/test_model.py

fourstate:
	scripts/fourstate.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_JOBS)

clean_flow:
	rm -rf $(FLOW)
