# Top-level smoke test

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/smoke
THREADS ?= 2

RTL := $(ROOT)/rtl/lf_pkg.sv $(filter-out $(ROOT)/rtl/lf_pkg.sv,$(wildcard $(ROOT)/rtl/*.sv))
MODELS := $(wildcard $(ROOT)/models/*.sv)

.PHONY: run clean

run: $(BUILD)/smoke_tb
	$(BUILD)/smoke_tb +verilator+quiet | tee $(BUILD)/smoke.log
	grep -q '^smoke: [0-9]* passed, 0 failed$$' $(BUILD)/smoke.log

$(BUILD)/smoke_tb: smoke_tb.sv $(RTL) $(MODELS)
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
		--top-module smoke_tb -Mdir $(BUILD)/obj -o $(BUILD)/smoke_tb \
		$(RTL) $(MODELS) smoke_tb.sv

clean:
	rm -rf $(BUILD)
