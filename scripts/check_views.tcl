# Timing view of one corner against the block's own timing at that corner

set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(LRE_VIEWS)
set corner $::env(LRE_CORNER)
set check_dir $views/check
set block_table $check_dir/block_$corner.tsv
set wrapper $check_dir/lre_top.v

set inputs {hdr_valid hdr_window[352] hdr_desc[0] reg_wdata[5]}
set outputs {hdr_ready copy0_header[100] copy1_desc[3] reg_ack}

# The view tabulates the block's own port timing over slew and load. The top meets it at 0 ps,
# a slew point, and interpolates it linearly in load, so a sound view agrees within 2 ps.
set tolerance 2.0

proc port_clock {port} {
  if {[string match reg_* $port]} {
    return reg_clk
  }
  return core_clk
}

proc worst_port_slack {ends port delay} {
  set slacks [lmap path [find_timing_paths $ends [get_ports $port] -path_delay $delay] {
    get_property $path slack
  }]
  if {![llength $slacks]} {
    error "no timed path through $port"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# Port delays of 0 and no uncertainty, so that each figure follows from one slack:
# setup is the period less the setup slack, hold the negative hold slack, and the
# late and early clock-to-output are the period less the setup slack and the hold slack.
proc measure {inputs outputs} {
  set_clock_uncertainty 0 [all_clocks]
  foreach port $inputs {
    set_input_delay 0 -clock [port_clock $port] [get_ports $port]
  }
  foreach port $outputs {
    set_output_delay 0 -clock [port_clock $port] [get_ports $port]
  }
  set figures {}
  foreach port [concat $inputs $outputs] {
    set period [get_property [get_clocks [port_clock $port]] period]
    if {$port in $inputs} {
      set ends -from
    } else {
      set ends -to
    }
    set late_slack [worst_port_slack $ends $port max]
    set early_slack [worst_port_slack $ends $port min]
    if {$port in $inputs} {
      dict set figures $port setup [expr {$period - $late_slack}]
      dict set figures $port hold [expr {-$early_slack}]
    } else {
      dict set figures $port late [expr {$period - $late_slack}]
      dict set figures $port early $early_slack
    }
  }
  return $figures
}

# Block: routed netlist, the corner's libraries and SPEF, the functional SDC view
if {$::env(LRE_CHECK) eq "block"} {
  set vts {LVT RVT}
  if {[info exists ::env(LRE_GRADE)]} {
    lappend vts SLVT
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram7_64x256.lef
  foreach vt $vts {
    foreach group {AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz
                   OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib
                   SIMPLE_${vt}_${corner}_nldm_211120.lib.gz} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
  read_verilog $views/lre.v
  link_design lre
  read_spef $views/lre_$corner.spef

  # The timing views were written without the port drivers
  set channel [open $views/lre_func.sdc]
  set sdc_text [read $channel]
  close $channel
  regsub -all -line {^\s*set_driving_cell\s.*$} $sdc_text "" sdc_text
  set sdc_copy $check_dir/block_func.sdc
  set channel [open $sdc_copy w]
  puts $channel $sdc_text
  close $channel
  read_sdc $sdc_copy

  set channel [open $block_table w]
  dict for {port checks} [measure $inputs $outputs] {
    dict for {check value} $checks {
      puts $channel "$port\t$check\t$value"
    }
  }
  close $channel

  # Wrapper of one instance, ports straight through
  set channel [open $views/lre.v]
  set netlist [read $channel]
  close $channel
  set names {}
  set declarations {}
  foreach line [split [string range $netlist 0 [string first "\n wire " $netlist]] "\n"] {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend names $name
      lappend declarations " $direction $range$name;"
    }
  }
  set channel [open $wrapper w]
  puts $channel "module lre_top ([join $names {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel " lre u_lre ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $channel "endmodule"
  close $channel
  puts "block figures written to $block_table"
  exit 0
}

# Model: the chip's view of the block, its LEF and one Liberty, in the wrapper
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/lre.lef
read_liberty $::env(LRE_LIB)
read_verilog $wrapper
link_design lre_top

# Clocks, derates, loads and held ports of the SDC view, as far as they name no object inside
# the block. The top derates the model's delay arcs by its own OCV, as it does every cell.
set channel [open $views/lre_func.sdc]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_timing_derate|set_load|set_case_analysis)\s} $line]
      && ![regexp {get_(pins|cells|lib_cells|nets)} $line]} {
    eval $line
  }
}
close $channel

set block [dict create]
set channel [open $block_table]
foreach line [split [string trim [read $channel]] "\n"] {
  lassign [split $line "\t"] port check value
  dict set block $port $check $value
}
close $channel

set failures 0
set rows [list [format "%-18s %-6s %9s %9s %11s  %s" port check block model difference result]]
dict for {port checks} [measure $inputs $outputs] {
  dict for {check value} $checks {
    set reference [dict get $block $port $check]
    set difference [expr {$value - $reference}]
    if {abs($difference) <= $tolerance} {
      set result pass
    } else {
      set result FAIL
      incr failures
    }
    lappend rows [format "%-18s %-6s %9.1f %9.1f %11.1f  %s" $port $check $reference $value $difference $result]
  }
}

set channel [open $::env(LRE_REPORT) w]
puts $channel "$corner: [file tail $::env(LRE_LIB)] against the block at $corner, in ps, tolerance $tolerance ps"
puts $channel [join $rows "\n"]
puts $channel "$failures of [expr {[llength $rows] - 1}] figures beyond the tolerance"
close $channel
if {$failures} {
  exit 1
}
