# Unit bench of the rehash unit and hash table, at 8 and 4 lanes.
ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/hash
SEED  ?= 1

SOURCES := $(ROOT)/rtl/hash_lane.sv \
           $(ROOT)/rtl/rehash_unit.sv \
           $(ROOT)/rtl/hash_bank.sv \
           $(ROOT)/rtl/hash_table.sv \
           $(ROOT)/tb/models/fakeregfile_128x64.sv \
           $(ROOT)/tests/unit/hash/rehash_window_model.sv \
           $(ROOT)/tests/unit/hash/tb_hash.sv

VERILATOR_FLAGS := --binary --timing --assert -j 2 --threads 1 \
                   --x-assign unique --x-initial unique \
                   --top tb_hash

RUN_FLAGS := +verilator+seed+$(SEED) +verilator+rand+reset+2

.PHONY: all run run-8 run-4

all: run

run: run-8 run-4

$(BUILD)/lanes%/Vtb_hash: $(SOURCES)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -GHASH_LANES=$* -Mdir $(BUILD)/lanes$* $(SOURCES) > $(BUILD)/lanes$*.build.log

run-8: $(BUILD)/lanes8/Vtb_hash
	$< $(RUN_FLAGS)

run-4: $(BUILD)/lanes4/Vtb_hash
	$< $(RUN_FLAGS)
