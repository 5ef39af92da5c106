# ECO 1: read retry on the routed database of release 1.2

ECO1_SRC := build/eco1/src
ECO1_BUILD := build/eco1/$(BLOCK)
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
# The ECO's checks run with RTL_FILES set to these copies, so a name that has
# the prefix already keeps it: taken twice, it stopped eco1-stream-rate's bench
# build in runs release-15 to release-18 before any run
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(patsubst $(ECO1_SRC)/%,%,$(RTL_FILES)))

.PHONY: eco1-src eco1-synth eco1-route eco1-views

# Copy the release's RTL, models and testbench and apply the ECO's patches
eco1-src:
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r rtl models tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; \
	done

# The patched RTL's synthesis, which equivalence compares the ECO's layout with
$(ECO1_BUILD)/synth.stamp: eco1-src FORCE
	@mkdir -p $(ECO1_BUILD)/tmp
	$(call stamp,$(ECO1_RTL) $(FLOW)/lib/synth.tcl $(LIBRARY),$(EARLY_SETTINGS) $(BLOCK) $(shell yosys -V))

$(ECO1_BUILD)/synth.v: $(ECO1_BUILD)/synth.stamp
	@echo "flow: eco1 synth"
	@mkdir -p $(ECO1_BUILD)/tmp
	@OUT_DIR=$(CURDIR)/$(ECO1_BUILD) RTL_FILES="$(ECO1_RTL)" TMPDIR=$(CURDIR)/$(ECO1_BUILD)/tmp TERM=dumb COLUMNS=4096 \
	  yosys -q -l $(ECO1_BUILD)/synth.log -c $(FLOW)/lib/synth.tcl > $(ECO1_BUILD)/synth.out 2>&1 \
	  || { tail -20 $(ECO1_BUILD)/synth.out; exit 1; }
	@grep -E "cells$$|Chip area" $(ECO1_BUILD)/synth_stat.txt | sed 's/^ */eco1 synth: /'

eco1-synth: $(ECO1_BUILD)/synth.v

# The ECO's own logic, mapped with the release's library, and patched into the
# release's final database, placed and routed with every old cell where it stands
$(ECO1_BUILD)/eco1.stamp: $(BUILD)/final.odb FORCE
	@mkdir -p $(ECO1_BUILD)/tmp
	$(call stamp,$(BUILD)/final.odb eco/eco1_delta.sv eco/eco1_synth.tcl eco/eco1.tcl eco/eco1_route.tcl eco/eco1_blocked.txt eco/feeds.tcl $(SDC) $(SCHEDULE) \
	  $(FLOW)/lib/schedule.tcl $(LIBRARY) $(SETTINGS),$(shell openroad -version) $(shell yosys -V))

$(ECO1_BUILD)/route.odb: $(ECO1_BUILD)/eco1.stamp
	@echo "flow: eco1 logic"
	@mkdir -p $(ECO1_BUILD)/delta
	@ECO1_DIR=$(ECO1_BUILD)/delta ECO1_DELTA=eco/eco1_delta.sv RELEASE_DIR=$(BUILD) TERM=dumb COLUMNS=4096 \
	  yosys -q -l $(ECO1_BUILD)/delta/synth.log -c eco/eco1_synth.tcl > $(ECO1_BUILD)/delta/synth.out 2>&1 \
	  || { tail -20 $(ECO1_BUILD)/delta/synth.out; exit 1; }
	@grep -E "cells$$" $(ECO1_BUILD)/delta/eco1_delta_stat.txt | sed 's/^ */eco1 logic: /'
	@echo "flow: eco1 patch and place"
	@OUT_DIR=$(CURDIR)/$(ECO1_BUILD) SCHEDULE=$(SCHEDULE) ECO1_START=$(BUILD)/final.odb \
	  ECO1_DELTA_NETLIST=$(ECO1_BUILD)/delta/eco1_delta.v $(OPENROAD) eco/eco1.tcl > $(ECO1_BUILD)/eco1.log 2>&1 \
	  || { tail -40 $(ECO1_BUILD)/eco1.log; echo "flow: eco1 failed, see $(ECO1_BUILD)/eco1.log"; exit 1; }
	@echo "flow: eco1 route"
	@# The first route of runs release-18, release-19 and release-20 stopped
	@# after about 19 minutes with DRT-1231 on the pin in eco1_blocked.txt, and
	@# the retry without its cell's wires routed clean: the first session takes
	@# those wires off already
	@cp eco/eco1_blocked.txt $(ECO1_BUILD)/eco1.blocked; retry=0; \
	while true; do \
	  OUT_DIR=$(CURDIR)/$(ECO1_BUILD) ECO1_RETRY=$$retry ECO1_OUTPUT=$@ ROUTE_THREADS=$(ROUTE_THREADS) \
	    $(OPENROAD) eco/eco1_route.tcl > $(ECO1_BUILD)/eco1_route.log 2>&1; code=$$?; \
	  [ $$code = 3 ] && [ $$retry -lt 3 ] || break; \
	  cp $(ECO1_BUILD)/eco1_route.log $(ECO1_BUILD)/eco1_route.$$retry.log; retry=$$((retry + 1)); \
	done; \
	[ $$code = 0 ] || { tail -40 $(ECO1_BUILD)/eco1_route.log; echo "flow: eco1 route failed, see $(ECO1_BUILD)/eco1_route.log"; exit 1; }
	@grep -v "^eco1 \(clock\|clock placed\|scan\):" $(ECO1_BUILD)/eco1.report.txt

eco1-route: $(ECO1_BUILD)/route.odb

# Repair timing on the patched database with the release's stages: threshold
# swaps, then hold buffers. Then swap thresholds once more on the hold ECO's
# output, since the final extraction of run release-16 put a path of release
# 1.2 at -4.4 ps that the first swaps had seen at +1.8 ps or better. Then swap
# to SLVT the drivers of nets within 5% of the slew limit (eco1_slew.tcl; run
# release-18 left 8 pins over it), applied in a session of their own without
# extraction. Then put back the release's fill where it
# still fits, and finish with the release's fill, views and reports.
# The hold ECO holds the clock feeds' wires while it routes
$(ECO1_BUILD)/hold.stamp $(ECO1_BUILD)/hold.odb: HOLD_ECO_SCRIPT := eco/eco1_hold.tcl
$(ECO1_BUILD)/hold.stamp $(ECO1_BUILD)/hold.odb: HOLD_ECO_INPUTS := eco/eco1_hold.tcl eco/feeds.tcl

eco1-views: $(ECO1_BUILD)/route.odb eco1-synth
	$(MAKE) --no-print-directory BUILD=$(ECO1_BUILD) -o $(ECO1_BUILD)/route.odb $(ECO1_BUILD)/hold.odb
	@echo "flow: eco1 skew report before fill"
	-$(MAKE) --no-print-directory BUILD=$(ECO1_BUILD) -o $(ECO1_BUILD)/hold.odb skew-report \
	  SKEW_DB=$(ECO1_BUILD)/hold.odb SKEW_SPEF=$(ECO1_BUILD)/hold_shift.check.spef
	@cp $(ECO1_BUILD)/skew_schedule.txt $(ECO1_BUILD)/skew_schedule.before_fill.txt
	@echo "flow: eco1 threshold swaps after the hold ECO"
	@OUT_DIR=$(CURDIR)/$(ECO1_BUILD) ECO_SDC=$(SDC) ECO_INPUT=$(ECO1_BUILD)/hold.odb \
	  ECO_SWAPS=$(ECO1_BUILD)/eco1_after_hold.swaps $(OPENROAD) $(FLOW)/lib/eco.tcl > $(ECO1_BUILD)/eco1_after_hold_plan.log 2>&1 \
	  || { tail -20 $(ECO1_BUILD)/eco1_after_hold_plan.log; exit 1; }
	@OUT_DIR=$(CURDIR)/$(ECO1_BUILD) ECO_SDC=$(SDC) ECO_INPUT=$(ECO1_BUILD)/hold.odb \
	  ECO_SWAPS=$(ECO1_BUILD)/eco1_after_hold.swaps ECO_APPLY=1 ECO_OUTPUT=$(ECO1_BUILD)/hold.odb \
	  $(OPENROAD) $(FLOW)/lib/eco.tcl > $(ECO1_BUILD)/eco1_after_hold.log 2>&1 \
	  || { tail -20 $(ECO1_BUILD)/eco1_after_hold.log; exit 1; }
	@grep "^eco func" $(ECO1_BUILD)/eco1_after_hold_plan.log $(ECO1_BUILD)/eco1_after_hold.log | sed 's/^[^:]*://; s/^eco func/eco1 after hold/'
	@echo "flow: eco1 slew swaps"
	@OUT_DIR=$(CURDIR)/$(ECO1_BUILD) ECO_SDC=$(SDC) ECO_INPUT=$(ECO1_BUILD)/hold.odb ECO_SWAPS=$(ECO1_BUILD)/eco1_slew.swaps \
	  $(OPENROAD) eco/eco1_slew.tcl > $(ECO1_BUILD)/eco1_slew.log 2>&1 \
	  || { tail -20 $(ECO1_BUILD)/eco1_slew.log; exit 1; }
	@grep '^eco1 slew: [0-9]' $(ECO1_BUILD)/eco1_slew.log
	@OUT_DIR=$(CURDIR)/$(ECO1_BUILD) ECO_SDC=$(SDC) ECO_INPUT=$(ECO1_BUILD)/hold.odb \
	  ECO_SWAPS=$(ECO1_BUILD)/eco1_slew.swaps ECO_APPLY=1 ECO_OUTPUT=$(ECO1_BUILD)/hold.odb \
	  $(OPENROAD) $(FLOW)/lib/eco.tcl > $(ECO1_BUILD)/eco1_slew_apply.log 2>&1 \
	  || { tail -20 $(ECO1_BUILD)/eco1_slew_apply.log; exit 1; }
	@grep "^eco func" $(ECO1_BUILD)/eco1_slew_apply.log | sed 's/^eco func/eco1 slew/'
	@echo "flow: eco1 refill"
	@OUT_DIR=$(CURDIR)/$(ECO1_BUILD) $(OPENROAD) eco/eco1_refill.tcl > $(ECO1_BUILD)/eco1_refill.log 2>&1 \
	  || { tail -20 $(ECO1_BUILD)/eco1_refill.log; exit 1; }
	@grep '^eco1 refill' $(ECO1_BUILD)/eco1_refill.log
	$(MAKE) --no-print-directory BUILD=$(ECO1_BUILD) -o $(ECO1_BUILD)/route.odb -o $(ECO1_BUILD)/hold.odb views

# Sign-off of the ECO, and the project's checks on its database
ECO1_CONFIG := signoff/$(BLOCK)_eco1.toml
ECO1_CHECKS := scan-sim four-state check-cells skew-report ir-columns check-views feed-wires eco1-stream-rate
# The checks read the ECO's final database as built: skew-report otherwise
# walked back through the stages with the patched sources and stopped in
# synthesis (runs release-15 and release-17).
# The ECO's registers join the chains at their own leaves, and the chains
# under the tracker take most of them (20 more on one in run release-14), so
# the chain lengths may differ by 24
ECO1_CHECK_VARS := -o $(ECO1_BUILD)/final.odb BUILD=$(ECO1_BUILD) SIGNOFF_OUT=build/signoff/$(BLOCK)_eco1 RTL_FILES="$(ECO1_RTL)" \
  SCAN_ARGS="--spread 24" \
  FOUR_STATE_DIR=build/eco1/four_state SKEW_DB=$(ECO1_BUILD)/final.odb SKEW_SPEF=$(ECO1_BUILD)/final.spef \
  RELEASE_BUILD=$(BUILD)

# Compare the clock feeds' wires of the ECO's final database with the release's
RELEASE_BUILD ?= $(BUILD)
.PHONY: feed-wires
feed-wires:
	DATABASE=$(RELEASE_BUILD)/final.odb FEED_WIRES=$(BUILD)/feeds.start.txt $(OPENROAD) scripts/feed_wires.tcl
	DATABASE=$(BUILD)/final.odb FEED_WIRES=$(BUILD)/feeds.final.txt $(OPENROAD) scripts/feed_wires.tcl
	$(PYTHON) scripts/compare_feeds.py $(BUILD)/feeds.start.txt $(BUILD)/feeds.final.txt

ECO1_BENCH_BUILD := build/eco1/bench
ECO1_BENCH_VARS = BENCH_BUILD=$(ECO1_BENCH_BUILD) BENCH_DESIGN=eco/design.json \
  BENCH_RTL="$(ECO1_RTL) $(addprefix $(ECO1_SRC)/,$(wildcard models/*.sv))" \
  BENCH_TB="$(addprefix $(ECO1_SRC)/tb/,lf_ref_model.sv lf_tb_env.sv lionfish_dcc_tb.sv)"

.PHONY: eco1-bench eco1-bench-one

# Run the bench runs of eco/design.json on the patched sources
eco1-bench: eco1-src
	$(MAKE) -f tests/bench.mk bench $(ECO1_BENCH_VARS)

# Run one test of the patched bench, for example make eco1-bench-one ARGS="+test=retry_wb +trace"
eco1-bench-one: eco1-src
	$(MAKE) -f tests/bench.mk bench-one $(ECO1_BENCH_VARS)

# Check the hit stream's rate with retries: retry_stream after its retries stop, and the
# workload with link errors, each at 0.995 lines a cycle. Release 1.3 misses this rate
# (eco1_stream_rate), so these runs stay out of eco/design.json, because a failing run in
# the sign-off bench would stop its coverage, mutant and gate-level checks.
ECO1_RATE_RUNS := "+test=retry_stream +check_stream_rate +verilator+rand+reset+2 +verilator+seed+14" \
  "+test=workload +link_errors +verilator+rand+reset+2 +verilator+seed+1"

.PHONY: eco1-stream-rate
eco1-stream-rate: eco1-src
	$(MAKE) -f tests/bench.mk bench-build $(ECO1_BENCH_VARS)
	@passed=0; failed=0; \
	for args in $(ECO1_RATE_RUNS); do \
	  name=$$(echo "$$args" | sed 's/ +verilator.*//; s/^+//; s/ +/,/g'); \
	  log=$(ECO1_BENCH_BUILD)/rate-$$(echo "$$name" | tr '=,+' '-_-').log; \
	  echo "eco1 stream rate: running $$name"; \
	  $(ECO1_BENCH_BUILD)/lionfish_dcc_tb $$args +period_ns=1.25 +verilator+quiet > $$log 2>&1; \
	  grep -E '^FIGURE (stream|line|update|served)_rate' $$log | sed 's/^FIGURE /eco1 stream rate:   /'; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "eco1 stream rate: $$name passed"; \
	  else \
	    failed=$$((failed + 1)); echo "eco1 stream rate: $$name failed: $$(grep -m1 '^BENCH FAIL' $$log || tail -n 1 $$log)"; \
	  fi; \
	done; \
	echo "eco1 stream rate: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign off the ECO's database that make eco1-views built, with the project's
# checks on it. It does not remake the ECO's stages, since eco1-views puts the
# release's fill back into hold.odb in place.
.PHONY: signoff-eco1
signoff-eco1: eco1-src
	@mkdir -p $(SIGNOFF_OUT)
	@passed=0; failed=0; \
	$(call signoff_level,$(ECO1_CONFIG),signoff-eco1,$(ECO1_CHECKS),$(ECO1_CHECK_VARS)) \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
