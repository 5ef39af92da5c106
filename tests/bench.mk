# Top-level testbench runs

SHELL := bash
PYTHON ?= python3
BUILD ?= build/bench
BENCH_BUILD ?= $(BUILD)
BENCH_THREADS ?= 4
BENCH_RTL := rtl/lf_pkg.sv $(filter-out rtl/lf_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard models/*.sv)
BENCH_TB := tb/lf_ref_model.sv tb/lf_tb_env.sv tb/lionfish_dcc_tb.sv
BENCH_PERIOD := +period_ns=1.25
BENCH_DESIGN ?= design.json

# Build at another tracker depth with BENCH_DEPTH, from a copy of the top whose default is
# changed, since the bench instantiates the block without parameters
BENCH_DEPTH ?=
ifneq ($(BENCH_DEPTH),)
BENCH_TOP_COPY := $(BENCH_BUILD)/depth-$(BENCH_DEPTH)/lionfish_dcc.sv
BENCH_RTL := $(filter-out rtl/lionfish_dcc.sv,$(BENCH_RTL)) $(BENCH_TOP_COPY)

$(BENCH_TOP_COPY): rtl/lionfish_dcc.sv
	mkdir -p $(dir $@)
	sed 's/parameter int TRACKER_DEPTH = [0-9]*/parameter int TRACKER_DEPTH = $(BENCH_DEPTH)/' $< > $@
	grep -q 'parameter int TRACKER_DEPTH = $(BENCH_DEPTH)$$' $@
endif

# Take the runs from the design file, one line of plusargs each
bench_runs = $(PYTHON) -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))'

.PHONY: bench bench-build bench-one bench-seeds

bench-build: $(BENCH_BUILD)/lionfish_dcc_tb

$(BENCH_BUILD)/lionfish_dcc_tb: $(BENCH_RTL) $(BENCH_TB)
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
		--timescale 1ns/1ps --top-module lionfish_dcc_tb -Mdir $(BENCH_BUILD)/obj \
		-o $(abspath $@) $(BENCH_RTL) $(BENCH_TB)

# Run every run of design.json and close with one count line
bench: $(BENCH_BUILD)/lionfish_dcc_tb
	@passed=0; failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_BUILD)/$$(echo "$$name" | tr '=,+' '-_-').log; \
	  $(BENCH_BUILD)/lionfish_dcc_tb $$args $(BENCH_PERIOD) +verilator+quiet > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "bench: $$name passed"; \
	  else \
	    failed=$$((failed + 1)); echo "bench: $$name failed: $$(grep -m1 '^BENCH FAIL' $$log || tail -n 1 $$log)"; \
	  fi; \
	done < <($(bench_runs)); \
	echo "bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Run one test with any plusargs, for example make -f tests/bench.mk bench-one ARGS="+test=snoop +trace"
ARGS ?= +test=workload +seed=1
bench-one: $(BENCH_BUILD)/lionfish_dcc_tb
	$(BENCH_BUILD)/lionfish_dcc_tb $(ARGS) $(BENCH_PERIOD) +verilator+quiet | tee $(BENCH_BUILD)/one.log
	test "$$(grep -v '^- ' $(BENCH_BUILD)/one.log | tail -n 1)" = "BENCH PASS"

# Run parked_pass and parked_drain at the largest tracker depth, where a stream of beats no longer
# fills the tracker
DEEP_BUILD ?= $(BUILD)-48
.PHONY: bench-deep
bench-deep:
	$(MAKE) -f tests/bench.mk bench-one BENCH_BUILD=$(DEEP_BUILD) BENCH_DEPTH=48 \
		ARGS="+test=parked_pass,parked_drain +seed=1 +verilator+rand+reset+2 +verilator+seed+15"

# Run the random test over the seeds of tests/cases/random_seeds.txt, each from a random start
bench-seeds: $(BENCH_BUILD)/lionfish_dcc_tb
	@passed=0; failed=0; \
	for seed in $$(grep -v '^#' tests/cases/random_seeds.txt); do \
	  log=$(BENCH_BUILD)/random-seed-$$seed.log; \
	  $(BENCH_BUILD)/lionfish_dcc_tb +test=random +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed \
	    $(BENCH_PERIOD) +verilator+quiet > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "bench: random seed $$seed passed"; \
	  else \
	    failed=$$((failed + 1)); echo "bench: random seed $$seed failed: $$(grep -m1 '^BENCH FAIL' $$log || tail -n 1 $$log)"; \
	  fi; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
