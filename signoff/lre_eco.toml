include = ["signoff/lre_eco.limits.toml", "signoff/lre_power.toml", "signoff/lre_common.toml"]
design = "design.json"

# The ECO changes the layout only, so the frozen synthesis stays the netlist of record
[files]
synth = "build/lre/synth/lre.v"
def = "build/lre_eco/final.def"
gds = "build/lre_eco/final.gds"

# Kit update
# Each corner is extracted with the run-time copy of the kit's rules that
# carries 10% more capacitance on M2 to M5 (make kit-update).
[[corner]]
name = "SS"
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/eco/kit/rcx_patterns.rules"

# The ECO may resize cells and add buffers, but moves no start cell, pin or macro
[frozen]
start = "build/lre/layout/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lre.sdc"]
vars = { LRE_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/lre.sdc"]
vars = { LRE_MODE = "shift" }

# Scan outputs in func
# The specification gives the scan ports no budget in func. scan_out still
# needs an output delay there, so it takes the copy outputs' budget, which the
# last flop of each chain meets with room.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
