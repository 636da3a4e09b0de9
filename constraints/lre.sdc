# Woodlark-LRE constraints, in ps and fF

# Mode
# Sign-off sets LRE_MODE to func or shift. The layout flow leaves it unset and
# gets flow: the func periods and budgets with scan_en left free, so that the
# shift paths get hold repair too.
if {[info exists ::env(LRE_MODE)]} {
  set lre_mode $::env(LRE_MODE)
} else {
  set lre_mode flow
}
if {$lre_mode ni {flow func shift}} {
  error "LRE_MODE must be flow, func or shift, not $lre_mode"
}

# Grade
# LRE_GRADE=1250 selects the 1.25 GHz grade. Its header and copy budgets keep
# their share of the period (45.1% in, 50.06% out).
if {![info exists ::env(LRE_GRADE)]} {
  set func_period 909
  set header_in_budget 410
  set east_out_budget 455
} elseif {$::env(LRE_GRADE) eq "1250"} {
  set func_period 800
  set header_in_budget 360.8
  set east_out_budget 400.48
} else {
  error "LRE_GRADE must be 1250 or unset, not $::env(LRE_GRADE)"
}

# Clocks
if {$lre_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period $func_period
}
set reg_period 10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are characterized at one typical point and stand in at every
# corner, so their delays get 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Scan enable
# scan_en selects the scan input of every flop and opens every clock gate, so
# each sign-off mode holds it at its own value.
if {$lre_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$lre_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set reg_edge [at_mean_arrival reg_clk]

if {$lre_mode eq "shift"} {
  set header_in_max 5000
  set header_out_max 5000
  set copy_out_max 5000
} else {
  set header_in_max $header_in_budget
  set header_out_max $east_out_budget
  set copy_out_max $east_out_budget
}
set register_max 5000

# Header input, west edge
set header_inputs [get_ports {hdr_valid hdr_window* hdr_desc*}]
set_input_delay {*}$core_edge -max $header_in_max $header_inputs
set_input_delay {*}$core_edge -min 0 $header_inputs
set_output_delay {*}$core_edge -max $header_out_max [get_ports hdr_ready]
set_output_delay {*}$core_edge -min 0 [get_ports hdr_ready]

# Copy lanes, east edge
set copy_outputs [get_ports {copy0_* copy1_*}]
set_output_delay {*}$core_edge -max $copy_out_max $copy_outputs
set_output_delay {*}$core_edge -min 0 $copy_outputs

# Register port, north edge
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_edge -max $register_max $register_inputs
set_input_delay {*}$reg_edge -min 0 $register_inputs
set_output_delay {*}$reg_edge -max $register_max $register_outputs
set_output_delay {*}$reg_edge -min 0 $register_outputs

# Scan ports, north edge
# Chains 0 to 15 run on core_clk and chain 16 on reg_clk. In the flow the
# ports get only a hold budget at the core period, and shift times their setup
# at 10 ns.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
if {$lre_mode eq "shift"} {
  set scan_max 5000
} else {
  set scan_max 0
}
set_input_delay {*}$core_edge -max $scan_max [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_input_delay {*}$reg_edge -max $scan_max [get_ports {scan_in[16]}]
set_input_delay {*}$reg_edge -min 0 [get_ports {scan_in[16]}]
# In func scan_out only repeats the last flop of its chain, and it keeps the
# copy outputs' budget there, which the sign-off configuration states.
if {$lre_mode eq "func"} {
  set scan_out_max $east_out_budget
} else {
  set scan_out_max $scan_max
}
set_output_delay {*}$core_edge -max $scan_out_max [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_output_delay {*}$reg_edge -max $scan_out_max [get_ports {scan_out[16]}]
set_output_delay {*}$reg_edge -min 0 [get_ports {scan_out[16]}]

# In func the chains do not shift, so scan_in is held like scan_en
if {$lre_mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_in[*]}]
}

if {$lre_mode eq "flow"} {
  set_input_delay {*}$core_edge -max 0 [get_ports scan_en]
  set_input_delay {*}$core_edge -min 0 [get_ports scan_en]

  # scan_en is free in the flow only so that the shift paths through scan_in
  # and from flop to flop are timed and get hold repair. It never changes
  # within a shift cycle, so its own paths to the flops and clock gates get the
  # shift budget (half the 10 ns shift period) instead of the core period.
  set_max_delay 5000 -from [get_ports scan_en]
}

# Resets
# core_rst_n and reg_rst_n are asynchronous at the port and reach only the
# first stage of their own reset synchronizer. They are bounded by one core
# period, and hold is not checked because the synchronizer takes either value.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency $func_period -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# Register port crossing
# The request level enters core_clk and the acknowledge level enters reg_clk
# through two-flop synchronizers. Their first stages are bounded by one core
# period and take no hold check, since a level that changes near the edge is
# only seen one cycle later or earlier.
set_max_delay -ignore_clock_latency $func_period -from [get_clocks reg_clk] -to [get_pins u_regs.u_request_sync.stage1*/D]
set_false_path -hold -from [get_clocks reg_clk] -to [get_pins u_regs.u_request_sync.stage1*/D]
set_max_delay -ignore_clock_latency $func_period -from [get_clocks core_clk] -to [get_pins u_regs.u_front.u_ack_sync.stage1*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_regs.u_front.u_ack_sync.stage1*/D]

# The held command is copied into core_clk only after the synchronized request
# has risen, and the read data is loaded into reg_rdata only after the
# synchronized acknowledge has risen, so both are stable when sampled. These
# paths are bounded by one core period and take no hold check.
set held_command [get_cells {u_regs.u_front.command_write* u_regs.u_front.command_address* u_regs.u_front.command_data*}]
set core_read_data [get_cells u_regs.read_data*]
set_max_delay -ignore_clock_latency $func_period -from $held_command -to [get_clocks core_clk]
set_false_path -hold -from $held_command -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $func_period -from $core_read_data -to [get_clocks reg_clk]
set_false_path -hold -from $core_read_data -to [get_clocks reg_clk]
