# Woodlark-LRE 1.25 GHz grade: the frozen design's layout settings on the updated kit.
# The kit's layer RC and extraction rules, and the cells that it bans, come on the
# flow's command line, since the platform sets them after this file.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export LRE_GRADE = 1250

# Hold method
# From release 1.4 the grade takes the block's hold method (flow/config.mk): chains
# stitched by clock gate, the kit's delay cells for hold repair alone, no hold repair on
# global-route estimates, and the last repair per mode on extracted wires. The SLVT
# delay cells stay out, since a delay cell gains nothing from a faster device.
export LRE_HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L \
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# Setup repair keeps 75 ps in hand, as in the block. With release 1.1's 50 ps the
# walker's queue registers came out of routing near 57 ps, and the last hold step
# took one to 34 ps with a delay cell on its D pin (run grade-method).
export SETUP_SLACK_MARGIN = 75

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
# The last repair keeps the level's dont-use list and sets the output budgets as
# sign-off times them (flow/routed_repair.tcl), in up to three rounds.
export LRE_FINAL_DONT_USE = 1
export LRE_FINAL_HOLD_FIXED_OUTPUTS = 1
export LRE_FINAL_HOLD_ROUNDS = 3
# Hold repair there keeps 65 ps of setup: release 1.1's +63.0 ps at sign-off, plus
# the 1.5 ps by which the router reads setup above sign-off at worst (run
# grade-correlation), rounded up.
export LRE_FINAL_SETUP_MARGIN = 65
# Endpoints still under the margin after the last round are listed, and any under
# the chip's 10 ps fails the stage
export LRE_FINAL_HOLD_FLOOR = 10
