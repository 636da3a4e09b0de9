include = ["signoff/lre.limits.toml", "signoff/lre_power.toml", "signoff/lre_common.toml"]
design = "design.json"

[files]
synth = "build/lre/synth/lre.v"
def = "build/lre/layout/final.def"
gds = "build/lre/layout/final.gds"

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
