# Unit testbench of the register path and engine control

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/control
SEED  ?= 1

RTL := \
	$(ROOT)/rtl/reset_sync.sv \
	$(ROOT)/rtl/sync_cell.sv \
	$(ROOT)/rtl/apb_slave.sv \
	$(ROOT)/rtl/apb_bridge.sv \
	$(ROOT)/rtl/engine_control.sv

# Function splitting is off because split functions of the long test process
# lost a fork's join state and failed to compile.
VERILATOR_FLAGS := --binary --timing -j 2 --threads 1 --output-split-cfuncs 0 --x-assign unique --x-initial unique \
	-Wno-fatal -Wno-INITIALDLY -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC --top-module tb_control

.PHONY: all run clean

all: run

$(BUILD)/obj/Vtb_control: tb_control.sv $(RTL)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/obj tb_control.sv $(RTL)

run: $(BUILD)/obj/Vtb_control
	$(BUILD)/obj/Vtb_control +verilator+rand+reset+2 +verilator+seed+$(SEED)

clean:
	rm -rf $(BUILD)/obj
