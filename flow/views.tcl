# One hand-off view of the routed block: LRE_VIEW is lef, lib, netlist, spef or sdc

set platform $::env(FLOW_HOME)/platforms/asap7
set view $::env(LRE_VIEW)
set corner $::env(LRE_CORNER)
set out $::env(LRE_OUT)

# Libraries of the corner
# The file names are pinned, since the kit also holds a later SIMPLE_RVT_FF view that
# the flow does not read. The grade also uses SLVT cells.
set vts {LVT RVT}
if {[info exists ::env(LRE_GRADE)]} {
  lappend vts SLVT
}
foreach vt $vts {
  foreach group {AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz
                 OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib
                 SIMPLE_${vt}_${corner}_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_db $::env(LRE_DB)

# Parasitics
# The rules hold one model, which serves every corner. LRE_RULES names the rules of
# the level. The timing views read the SPEF of their corner, so that they are timed on
# exactly the parasitics that are handed off.
if {$view eq "spef"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(LRE_RULES)
} elseif {$view in {lib sdc}} {
  read_spef $out/lre_$corner.spef
}

# Constraints after the tree, in the mode that LRE_VIEW_MODE names. A timing view is written without the
# set_driving_cell lines, since the SS driver would be counted into every arc of the
# view at every corner, and the top sets its own drivers.
if {$view in {lib sdc}} {
  set mode $::env(LRE_VIEW_MODE)
  set ::env(LRE_MODE) $mode
  set ::clock_tree_built 1
  set channel [open $::env(LRE_SDC)]
  set sdc_text [read $channel]
  close $channel
  if {$view eq "lib"} {
    regsub -all -line {^\s*set_driving_cell\s.*$} $sdc_text "" sdc_text
  }
  set sdc_copy $out/constraints_${view}_$mode.tcl
  set channel [open $sdc_copy w]
  puts $channel $sdc_text
  close $channel
  source $sdc_copy
}

switch $view {
  lef {
    # Every layer that the block uses is closed over the whole die, so the chip routes
    # nothing over the block and meets only its pins and M9 straps.
    write_abstract_lef -bloat_occupied_layers $out/lre.lef
  }
  lib {
    write_timing_model -library_name lre_$corner -cell_name lre $out/lre_$corner.lib
  }
  netlist {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $out/lre.v
  }
  spef {
    write_spef $out/lre_$corner.spef
  }
  sdc {
    write_sdc $out/lre_$mode.sdc
  }
  default {
    error "unknown view $view"
  }
}
