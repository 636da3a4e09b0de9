# Woodlark-LRE area derivative: the 1.1 GHz block in a smaller outline, on the updated
# kit. The kit's layer RC and extraction rules, and the cells that it bans, come on the
# flow's command line, since the platform sets them after this file.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Libraries
# The kit update's banned cells stay out from synthesis on
export LRE_UPDATED_KIT = 1

# Floorplan
# The core is derived from 65% starting utilization over the frozen areas and given
# here, so that the level's own synthesis cannot move it.
export LRE_UTILIZATION = 0.65
export LRE_CORE_SIZE = 153.36 183.60
export MACRO_PLACEMENT_TCL = $(LRE_FLOW_DIR)/macros_compact.tcl
# The north pins are laid out as on the 174.96 um edge of lre and scaled to this one,
# so that they keep its order
export LRE_NORTH_EDGE = 174.96
# The chip's bump array lies half a pitch off the die's centre in x and y
export LRE_BUMP_OFFSET = 25

# Floorplan check
# The outline places at about 66%, and its buses pass the lane stacks partly over a
# macro row, so they are held to a track budget instead of a band.
export LRE_PLACED_UTILIZATION = 64 72
export LRE_CROSSING_RULE = tracks

# Placement
# At lre's 0.64 the placer spread the register groups over the narrow band, and
# the clock tree needed 12.8 mm of wire (11.2 mm in lre). Packed to 0.70 the
# tree takes 11.8 mm, and logic and clock power fall by 46 uW.
export PLACE_DENSITY = 0.70

# Clock tree
# The tree builder's own clustering gave the ungated registers of this placement
# leaves of 10 sinks on average (16 in lre), 51 more clock buffers and 91 uW more
# clock power. A cluster size of 40 fills the leaves as in lre.
export CTS_CLUSTER_SIZE = 40

# Final report
# The last hold repair keeps the level's dont-use list
export LRE_FINAL_DONT_USE = 1
# The router reads an output budget against its reference register at the register's
# early arrival with reconvergence credit, where sign-off takes its late arrival, so
# the last step read the outputs 26 ps low for setup and 15 ps low for hold at FF.
# The step sets those budgets again as sign-off times them (flow/routed_repair.tcl).
export LRE_FINAL_HOLD_FIXED_OUTPUTS = 1
# Routing the repair's cells left a header input at 6.5 ps and four more under the
# margin, so the repair runs again on the extracted result
export LRE_FINAL_HOLD_ROUNDS = 3
