# Hand-off views of the routed block: GDS, LEF abstract, netlist, and Liberty, SPEF and SDC by corner
VIEWS := build/flow/views
VIEWS_DB := $(RESULTS)/6_final.odb
VIEWS_GDS := $(VIEWS)/lz4_append_engine.gds
VIEWS_LEF := $(VIEWS)/lz4_append_engine.lef
VIEWS_NETLIST := $(VIEWS)/lz4_append_engine.v
VIEWS_ABSTRACT := $(RESULTS)/7_abstract.lef

# corners and modes
# Timing models and stand-alone constraints are made for the corners of setup and hold, each
# under the flow's name for its libraries.
SPEF_CORNERS := ss tt ff
MODEL_CORNERS := ss ff
MODES := func shift
FLOW_CORNER_ss := slow
FLOW_CORNER_ff := fast

VIEWS_SPEF := $(SPEF_CORNERS:%=$(VIEWS)/lz4_append_engine_%.spef)
VIEWS_LIB := $(MODEL_CORNERS:%=$(VIEWS)/lz4_append_engine_%.lib)
VIEWS_SDC := $(foreach mode,$(MODES),$(MODEL_CORNERS:%=$(VIEWS)/lz4_append_engine_$(mode)_%.sdc))

# Trial views of a database that still has routing faults need
# VIEWS_EXTRACT_ARGS=-allow_connection_faults, or the extraction stops.
VIEWS_EXTRACT_ARGS ?=

.PHONY: views views-gds views-lef views-lib views-spef views-sdc check-abstract check-views
views: views-gds views-lef views-lib views-spef views-sdc
	$(MAKE) --no-print-directory check-abstract

# GDS, as merged by the flow from the routed database
$(VIEWS_GDS): $(RESULTS)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

views-gds: $(VIEWS_GDS)

# LEF abstract
$(VIEWS_ABSTRACT): $(VIEWS_DB) flow/scripts/views_lef.tcl flow/views.mk
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views_lef.tcl RUN_LOG_NAME_STEM=7_views_lef \
	  VIEWS_ABSTRACT=$(CURDIR)/$@

# The router counts an obstruction as wide metal, which keeps 0.072 um from wires on M4 to M7,
# so that much is left open around each signal pin and along its way to the outline.
PIN_CLEARANCE := 0.072

$(VIEWS_LEF): $(VIEWS_ABSTRACT) flow/config.mk scripts/shape_abstract.py flow/views.mk
	@mkdir -p $(VIEWS)
	$(PYTHON) scripts/shape_abstract.py --config flow/config.mk --clearance $(PIN_CLEARANCE) $< $@

views-lef: $(VIEWS_LEF)

check-abstract:
	@mkdir -p $(REPORTS)
	set -o pipefail; $(PYTHON) scripts/check_abstract.py --config flow/config.mk --clearance $(PIN_CLEARANCE) \
	  --source $(VIEWS_ABSTRACT) $(VIEWS_LEF) | tee $(REPORTS)/7_views_lef.txt

# parasitics and netlist
$(VIEWS_SPEF) $(VIEWS_NETLIST) &: $(VIEWS_DB) $(RESULTS)/6_final.sdc flow/scripts/views_spef.tcl flow/views.mk
	@mkdir -p $(VIEWS)
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views_spef.tcl RUN_LOG_NAME_STEM=7_views_spef \
	  VIEWS_SPEF="$(abspath $(VIEWS_SPEF))" VIEWS_NETLIST=$(CURDIR)/$(VIEWS_NETLIST) \
	  VIEWS_EXTRACT_ARGS="$(VIEWS_EXTRACT_ARGS)"

views-spef: $(VIEWS_SPEF) $(VIEWS_NETLIST)

# timing models
# Each corner has a session of its own, with only its libraries loaded: with both loaded, a
# fast model has been seen to take the slow corner's delays. The models' constraints stand in
# a folder of their own, because every file in flow/constraints counts as an input of
# synthesis, floorplan and clock tree.
$(VIEWS)/lz4_append_engine_%.lib: $(VIEWS)/lz4_append_engine_%.spef $(VIEWS_DB) flow/scripts/views_lib.tcl \
  flow/constraints/views/models.sdc flow/constraints/interfaces.sdc flow/views.mk
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views_lib.tcl RUN_LOG_NAME_STEM=7_views_lib_$* \
	  CORNERS=$(FLOW_CORNER_$*) VIEWS_LIBRARY=lz4_append_engine_$* \
	  VIEWS_CONSTRAINTS=$(CURDIR)/flow/constraints/views/models.sdc \
	  VIEWS_SPEF=$(CURDIR)/$< VIEWS_LIB=$(CURDIR)/$@

views-lib: $(VIEWS_LIB)

# stand-alone constraints, one file for each mode and corner (lz4_append_engine_func_ss.sdc)
view_mode = $(word 1,$(subst _, ,$*))
view_corner = $(word 2,$(subst _, ,$*))

$(VIEWS)/lz4_append_engine_%.sdc: $(VIEWS_SPEF) $(VIEWS_DB) flow/scripts/views_sdc.tcl $(CONSTRAINTS) flow/views.mk
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views_sdc.tcl RUN_LOG_NAME_STEM=7_views_sdc_$* \
	  CORNERS=$(FLOW_CORNER_$(view_corner)) VIEWS_MODE=$(view_mode) VIEWS_CORNER=$(view_corner) \
	  VIEWS_MODE_SDC=$(CURDIR)/flow/constraints/$(view_mode).sdc \
	  VIEWS_SPEF=$(CURDIR)/$(VIEWS)/lz4_append_engine_$(view_corner).spef VIEWS_SDC=$(CURDIR)/$@

views-sdc: $(VIEWS_SDC)

# views check
# The flat block is timed once for each model, with its constraints, and once under each
# mode's own and stand-alone constraints; scripts/check_views.py then compares.
VIEWS_CHECK := $(VIEWS)/check
VIEWS_DUMPS := $(MODEL_CORNERS:%=$(VIEWS_CHECK)/model_%.tsv) \
  $(foreach mode,$(MODES),$(MODEL_CORNERS:%=$(VIEWS_CHECK)/own_$(mode)_%.tsv) \
  $(MODEL_CORNERS:%=$(VIEWS_CHECK)/alone_$(mode)_%.tsv))
VIEWS_TIMING = $(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views_timing.tcl \
  RUN_LOG_NAME_STEM=7_views_check_$(notdir $(basename $@)) VIEWS_DUMP=$(CURDIR)/$@

$(VIEWS_CHECK)/model_%.tsv: FORCE
	@mkdir -p $(VIEWS_CHECK)
	$(VIEWS_TIMING) CORNERS=$(FLOW_CORNER_$*) VIEWS_SPEF=$(CURDIR)/$(VIEWS)/lz4_append_engine_$*.spef \
	  VIEWS_CONSTRAINTS=$(CURDIR)/flow/constraints/views/models.sdc VIEWS_WITHOUT_UNCERTAINTY=1

$(VIEWS_CHECK)/own_%.tsv: FORCE
	@mkdir -p $(VIEWS_CHECK)
	$(VIEWS_TIMING) CORNERS=$(FLOW_CORNER_$(view_corner)) \
	  VIEWS_SPEF=$(CURDIR)/$(VIEWS)/lz4_append_engine_$(view_corner).spef \
	  VIEWS_CONSTRAINTS=$(CURDIR)/flow/constraints/$(view_mode).sdc

$(VIEWS_CHECK)/alone_%.tsv: FORCE
	@mkdir -p $(VIEWS_CHECK)
	$(VIEWS_TIMING) CORNERS=$(FLOW_CORNER_$(view_corner)) \
	  VIEWS_SPEF=$(CURDIR)/$(VIEWS)/lz4_append_engine_$(view_corner).spef \
	  VIEWS_CONSTRAINTS=$(CURDIR)/$(VIEWS)/lz4_append_engine_$*.sdc

check-views: $(VIEWS_DUMPS)
	set -o pipefail; $(PYTHON) scripts/check_views.py --views $(VIEWS) --timing $(VIEWS_CHECK) \
	  --def $(FINAL_DEF) | tee $(VIEWS_CHECK)/check_views.txt
