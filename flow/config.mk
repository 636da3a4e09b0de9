# Woodlark-LRE layout settings for OpenROAD-flow-scripts

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export LRE_FLOW_DIR = $(PROJECT_DIR)/flow

export DESIGN_NAME = lre
export DESIGN_NICKNAME = lre
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/lre/synth/lre.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/lre.sdc
export LRE_SDC ?= $(SDC_FILE)

# Libraries and corners
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Floorplan
export PRE_FLOORPLAN_TCL = $(LRE_FLOW_DIR)/outline.tcl
export LRE_UTILIZATION = 0.52
export LRE_ASPECT = 1.2
export POST_FLOORPLAN_TCL = $(LRE_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LRE_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(LRE_FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.64
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LRE_FLOW_DIR)/scan_stitch.tcl

# Clock tree
export PRE_CTS_TCL = $(LRE_FLOW_DIR)/clock_pre.tcl
export POST_CTS_TCL = $(LRE_FLOW_DIR)/clock_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# The chip times the block flat and needs 10 ps of hold at FF, and sign-off reads the
# west inputs up to 11 ps under the flow's own estimate, so repair keeps 22 ps.
export HOLD_SLACK_MARGIN = 22
# Repair leaves 50 ps of setup slack where it can, for the kit update's ECO to spend on the
# SEC-DED trees and the east-bound buses. It cost 15 um2 on the routed block.
export SETUP_SLACK_MARGIN = 50

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export OR_SEED = 7

# Final report
export PRE_FINAL_REPORT_TCL = $(LRE_FLOW_DIR)/final_pre.tcl

# Every stage
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1
