# The tools behind each stage: gatesyn synthesizes, laypnr places and routes.
# Only this file names them; the Makefile speaks of synthesis and the router.

SYNTHESIS_EXE ?= gatesyn
ROUTER_EXE ?= /usr/local/bin/laypnr

# synthesis: $(call synthesize,cell lists,constraints,output folder,RTL files)
synthesize = $(SYNTHESIS_EXE) tools/synth.tcl $(1) $(2) $(3) $(NUM_CORES) $(4) > $(3)/synthesis.log 2>&1

# the layout flow, one stock step at a time
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  TECH_DIR=$(CURDIR)/$(TECH_DIR) \
  WORK_HOME=$(CURDIR)/$(LAYOUT_DIR) \
  OPENROAD_EXE=$(ROUTER_EXE) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(TECH_LAYOUT_DONT_USE)" \
  DETAILED_ROUTE_ARGS="$(DETAILED_ROUTE_ARGS)"

# The router's detailed route ends by itself where the violation count falls slowly, with
# opens left; -droute_time_limit lets it go on with new starts for up to 20 minutes.
DETAILED_ROUTE_ARGS = -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5 -droute_time_limit 1200

# equivalence: $(call equivalence,netlist,synthesis stages,cell lists,output folder)
equivalence = tools/equiv.sh $(1) $(2) $(3) $(4)

# the synthesis log's summary of cells, registers and the layout estimate
synthesis_summary = grep -E 'FLOW-04[0-2]' $(1)/synthesis.log
