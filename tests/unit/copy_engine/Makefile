# Unit bench of the copy engine with the history window.
ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/copy
SEED  ?= 1

SOURCES := $(ROOT)/tb/models/fakeram7_256x256.sv \
           $(ROOT)/tb/models/ICGx1_ASAP7_75t_L.sv \
           $(ROOT)/rtl/clock_gate.sv \
           $(ROOT)/rtl/window_bank.sv \
           $(ROOT)/rtl/history_window.sv \
           $(ROOT)/rtl/copy_planner.sv \
           $(ROOT)/rtl/copy_lane_control.sv \
           $(ROOT)/rtl/copy_source_select.sv \
           $(ROOT)/rtl/copy_literal_align.sv \
           $(ROOT)/rtl/copy_assembler.sv \
           $(ROOT)/rtl/copy_engine.sv \
           $(ROOT)/tests/unit/copy_engine/tb_copy_engine.sv

VERILATOR_FLAGS := --binary --timing --assert -j 2 --threads 1 \
                   --x-assign unique --x-initial unique \
                   -Wno-fatal -Wno-MULTIDRIVEN --top tb_copy_engine

RUN_FLAGS := +verilator+seed+$(SEED) +verilator+rand+reset+2

# lowest bytes a cycle (hundredths) with full queues: constant offsets share
# one read, and offsets from 256k + 32 to 256k + 64 need the read-ahead
OFFSETS_FLOOR   := 1900
CLUSTERED_FLOOR := 1600
# every decode of fifteen (1,4) and one (1,180) at offsets 1 to 31
NEARBY_FLOOR    := 1900
# depths read from the copy engine's RTL; an unparsed line stops make
rtl_localparam = $(or $(shell sed -n 's/^ *localparam int $(1) = \([0-9][0-9]*\);.*/\1/p' $(ROOT)/rtl/copy_engine.sv),$(error localparam $(1) not found in rtl/copy_engine.sv))
# every read-ahead entry is hit in the case that checks the buffer
AHEAD_ENTRIES   := $(call rtl_localparam,AHEAD_ENTRIES)
# every store entry is busy at once in the case that checks the store
STORE_ENTRIES   := $(call rtl_localparam,STORE_ENTRIES)
# each decode of the groups on bank 0 of design review R4-5 and R4-6
BANK0_FLOOR     := 1700

CASES := directed random geometric alternating groups long offsets clustered aliasing short repeat nearby ahead bank0 \
         defeat store lapped far restart split write_wait lap

.PHONY: all run build cases throughput abort hazards corrupt floor

all: run

build: $(BUILD)/obj/Vtb_copy_engine

$(BUILD)/obj/Vtb_copy_engine: $(SOURCES)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/obj $(SOURCES) > $(BUILD)/build.log 2>&1 || (tail -40 $(BUILD)/build.log; false)

$(BUILD)/cases/%/meta.txt: gen_copy_cases.py
	python3 gen_copy_cases.py $* $(BUILD)/cases/$* --seed $(SEED)

# one decode of 600 KB, so the 18-bit positions wrap twice
$(BUILD)/cases/long/meta.txt: gen_copy_cases.py
	python3 gen_copy_cases.py geometric $(BUILD)/cases/long --size 600000 --seed $(SEED)

cases: $(foreach case,$(CASES),$(BUILD)/cases/$(case)/meta.txt)

# A failing run is noted and the runs after it go on, so that one miss does
# not hide the others. The target fails at its end.
BENCH   = $(BUILD)/obj/Vtb_copy_engine $(RUN_FLAGS)
note    = || echo $(1) >> $(BUILD)/failed-$@
verdict = test ! -s $(BUILD)/failed-$@ || { echo "$@ failed: $$(tr '\n' ' ' < $(BUILD)/failed-$@)"; false; }

# every case with random queue gaps, then the throughput cases with full queues
run: build cases
	rm -f $(BUILD)/failed-$@
	for case in $(CASES); do \
	  $(BENCH) +case=$(BUILD)/cases/$$case +name=$$case $(call note,$$case); \
	done
	$(MAKE) --no-print-directory throughput $(call note,throughput)
	$(MAKE) --no-print-directory abort $(call note,abort)
	$(MAKE) --no-print-directory floor $(call note,floor)
	$(MAKE) --no-print-directory hazards $(call note,hazards)
	$(verdict)

throughput: build cases
	rm -f $(BUILD)/failed-$@
	for case in geometric alternating groups directed; do \
	  $(BENCH) +full +case=$(BUILD)/cases/$$case +name=$$case $(call note,$$case); \
	done
	$(BENCH) +full +stats +floor=$(OFFSETS_FLOOR) +case=$(BUILD)/cases/offsets +name=offsets $(call note,offsets)
	$(BENCH) +full +stats +floor=$(CLUSTERED_FLOOR) +case=$(BUILD)/cases/clustered +name=clustered $(call note,clustered)
	$(BENCH) +full +decode_floor=$(NEARBY_FLOOR) +case=$(BUILD)/cases/nearby +name=nearby $(call note,nearby)
	$(BENCH) +full +stats +min_entries=$(AHEAD_ENTRIES) +case=$(BUILD)/cases/ahead +name=ahead $(call note,ahead)
	$(BENCH) +full +stats +decode_floor=$(BANK0_FLOOR) +case=$(BUILD)/cases/bank0 +name=bank0 $(call note,bank0)
	$(BENCH) +full +stats +case=$(BUILD)/cases/defeat +name=defeat $(call note,defeat)
	$(BENCH) +full +stats +store=$(STORE_ENTRIES) +case=$(BUILD)/cases/store +name=store $(call note,store)
	$(verdict)

# each long decode is first aborted part way, then run in full, and the store
# case must see an abort while entries are busy
abort: build cases
	rm -f $(BUILD)/failed-$@
	for case in directed random; do \
	  $(BENCH) +abort +case=$(BUILD)/cases/$$case +name=$$case-abort $(call note,$$case-abort); \
	done
	$(BENCH) +full +abort +stats +store=$(STORE_ENTRIES) +case=$(BUILD)/cases/store +name=store-abort $(call note,store-abort)
	$(verdict)

# Store and read-ahead hazards with full queues. Each run must show its
# event: stores at offset 65,535 for s[4:0] = 0, 25 and 31, restarts with a
# store load in flight, a stored B split 4 / 4 after 27 bytes of A, B waiting
# for a forced write while port 1 reads ahead and the store has a candidate,
# and a high pair named again a lap later. The lapped case reads ahead rows
# that a 13-bit compare takes as written.
hazards: build cases
	rm -f $(BUILD)/failed-$@
	$(BENCH) +full +stats +far +case=$(BUILD)/cases/far +name=far $(call note,far)
	$(BENCH) +full +stats +restart +case=$(BUILD)/cases/restart +name=restart $(call note,restart)
	$(BENCH) +full +stats +split +case=$(BUILD)/cases/split +name=split $(call note,split)
	$(BENCH) +full +stats +forced +case=$(BUILD)/cases/write_wait +name=write_wait $(call note,write_wait)
	$(BENCH) +full +stats +lap +case=$(BUILD)/cases/lap +name=lap $(call note,lap)
	$(BENCH) +full +stats +case=$(BUILD)/cases/lapped +name=lapped $(call note,lapped)
	$(verdict)

# the checker must fail when one expected byte is changed
corrupt: build cases
	! $(BUILD)/obj/Vtb_copy_engine $(RUN_FLAGS) +corrupt +case=$(BUILD)/cases/directed +name=corrupt

# the floor checks must fail on a floor that no decode reaches, and the
# entry checks on more entries than the buffer or the store has
floor: build cases
	! $(BUILD)/obj/Vtb_copy_engine $(RUN_FLAGS) +full +floor=3300 +case=$(BUILD)/cases/offsets +name=floor
	! $(BUILD)/obj/Vtb_copy_engine $(RUN_FLAGS) +full +decode_floor=2100 +case=$(BUILD)/cases/nearby +name=decode-floor
	! $(BUILD)/obj/Vtb_copy_engine $(RUN_FLAGS) +full +min_entries=5 +case=$(BUILD)/cases/ahead +name=entries
	! $(BUILD)/obj/Vtb_copy_engine $(RUN_FLAGS) +full +store=17 +case=$(BUILD)/cases/store +name=store-entries
