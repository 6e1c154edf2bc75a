# ============================================================================
# Makefile
# Unit benches and lint of the control RTL
# ============================================================================

ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/unit_ctl
RTL    := $(ROOT)/rtl
MODELS := $(ROOT)/tests/models/fakeram_256x64.sv $(ROOT)/tests/models/ICGx1_ASAP7_75t_R.sv
HERE   := $(ROOT)/tests/unit/control

VERILATE := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY

LOADER_RTL    := $(RTL)/tile_loader.sv $(RTL)/row_multiplier.sv $(RTL)/clock_gate.sv
WRITER_RTL    := $(RTL)/tile_writer.sv $(RTL)/row_multiplier.sv $(RTL)/clock_gate.sv
SEQUENCER_RTL := $(RTL)/sequencer.sv $(RTL)/reg_port.sv $(RTL)/reset_sync.sv $(RTL)/sync_2ff.sv $(RTL)/clock_gate.sv

.PHONY: all lint loader writer sequencer top

all: lint loader writer sequencer top

lint:
	verilator --lint-only -Wall -I$(RTL) --top-module adonara_fed $(HERE)/lint.vlt $(RTL)/*.sv $(MODELS)

# The loader bench runs on Icarus, because its checks take Verilator
# a long time to compile.
loader:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/loader.vvp -s loader_tb $(HERE)/loader_tb.sv $(LOADER_RTL) $(MODELS)
	vvp -n $(BUILD)/loader.vvp | tee $(BUILD)/loader.log
	grep -q '^PASS' $(BUILD)/loader.log

writer:
	$(VERILATE) --top-module writer_tb -Mdir $(BUILD)/writer_vl -o writer_tb $(HERE)/writer_tb.sv $(WRITER_RTL) $(MODELS) > $(BUILD)/writer_build.log
	$(BUILD)/writer_vl/writer_tb | tee $(BUILD)/writer.log
	grep -q '^PASS' $(BUILD)/writer.log

sequencer:
	$(VERILATE) --top-module sequencer_tb -Mdir $(BUILD)/sequencer_vl -o sequencer_tb $(HERE)/sequencer_tb.sv $(SEQUENCER_RTL) $(MODELS) > $(BUILD)/sequencer_build.log
	$(BUILD)/sequencer_vl/sequencer_tb | tee $(BUILD)/sequencer.log
	grep -q '^PASS' $(BUILD)/sequencer.log

top:
	$(VERILATE) --top-module top_tb -Mdir $(BUILD)/top_vl -o top_tb -I$(RTL) $(HERE)/top_tb.sv $(RTL)/*.sv $(MODELS) > $(BUILD)/top_build.log
	$(BUILD)/top_vl/top_tb | tee $(BUILD)/top.log
	grep -q '^PASS' $(BUILD)/top.log
