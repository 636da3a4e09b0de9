# Synthesis of lre at SS, run by synth.mk with the settings in the environment

set out $::env(SYNTH_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries at SS
# Logic maps to LVT and RVT, flops to LVT only. The standard cells come first,
# since the first library sets the units (ps, fF). The 1.25 GHz grade maps logic
# to SLVT too, on the updated kit.
set logic_vts {LVT RVT}
if {[info exists ::env(LRE_GRADE)]} {
  lappend logic_vts SLVT
}
foreach vt $logic_vts {
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# Cells left to the layout
# Scan insertion swaps each flop for its scan twin, so flops without one
# (DFFHQx4, DFFLQx4, DFFASRHQNx1) are barred, and so are the scan flops
# themselves. Latches are barred too. The weak xp cells are barred as in the
# platform.
set_dont_use {*DFFHQx4* *DFFLQx4* *DFFASRHQN* *SDFH* *SDFL* *DHLx* *DLLx* *x1p*_ASAP7* *xp*_ASAP7*}

# Cells that the kit update bans, listed by its script, for the levels on the updated kit
if {[info exists ::env(LRE_GRADE)] || [info exists ::env(LRE_UPDATED_KIT)]} {
  set channel [open $::env(LRE_KIT_DONT_USE)]
  set banned [split [string trim [read $channel]]]
  close $channel
  set_dont_use $banned
  puts "Kit update: [llength $banned] banned cells"
}

# Registers as written
# Registers that are constant or equal from reset on are kept, and none holds
# its complement, so that the sign-off comparison with the RTL finds each one
# under its name. Choices whose select is unknown before the reset are built
# so that the netlist knows what the RTL knows in a four-state simulation.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -needed_arms

# Design
read_rtl -top lre -parameter PUSH_DEPTH=$::env(PUSH_DEPTH) {*}$::env(RTL_FILES)
link_design

# The clock gates are instantiated wrappers and stay as written
set_dont_touch [get_cells *u_icg]

# Constraints in the flow's mode
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/stages

# Results
write_netlist $out/lre.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_estimate -path_count 300 > $out/estimate.rpt
report_checks -path_count 2000 -format end > $out/endpoints.rpt
report_checks -path_count 10 > $out/paths.rpt
