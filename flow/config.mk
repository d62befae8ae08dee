# Layout settings for lz4_append_engine, by stage of the flow
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TECH_DIR ?= $(abspath $(FLOW_DIR)/../build/flow/tech)
include $(TECH_DIR)/tech.mk

# design
export DESIGN_NAME = lz4_append_engine
export DESIGN_NICKNAME = lz4_append_engine
export PLATFORM = asap7
export SDC_FILE = $(FLOW_DIR)/constraints/flow.sdc
export VERILOG_FILES = $(sort $(wildcard $(FLOW_DIR)/../rtl/*.sv))

# libraries and corners
# Setup at SS, hold at SS and FF. The SRAM views are typical only, so both corners read them.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(TECH_SLOW_LIB_FILES)
export FAST_LIB_FILES = $(TECH_FAST_LIB_FILES)
export ADDITIONAL_LIBS = $(TECH_MACRO_LIBS)
export ADDITIONAL_LEFS = $(filter %fakeram7_256x256.lef %fakeregfile_128x64.lef,$(TECH_ADDITIONAL_LEFS))
export TIEHI_CELL_AND_PORT = $(TECH_TIEHI)
export TIELO_CELL_AND_PORT = $(TECH_TIELO)
export FILL_CELLS = $(TECH_FILL_CELLS)
export TAP_CELL_NAME = $(TECH_TAP_CELL)
export GDS_ALLOW_EMPTY = fake.*

# wire estimates
# Per-layer values fitted to sign-off's extraction of this block (make rc-fit), in place of the
# platform's values, at every stage.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc_table.tcl

# floorplan
# Bounding box 418.8 x 279.2 um (3:2), upper-right quarter removed. The RTL frozen again with
# the source store placed at 53.6% over the L core of the 412.8 x 275.2 um outline, outside 51.5
# to 52.5%, so scripts/derive_outline.py sized it again at 3:2 for 52% (see the specification,
# Floorplan). The core corners lie on the site and row grid from (1.08, 1.08), 1.1 to 1.3 um
# inside every edge of the L.
export DIE_AREA = 0 0 418.8 0 418.8 139.6 209.4 139.6 209.4 279.2 0 279.2
export CORE_AREA = 1.08 1.08 417.69 1.08 417.69 138.24 208.278 138.24 208.278 278.1 1.08 278.1
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scripts/pins.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_repair.tcl

# clock tree
# Port budgets follow the tree, so the constraints are read again once it is built, ahead
# of the flow's own timing repair.
export CTS_BUF_LIST = $(TECH_CLOCK_CELLS)
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export CONSTRAINTS_FOR_TREE = $(SDC_FILE)
# Sign-off keeps 6 ps of hold at FF for integration. With a margin of 10 ps the routed flow
# read 5.7 ps and sign-off 2.3 ps, so the repair aims 14 ps.
export HOLD_SLACK_MARGIN = 14

# routing
# The routing layers are set with the floorplan, so that M8 and M9 carry power only.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/post_grt.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_opens.tcl

# final
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_setup.tcl
