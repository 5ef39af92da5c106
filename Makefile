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
LIBRARY := $(FLOW)/lib/kit.tcl $(FLOW)/lib/open.tcl $(FLOW)/lib/report.tcl
SETTINGS := $(FLOW)/$(BLOCK)/setup.tcl
SCHEDULE := $(FLOW)/$(BLOCK)/skew_schedule.csv

# The stages up to placement read only the settings above the routing ones, so
# a new clock tree or routing setting does not rebuild them
EARLY_SETTINGS := $(shell sed '/^\# routing$$/,$$d' $(SETTINGS) | sha256sum | cut -c1-64)

# The clock tree stage reads every setting but the routing ones
CTS_SETTINGS := $(shell sed '/^\# routing$$/,/^\# clock tree/{/^\# clock tree/!d}' $(SETTINGS) | sha256sum | cut -c1-64)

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
	@$(2) > $(BUILD)/$(1).log 2>&1 || { status=$$?; tail -40 $(BUILD)/$(1).log; \
	  test $$status -ne 124 || echo "flow: $(1) ran past its time limit and was stopped"; \
	  echo "flow: $(1) failed, see $(BUILD)/$(1).log"; exit 1; }
endef

# synthesis
$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(FLOW)/lib/synth.tcl $(LIBRARY),$(EARLY_SETTINGS) $(BLOCK) $(shell yosys -V))

# ABC's line editor echoes each command that yosys pipes to it. With TERM unset
# or dumb it scrolls a line of 79 columns or more sideways, and yosys then misses
# the end of the ABC script and waits for good (run ci-stall). Give ABC a dumb
# terminal 4096 columns wide, whatever the caller's TERM and build path.
SYNTH_ENV := TMPDIR=$(CURDIR)/$(BUILD)/tmp TERM=dumb COLUMNS=4096

# Stop synthesis after SYNTH_TIME_LIMIT seconds when it is set (CI sets it)
SYNTH_TIMEOUT = $(if $(SYNTH_TIME_LIMIT),timeout --kill-after=30 $(SYNTH_TIME_LIMIT))

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(call run,synth,$(SYNTH_ENV) $(SYNTH_TIMEOUT) yosys -q -l $(BUILD)/synth.log -c $(FLOW)/lib/synth.tcl)
	@grep -E "cells$$|Chip area" $(BUILD)/synth_stat.txt | sed 's/^ */synth: /'

synth: $(BUILD)/synth.v

# floorplan, scan replacement and power grid
$(BUILD)/floorplan.stamp: $(BUILD)/synth.v FORCE
	$(call stamp,$(BUILD)/synth.v $(SDC) $(FLOW)/lib/floorplan.tcl $(FLOW)/lib/scan_replace.tcl \
	  $(FLOW)/$(BLOCK)/floorplan.tcl $(FLOW)/$(BLOCK)/pdn.tcl $(LIBRARY),$(EARLY_SETTINGS) $(shell openroad -version))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(call run,floorplan,$(OPENROAD) $(FLOW)/lib/floorplan.tcl)
	@cat $(BUILD)/floorplan.report.txt

floorplan: $(BUILD)/floorplan.odb

# global placement and scan stitching
$(BUILD)/global_place.stamp: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(BUILD)/floorplan.odb $(SDC) $(FLOW)/lib/global_place.tcl $(FLOW)/lib/scan_stitch.tcl \
	  $(FLOW)/lib/schedule.tcl $(SCHEDULE) $(LIBRARY),$(EARLY_SETTINGS) $(shell openroad -version))

$(BUILD)/global_place.odb: $(BUILD)/global_place.stamp
	$(call run,global_place,$(OPENROAD) $(FLOW)/lib/global_place.tcl)
	@cat $(BUILD)/global_place.report.txt

# resizing and detailed placement
$(BUILD)/place.stamp: $(BUILD)/global_place.odb FORCE
	$(call stamp,$(BUILD)/global_place.odb $(SDC) $(FLOW)/lib/place.tcl $(FLOW)/lib/schedule.tcl $(SCHEDULE) \
	  $(LIBRARY),$(EARLY_SETTINGS) $(shell openroad -version))

$(BUILD)/place.odb: $(BUILD)/place.stamp
	$(call run,place,$(OPENROAD) $(FLOW)/lib/place.tcl)
	@cat $(BUILD)/place.report.txt

place: $(BUILD)/place.odb

# clock tree with the skew schedule and timing repair, then hold repair in each
# mode, checked with one corner loaded a session
.PHONY: cts skew-report
SHIFT_SDC := constraints/shift.sdc

$(BUILD)/cts.stamp: $(BUILD)/place.odb FORCE
	$(call stamp,$(BUILD)/place.odb $(SDC) $(SHIFT_SDC) $(SCHEDULE) $(FLOW)/lib/clock.tcl $(FLOW)/lib/scan_reorder.tcl \
	  $(FLOW)/lib/hold_keep.tcl \
	  $(FLOW)/lib/schedule.tcl $(LIBRARY),$(CTS_SETTINGS) $(shell openroad -version))

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(call run,cts,$(OPENROAD) $(FLOW)/lib/clock.tcl)
	$(call run,cts_hold_func,HOLD_SDC=$(SDC) $(OPENROAD) $(FLOW)/lib/clock.tcl)
	$(call run,cts_hold_shift,HOLD_SDC=$(SHIFT_SDC) $(OPENROAD) $(FLOW)/lib/clock.tcl)
	@for sdc in $(SDC) $(SHIFT_SDC); do for corner in slow fast; do \
	  CHECK_SDC=$$sdc CHECK_CORNER=$$corner $(OPENROAD) $(FLOW)/lib/clock.tcl 2>&1 | grep '^check' || exit 1; \
	done; done
	@cat $(BUILD)/cts.report.txt
	@grep -h '^hold' $(BUILD)/cts_hold_func.log $(BUILD)/cts_hold_shift.log

cts: $(BUILD)/cts.odb

# skew schedule report for the top-level owner, from the clock tree database or,
# with SKEW_DB=$(BUILD)/final.odb SKEW_SPEF=DIR/%.spef, from the routed one
SKEW_DB ?= $(BUILD)/cts.odb
SKEW_SPEF ?=

skew-report: $(SKEW_DB)
	$(call run,arrivals_slow,DATABASE=$(SKEW_DB) CORNER=slow ARRIVALS=$(BUILD)/arrivals.slow.txt \
	  SPEF=$(subst %,slow,$(SKEW_SPEF)) $(OPENROAD) scripts/clock_arrivals.tcl)
	$(call run,arrivals_fast,DATABASE=$(SKEW_DB) CORNER=fast ARRIVALS=$(BUILD)/arrivals.fast.txt \
	  SPEF=$(subst %,fast,$(SKEW_SPEF)) $(OPENROAD) scripts/clock_arrivals.tcl)
	$(PYTHON) scripts/check_skew.py $(SCHEDULE) $(BUILD)/arrivals.slow.txt $(BUILD)/arrivals.fast.txt \
	  $(BUILD)/skew_schedule.txt

# checks of the floorplan and the scan chains
check-floorplan: $(BUILD)/place.odb
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/floorplan.def $(BUILD)/place.def

# The part of the flow that CI runs: each step fails on an unconstrained
# endpoint, a name that matches nothing, an illegal macro or an open supply
ci-flow: $(BUILD)/global_place.odb
	$(PYTHON) scripts/check_floorplan.py --global-placement $(BUILD)/floorplan.def $(BUILD)/global_place.def

# Clock tree, routing, final database, views and sign-off stages follow here.

# routing, on more threads for the detailed route
.PHONY: route final gds views
ROUTE_THREADS ?= 8
PYTHON_EXE ?= $(PYTHON)

$(BUILD)/route.stamp: $(BUILD)/cts.odb FORCE
	$(call stamp,$(BUILD)/cts.odb $(SDC) $(FLOW)/lib/route.tcl scripts/congestion_picture.py \
	  $(LIBRARY) $(SETTINGS),$(shell openroad -version))

$(BUILD)/route.odb: $(BUILD)/route.stamp
	$(call run,route,ROUTE_THREADS=$(ROUTE_THREADS) PYTHON_EXE=$(PYTHON_EXE) $(OPENROAD) $(FLOW)/lib/route.tcl)
	@cat $(BUILD)/route.report.txt

route: $(BUILD)/route.odb

# clock balance ECO on the routed database: the clk_mem feeds' delay chains set
# again from the routed arrivals (see clock_balance.tcl), ahead of the timing
# and hold ECOs, which then time the clock as it stands. One session extracts,
# one plans, applies and routes the changes, up to three more route them again
# when the router stops on a pin without an access point (DRT-1231), and the
# last extracts the result and reports the arrivals again; the step fails on an
# open net.
.PHONY: clock-balance
$(BUILD)/clock_balance.stamp: $(BUILD)/route.odb FORCE
	$(call stamp,$(BUILD)/route.odb $(SDC) $(SCHEDULE) $(FLOW)/lib/clock_balance.tcl $(LIBRARY) $(SETTINGS),$(shell openroad -version))

$(BUILD)/clock_balance.odb: $(BUILD)/clock_balance.stamp
	@rm -f $(BUILD)/clock_balance.report.txt
	$(call run,clock_balance_extract,ECO_INPUT=$(BUILD)/route.odb ECO_EXTRACT=$(BUILD)/clock_balance.spef \
	  $(OPENROAD) $(FLOW)/lib/clock_balance.tcl)
	$(call run,clock_balance,(rm -f $(BUILD)/clock_balance.blocked; \
	  ECO_INPUT=$(BUILD)/route.odb ECO_SPEF=$(BUILD)/clock_balance.spef ECO_OUTPUT=$(BUILD)/clock_balance.new.odb \
	    ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) $(FLOW)/lib/clock_balance.tcl; code=$$?; retry=0; \
	  while [ $$code = 3 ] && [ $$retry -lt 3 ]; do retry=$$((retry + 1)); \
	    ECO_RETRY=$$retry ECO_OUTPUT=$(BUILD)/clock_balance.new.odb ROUTE_THREADS=$(ROUTE_THREADS) \
	      $(OPENROAD) $(FLOW)/lib/clock_balance.tcl; code=$$?; done; exit $$code))
	$(call run,clock_balance_check,ECO_INPUT=$(BUILD)/clock_balance.new.odb \
	  ECO_CHECK=$(BUILD)/clock_balance.check.spef $(OPENROAD) $(FLOW)/lib/clock_balance.tcl)
	$(PYTHON) scripts/check_opens.py $(BUILD)/clock_balance.check.spef | tee -a $(BUILD)/clock_balance.report.txt
	mv $(BUILD)/clock_balance.new.odb $@
	@cat $(BUILD)/clock_balance.report.txt

clock-balance: $(BUILD)/clock_balance.odb

# timing ECO on the routed database, functional mode then shift mode, each
# planned in one session and applied in another. It runs ahead of the hold
# ECO, because the threshold swaps speed up short paths too (-0.7 ps of hold at
# FF after them in run release-4), and the hold ECO then ends on their timing.
.PHONY: eco
$(BUILD)/eco.stamp: $(BUILD)/clock_balance.odb FORCE
	$(call stamp,$(BUILD)/clock_balance.odb $(SDC) $(SHIFT_SDC) $(FLOW)/lib/eco.tcl $(LIBRARY) $(SETTINGS),$(shell openroad -version))

$(BUILD)/eco.odb: $(BUILD)/eco.stamp
	@rm -f $(BUILD)/eco.report.txt
	$(call run,eco_func_plan,ECO_SDC=$(SDC) ECO_INPUT=$(BUILD)/clock_balance.odb ECO_SWAPS=$(BUILD)/eco_func.swaps \
	  $(OPENROAD) $(FLOW)/lib/eco.tcl)
	$(call run,eco_func,ECO_SDC=$(SDC) ECO_INPUT=$(BUILD)/clock_balance.odb ECO_SWAPS=$(BUILD)/eco_func.swaps \
	  ECO_APPLY=1 ECO_OUTPUT=$(BUILD)/eco_func.odb $(OPENROAD) $(FLOW)/lib/eco.tcl)
	$(call run,eco_shift_plan,ECO_SDC=$(SHIFT_SDC) ECO_INPUT=$(BUILD)/eco_func.odb ECO_SWAPS=$(BUILD)/eco_shift.swaps \
	  $(OPENROAD) $(FLOW)/lib/eco.tcl)
	$(call run,eco_shift,ECO_SDC=$(SHIFT_SDC) ECO_INPUT=$(BUILD)/eco_func.odb ECO_SWAPS=$(BUILD)/eco_shift.swaps \
	  ECO_APPLY=1 ECO_OUTPUT=$@ $(OPENROAD) $(FLOW)/lib/eco.tcl)
	@cat $(BUILD)/eco.report.txt

eco: $(BUILD)/eco.odb

# clock-pin slew ECO on the routed database: a clock net whose register clock
# pins are over the limit gets a copy of its driver for its far loads. It runs
# ahead of the hold ECO, so that hold repair times the clock as it stands. The
# last session extracts the result, reports the slews again, and the step
# fails on an open net.
.PHONY: clock-slew
$(BUILD)/clock_slew.stamp: $(BUILD)/eco.odb FORCE
	$(call stamp,$(BUILD)/eco.odb $(SDC) $(FLOW)/lib/clock_slew.tcl $(LIBRARY) $(SETTINGS),$(shell openroad -version))

$(BUILD)/clock_slew.odb: $(BUILD)/clock_slew.stamp
	@rm -f $(BUILD)/clock_slew.report.txt
	$(call run,clock_slew_extract,ECO_INPUT=$(BUILD)/eco.odb ECO_EXTRACT=$(BUILD)/clock_slew.spef \
	  $(OPENROAD) $(FLOW)/lib/clock_slew.tcl)
	$(call run,clock_slew,ECO_SDC=$(SDC) ECO_INPUT=$(BUILD)/eco.odb ECO_SPEF=$(BUILD)/clock_slew.spef \
	  ECO_OUTPUT=$(BUILD)/clock_slew.new.odb ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) $(FLOW)/lib/clock_slew.tcl)
	$(call run,clock_slew_check,ECO_SDC=$(SDC) ECO_INPUT=$(BUILD)/clock_slew.new.odb \
	  ECO_CHECK=$(BUILD)/clock_slew.check.spef $(OPENROAD) $(FLOW)/lib/clock_slew.tcl)
	$(PYTHON) scripts/check_opens.py $(BUILD)/clock_slew.check.spef | tee -a $(BUILD)/clock_slew.report.txt
	mv $(BUILD)/clock_slew.new.odb $@
	@cat $(BUILD)/clock_slew.report.txt

clock-slew: $(BUILD)/clock_slew.odb

# hold ECO on the routed database, functional mode then shift mode, each
# extracted in one session and repaired and routed again in another. A second
# pass times both modes again on the first pass's routed wires and repairs what
# the routing moved; a pass that finds no miss leaves the database unchanged.
# In run release-r2 it changed nothing: the shift-mode miss that trial-r3's
# sign-off found is one that repair_timing drops (see hold-fix below).
.PHONY: hold
# An ECO may run the sessions through a script of its own (eco/eco1_hold.tcl)
HOLD_ECO_SCRIPT ?= $(FLOW)/lib/hold_eco.tcl
HOLD_ECO_INPUTS ?=
$(BUILD)/hold.stamp: $(BUILD)/clock_slew.odb FORCE
	$(call stamp,$(BUILD)/clock_slew.odb $(SDC) $(SHIFT_SDC) $(FLOW)/lib/hold_eco.tcl $(FLOW)/lib/hold_keep.tcl $(HOLD_ECO_INPUTS) \
	  $(LIBRARY) $(SETTINGS),$(shell openroad -version))

# If a hold ECO session itself stops, say so in the report and let the routed
# database go on unchanged, so that the later stages and sign-off still run
eco_stopped = { echo "hold eco $(1): the session stopped, $(2) goes on unchanged" | tee -a $(BUILD)/hold.report.txt; \
  cp $(2) $(3); }

# A hold ECO session that stops on DRT-1231 (code 3) names the pin. One that
# stops on DRT-0206 (code 4) has left a net open, which the router names only on
# standard output, so the net is read from the session's log. Up to three retry
# sessions route the saved database again with the wires of those cells and
# nets taken off too (hold_eco.tcl). Arguments: mode, SDC, input, SPEF, output.
hold_session = rm -f $(BUILD)/hold_$(1).blocked $(BUILD)/hold_$(1).open; \
  ECO_SDC=$(2) ECO_INPUT=$(3) ECO_SPEF=$(4) ECO_OUTPUT=$(5) ROUTE_THREADS=$(ROUTE_THREADS) \
    $(OPENROAD) $(HOLD_ECO_SCRIPT) > $(BUILD)/hold_$(1).session.log 2>&1; code=$$?; \
  cat $(BUILD)/hold_$(1).session.log; retry=0; \
  while { [ $$code = 3 ] || [ $$code = 4 ]; } && [ $$retry -lt 3 ]; do retry=$$((retry + 1)); \
    if [ $$code = 4 ]; then \
      sed -n 's/^Error: checkConnectivity break, net //p' $(BUILD)/hold_$(1).session.log >> $(BUILD)/hold_$(1).open; \
      grep -q . $(BUILD)/hold_$(1).open || { echo "hold eco $(1): DRT-0206 named no net"; break; }; \
    fi; \
    ECO_RETRY=$$retry ECO_SDC=$(2) ECO_INPUT=$(3) ECO_OUTPUT=$(5) ROUTE_THREADS=$(ROUTE_THREADS) \
      $(OPENROAD) $(HOLD_ECO_SCRIPT) > $(BUILD)/hold_$(1).session.log 2>&1; code=$$?; \
    cat $(BUILD)/hold_$(1).session.log; done; \
  [ $$code = 0 ] || $(call eco_stopped,$(1),$(3),$(5))

# Extract a hold ECO's output and look for open nets, which its detailed route
# can leave without an error. Up to three repair sessions route each open net
# again (hold_eco.tcl); the step fails if one is still open after them.
# Arguments: mode, SDC, output.
hold_repair = for round in 1 2 3 4; do \
    ECO_INPUT=$(3) ECO_EXTRACT=$(BUILD)/hold_$(1).check.spef $(OPENROAD) $(HOLD_ECO_SCRIPT) \
      > $(BUILD)/hold_$(1).check.log 2>&1 || { cat $(BUILD)/hold_$(1).check.log; exit 1; }; \
    $(PYTHON) scripts/check_opens.py $(BUILD)/hold_$(1).check.spef --nets-out $(BUILD)/hold_$(1).open \
      | tee -a $(BUILD)/hold.report.txt; code=$$?; \
    [ $$code = 0 ] && break; \
    [ $$code = 1 ] && [ $$round -lt 4 ] || exit 1; \
    mv $(3) $(BUILD)/hold_$(1).unrepaired.odb; \
    ECO_REPAIR=$$round ECO_SDC=$(2) ECO_INPUT=$(BUILD)/hold_$(1).unrepaired.odb ECO_OUTPUT=$(3) \
      ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) $(HOLD_ECO_SCRIPT) || exit 1; \
  done

$(BUILD)/hold.odb: $(BUILD)/hold.stamp
	@rm -f $(BUILD)/hold.report.txt
	$(call run,hold_func_extract,ECO_INPUT=$(BUILD)/clock_slew.odb ECO_EXTRACT=$(BUILD)/hold_func.spef \
	  $(OPENROAD) $(HOLD_ECO_SCRIPT))
	$(call run,hold_func,($(call hold_session,func,$(SDC),$(BUILD)/clock_slew.odb,$(BUILD)/hold_func.spef,$(BUILD)/hold_func.odb)))
	$(call run,hold_func_opens,($(call hold_repair,func,$(SDC),$(BUILD)/hold_func.odb)))
	$(call run,hold_shift_extract,ECO_INPUT=$(BUILD)/hold_func.odb ECO_EXTRACT=$(BUILD)/hold_shift.spef \
	  $(OPENROAD) $(HOLD_ECO_SCRIPT))
	$(call run,hold_shift,($(call hold_session,shift,$(SHIFT_SDC),$(BUILD)/hold_func.odb,$(BUILD)/hold_shift.spef,$(BUILD)/hold_shift.odb)))
	$(call run,hold_shift_opens,($(call hold_repair,shift,$(SHIFT_SDC),$(BUILD)/hold_shift.odb)))
	@echo "hold eco: second pass, on the routed wires of the first" >> $(BUILD)/hold.report.txt
	$(call run,hold_func2_extract,ECO_INPUT=$(BUILD)/hold_shift.odb ECO_EXTRACT=$(BUILD)/hold_func2.spef \
	  $(OPENROAD) $(HOLD_ECO_SCRIPT))
	$(call run,hold_func2,($(call hold_session,func,$(SDC),$(BUILD)/hold_shift.odb,$(BUILD)/hold_func2.spef,$(BUILD)/hold_func2.odb)))
	$(call run,hold_func2_opens,($(call hold_repair,func,$(SDC),$(BUILD)/hold_func2.odb)))
	$(call run,hold_shift2_extract,ECO_INPUT=$(BUILD)/hold_func2.odb ECO_EXTRACT=$(BUILD)/hold_shift2.spef \
	  $(OPENROAD) $(HOLD_ECO_SCRIPT))
	$(call run,hold_shift2,($(call hold_session,shift,$(SHIFT_SDC),$(BUILD)/hold_func2.odb,$(BUILD)/hold_shift2.spef,$@)))
	$(call run,hold_shift2_opens,($(call hold_repair,shift,$(SHIFT_SDC),$@)))
	@cat $(BUILD)/hold.report.txt

hold: $(BUILD)/hold.odb

# Hold misses that the hold ECO's repair leaves: each mode lists its endpoints
# under the hold margin on the hold ECO's routed wires, and one session puts a
# delay cell ahead of each, checks its setup in functional mode and routes
# them. With none listed the database goes on unchanged.
.PHONY: hold-fix
$(BUILD)/hold_fix.stamp: $(BUILD)/hold.odb FORCE
	$(call stamp,$(BUILD)/hold.odb $(SDC) $(SHIFT_SDC) $(FLOW)/lib/hold_fix.tcl $(LIBRARY) $(SETTINGS),$(shell openroad -version))

$(BUILD)/hold_fix.odb: $(BUILD)/hold_fix.stamp
	@rm -f $(BUILD)/hold_fix.report.txt $(BUILD)/hold_fix.plan
	$(call run,hold_fix_extract,ECO_INPUT=$(BUILD)/hold.odb ECO_EXTRACT=$(BUILD)/hold_fix.spef \
	  $(OPENROAD) $(FLOW)/lib/hold_fix.tcl)
	$(call run,hold_fix_func,ECO_SDC=$(SDC) ECO_INPUT=$(BUILD)/hold.odb ECO_SPEF=$(BUILD)/hold_fix.spef \
	  ECO_PLAN=$(BUILD)/hold_fix.plan $(OPENROAD) $(FLOW)/lib/hold_fix.tcl)
	$(call run,hold_fix_shift,ECO_SDC=$(SHIFT_SDC) ECO_INPUT=$(BUILD)/hold.odb ECO_SPEF=$(BUILD)/hold_fix.spef \
	  ECO_PLAN=$(BUILD)/hold_fix.plan $(OPENROAD) $(FLOW)/lib/hold_fix.tcl)
	@touch $(BUILD)/hold_fix.plan
	$(call run,hold_fix,ECO_SDC=$(SDC) ECO_INPUT=$(BUILD)/hold.odb ECO_SPEF=$(BUILD)/hold_fix.spef \
	  ECO_APPLY=$(BUILD)/hold_fix.plan ECO_OUTPUT=$(BUILD)/hold_fix.new.odb ROUTE_THREADS=$(ROUTE_THREADS) \
	  $(OPENROAD) $(FLOW)/lib/hold_fix.tcl)
	mv $(BUILD)/hold_fix.new.odb $@
	@cat $(BUILD)/hold_fix.report.txt

hold-fix: $(BUILD)/hold_fix.odb

# fill, final database and extraction
$(BUILD)/final.stamp: $(BUILD)/hold_fix.odb FORCE
	$(call stamp,$(BUILD)/hold_fix.odb $(SDC) $(FLOW)/lib/finish.tcl $(LIBRARY) $(SETTINGS),$(shell openroad -version))

$(BUILD)/final.odb: $(BUILD)/final.stamp
	$(call run,final,$(OPENROAD) $(FLOW)/lib/finish.tcl)
	@cat $(BUILD)/final.report.txt

final: $(BUILD)/final.odb

# GDS, with the kit's cell layouts merged, and the layout picture
$(BUILD)/gds.stamp: $(BUILD)/final.odb FORCE
	$(call stamp,$(BUILD)/final.def scripts/write_gds.py scripts/layout_picture.py,$(shell $(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)'))

# The kit ships no layout for fakeram7_64x256, so its LEF pins stand in for it
$(BUILD)/final.gds: $(BUILD)/gds.stamp
	$(call run,gds,$(PYTHON_EXE) scripts/write_gds.py $(BUILD)/final.def $@ --top $(BLOCK) \
	  --macro-lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef --abstract fakeram7_64x256)
	@tail -1 $(BUILD)/gds.log
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/final.def $(BUILD)/layout.png

gds: $(BUILD)/final.gds

# unit pictures of a placed or routed DEF
DEF ?= $(BUILD)/place.def
.PHONY: pictures

pictures:
	$(PYTHON_EXE) scripts/unit_picture.py $(DEF) $(BUILD)/units.png
	$(PYTHON_EXE) scripts/unit_picture.py --small $(DEF) $(BUILD)/layout-units.png

# hand-off views, one corner and one mode a session
VIEWS := $(BUILD)/views

$(BUILD)/views.stamp: $(BUILD)/final.gds FORCE
	$(call stamp,$(BUILD)/final.odb $(BUILD)/final.gds $(SDC) $(SHIFT_SDC) $(FLOW)/lib/views.tcl $(LIBRARY) \
	  $(SETTINGS),$(shell openroad -version))

$(VIEWS)/$(BLOCK).lef: $(BUILD)/views.stamp
	@mkdir -p $(VIEWS)
	$(call run,views_func_slow,MODE=func MODE_SDC=$(SDC) CORNER=slow $(OPENROAD) $(FLOW)/lib/views.tcl)
	$(call run,views_func_fast,MODE=func MODE_SDC=$(SDC) CORNER=fast $(OPENROAD) $(FLOW)/lib/views.tcl)
	$(call run,views_shift_slow,MODE=shift MODE_SDC=$(SHIFT_SDC) CORNER=slow $(OPENROAD) $(FLOW)/lib/views.tcl)
	$(call run,views_shift_fast,MODE=shift MODE_SDC=$(SHIFT_SDC) CORNER=fast $(OPENROAD) $(FLOW)/lib/views.tcl)
	cp $(BUILD)/final.gds $(VIEWS)/$(BLOCK).gds

# The skew schedule report and the cell table with the hold-buffer area, from
# the routed database. Each is kept with the views even when it lists a miss,
# since sign-off and the pending list carry the misses. The sub-make takes
# final.odb as made (-o), because it is already a prerequisite here.
$(VIEWS)/skew_schedule.txt: $(BUILD)/final.odb $(SCHEDULE) scripts/clock_arrivals.tcl scripts/check_skew.py
	@mkdir -p $(VIEWS)
	@rm -f $(BUILD)/skew_schedule.txt
	-$(MAKE) --no-print-directory -o $(BUILD)/final.odb skew-report SKEW_DB=$(BUILD)/final.odb \
	  SKEW_SPEF=$(BUILD)/final.spef
	cp $(BUILD)/skew_schedule.txt $@

$(VIEWS)/hold_buffer_area.txt: $(BUILD)/final.odb scripts/check_cells.py scripts/check_cells.tcl
	@mkdir -p $(VIEWS)
	-$(MAKE) -s --no-print-directory check-cells ODB=$(BUILD)/final.odb > $@
	@grep 'hold-buffer share' $@

views: $(VIEWS)/$(BLOCK).lef $(VIEWS)/skew_schedule.txt $(VIEWS)/hold_buffer_area.txt
	@ls -l $(VIEWS)

# Compare the Liberty views with the block's own timing and the abstract with
# the database. Add CHECK_VIEWS_ARGS="--scale-arc ch_cmd_wr_data[0]=1.1" to
# check copies of the models with that pin's arcs 10% slower.
.PHONY: check-views
check-views:
	$(PYTHON) scripts/check_views.py $(BUILD)/final.odb $(BUILD)/final.spef $(VIEWS) --block $(BLOCK) \
	  --threads $(THREADS) $(CHECK_VIEWS_ARGS)

# whole sign-off: every stage to GDS and the views, then the sign-off command and
# the project's own checks side by side. Each step runs even after a failure,
# and the last line counts them.
.PHONY: signoff
SIGNOFF_CONFIG := signoff/$(BLOCK).toml
SIGNOFF_OUT := build/signoff/$(BLOCK)
OWN_CHECKS := check-floorplan sram-checks scan-sim four-state check-resets check-cells skew-report ir-columns check-views stream-rate bench-deep
# Add SIGNOFF_ARGS=--record to write the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
# The project's checks run beside the sign-off command, on threads of their
# own, except those that read its results
OWN_THREADS ?= 4
AFTER_SIGNOFF := ir-columns

signoff: views
	@mkdir -p $(SIGNOFF_OUT)
	@passed=0; failed=0; \
	echo "signoff: signoff run $(SIGNOFF_CONFIG), beside the project's checks"; \
	rm -f build/signoff.status; \
	{ signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) > build/signoff.log 2>&1; \
	  echo $$? > build/signoff.status; } & signoff_pid=$$!; \
	own_check() { \
	  echo "signoff: $$1"; \
	  if $(MAKE) --no-print-directory $$1 THREADS=$(OWN_THREADS) SKEW_DB=$(BUILD)/final.odb \
	    SKEW_SPEF=$(BUILD)/final.spef SRAM_CHECKS_DB=$(BUILD)/final.odb > build/signoff-$$1.log 2>&1; then \
	    passed=$$((passed + 1)); tail -2 build/signoff-$$1.log; echo "signoff: $$1 passed"; \
	  else \
	    failed=$$((failed + 1)); tail -15 build/signoff-$$1.log; echo "signoff: $$1 failed"; \
	  fi; \
	}; \
	for check in $(filter-out $(AFTER_SIGNOFF),$(OWN_CHECKS)); do own_check $$check; done; \
	wait $$signoff_pid; \
	if [ "$$(cat build/signoff.status 2>/dev/null)" = 0 ] && grep -q '^SIGNOFF PASS' build/signoff.log; then \
	  passed=$$((passed + 1)); \
	else \
	  failed=$$((failed + 1)); \
	fi; \
	echo "signoff: signoff run $(SIGNOFF_CONFIG) ended"; \
	grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' build/signoff.log; \
	for check in $(filter $(AFTER_SIGNOFF),$(OWN_CHECKS)); do own_check $$check; done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Check the hit stream's rate with retries: retry_stream after its retries stop,
# and the workload with link errors, each at 0.995 lines a cycle. The design
# misses this rate (stream_rate in signoff/pending), so these runs stay out of
# design.json, because a failing run in the sign-off bench would stop its
# coverage, mutant and gate-level checks.
RATE_RUNS := "+test=retry_stream +check_stream_rate +verilator+rand+reset+2 +verilator+seed+14" \
  "+test=workload +link_errors +verilator+rand+reset+2 +verilator+seed+1"
RATE_BUILD := build/bench

.PHONY: stream-rate
stream-rate:
	$(MAKE) -f tests/bench.mk bench-build BENCH_BUILD=$(RATE_BUILD)
	@passed=0; failed=0; \
	for args in $(RATE_RUNS); do \
	  name=$$(echo "$$args" | sed 's/ +verilator.*//; s/^+//; s/ +/,/g'); \
	  log=$(RATE_BUILD)/rate-$$(echo "$$name" | tr '=,+' '-_-').log; \
	  echo "stream rate: running $$name"; \
	  $(RATE_BUILD)/lionfish_dcc_tb $$args +period_ns=1.25 +verilator+quiet > $$log 2>&1; \
	  grep -E '^FIGURE (stream|line|update|served)_rate' $$log | sed 's/^FIGURE /stream rate:   /'; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "stream rate: $$name passed"; \
	  else \
	    failed=$$((failed + 1)); echo "stream rate: $$name failed: $$(grep -m1 '^BENCH FAIL' $$log || tail -n 1 $$log)"; \
	  fi; \
	done; \
	echo "stream rate: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# scan shift, four-state reset, reset reach and cell checks
.PHONY: scan-sim four-state check-resets check-cells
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

# Hold the test-mode inputs at their functional values. Add
# RESET_CHECK_ARGS="--rtl-root DIR" to check the rtl/ of another checkout.
RESET_CHECK_DIR ?= build/reset_check
check-resets:
	$(PYTHON) scripts/check_resets.py --out $(RESET_CHECK_DIR) --tie scan_mode=0 --tie scan_en=0 $(RESET_CHECK_ARGS)

# The bench's parked_pass and parked_drain runs at 48 entries, where a stream of
# hits no longer fills the tracker. They need a bench build of their own, so they
# run in make signoff and not in CI.
.PHONY: bench-deep
bench-deep:
	$(MAKE) -f tests/bench.mk bench-deep BUILD=build/bench BENCH_THREADS=$(THREADS)

# SRAM setup and hold times in each mode and corner, 10% over the typical view
SRAM_CHECKS_DB ?= $(BUILD)/global_place.odb
.PHONY: sram-checks
sram-checks:
	@for corner in slow fast; do \
	  for sdc in $(SDC) $(SHIFT_SDC); do \
	    DATABASE=$(SRAM_CHECKS_DB) MODE_SDC=$$sdc CORNER=$$corner $(OPENROAD) scripts/sram_checks.tcl \
	      | grep -E '^(sram checks: [^u]|SRAM CHECKS)' || exit 1; \
	  done; \
	done

check-cells:
	$(PYTHON) scripts/check_cells.py $(ODB) --threads $(THREADS)

# hold buffers by the class of endpoint that they serve
.PHONY: hold-classes
hold-classes:
	DATABASE=$(ODB) $(OPENROAD) scripts/hold_classes.tcl

# setup slack of the tracker loop on the routed database at SS (design review DR-15)
.PHONY: tracker-loop
tracker-loop:
	DATABASE=$(BUILD)/final.odb CORNER=slow SPEF=$(BUILD)/final.spef $(OPENROAD) scripts/tracker_loop.tcl \
	  | grep '^tracker loop'

# static IR drop of each SRAM column on its own, from the sign-off command's ir results
.PHONY: ir-columns
ir-columns:
	$(PYTHON) scripts/ir_columns.py $(SIGNOFF_OUT)/ir $(BUILD)/final.def \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef

# continuous integration
-include ci.mk

clean:
	rm -rf $(BUILD)
-include model/model.mk
