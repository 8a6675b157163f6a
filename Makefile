include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c

DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
FLOW := build/flow
SDC := $(wildcard constraints/*.sdc)
FLOW_LIBRARY := flow/setup.tcl flow/scan.tcl $(SDC)

.PHONY: synth floorplan place check-flow equiv

# FLOW
synth: $(FLOW)/synth.v
floorplan: $(FLOW)/floorplan.odb
place: $(FLOW)/place.odb

$(FLOW):
	mkdir -p $@

$(FLOW)/synth.v: $(RTL_FILES) tools/synth.tcl $(SDC) | $(FLOW)
	$(SYNTH) $(FLOW) $(RTL_FILES) 2>&1 | tee $(FLOW)/synth.log

$(FLOW)/floorplan.odb: $(FLOW)/synth.v flow/floorplan.tcl flow/pdn.tcl $(FLOW_LIBRARY)
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(FLOW)/floorplan.log

$(FLOW)/place.odb: $(FLOW)/floorplan.odb flow/place.tcl $(FLOW_LIBRARY)
	$(LAYOUT) flow/place.tcl 2>&1 | tee $(FLOW)/place.log

# CHECKS ON THE PLACED DESIGN
FLOW_CHECKS := scripts/check_floorplan.tcl scripts/check_fanout.tcl scripts/check_placed.tcl

check-flow: $(FLOW)/place.odb
	status=0; for check in $(FLOW_CHECKS); do $(LAYOUT) $$check || status=1; done; exit $$status

equiv: $(FLOW)/place.odb
	$(EQUIV) $(FLOW)/place.v $(RTL_FILES) 2>&1 | tee $(FLOW)/equiv.log
