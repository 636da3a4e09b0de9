include = ["signoff/lre_compact.limits.toml", "signoff/lre_compact_power.toml", "signoff/lre_common.toml"]
design = "designs/lre_compact.json"

# The derivative has its own synthesis and layout, on the updated kit
[files]
synth = "build/lre_compact/synth/lre.v"
def = "build/lre_compact/layout/final.def"
gds = "build/lre_compact/layout/final.gds"

# Updated kit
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
