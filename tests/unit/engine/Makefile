# ============================================================================
# Makefile : build and run the overflow engine's unit bench
# ============================================================================

ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/engine_rtl/unit
TESTS  := basic errors late dram200 stream200 stream reserve backpressure reset lead_zero tail overtake race short marked
SEED   ?= 1

RTL    := $(ROOT)/rtl/vqm_overflow_engine.sv \
          $(ROOT)/rtl/vqm_segment_table.sv \
          $(ROOT)/rtl/vqm_axi_master.sv \
          $(ROOT)/rtl/vqm_engine_buffer.sv \
          $(ROOT)/rtl/vqm_segment_rf.sv \
          $(ROOT)/model/macros/fakeregfile_64x64.v
BENCH  := engine_axi_slave.sv engine_top_model.sv engine_tb.sv

.PHONY: all build lint $(TESTS)

all: $(TESTS)

build: $(BUILD)/engine_tb

$(BUILD)/engine_tb: $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module engine_tb --Mdir $(BUILD)/obj -o $(BUILD)/engine_tb $(RTL) $(BENCH)

lint:
	verilator --lint-only -Wall --top-module vqm_overflow_engine $(RTL)

$(TESTS): $(BUILD)/engine_tb
	cd $(ROOT) && $(BUILD)/engine_tb +test=$@ +seed=$(SEED) > $(BUILD)/$@.log
	grep -E '^test|^refill|^short|BENCH' $(BUILD)/$@.log
	grep -q 'BENCH PASS' $(BUILD)/$@.log
