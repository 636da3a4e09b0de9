# What every level of Woodlark-LRE shares: SRAM views, crossings and scan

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
