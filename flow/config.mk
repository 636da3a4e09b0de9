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
# Chains keep the flops of one clock gate together, so that few links see skew
export LRE_STITCH_ORDER = gate

# Clock tree
export PRE_CTS_TCL = $(LRE_FLOW_DIR)/clock_pre.tcl
export POST_CTS_TCL = $(LRE_FLOW_DIR)/clock_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# The chip times the block flat and needs 10 ps of hold at FF. Repair on estimated
# wires aims 3 ps over it, and the last repair on extracted wires takes the endpoints
# that the estimate misreads (the west header inputs, by up to 11 ps).
export HOLD_SLACK_MARGIN = 13
# The kit's delay cells give up to twice a buffer's delay for the same area, and serve
# hold repair alone (flow/clock_post.tcl).
export LRE_HOLD_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
# Repair leaves setup slack where it can, for the kit update's ECO to spend on the
# SEC-DED trees and the east-bound buses. The block keeps +75 ps at sign-off, and the
# flow read the worst path 6 to 14 ps under sign-off, so repair aims at 75 ps.
export SETUP_SLACK_MARGIN = 75

# Routing
# Hold is left to the last repair, on extracted wires (flow/route_pre.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(LRE_FLOW_DIR)/route_pre.tcl
export LRE_ROUTE_HOLD_REPAIR = 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export OR_SEED = 7

# Final report
export PRE_FINAL_REPORT_TCL = $(LRE_FLOW_DIR)/final_pre.tcl
# The last hold repair works on extracted wires (flow/final_hold.tcl) and aims 3 ps
# over the chip's 10 ps at FF.
export LRE_FINAL_HOLD_MARGIN = 13
# It repairs func and shift in turn, as sign-off times them, since the flow's constraints
# leave scan_en free and read some register inputs 3 ps over func. The wires are
# extracted in OpenROAD, with the kit's cut resistance.
export LRE_FINAL_HOLD_MODES = func shift
export LRE_EXTRACTOR = openroad
# The flow clears its fill list before this stage, so the repair gets a copy
export LRE_FINAL_FILL_CELLS = $(FILL_CELLS)

# Every stage
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1
