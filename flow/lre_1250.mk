# Woodlark-LRE 1.25 GHz grade: the frozen design's layout settings on the updated kit.
# The kit's layer RC and extraction rules, and the cells that it bans, come on the
# flow's command line, since the platform sets them after this file.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export LRE_GRADE = 1250

# Release 1.1 settings
# The grade keeps the repair and scan settings that it was released with, so that
# a change made for the frozen block reaches it only where it is chosen here.
export HOLD_SLACK_MARGIN = 22
export SETUP_SLACK_MARGIN = 50
export LRE_STITCH_ORDER = place
export LRE_HOLD_CELLS =
export LRE_ROUTE_HOLD_REPAIR =
export LRE_FINAL_HOLD_MODES =
export LRE_EXTRACTOR =

# Libraries
# SLVT serves every cell but those that the kit update bans, within 32% of the cells.
export ASAP7_USE_VT = LVT RVT SLVT

# Floorplan
# The grade takes the outline of the 1.1 GHz block, so its core is given, not sized.
export LRE_CORE_SIZE = 170.64 205.20

# Clock tree
# Hold delay for the header SRAM data bits and scan inputs goes behind a buffer of
# their own, off the nets that feed the encode trees (flow/hold_fork.tcl).
export LRE_HOLD_AFTER_FORK = 1

# Final report
# The last hold repair works on extracted wires and aims 3 ps over the chip's
# 10 ps at FF (flow/final_hold.tcl).
export LRE_FINAL_HOLD_MARGIN = 13
# The flow clears its fill list before this stage, so the repair gets a copy
export LRE_FINAL_FILL_CELLS = $(FILL_CELLS)
