# Hold-buffer census of a routed database at FF, one mode a session

# Cells that serve hold, by instance name: the hold buffers and delay cells of repair, and
# the grade's fork buffers, which carry the hold delay of a header register's short loads
set hold_cell_patterns {hold* fork_buffer_*}

# Endpoint classes, first match wins:
#   sram        any pin of a fakeram* macro
#   reg_clk     any endpoint whose capture clock is reg_clk
#   scan        SI pin of a scan flop (SDFH*)
#   test        SE pin of a scan flop or of a clock gate (ICG*): the scan-enable tree
#   header      D pin of a register that the header input ports reach through logic
#   functional  D pin of any other core_clk register
#   port        an output port (timed against its output delay)
#   unclassified  anything else
set header_port_patterns {hdr_valid hdr_window* hdr_desc*}

# Floor that each endpoint must keep at FF, beyond the uncertainty that the SDC applies
set hold_floor_ps 10.0

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
  return $::env($name)
}

proc need_file {path what} {
  if {![file isfile $path] || ![file readable $path]} {
    error "$what $path cannot be read"
  }
  return $path
}

# Seconds (the timer's methods) to ps, as text for the tables
proc ps {seconds} {
  set text [format %.3f [expr {$seconds * 1e12}]]
  expr {$text eq "-0.000" ? "0.000" : $text}
}

# A table written under a temporary name; finish_tables renames them all once every step passed
proc open_table {name header} {
  set path [file join $::session_dir $name]
  set channel [open $path.partial w]
  puts $channel [join $header \t]
  lappend ::tables $path
  return $channel
}

proc finish_tables {} {
  foreach path $::tables {
    file rename -force $path.partial $path
  }
}

proc row {channel args} {
  puts $channel [join $args \t]
}

# Names as the timer gives them, without escapes, as sign-off's power table writes them
proc name_of {object} {
  string map {\\ {}} [get_full_name $object]
}

proc serves_hold {name} {
  foreach pattern $::hold_cell_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc instance_of_pin_name {name} {
  string range $name 0 [expr {[string last / $name] - 1}]
}

# Inputs
set flow_home [need_env FLOW_HOME]
set db_file [need_file [need_env LRE_DB] database]
set rules_file [need_file [need_env LRE_RULES] "extraction rules"]
set sdc_file [need_file [need_env LRE_SDC] constraints]
set mode [need_env LRE_MODE]
if {$mode ni {func shift}} {
  error "LRE_MODE must be func or shift, not $mode"
}
set out_dir [need_env LRE_OUT]
set paths_per_endpoint 10
if {[info exists ::env(LRE_CENSUS_PATHS)]} {
  set paths_per_endpoint $::env(LRE_CENSUS_PATHS)
}
if {![string is integer -strict $paths_per_endpoint] || $paths_per_endpoint < 1} {
  error "LRE_CENSUS_PATHS must be a positive integer, not $paths_per_endpoint"
}
set session_dir [file join $out_dir $mode]
file mkdir $session_dir
# Tables of an earlier run go first, so that none of them can pass for this run's
foreach name {endpoints.tsv buffers.tsv instances.tsv session.tsv extracted.spef} {
  file delete -force [file join $session_dir $name] [file join $session_dir $name.partial]
}
set tables {}
set started [clock seconds]

proc step {text} {
  puts [format "census %s %4d s: %s" $::mode [expr {[clock seconds] - $::started}] $text]
}

# Liberty at FF, the kit's own files for the LVT, RVT and SLVT groups and the two SRAMs.
# The file names are pinned, since the kit also holds a later SIMPLE_RVT_FF view that the flow
# does not read.
set lib_dir $flow_home/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz \
                   OA_${vt}_FF_nldm_211120.lib.gz SEQ_${vt}_FF_nldm_220123.lib \
                   SIMPLE_${vt}_FF_nldm_211120.lib.gz] {
    read_liberty [need_file $lib_dir/asap7sc7p5t_$group Liberty]
  }
}
read_liberty [need_file $lib_dir/fakeram_256x128.lib Liberty]
read_liberty [need_file $lib_dir/fakeram7_64x256.lib Liberty]
read_db $db_file
set block [ord::get_db_block]
step "libraries and database read"

# Parasitics. The routed wires are extracted with the level's rules, in OpenROAD from
# the layout's DEF where LRE_EXTRACTOR names it (as the flow's last hold repair does),
# and the timer sees them once the SPEF is read back.
source [file join [file dirname [file normalize [info script]]] .. flow routed_repair.tcl]
set extraction [dict create]
if {[info exists ::env(LRE_EXTRACTOR)] && $::env(LRE_EXTRACTOR) ne ""} {
  dict set extraction extractor $::env(LRE_EXTRACTOR)
  dict set extraction lefs [need_env LRE_LEFS]
  dict set extraction rc [need_file [need_env LRE_RC] "RC table"]
}
set spef_file [file join $session_dir extracted.spef]
define_process_corner -ext_model_index 0 X
extract_to_spef $rules_file $spef_file $extraction
read_spef $spef_file
step "parasitics extracted and read"

# Constraints of the mode, after the clock tree: propagated clocks, on-chip variation
set ::env(LRE_MODE) $mode
set ::clock_tree_built 1
source $sdc_file
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set worst_hold [sta::worst_slack_cmd min]
step [format "constraints of %s read, worst hold %s ps" $mode [ps $worst_hold]]

# Hold cells and the endpoints each one serves. The walk goes forward from the
# buffer's output through wires and any cell's delay arcs (further buffers and logic) and
# stops at pins with a timing check and at output ports. It follows all arcs, also those
# that the mode's case analysis switches off, so that every mode sees the same structure.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[serves_hold [$inst getName]]} {
    lappend hold_buffers $inst
  }
}
if {![llength $hold_buffers]} {
  error "no instance named [join $hold_cell_patterns " or "] in $db_file"
}
set dbu [$block getDbUnitsPerMicron]
proc area_um2 {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

set buffer_ends [dict create]
set endpoint_objects [dict create]
foreach inst $hold_buffers {
  set name [$inst getName]
  set outputs [get_pins -of_objects [sta::db_to_sta_inst $inst] -filter "direction == output"]
  if {[llength $outputs] != 1} {
    error "hold buffer $name has [llength $outputs] outputs, not one"
  }
  set ends {}
  foreach pin [get_fanout -from $outputs -endpoints_only -trace_arcs all] {
    # A walk returns its own start where nothing follows it; that is no endpoint
    if {$pin eq $outputs} continue
    lappend ends [name_of $pin]
    dict set endpoint_objects [name_of $pin] $pin
  }
  dict set buffer_ends $name [lsort -unique $ends]
}
set endpoints [dict keys $endpoint_objects]
step "[llength $hold_buffers] hold cells ($hold_cell_patterns) serve [llength $endpoints] endpoints"

# Hold paths of those endpoints.
# Method for the slack without hold buffers: over the endpoint's worst hold paths
# (paths_per_endpoint of them, each through other pins), subtract from each path's slack the
# delay of the hold-buffer stages on it (arrival at the buffer's output minus arrival at its
# input), and take the worst. The wire into a removed buffer and the change of load and slew
# are not modelled, nor paths beyond the ones looked at.
# Skew that the link sees: capture clock arrival at the endpoint's register (late) minus launch
# clock arrival at the start register (early), less the clock reconvergence pessimism that the
# check gives back, so that slack + skew is the slack at zero skew. A path from an input port
# launches at the register clock pin that its input delay refers to, and an output port
# captures at the pin that its output delay refers to.

# Early (launch) clock arrival of a rising-edge register clock pin, in seconds
set rise_clock_pins [dict create]
foreach pin [all_registers -rise_clock [all_clocks] -clock_pins] {
  dict set rise_clock_pins [name_of $pin] 1
}
set launch_cache [dict create]

proc clock_pin_arrival {pin} {
  set value [get_property $pin arrival_min_rise]
  if {![string is double -strict $value]} {
    error "no early clock arrival at [name_of $pin]: $value"
  }
  sta::time_ui_sta $value
}

# The register clock pin that a path end launches from, found from the timer's own report of
# the path, which names the last pin of the launch clock path
proc reported_launch_pin {path_end} {
  set from [get_property $path_end startpoint]
  set to [get_property $path_end endpoint]
  with_output_to_variable text {report_checks -path_delay min -from $from -to $to -format json}
  if {![regexp {"source_clock_path"(.*?)"source_path"} $text -> part]} {
    return ""
  }
  set pins [regexp -all -inline {"pin": "([^"]*)"} $part]
  if {![llength $pins]} {
    return ""
  }
  get_pins [string map {\\ {}} [lindex $pins end]]
}

proc launch_arrival {path_end} {
  set start [get_property $path_end startpoint]
  set key [name_of $start]
  if {[$start is_top_level_port]} {
    # An input port: each port keeps one input delay, so one reference pin for all its paths
    if {![dict exists $::launch_cache $key]} {
      set reference [reported_launch_pin $path_end]
      if {$reference eq ""} {
        error "no launch clock path in the report of the path from $key"
      }
      dict set ::launch_cache $key [clock_pin_arrival $reference]
    }
    return [dict get $::launch_cache $key]
  }
  set inst [$start instance]
  if {![dict exists $::launch_cache $inst]} {
    set clock_pins [lmap pin [get_pins -of_objects $inst] {
      if {![dict exists $::rise_clock_pins [name_of $pin]]} continue
      set pin
    }]
    if {[llength $clock_pins] == 1} {
      set arrival [clock_pin_arrival [lindex $clock_pins 0]]
    } else {
      # Not one rising-edge register clock: take the launch pin from the timer's report
      set reference [reported_launch_pin $path_end]
      if {$reference eq ""} {
        error "no launch clock pin for the path from $key"
      }
      set arrival [clock_pin_arrival $reference]
    }
    dict set ::launch_cache $inst $arrival
  }
  return [dict get $::launch_cache $inst]
}

# Per endpoint: {worst slack, slack without hold buffers, skew, zero-skew slack without
# buffers, buffer delay taken out, start, launch, capture, crpr, hold buffers seen, paths}
proc time_endpoints {count} {
  set found [dict create]
  set path_ends [find_timing_paths -path_delay min -to [dict values $::endpoint_objects] \
    -endpoint_path_count $count -unique_paths_to_endpoint -group_path_count 100000000]
  foreach path_end $path_ends {
    set end [name_of [get_property $path_end endpoint]]
    set slack [$path_end slack]
    if {[$path_end target_clk] eq "NULL"} {
      error "the hold check at $end has no capture clock"
    }
    set launch [launch_arrival $path_end]
    set capture [$path_end target_clk_arrival]
    set crpr [$path_end check_crpr]
    # check_crpr is negative where pessimism is given back, as it appears in the required time
    set skew [expr {$capture - $launch + $crpr}]
    set buffer_delay 0.0
    set buffers {}
    set previous ""
    foreach point [get_property $path_end points] {
      set name [name_of [$point pin]]
      set arrival [$point arrival]
      set inst [instance_of_pin_name $name]
      if {[serves_hold $inst] && $previous ne "" && [lindex $previous 0] eq $inst} {
        set buffer_delay [expr {$buffer_delay + $arrival - [lindex $previous 1]}]
        lappend buffers $inst
      }
      set previous [list $inst $arrival]
    }
    set without [expr {$slack - $buffer_delay}]
    set zero_skew [expr {$without + $skew}]
    set start [name_of [get_property $path_end startpoint]]
    if {![dict exists $found $end]} {
      dict set found $end [dict create slack $slack without $without skew $skew zero_skew $zero_skew \
        buffer_delay $buffer_delay start $start launch $launch capture $capture crpr $crpr buffers $buffers paths 1 \
        clock [get_full_name [$path_end target_clk]]]
      continue
    }
    set record [dict get $found $end]
    dict incr record paths
    dict set record buffers [lsort -unique [concat [dict get $record buffers] $buffers]]
    if {$slack < [dict get $record slack]} {
      dict set record slack $slack
    }
    if {$without < [dict get $record without]} {
      foreach key {without skew buffer_delay start launch capture crpr} {
        dict set record $key [set $key]
      }
    }
    if {$zero_skew < [dict get $record zero_skew]} {
      dict set record zero_skew $zero_skew
    }
    dict set found $end $record
  }
  return $found
}

set timing [time_endpoints $paths_per_endpoint]
step "[dict size $timing] of [llength $endpoints] endpoints have hold checks in $mode"

# The same with five times as many paths, to tell how far the few worst paths decide: the
# endpoints whose figures move, and those whose verdict against the floor changes
set check_count [expr {5 * $paths_per_endpoint}]
set check [time_endpoints $check_count]
set moved 0
set turned 0
set floor [expr {$hold_floor_ps * 1e-12}]
dict for {end record} $timing {
  set again [dict get $check $end]
  if {abs([dict get $again without] - [dict get $record without]) > 0.05e-12 ||
      abs([dict get $again zero_skew] - [dict get $record zero_skew]) > 0.05e-12} {
    incr moved
  }
  if {([dict get $again without] < $floor) != ([dict get $record without] < $floor) ||
      ([dict get $again zero_skew] < $floor) != ([dict get $record zero_skew] < $floor)} {
    incr turned
  }
}
step "with $check_count paths instead of $paths_per_endpoint, $moved endpoints move by more than 0.05 ps\
  and $turned change their verdict"

# Classes of the endpoints
set header_ports [get_ports $header_port_patterns]
if {![llength $header_ports]} {
  error "no header input ports $header_port_patterns"
}
set header_d_pins [dict create]
foreach pin [get_fanout -from $header_ports -endpoints_only -trace_arcs all] {
  dict set header_d_pins [name_of $pin] 1
}

proc register_clocks {inst} {
  set clocks {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      foreach clock [get_property $pin clocks] {
        lappend clocks [get_full_name $clock]
      }
    }
  }
  lsort -unique $clocks
}

# Class and capture clocks of an endpoint pin or port
proc classify {end} {
  set pin [dict get $::endpoint_objects $end]
  if {[$pin is_top_level_port]} {
    # A port: its clock is that of its output delay, as the timed path shows
    set clocks {}
    if {[dict exists $::timing $end]} {
      set clocks [dict get $::timing $end clock]
    }
    if {"reg_clk" in $clocks} {
      return [list reg_clk $clocks]
    }
    return [list port $clocks]
  }
  set inst [$pin instance]
  set lib_pin [get_property $pin lib_pin_name]
  set cell [get_property $inst ref_name]
  set clocks [register_clocks $inst]
  if {[string match fakeram* $cell]} {
    return [list sram $clocks]
  }
  if {"reg_clk" in $clocks} {
    return [list reg_clk $clocks]
  }
  if {[string match SDFH* $cell] && $lib_pin eq "SI"} {
    return [list scan $clocks]
  }
  if {([string match SDFH* $cell] || [string match ICG* $cell]) && $lib_pin eq "SE"} {
    return [list test $clocks]
  }
  set register [expr {[get_property $inst is_sequential] && ![get_property $inst is_clock_gate]}]
  if {$register && $lib_pin eq "D" && [dict exists $::header_d_pins $end]} {
    return [list header $clocks]
  }
  if {$register && $lib_pin eq "D" && "core_clk" in $clocks} {
    return [list functional $clocks]
  }
  return [list unclassified $clocks]
}

set endpoint_table [open_table endpoints.tsv {endpoint class capture_clock timed paths slack_ps
  slack_without_buffers_ps skew_ps slack_without_buffers_zero_skew_ps buffer_delay_removed_ps
  hold_buffers_on_paths startpoint launch_clock_ps capture_clock_ps crpr_ps}]
set classes [dict create]
foreach end [lsort $endpoints] {
  lassign [classify $end] class clocks
  dict incr classes $class
  if {[dict exists $timing $end]} {
    set record [dict get $timing $end]
    row $endpoint_table $end $class [join $clocks ,] 1 [dict get $record paths] \
      [ps [dict get $record slack]] [ps [dict get $record without]] [ps [dict get $record skew]] \
      [ps [dict get $record zero_skew]] [ps [dict get $record buffer_delay]] \
      [join [dict get $record buffers] ,] [dict get $record start] [ps [dict get $record launch]] \
      [ps [dict get $record capture]] [ps [expr {-[dict get $record crpr]}]]
  } else {
    row $endpoint_table $end $class [join $clocks ,] 0 0 {} {} {} {} {} {} {} {} {} {}
  }
}
close $endpoint_table
step "endpoint classes: $classes"

set buffer_table [open_table buffers.tsv {buffer cell area_um2 endpoints}]
foreach inst $hold_buffers {
  set name [$inst getName]
  row $buffer_table $name [[$inst getMaster] getName] [format %.6f [area_um2 $inst]] \
    [join [dict get $buffer_ends $name] " "]
}
close $buffer_table

# Power groups and area of every instance, first match wins:
#   sram      macros
#   physical  cells without a Liberty view: fill, decap, taps
#   hold      hold cells (hold_cell_patterns)
#   clock     clock gates, and buffers and inverters that drive a net of the clock network
#   register  other sequential cells: flops, synchronizers
#   other     other combinational cells
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [name_of $net] 1
}
set instance_table [open_table instances.tsv {instance cell group area_um2}]
set groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set sta_inst [sta::db_to_sta_inst $inst]
  set name [name_of $sta_inst]
  set view [$sta_inst liberty_cell]
  if {[$master isBlock]} {
    set group sram
  } elseif {$view eq "NULL"} {
    set group physical
  } elseif {[serves_hold $name]} {
    set group hold
  } elseif {[get_property $sta_inst is_clock_gate]} {
    set group clock
  } elseif {[get_property $sta_inst is_buffer] || [get_property $sta_inst is_inverter]} {
    set group other
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [dict exists $clock_nets [string map {\\ {}} [$net getName]]]} {
        set group clock
      }
    }
  } elseif {[get_property $sta_inst is_sequential]} {
    set group register
  } else {
    set group other
  }
  dict incr groups $group
  row $instance_table $name [$master getName] $group [format %.6f [area_um2 $inst]]
}
close $instance_table
step "instance groups: $groups"

# Facts of the session
set worst_end [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
set facts [open_table session.tsv {key value}]
row $facts mode $mode
row $facts database [file normalize $db_file]
row $facts rules [file normalize $rules_file]
row $facts sdc [file normalize $sdc_file]
row $facts paths_per_endpoint $paths_per_endpoint
row $facts endpoints_changed_with_more_paths $moved
row $facts verdicts_changed_with_more_paths $turned
row $facts check_paths_per_endpoint $check_count
row $facts hold_buffers [llength $hold_buffers]
row $facts hold_cell_patterns $hold_cell_patterns
row $facts endpoints [llength $endpoints]
row $facts timed_endpoints [dict size $timing]
row $facts hold_floor_ps $hold_floor_ps
row $facts worst_hold_ps [ps $worst_hold]
row $facts worst_hold_endpoint [name_of [get_property $worst_end endpoint]]
row $facts worst_hold_startpoint [name_of [get_property $worst_end startpoint]]
row $facts clock_nets [dict size $clock_nets]
row $facts seconds [expr {[clock seconds] - $started}]
close $facts
finish_tables
step "tables written to $session_dir"
