# lz4_append_engine: testbench, synthesis to GDS, and the checks that CI runs
# Each stage keeps its database under build/flow and runs again only when the content of one of
# its inputs changes: a stage's stamp holds the hashes of its inputs and is rewritten only when
# they differ.

SHELL := /bin/bash
.DELETE_ON_ERROR:
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= /usr/bin/python3

BUILD := build/flow
TECH_DIR := $(BUILD)/tech
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
STAMPS := $(BUILD)/stamps
RESULTS := $(LAYOUT_DIR)/results/asap7/lz4_append_engine/base
REPORTS := $(LAYOUT_DIR)/reports/asap7/lz4_append_engine/base

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
NETLIST := $(SYNTH_DIR)/lz4_append_engine.v
PLACED_DEF := $(BUILD)/lz4_append_engine_placed.def
PLACED_NETLIST := $(BUILD)/lz4_append_engine_placed.v
FINAL_DEF := $(BUILD)/lz4_append_engine_final.def
FINAL_GDS := $(BUILD)/lz4_append_engine_final.gds
FINAL_NETLIST := $(BUILD)/lz4_append_engine_final.v
FINAL_ODB := $(BUILD)/lz4_append_engine_final.odb
PICTURE := doc/images/placement.png

include tools/flow.mk
-include $(TECH_DIR)/tech.mk

.PHONY: all tech synth floorplan place cts route final check-floorplan check-floorplan-final bench unit xcheck equiv early \
  function scan-shift scan-shift-final ci signoff rc-fit rc-check drift extract picture pin-table clean FORCE
all: place check-floorplan

# $(call stamp,files,words): hashes of the files and the words, rewritten only on a change
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | sed 's/ .*\// /'; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# technology set-up
KIT := $(FLOW_HOME)/platforms/asap7
KIT_FILES := $(sort $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_*LVT_[SF][SF]_nldm_2*.lib*) \
  $(KIT)/lib/NLDM/fakeram7_256x256.lib $(KIT)/lib/NLDM/fakeregfile_128x64.lib \
  $(wildcard $(KIT)/lef/asap7_tech_1x_*.lef $(KIT)/lef/asap7sc7p5t_28_*L_1x_*.lef) \
  $(KIT)/lef/fakeram7_256x256.lef $(KIT)/lef/fakeregfile_128x64.lef)

$(STAMPS)/tech: FORCE
	$(call stamp,flow/platform/make_tech.py $(KIT_FILES),)

$(TECH_DIR)/tech.mk $(TECH_DIR)/tech.tcl &: $(STAMPS)/tech
	$(PYTHON) flow/platform/make_tech.py --platform $(KIT) --out $(TECH_DIR)

tech: $(TECH_DIR)/tech.mk

# synthesis
CONSTRAINTS := $(sort $(wildcard flow/constraints/*.sdc))

$(STAMPS)/synth: $(TECH_DIR)/tech.tcl FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(CONSTRAINTS) $(TECH_DIR)/tech.tcl,$(RTL_FILES))

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(TECH_DIR)/tech.tcl,flow/constraints/func.sdc,$(SYNTH_DIR),$(RTL_FILES))
	$(call synthesis_summary,$(SYNTH_DIR))

synth: $(NETLIST)

# Every layout stage reads the wire values of the RC table.
RC_TABLE := flow/rc_table.tcl

# floorplan: outline, scan flops, macros, pins, taps, power grid
FLOORPLAN_SCRIPTS := $(addprefix flow/scripts/,outline.tcl floorplan.tcl scan_swap.tcl macro_place.tcl pins.tcl tapcell.tcl pdn.tcl)

$(STAMPS)/floorplan: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) flow/config.mk $(RC_TABLE) $(FLOORPLAN_SCRIPTS) $(CONSTRAINTS) $(TECH_DIR)/tech.mk,$(NUM_CORES))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	rm -rf $(LAYOUT_DIR)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/flow/constraints/flow.sdc" > $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT_MAKE) do-1_synth do-floorplan

floorplan: $(RESULTS)/2_floorplan.odb

# placement: first placement and scan chains, global and detailed placement
PLACE_SCRIPTS := $(addprefix flow/scripts/,scan_stitch.tcl place_repair.tcl place_report.tcl)

$(STAMPS)/place: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(RESULTS)/2_floorplan.odb flow/config.mk $(RC_TABLE) $(PLACE_SCRIPTS),$(NUM_CORES))

$(RESULTS)/3_place.odb $(PLACED_DEF) $(PLACED_NETLIST) &: $(STAMPS)/place
	rm -f $(RESULTS)/3_*
	$(LAYOUT_MAKE) do-place
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/place_report.tcl \
	  RUN_LOG_NAME_STEM=3_report PLACED_DEF=$(CURDIR)/$(PLACED_DEF) PLACED_NETLIST=$(CURDIR)/$(PLACED_NETLIST)

$(STAMPS)/picture: $(PLACED_DEF) FORCE
	$(call stamp,$(PLACED_DEF) flow/scripts/save_image.tcl,)

$(PICTURE): $(STAMPS)/picture
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen DEF=$(PLACED_DEF) IMAGE=$@ LEFS="$(TECH_LEF) $(SC_LEF) $(TECH_ADDITIONAL_LEFS)" \
	  openroad -no_init -no_splash -exit flow/scripts/save_image.tcl > $(BUILD)/save_image.log 2>&1

place: $(RESULTS)/3_place.odb $(PICTURE)

# clock tree: SRAM clock pins on the register tree, constraints again, setup and hold repair
CTS_SCRIPTS := $(addprefix flow/scripts/,cts_setup.tcl post_cts.tcl slvt_share.tcl sram_inputs.tcl stage_report.tcl)

$(STAMPS)/cts: $(RESULTS)/3_place.odb FORCE
	$(call stamp,$(RESULTS)/3_place.odb flow/config.mk $(RC_TABLE) $(CTS_SCRIPTS) $(CONSTRAINTS),$(NUM_CORES))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	rm -f $(RESULTS)/4_*
	$(LAYOUT_MAKE) do-cts
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/stage_report.tcl RUN_LOG_NAME_STEM=4_report STAGE=4_cts

cts: $(RESULTS)/4_cts.odb

# routing: global route and its repair, antennas, detailed route, filler cells
ROUTE_SCRIPTS := $(addprefix flow/scripts/,grt_setup.tcl post_grt.tcl route_opens.tcl slvt_share.tcl sram_inputs.tcl stage_report.tcl)

$(STAMPS)/route: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc flow/config.mk $(RC_TABLE) $(ROUTE_SCRIPTS),$(NUM_CORES))

$(RESULTS)/5_route.odb: $(STAMPS)/route
	rm -f $(RESULTS)/5_*
	$(LAYOUT_MAKE) do-route
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/stage_report.tcl RUN_LOG_NAME_STEM=5_report STAGE=5_route

route: $(RESULTS)/5_route.odb

# final: the transition ECO on the routed database, then the extraction and reports, the DEF
# and netlist, and the GDS merged from the repaired database
# The ECO's routing depends on the thread count, so the stamp holds it, as the layout stages do.
FINAL_SCRIPTS := $(addprefix flow/scripts/,eco_slew.tcl final_setup.tcl slvt_share.tcl sram_inputs.tcl stage_report.tcl)
ECO_HOLD_MARGIN := 8

$(STAMPS)/final: $(RESULTS)/5_route.odb FORCE
	$(call stamp,$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc flow/config.mk $(RC_TABLE) $(FINAL_SCRIPTS),$(NUM_CORES))

$(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) $(FINAL_ODB) &: $(STAMPS)/final
	rm -f $(RESULTS)/6_*
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_slew.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	test -s $(RESULTS)/6_1_fill.odb
	$(LAYOUT_MAKE) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed
	$(LAYOUT_MAKE) do-gds
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/stage_report.tcl RUN_LOG_NAME_STEM=6_report_stage STAGE=6_final
	cp $(RESULTS)/6_final.def $(FINAL_DEF)
	cp $(RESULTS)/6_final.gds $(FINAL_GDS)
	cp $(RESULTS)/6_final.v $(FINAL_NETLIST)
	cp $(RESULTS)/6_final.odb $(FINAL_ODB)

final: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) $(FINAL_ODB)

# picture of the routed layout
LAYOUT_PICTURE := doc/images/layout.png

$(LAYOUT_PICTURE): $(FINAL_DEF) flow/scripts/save_image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL_DEF) IMAGE=$@ ROUTES=1 LEFS="$(TECH_LEF) $(SC_LEF) $(TECH_ADDITIONAL_LEFS)" \
	  openroad -no_init -no_splash -exit flow/scripts/save_image.tcl > $(BUILD)/save_layout_image.log 2>&1

picture: $(LAYOUT_PICTURE)

# pin map of the final layout, included by the integration notes
pin-table:
	$(PYTHON) scripts/pin_table.py --def $(FINAL_DEF) --out doc/pin_map.rst

# hand-off views: LEF abstract as an L, Liberty per corner, SPEF, netlist and SDC
include flow/views.mk

# RC table: per-layer values fitted to sign-off's extraction of the final layout. Both targets read
# what is built and fail if sign-off's extraction is of another layout.
RC_FIT_RUN ?= the final layout of commit $(shell git rev-parse --short HEAD)
RC_CHECK_DIR := $(BUILD)/rc_check

# Sign-off's extraction and timing of the final layout alone, kept apart from the whole run
# (which empties its own folder first) and outside build/signoff, so that the RC fit, the RC
# check and the drift table, and their planted faults, always find it.
EXTRACT_OUT := build/extract
EXTRACT_SPEF := build/extract_spef

# The SPEF files are linked out of the run's folder, because the copies of the project that
# the planted faults run in take only the report from a sign-off run's folder.
extract: $(FINAL_DEF)
	signoff run $(SIGNOFF_CONFIG) --only parasitics,slack --out $(EXTRACT_OUT) -j $(SIGNOFF_JOBS)
	rm -rf $(EXTRACT_SPEF) && mkdir -p $(EXTRACT_SPEF)
	ln $(EXTRACT_OUT)/parasitics/SS.spef $(EXTRACT_OUT)/parasitics/FF.spef $(EXTRACT_SPEF)/

rc-fit:
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/rc_lengths.tcl RUN_LOG_NAME_STEM=rc_lengths \
	  RC_LENGTHS=$(CURDIR)/$(BUILD)/rc_lengths.tsv
	$(PYTHON) flow/scripts/rc_fit.py --def $(FINAL_DEF) --spef $(EXTRACT_SPEF)/SS.spef \
	  --signoff-report $(EXTRACT_OUT)/report.json --lengths $(BUILD)/rc_lengths.tsv --lef $(TECH_LEF) \
	  --run "$(RC_FIT_RUN)" --out $(RC_TABLE) --report $(BUILD)/rc_fit.txt

# The global-route and placement estimates on the final layout against sign-off's extraction.
rc-check:
	rm -rf $(RC_CHECK_DIR)
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/rc_check.tcl RUN_LOG_NAME_STEM=rc_check \
	  RC_CHECK_SPEF=$(CURDIR)/$(EXTRACT_SPEF)/SS.spef RC_CHECK_SDC=$(CURDIR)/flow/constraints/func.sdc \
	  RC_CHECK_DIR=$(CURDIR)/$(RC_CHECK_DIR) || echo "rc check: the timing run stopped"
	$(PYTHON) flow/scripts/rc_check.py --folder $(RC_CHECK_DIR) --def $(FINAL_DEF) \
	  --signoff-report $(EXTRACT_OUT)/report.json

# stage-margin drift: the slack of every endpoint at each stage against the signed-off layout
# Sign-off's own timer reads the final DEF with the extraction of the sign-off run in
# DRIFT_SIGNOFF, and the router reads each stage's database with that stage's estimate.
DRIFT_SIGNOFF ?= $(EXTRACT_OUT)
DRIFT_DIR := $(BUILD)/drift

drift: $(FINAL_DEF)
	@mkdir -p $(DRIFT_DIR)
	@rm -f $(DRIFT_DIR)/*.tsv
	@for corner in slow fast; do \
	  spef=$(EXTRACT_SPEF)/$$([ $$corner = slow ] && echo SS || echo FF).spef; \
	  libs="$$([ $$corner = slow ] && echo $(TECH_SLOW_LIB_FILES) || echo $(TECH_FAST_LIB_FILES))"; \
	  DRIFT_STAGE=signoff DRIFT_CORNER=$$corner DRIFT_LIBS="$$libs" DRIFT_SPEF=$$spef \
	  DRIFT_LEFS="$(TECH_LEF) $(SC_LEF) $(TECH_ADDITIONAL_LEFS)" DRIFT_DEF=$(FINAL_DEF) \
	  DRIFT_SDC=flow/constraints/func.sdc DRIFT_ARRIVALS=$(DRIFT_DIR)/arrivals.tsv DRIFT_OUT=$(DRIFT_DIR) \
	  openroad -no_splash -no_init -threads $(NUM_CORES) -exit flow/scripts/endpoint_slack.tcl \
	    > $(DRIFT_DIR)/signoff_$$corner.log 2>&1 || exit 1; \
	  tail -n 1 $(DRIFT_DIR)/signoff_$$corner.log; \
	done
	@for stage in 3_place 4_cts 5_1_grt; do \
	  $(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/endpoint_slack.tcl RUN_LOG_NAME_STEM=drift_$$stage \
	    DRIFT_STAGE=$$stage DRIFT_ARRIVALS=$(CURDIR)/$(DRIFT_DIR)/arrivals.tsv DRIFT_OUT=$(CURDIR)/$(DRIFT_DIR) \
	    > $(DRIFT_DIR)/$$stage.log 2>&1 || exit 1; \
	  grep -h "endpoints, worst" $(DRIFT_DIR)/$$stage.log; \
	done
	$(PYTHON) scripts/stage_drift.py --endpoints $(DRIFT_DIR) --signoff $(DRIFT_SIGNOFF)/report.json \
	  --out $(BUILD)/stage_drift.txt

# floorplan and scan targets on the placed layout
check-floorplan: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --stage placed --def $(PLACED_DEF) --config flow/config.mk \
	  --lef $(TECH_LEF) $(SC_LEF) $(TECH_ADDITIONAL_LEFS)

# The checks of the final layout read what is built and rebuild nothing, so that each can run
# on a copy of the build.
check-floorplan-final:
	$(PYTHON) scripts/check_floorplan.py --stage final --def $(FINAL_DEF) --config flow/config.mk \
	  --lef $(TECH_LEF) $(SC_LEF) $(TECH_ADDITIONAL_LEFS)

# testbench and the four-state reset check
bench:
	scripts/run_bench.sh

xcheck:
	tools/xcheck.sh

# the placed netlist against the RTL
equiv: $(PLACED_NETLIST)
	$(call equivalence,$(PLACED_NETLIST),$(SYNTH_DIR)/stages,$(TECH_DIR)/tech.tcl,build/equiv)

# sign-off: the function group, and the constraints and taps on the placed layout
SIGNOFF_CONFIG := signoff/lz4_append_engine.toml

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j 8

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early -j 4

# scan shift simulation of the placed and of the routed netlist
scan-shift: $(PLACED_NETLIST) $(PLACED_DEF)
	$(PYTHON) scripts/scan_shift.py --netlist $(PLACED_NETLIST) --def $(PLACED_DEF)

scan-shift-final:
	$(PYTHON) scripts/scan_shift.py --netlist $(FINAL_NETLIST) --def $(FINAL_DEF) --jobs $(NUM_CORES)

# sign-off of the routed block: the whole sign-off run in both modes at every corner, the
# hand-off views, then the project's own checks on the final layout and the views. Every step
# runs; the target fails if one did. The whole run needs about 36 GB: start nothing else
# beside it. SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
SIGNOFF_OUT := build/signoff/full
FINAL_CHECKS := check-floorplan-final scan-shift-final xcheck check-views

signoff: final
	@status=0; \
	$(MAKE) --no-print-directory extract || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory rc-check || status=1; \
	for check in $(FINAL_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	$(MAKE) --no-print-directory drift || status=1; \
	echo "make signoff: $$([ $$status = 0 ] && echo every step passed || echo a step failed)"; \
	exit $$status

# unit testbenches, one folder each under tests/unit, run side by side; each fails on a
# failed check of its own
UNITS := $(notdir $(patsubst %/Makefile,%,$(wildcard tests/unit/*/Makefile)))

unit:
	$(MAKE) --no-print-directory -j $(words $(UNITS)) $(UNITS:%=unit-%)

unit-%:
	$(MAKE) --no-print-directory -C tests/unit/$*

# continuous integration
ci: function bench unit place check-floorplan equiv early xcheck scan-shift

clean:
	rm -rf $(BUILD) build/equiv build/signoff
