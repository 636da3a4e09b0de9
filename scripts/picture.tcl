# Picture of a layout: LRE_DEF names the DEF and LRE_PNG the picture

set def_file $::env(LRE_DEF)
set png_file $::env(LRE_PNG)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $def_file

# The supply mesh would cover the cells, so its wires are dropped from this copy
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -resolution 0.25 $png_file
