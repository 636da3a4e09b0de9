# Hold floor of the last repair, on a routed layout read with the constraints in LRE_SDC

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz
                   OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib
                   SIMPLE_${vt}_${tag}_nldm_211120.lib.gz} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[subst $group]
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
}
read_db $::env(LRE_DB)

# The check as the final stage runs it
source [file join [file dirname [file normalize [info script]]] .. flow routed_repair.tcl]
set options [dict create modes {func shift} fixed_outputs 1 extractor $::env(LRE_EXTRACTOR) \
  lefs $::env(LRE_LEFS) rc $::env(LRE_RC)]
define_process_corner -ext_model_index 0 X
check_hold_floor $::env(LRE_RULES) $::env(LRE_OUT)/extracted.spef $::env(LRE_SDC) $::env(LRE_MARGIN) $::env(LRE_FLOOR) 1 \
  $options
