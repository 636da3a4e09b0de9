# Bad input for the placed-design gate: the project's constraints, one
# exception on a register that does not exist, and a clock taken off an
# input's delay.
source constraints/lre.sdc
set_false_path -hold -to [get_pins u_regs.no_such_register*/D]
unset_input_delay -clock core_clk [get_ports hdr_valid]
