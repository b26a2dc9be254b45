# ============================================================================
# corner_libs.tcl          The kit's cells of one corner, and CHECK_LIBS
# ============================================================================

# Reads the kit's LVT, RVT and SLVT cells of the corner in CHECK_CORNER (ss,
# tt or ff), one corner per session so that no figure mixes corners, then
# every file in CHECK_LIBS (SRAM and partition views). Sets ::kit_tag to SS,
# TT or FF.
proc read_corner_libs {} {
  set ::kit_tag [dict get {ss SS tt TT ff FF} $::env(CHECK_CORNER)]
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavor {LVT RVT SLVT} {
    foreach name {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_[format $name $flavor $::kit_tag]
    }
  }
  if {[info exists ::env(CHECK_LIBS)]} {
    foreach file $::env(CHECK_LIBS) {
      read_liberty $file
    }
  }
}
