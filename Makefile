# Lionfish-DCC implementation flow

BLOCK := lionfish_dcc
THREADS ?= 4
PYTHON ?= python3
BUILD ?= build/$(BLOCK)
FLOW := flow

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: synth floorplan place ci-flow check-floorplan clean FORCE

# Read the file list and the flow's SDC from design.json
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["flow"]["sdc"][0])')

export FLOW_DIR := $(CURDIR)/$(FLOW)
export BLOCK THREADS SDC RTL_FILES
export OUT_DIR := $(CURDIR)/$(BUILD)

OPENROAD := openroad -no_init -no_splash -exit
LIBRARY := $(FLOW)/lib/kit.tcl $(FLOW)/lib/open.tcl $(FLOW)/lib/report.tcl $(FLOW)/$(BLOCK)/setup.tcl

# Rewrite a stage's stamp only when the content of its inputs changes, so that
# a stage reruns on new content and never on a new date alone
define stamp
	@mkdir -p $(BUILD)/tmp
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a stage, keeping its log and showing its summary
define run
	@echo "flow: $(1)"
	@$(2) > $(BUILD)/$(1).log 2>&1 || { tail -40 $(BUILD)/$(1).log; echo "flow: $(1) failed, see $(BUILD)/$(1).log"; exit 1; }
endef

# synthesis
$(BUILD)/synth.stamp: FORCE
	$(call stamp,design.json $(RTL_FILES) $(FLOW)/lib/synth.tcl $(LIBRARY),$(shell yosys -V))

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(call run,synth,TMPDIR=$(CURDIR)/$(BUILD)/tmp yosys -q -l $(BUILD)/synth.log -c $(FLOW)/lib/synth.tcl)
	@grep -E "cells$$|Chip area" $(BUILD)/synth_stat.txt | sed 's/^ */synth: /'

synth: $(BUILD)/synth.v

# floorplan, scan replacement and power grid
$(BUILD)/floorplan.stamp: $(BUILD)/synth.v FORCE
	$(call stamp,$(BUILD)/synth.v $(SDC) $(FLOW)/lib/floorplan.tcl $(FLOW)/lib/scan_replace.tcl \
	  $(FLOW)/$(BLOCK)/floorplan.tcl $(FLOW)/$(BLOCK)/pdn.tcl $(LIBRARY),$(shell openroad -version))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(call run,floorplan,$(OPENROAD) $(FLOW)/lib/floorplan.tcl)
	@cat $(BUILD)/floorplan.report.txt

floorplan: $(BUILD)/floorplan.odb

# global placement and scan stitching
$(BUILD)/global_place.stamp: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(BUILD)/floorplan.odb $(SDC) $(FLOW)/lib/global_place.tcl $(FLOW)/lib/scan_stitch.tcl \
	  $(LIBRARY),$(shell openroad -version))

$(BUILD)/global_place.odb: $(BUILD)/global_place.stamp
	$(call run,global_place,$(OPENROAD) $(FLOW)/lib/global_place.tcl)
	@cat $(BUILD)/global_place.report.txt

# resizing and detailed placement
$(BUILD)/place.stamp: $(BUILD)/global_place.odb FORCE
	$(call stamp,$(BUILD)/global_place.odb $(SDC) $(FLOW)/lib/place.tcl $(LIBRARY),$(shell openroad -version))

$(BUILD)/place.odb: $(BUILD)/place.stamp
	$(call run,place,$(OPENROAD) $(FLOW)/lib/place.tcl)
	@cat $(BUILD)/place.report.txt

place: $(BUILD)/place.odb

# checks of the floorplan and the scan chains
check-floorplan: $(BUILD)/place.odb
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/floorplan.def $(BUILD)/place.def

# The part of the flow that CI runs: each step fails on an unconstrained
# endpoint, a name that matches nothing, an illegal macro or an open supply
ci-flow: $(BUILD)/global_place.odb
	$(PYTHON) scripts/check_floorplan.py --global-placement $(BUILD)/floorplan.def $(BUILD)/global_place.def

# Clock tree, routing, final database, views and sign-off stages follow here.

# scan shift, four-state reset and cell checks
.PHONY: scan-sim four-state check-cells
ODB ?= $(BUILD)/final.odb
SCAN_DIR ?= $(BUILD)/scan_sim
FOUR_STATE_DIR ?= build/four_state

# Add SCAN_ARGS=--break-chain=5 to simulate a copy in which chain 5 skips one flop
scan-sim:
	$(PYTHON) scripts/scan_sim.py $(ODB) --out $(SCAN_DIR) --threads $(THREADS) $(SCAN_ARGS)

# Add FOUR_STATE_ARGS=+skip_reset=mem to leave rst_mem_n unasserted
four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	iverilog -g2012 -o $(FOUR_STATE_DIR)/fourstate.vvp -s fourstate_tb $(RTL_FILES) \
	  $(wildcard models/*.sv) tests/fourstate/fourstate_tb.sv
	vvp -n $(FOUR_STATE_DIR)/fourstate.vvp $(FOUR_STATE_ARGS) | tee $(FOUR_STATE_DIR)/fourstate.log
	grep -q '^FOUR-STATE PASS$$' $(FOUR_STATE_DIR)/fourstate.log

check-cells:
	$(PYTHON) scripts/check_cells.py $(ODB) --threads $(THREADS)

# continuous integration
-include ci.mk

clean:
	rm -rf $(BUILD)
-include model/model.mk
