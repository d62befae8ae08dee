# Unit bench of the match finder against a model of the match phase.
ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/match/bench
SEED  ?= 1

SOURCES := $(ROOT)/rtl/hash_lane.sv \
           $(ROOT)/rtl/match_new_buffer.sv \
           $(ROOT)/rtl/match_verify.sv \
           $(ROOT)/rtl/match_record_queue.sv \
           $(ROOT)/rtl/match_finder.sv \
           $(ROOT)/tests/unit/match_finder/window_model.sv \
           $(ROOT)/tests/unit/match_finder/hash_table_model.sv \
           $(ROOT)/tests/unit/match_finder/tb_match_finder.sv

VERILATOR_FLAGS := --binary --timing --assert -j 2 --threads 1 \
                   --x-assign unique --x-initial unique \
                   -Wno-fatal -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-WIDTHEXPAND -Wno-BLKSEQ \
                   --top-module tb_match_finder

RUN_FLAGS := +seed=$(SEED) +verilator+seed+$(SEED) +verilator+rand+reset+2

.PHONY: all run clean

all: run

$(BUILD)/Vtb_match_finder: $(SOURCES)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD) $(SOURCES) > $(BUILD)/build.log 2>&1 || (cat $(BUILD)/build.log; false)

run: $(BUILD)/Vtb_match_finder
	$< $(RUN_FLAGS)

clean:
	rm -rf $(BUILD)
