# Setup slack at the slow corner and hold slack at the fast corner of every endpoint, per mode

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

proc name_of {object} {
  string map {\\ {}} [get_full_name $object]
}

set started [clock seconds]
proc step {text} {
  puts [format "correlation %4d s: %s" [expr {[clock seconds] - $::started}] $text]
}

# Inputs
set db_file [need_file [need_env LRE_DB] database]
set sdc_file [need_file [need_env LRE_SDC] constraints]
set parasitics [need_env LRE_PARASITICS]
if {$parasitics ni {signoff step}} {
  error "LRE_PARASITICS must be signoff or step, not $parasitics"
}
set modes {func shift}
if {[info exists ::env(LRE_MODES)] && $::env(LRE_MODES) ne ""} {
  set modes $::env(LRE_MODES)
}
set out_dir [file join [need_env LRE_OUT] $parasitics]
file mkdir $out_dir
foreach mode $modes {
  file delete -force [file join $out_dir $mode.tsv] [file join $out_dir $mode.tsv.partial]
}

# Libraries, as the flow's final stage reads them
define_corners slow fast
foreach lib [need_env LRE_SLOW_LIBS] {
  read_liberty -corner slow [need_file $lib Liberty]
}
foreach lib [need_env LRE_FAST_LIBS] {
  read_liberty -corner fast [need_file $lib Liberty]
}
read_db $db_file
step "libraries and database read"

# Parasitics
# Sign-off's own SPEF gives the timers' difference alone. The step's extraction (the DEF
# extracted in OpenROAD with the level's rules and cut resistance) gives the difference
# that the last hold step works with.
source [file join [file dirname [file normalize [info script]]] .. flow routed_repair.tcl]
if {$parasitics eq "signoff"} {
  read_spef -corner slow [need_file [need_env LRE_SPEF_SLOW] SPEF]
  read_spef -corner fast [need_file [need_env LRE_SPEF_FAST] SPEF]
} else {
  set extraction [dict create extractor [need_env LRE_EXTRACTOR] lefs [need_env LRE_LEFS] \
    rc [need_file [need_env LRE_RC] "RC table"]]
  define_process_corner -ext_model_index 0 X
  read_extracted [need_file [need_env LRE_RULES] "extraction rules"] [file join $out_dir extracted.spef] $extraction
}
step "parasitics from $parasitics read"

# Every endpoint, once per side with its worst slack in ps
proc dump_slacks {channel side corner} {
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000000 \
      -endpoint_path_count 1] {
    set end [name_of [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} {
      error "slack of $end at $corner is $slack"
    }
    if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
      dict set worst $end [list $slack [name_of [get_property $path_end startpoint]]]
    }
  }
  dict for {end record} $worst {
    lassign $record slack start
    puts $channel [join [list $side $corner $end $start [format %.4f $slack]] \t]
  }
  return [dict size $worst]
}

# Modes in turn, as the step reads them, output budgets fixed
foreach mode $modes {
  read_mode $sdc_file $mode {fixed_outputs 1}
  set path [file join $out_dir $mode.tsv]
  set channel [open $path.partial w]
  puts $channel [join {side corner endpoint startpoint slack_ps} \t]
  set setup [dump_slacks $channel max slow]
  set hold [dump_slacks $channel min fast]
  puts $channel [join [list worst slow max [format %.4f [worst_slack -max -corner slow]]] \t]
  puts $channel [join [list worst fast min [format %.4f [worst_slack -min -corner fast]]] \t]
  close $channel
  file rename -force $path.partial $path
  step [format "%s: %d setup endpoints (worst %.2f ps), %d hold endpoints (worst %.2f ps)" $mode $setup \
    [worst_slack -max -corner slow] $hold [worst_slack -min -corner fast]]
}
