# Hold buffers on the header registers' nets ahead of the encode trees, and slack at the header SRAM pins
# LRE_DB names the final database, LRE_SPEF_DIR the folder of sign-off's SS.spef and FF.spef

set platform $::env(FLOW_HOME)/platforms/asap7
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz
                   OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib
                   SIMPLE_${vt}_${corner}_nldm_211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
}
read_db $::env(LRE_DB)

# Stems: from each header register through buffers and inverters, up to a fork buffer
proc stem_holds {net} {
  set holds 0
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $load]
    set name [get_full_name $cell]
    if {[string match fork_buffer* $name] || ![regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
      continue
    }
    if {[string match hold* $name]} {
      incr holds
    }
    incr holds [stem_holds [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]]
  }
  return $holds
}

set registers 0
set holds 0
set stems_with_holds 0
foreach flop [get_cells u_ingress.header*] {
  if {![regexp {^u_ingress\.header\[[0-9]+\]} [get_full_name $flop]]} {
    continue
  }
  incr registers
  set count [stem_holds [get_nets -of_objects [get_pins -of_objects $flop -filter "direction==output"]]]
  incr holds $count
  if {$count > 0} {
    incr stems_with_holds
  }
}
puts "stems: $holds hold buffers on the nets of $stems_with_holds of $registers header registers"

# Slack at the header SRAM write data, setup at SS and hold at FF, in func
set ::env(LRE_MODE) func
set ::clock_tree_built 1
read_sdc $::env(LRE_SDC)
read_spef -corner SS $::env(LRE_SPEF_DIR)/SS.spef
read_spef -corner FF $::env(LRE_SPEF_DIR)/FF.spef
set pins [get_pins {u_ingress.u_header0.u_ram/wd_in* u_ingress.u_header1.u_ram/wd_in*}]
foreach {kind corner} {max SS min FF} {
  set worst [lindex [find_timing_paths -path_delay $kind -corner $corner -to $pins -group_path_count 1] 0]
  puts [format "header SRAM write data: %s slack %.1f ps at %s, %s" [expr {$kind eq "max" ? "setup" : "hold"}] \
    [get_property $worst slack] $corner [get_full_name [get_property $worst endpoint]]]
}
