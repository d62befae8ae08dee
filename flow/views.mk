# Hand-off views of the routed block: LEF abstract, Liberty per corner, SPEF with its netlist, SDC
VIEWS := build/flow/views
VIEWS_LEF := $(VIEWS)/lz4_append_engine.lef
VIEWS_SPEF := $(VIEWS)/lz4_append_engine.spef
VIEWS_NETLIST := $(VIEWS)/lz4_append_engine.v
VIEWS_SDC := $(VIEWS)/lz4_append_engine.sdc
VIEWS_ABSTRACT := $(RESULTS)/7_abstract.lef

# Trial views of a database that still has routing faults need
# VIEWS_EXTRACT_ARGS=-allow_connection_faults, or the extraction stops.
VIEWS_EXTRACT_ARGS ?=

.PHONY: views views-lef views-lib-slow views-lib-fast views-spef views-sdc
views: views-lef views-lib-slow views-lib-fast views-spef views-sdc

# LEF abstract
# The router counts an obstruction as wide metal, which keeps 0.072 um from wires on M4 to M7,
# so that much is left open around each signal pin and along its way to the outline.
PIN_CLEARANCE := 0.072

$(VIEWS_LEF): $(RESULTS)/6_final.odb flow/scripts/views_lef.tcl flow/config.mk \
  scripts/shape_abstract.py scripts/check_abstract.py
	@mkdir -p $(VIEWS) $(REPORTS)
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views_lef.tcl RUN_LOG_NAME_STEM=7_views_lef \
	  VIEWS_ABSTRACT=$(CURDIR)/$(VIEWS_ABSTRACT)
	$(PYTHON) scripts/shape_abstract.py --config flow/config.mk --clearance $(PIN_CLEARANCE) $(VIEWS_ABSTRACT) $@
	set -o pipefail; $(PYTHON) scripts/check_abstract.py --config flow/config.mk --clearance $(PIN_CLEARANCE) \
	  --source $(VIEWS_ABSTRACT) $@ | tee $(REPORTS)/7_views_lef.txt

views-lef: $(VIEWS_LEF)

# timing models
# Each corner has a session of its own, with only its libraries loaded: with both loaded, a
# fast model has been seen to take the slow corner's delays. The models' constraints stand in
# a folder of their own, because every file in flow/constraints counts as an input of
# synthesis, floorplan and clock tree.
$(VIEWS)/lz4_append_engine_%.lib: $(VIEWS_SPEF) $(RESULTS)/6_final.odb flow/scripts/views_lib.tcl \
  flow/constraints/views/models.sdc flow/constraints/interfaces.sdc
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views_lib.tcl RUN_LOG_NAME_STEM=7_views_lib_$* \
	  CORNERS=$* VIEWS_CONSTRAINTS=$(CURDIR)/flow/constraints/views/models.sdc \
	  VIEWS_SPEF=$(CURDIR)/$(VIEWS_SPEF) VIEWS_LIB=$(CURDIR)/$@

views-lib-slow: $(VIEWS)/lz4_append_engine_slow.lib
views-lib-fast: $(VIEWS)/lz4_append_engine_fast.lib

# parasitics and netlist
$(VIEWS_SPEF) $(VIEWS_NETLIST) &: $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc flow/scripts/views_spef.tcl
	@mkdir -p $(VIEWS)
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views_spef.tcl RUN_LOG_NAME_STEM=7_views_spef \
	  VIEWS_SPEF=$(CURDIR)/$(VIEWS_SPEF) VIEWS_NETLIST=$(CURDIR)/$(VIEWS_NETLIST) \
	  VIEWS_EXTRACT_ARGS="$(VIEWS_EXTRACT_ARGS)"

views-spef: $(VIEWS_SPEF) $(VIEWS_NETLIST)

# constraints
$(VIEWS_SDC): $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc flow/scripts/views_sdc.tcl
	@mkdir -p $(VIEWS)
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views_sdc.tcl RUN_LOG_NAME_STEM=7_views_sdc \
	  VIEWS_SDC=$(CURDIR)/$@

views-sdc: $(VIEWS_SDC)
