# The block's constraints with 30 ps of hold uncertainty where they give 10
source [file join [file dirname [file normalize [info script]]] .. .. constraints lre.sdc]
set_clock_uncertainty -hold 30 [all_clocks]
