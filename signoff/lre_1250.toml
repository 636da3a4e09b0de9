include = ["signoff/lre_1250.limits.toml", "signoff/lre_power.toml", "signoff/lre_common.toml"]
design = "designs/lre_1250.json"

# The grade has its own synthesis and layout, on the updated kit
[files]
synth = "build/lre_1250/synth/lre.v"
def = "build/lre_1250/layout/final.def"
gds = "build/lre_1250/layout/final.gds"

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
vars = { LRE_MODE = "func", LRE_GRADE = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/lre.sdc"]
vars = { LRE_MODE = "shift", LRE_GRADE = "1250" }

# Scan outputs in func
# The specification gives the scan ports no budget in func. scan_out still
# needs an output delay there, so it takes the copy outputs' budget, 50.06% of
# the 800 ps period, which the last flop of each chain meets with room.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.40048]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
