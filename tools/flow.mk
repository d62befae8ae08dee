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
  DONT_USE_CELLS="$(TECH_LAYOUT_DONT_USE)"

# equivalence: $(call equivalence,netlist,synthesis stages,cell lists,output folder)
equivalence = tools/equiv.sh $(1) $(2) $(3) $(4)
