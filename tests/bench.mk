# Top-level testbench runs

BENCH_BUILD ?= build/bench
BENCH_THREADS ?= 4
BENCH_RTL := rtl/lf_pkg.sv $(filter-out rtl/lf_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard models/*.sv)
BENCH_TB := tb/lf_ref_model.sv tb/lf_tb_env.sv tb/lionfish_dcc_tb.sv
BENCH_RUNS := workload dirty_miss writeback snoop rsp_stall poison set_conflict mem_reset ring_reset random

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_RUNS))

bench-build: $(BENCH_BUILD)/lionfish_dcc_tb

$(BENCH_BUILD)/lionfish_dcc_tb: $(BENCH_RTL) $(BENCH_TB)
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
		--timescale 1ns/1ps --top-module lionfish_dcc_tb -Mdir $(BENCH_BUILD)/obj \
		-o $(abspath $@) $(BENCH_RTL) $(BENCH_TB)

# Run one test, for example make bench-snoop, or with SEED=7 for another stimulus. Without SEED
# the runs take the seeds of design.json.
SEED ?=
bench_seed = $(if $(SEED),+seed=$(SEED),$(if $(filter random,$(1)),+seed=3,+seed=1))

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BUILD)/lionfish_dcc_tb
	$(BENCH_BUILD)/lionfish_dcc_tb +test=$* $(call bench_seed,$*) +period_ns=1.25 +verilator+quiet \
		| tee $(BENCH_BUILD)/$*.log
	grep -q '^BENCH PASS$$' $(BENCH_BUILD)/$*.log

# Run every test and close with one count line
bench: $(BENCH_BUILD)/lionfish_dcc_tb
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  seed=$(if $(SEED),$(SEED),1); if [ -z "$(SEED)" ] && [ $$run = random ]; then seed=3; fi; \
	  $(BENCH_BUILD)/lionfish_dcc_tb +test=$$run +seed=$$seed +period_ns=1.25 +verilator+quiet \
	    > $(BENCH_BUILD)/$$run.log 2>&1; \
	  if grep -q '^BENCH PASS$$' $(BENCH_BUILD)/$$run.log; then \
	    passed=$$((passed + 1)); echo "bench: $$run passed"; \
	  else \
	    failed=$$((failed + 1)); echo "bench: $$run failed: $$(grep -m1 '^BENCH FAIL' $(BENCH_BUILD)/$$run.log)"; \
	  fi; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
