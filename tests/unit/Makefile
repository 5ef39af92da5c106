# Unit testbenches

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/unit
RTL := $(ROOT)/rtl
TESTS := $(ROOT)/tests/unit
VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing -O3 -Wno-fatal -Wno-lint -Wno-style -j 2 -CFLAGS -O2

SECDED_SOURCES := $(TESTS)/lf_secded_tb.sv $(RTL)/lf_secded_encode.sv $(RTL)/lf_secded_decode.sv
DIR_UPDATE_SOURCES := $(RTL)/lf_pkg.sv $(RTL)/lf_dir_update.sv $(TESTS)/lf_dir_update_tb.sv
RING_SOURCES := $(TESTS)/lf_ring_tb.sv $(RTL)/lf_ring.sv $(RTL)/lf_ring_node.sv $(RTL)/lf_ring_status.sv $(RTL)/lf_sync.sv $(RTL)/lf_reset_sync.sv

.PHONY: all secded ring dir_update clean

all: secded ring dir_update

secded: $(BUILD)/secded/lf_secded_tb
	$(BUILD)/secded/lf_secded_tb

# Run the ring at 8:1 and at about 6:1, each slightly off so that the phase slides
ring: $(BUILD)/ring/lf_ring_tb
	$(BUILD)/ring/lf_ring_tb +ring_half_ps=5003
	$(BUILD)/ring/lf_ring_tb +ring_half_ps=3751

# Fail unless the last line counts no failure
dir_update: $(BUILD)/dir_update/lf_dir_update_tb
	$(BUILD)/dir_update/lf_dir_update_tb | tee $(BUILD)/dir_update/run.log
	grep -q '^dir_update: [0-9]* passed, 0 failed$$' $(BUILD)/dir_update/run.log

$(BUILD)/secded/lf_secded_tb: $(SECDED_SOURCES)
	mkdir -p $(BUILD)/secded
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module lf_secded_tb -Mdir $(BUILD)/secded -o lf_secded_tb $(SECDED_SOURCES)

$(BUILD)/ring/lf_ring_tb: $(RING_SOURCES)
	mkdir -p $(BUILD)/ring
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module lf_ring_tb -Mdir $(BUILD)/ring -o lf_ring_tb $(RING_SOURCES)

$(BUILD)/dir_update/lf_dir_update_tb: $(DIR_UPDATE_SOURCES)
	mkdir -p $(BUILD)/dir_update
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module lf_dir_update_tb -Mdir $(BUILD)/dir_update -o lf_dir_update_tb $(DIR_UPDATE_SOURCES)

clean:
	rm -rf $(BUILD)/secded $(BUILD)/ring $(BUILD)/dir_update
