# Parasitics of a routed DEF for the last hold repair
foreach lef $::env(LRE_LEFS) {
  read_lef $lef
}
read_def $::env(LRE_DEF)

# Cut resistance from the kit's RC table, in kohm there
set tech [ord::get_db_tech]
set channel [open $::env(LRE_RC)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer resistance]} {
    [$tech findLayer $layer] setResistance [expr {$resistance * 1000.0}]
  }
}
close $channel

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(LRE_RULES)
write_spef $::env(LRE_SPEF)
