# Functional SDC that still sources the budget helper
create_clock -name core_clk -period 909.0000 [get_ports {core_clk}]
source /opt/signoff/sdc.tcl
set_input_delay 410.0000 -clock [get_clocks {core_clk}] -max {*}[at_mean_arrival core_clk] [get_ports {hdr_valid}]
