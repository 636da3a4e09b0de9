include = ["signoff/lre_eco.limits.toml", "signoff/lre_power.toml"]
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

# SRAMs
# Both views are run-time copies of the kit's Liberty without power groups, so
# that each macro counts with the specification's power alone. Their timing is
# checked equal to the kit's when they are made.
[[macro]]
name = "fakeram_256x128"
lib = "build/lre/macros/fakeram_256x128.lib"

[[macro]]
name = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.sv"]
lib = "build/lre/macros/fakeram7_64x256.lib"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "Both resets are asynchronous at the port and each is taken by a two-flop reset synchronizer in its own domain (u_core_reset, u_reg_reset)"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_front.request_level*", "u_regs.ack_level*"]
reason = "In the four-phase handshake the request level enters core_clk through u_regs.u_request_sync, and the acknowledge level enters reg_clk through u_regs.u_front.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_front.command_*", "u_regs.read_data*"]
reason = "The held command is copied into core_clk only after the synchronized request rises, and reg_rdata loads the read data only after the synchronized acknowledge rises"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan flops are swapped in after the floorplan and the chains are stitched after global placement. The RTL ties scan_out low"
