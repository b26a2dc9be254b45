# ============================================================================
# outline.tcl              Die and core outline from the loaded masters
# ============================================================================

source [file join [file dirname [info script]] regions.tcl]

set regions [top_regions]
set ::env(DIE_AREA) [dict get $regions die]
set ::env(CORE_AREA) [dict get $regions core]
utl::info FLW 902 "Top outline: die $::env(DIE_AREA), core $::env(CORE_AREA)."
