# Unit bench of the token parser: random LZ4 packets and the throughput workloads.
ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/parser
SEED  ?= 1
CASES ?= 300

SOURCES := $(ROOT)/rtl/token_rotate.sv \
           $(ROOT)/rtl/token_input.sv \
           $(ROOT)/rtl/token_ring.sv \
           $(ROOT)/rtl/token_predecode.sv \
           $(ROOT)/rtl/token_scan.sv \
           $(ROOT)/rtl/token_extract.sv \
           $(ROOT)/rtl/token_commit.sv \
           $(ROOT)/rtl/token_literal_queue.sv \
           $(ROOT)/rtl/token_command_queue.sv \
           $(ROOT)/rtl/token_parser.sv \
           $(ROOT)/tests/unit/token_parser/tb_token_parser.sv

VERILATOR_FLAGS := --binary --timing --assert -j 2 --threads 1 \
                   --x-assign unique --x-initial unique \
                   -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC --top-module tb_token_parser

RUN_FLAGS := +verilator+seed+$(SEED) +verilator+rand+reset+2

.PHONY: all run performance clean

all: run performance

$(BUILD)/obj/Vtb_token_parser: $(SOURCES)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/obj $(SOURCES) > $(BUILD)/build.log

$(BUILD)/cases_$(SEED)_$(CASES).txt: gen_streams.py
	mkdir -p $(BUILD)
	python3 gen_streams.py --seed $(SEED) --cases $(CASES) --out $@

$(BUILD)/performance.txt: gen_streams.py
	mkdir -p $(BUILD)
	python3 gen_streams.py --seed 7 --performance --out $@

run: $(BUILD)/obj/Vtb_token_parser $(BUILD)/cases_$(SEED)_$(CASES).txt
	$< $(RUN_FLAGS) +cases=$(BUILD)/cases_$(SEED)_$(CASES).txt

performance: $(BUILD)/obj/Vtb_token_parser $(BUILD)/performance.txt
	$< $(RUN_FLAGS) +cases=$(BUILD)/performance.txt

clean:
	rm -rf $(BUILD)/obj $(BUILD)/*.txt
